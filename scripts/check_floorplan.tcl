# LIMITS
# The band around the specification's 53% covers placement's buffers. The
# front band is the one that global placement holds to half density.
set utilization_band {50.0 57.0}
set front_band_height 8.1
set front_band_max_density 60.0
set channel_width 10.0
set top_layer M6

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# SETTINGS
set settings [open $::env(CHECK_CONFIG)]
set config [read $settings]
close $settings
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer]} {
  fail "MAX_ROUTING_LAYER is not set in $::env(CHECK_CONFIG)"
} elseif {$max_layer ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $max_layer, the partition ends at $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" $utilization $low $high]
}

# FRONT BAND
set band_top [expr {[$core yMin] + round($front_band_height * [$block getDbUnitsPerMicron])}]
set band_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set overlap [expr {min([$box yMax], $band_top) - max([$box yMin], [$core yMin])}]
  if {$overlap > 0} {
    set band_area [expr {$band_area + [um [$box getDX]] * [um $overlap]}]
  }
}
set band_density [expr {100.0 * $band_area / ([um [$core dx]] * $front_band_height)}]
puts [format "front band %.1f um deep at %.1f%% density" $front_band_height $band_density]
if {$band_density > $front_band_max_density} {
  fail [format "front band at %.1f%% density, above %.0f%%, leaves too little room for hold buffers" \
    $band_density $front_band_max_density]
}

# PINS
set previous_x -1
for {set index 0} {$index < 576} {incr index} {
  set lane [expr {$index / 8}]
  set slot_left [expr {$lane * $width / 72}]
  set slot_right [expr {($lane + 1) * $width / 72}]
  foreach {bus layer} {phy_rdata M3 phy_wdata M5} {
    set name $bus\[$index\]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no port $name"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$box yMin] != [$die yMin]} {
      fail "$name is not on the bottom edge"
    }
    if {[[$box getTechLayer] getName] ne $layer} {
      fail "$name is on [[$box getTechLayer] getName], not $layer"
    }
    if {$x < $slot_left || $x > $slot_right} {
      fail [format "%s at x %.3f is outside lane %d's slot %.3f to %.3f" $name $x $lane $slot_left $slot_right]
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match phy_* $name] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![string match {cfg_*} $name] && ![string match {pt_*} $name] && ![string match {map_*} $name] \
      && ![string match {scan_*} $name] && $name ni {clk rst_n}} {
    fail "port $name belongs to no edge of the floorplan"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] != [$die yMax]} {
    fail "$name is not on the back edge"
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    fail "$name is above $top_layer"
  }
}

# SRAMS
# Each SRAM lies in the back row behind its byte group, with its pin edge
# facing its pair's channel (SRAM 8: the right edge).
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> group
    dict set srams $group $inst
  }
}
if {[dict size $srams] != 9} {
  fail "[dict size $srams] SRAMs found, 9 expected"
}
set group_width [expr {$width / 9}]
dict for {group inst} $srams {
  set box [$inst getBBox]
  set center [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$center < $group * $group_width || $center > ($group + 1) * $group_width} {
    fail "SRAM $group is not behind byte group $group"
  }
  if {[$box yMax] > [$core yMax] || [um [expr {[$core yMax] - [$box yMax]}]] > 0.1} {
    fail "SRAM $group is not on the back edge of the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "SRAM $group is not fixed"
  }
  set pin_box [[$inst findITerm addr_in\[0\]] getBBox]
  set pins_right [expr {[$pin_box xMin] - [$box xMin] > [$box xMax] - [$pin_box xMax]}]
  dict set pin_side $group $pins_right
  if {$group == 8 || $group % 2 == 0} {
    if {!$pins_right} {
      fail "SRAM $group ([$inst getOrient]) has its pins on the left, away from its channel"
    }
  } elseif {$pins_right} {
    fail "SRAM $group ([$inst getOrient]) has its pins on the right, away from its channel"
  }
}
foreach left {0 2 4 6} {
  set right [expr {$left + 1}]
  if {![dict exists $srams $left] || ![dict exists $srams $right]} {
    continue
  }
  set gap [um [expr {[[[dict get $srams $right] getBBox] xMin] - [[[dict get $srams $left] getBBox] xMax]}]]
  if {abs($gap - $channel_width) > 0.5} {
    fail [format "channel between SRAMs %d and %d is %.2f um, not %.0f" $left $right $gap $channel_width]
  }
  if {[[dict get $srams $left] getOrient] eq [[dict get $srams $right] getOrient]} {
    fail "SRAMs $left and $right are not mirrored"
  }
}

# SCAN FLOPS
# Every flop is a mux-D scan flop whose enable comes from scan_en, through
# buffers at most, and whose scan input is connected.
proc driven_by_port {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match SDFL* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![driven_by_port $enable scan_en]} {
      fail "scan enable of [$inst getName] does not come from scan_en"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      fail "scan input of [$inst getName] is open"
    }
  }
}
puts "$scan_flops scan flops"
if {$scan_flops == 0} {
  fail "no scan flops"
}

# ROUTING LAYERS
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures violations"
  exit 1
}
puts "check_floorplan: pass"

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Nearest routing track of a vertical layer, in um
proc track_x {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set index [expr {round(([to_dbu $x] - $origin) / double($step))}]
  set index [expr {min(max($index, 0), $count - 1)}]
  return [to_um [expr {$origin + $index * $step}]]
}

# Pin on the bottom (0) or top (1) edge of the die, on the track nearest x
proc place_edge_pin {name layer x top} {
  set width [to_um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set y [expr {$top ? [to_um [[[ord::get_db_block] getDieArea] yMax]] : 0.0}]
  place_pin -pin_name $name -layer $layer -location [list [track_x $layer $x] $y] \
    -pin_size [list $width [expr {8 * $width}]] -force_to_die_boundary
}

# Pins in the given order along the bottom (0) or top (1) edge between x0
# and x1, alternately on M3 and M5
proc place_pin_row {names x0 x1 top} {
  set count [llength $names]
  set step [expr {($x1 - $x0) / $count}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    place_edge_pin $name $layer [expr {$x0 + ($index + 0.5) * $step}] $top
    incr index
  }
}

# Bit-level port names that match the patterns, buses in ascending bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc find_srams {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  return $srams
}

# The first array index in a hierarchical instance name
proc group_index {name} {
  if {![regexp {\[(\d+)\\?\]} $name -> index]} {
    error "no group index in instance name $name"
  }
  return $index
}

# An x (dbu) at or right of x where no other pin on the layer stands within
# 1 um, in steps of 2 um
proc free_edge_x {bterm layer x} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  while {1} {
    set taken 0
    foreach other [$block getBTerms] {
      if {$other eq $bterm} {
        continue
      }
      foreach bpin [$other getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer && abs(([$box xMin] + [$box xMax]) / 2 - $x) < $um} {
            set taken 1
          }
        }
      }
    }
    if {!$taken} {
      return $x
    }
    set x [expr {$x + 2 * $um}]
  }
}

# Move a pin along its edge of the die to the free track nearest x (dbu)
proc move_edge_pin {bterm x} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [free_edge_x $bterm $layer $x]
  place_edge_pin [$bterm getName] $layer [to_um $x] [expr {[$box yMin] > 0}]
}

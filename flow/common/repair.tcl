# REPAIR ON THE ROUTED DATABASE
# Runs in the variant repair of a level, on a copy of the routed database of
# the variant base (5_repair_source.odb, .sdc and .spef, copied by
# flow/flow.mk), and writes the placed, unrouted 4_cts.odb and .sdc of the
# variant, from which the flow's own routing, fill, report and GDS steps
# make 6_final.* of the variant.
#
# What it mends, each found by the sign-off run of the routed partition
# (runs/channel_signoff.rst):
# - SRAM clock buffers hung on the net of a tree buffer that also drives
#   leaf buffers: five of them spread that net over 95 um of the partition's
#   top edge, so its leaf buffers got 140 ps of input slew and the map port
#   registers behind them were clocked 57 ps after the mean of the port
#   registers (the limit is 50), and three SRAM buffers saw 170 to 190 ps of
#   input slew. Each such group of SRAM buffers gets a feed buffer of its
#   own, a sibling of the tree buffer, at the group's centre.
# - scan_out ports driven straight by the chain's last flop, which the
#   flow's port buffering, run before the chains were stitched, did not see:
#   each gets a buffer beside its pin.
# - a chain's scan port far along the edge from the flop at the chain's end
#   (at the top, where the shift paths missed 1 ns by 220 ps): the port
#   moves beside it.
# - data nets over the 150 ps transition limit: repair_design with a limit
#   of 105 ps, which leaves room for the difference between the router's
#   estimate and extraction. At 120 ps, the full reroute of partition repair
#   run 5 left two pins at 150.9 and 154.9 ps at SS (an AO222x2 driving
#   47 um of wire).
# Hold and setup are then repaired at both corners on the extracted
# parasitics of the routed database, the cells that were there keep their
# places, and the level is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_repair_source.odb 5_repair_source.sdc
set block [ord::get_db_block]

# PARTITION ABSTRACT OF THE FINAL VIEWS
# The top's base stages place the partition as the abstract of its base
# layout (views/early), and the database keeps that master. Where
# REPAIR_VIEWS_MASTER names it (the top), the partition's instances take the
# master of CHANNEL_VIEWS, the views of the layout that the top merges:
# in the run of 28 December the two abstracts' obstructions began 6 nm
# apart (x 0.067 and 0.061 um) and sign-off's macros group failed the top
# on the 12 differences (runs/make_signoff.rst). The LEF is read under a
# second name first, as a library of the master's name still exists.
if {[info exists ::env(REPAIR_VIEWS_MASTER)] && $::env(REPAIR_VIEWS_MASTER) ne ""} {
  set views_name $::env(REPAIR_VIEWS_MASTER)
  set db [ord::get_db]
  set lef $::env(CHANNEL_VIEWS)/$views_name.lef
  file copy -force $lef $::env(RESULTS_DIR)/${views_name}_swap.lef
  foreach {file lib_name} [list $::env(RESULTS_DIR)/${views_name}_swap.lef ${views_name}_swap $lef $views_name] {
    set old [$db findMaster $views_name]
    set old_lib [$old getLib]
    read_lef $file
    set new [[$db findLib $lib_name] findMaster $views_name]
    set swapped 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $old} {
        if {![$inst swapMaster $new]} {
          utl::error FLW 995 "[$inst getName]: master $views_name of $file does not fit"
        }
        incr swapped
      }
    }
    odb::dbLib_destroy $old_lib
  }
  file delete $::env(RESULTS_DIR)/${views_name}_swap.lef
  utl::info FLW 996 "$swapped instances of $views_name take the master of $lef"
}
set ::clock_tree_built 1
source $::env(TRN_SDC)
set_propagated_clock [all_clocks]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set edits 0

# SRAM FEEDS
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match sram_clock_buffer_* [$inst getName]]} {
    continue
  }
  set feed [[$inst findITerm A] getNet]
  dict lappend groups [$feed getName] $inst
}
set index 0
dict for {feed_name buffers} $groups {
  set feed [$block findNet $feed_name]
  set tree_buffer [net_driver $feed]
  if {$tree_buffer eq "" || ![string match *BUF* [[$tree_buffer getMaster] getName]]} {
    utl::warn FLW 930 "SRAM feed $feed_name has no tree buffer as driver; left as it is"
    continue
  }
  set others 0
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal] && ![string match sram_clock_buffer_* [[$iterm getInst] getName]]} {
      incr others
    }
  }
  if {$others == 0} {
    continue
  }
  set parent [[$tree_buffer findITerm A] getNet]
  set sum_x 0
  set sum_y 0
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $buffers]
  set new_buffer [odb::dbInst_create $block $feed_master sram_clock_feed_$index]
  set new_net [odb::dbNet_create $block sram_clock_feed_${index}_net]
  $new_net setSigType CLOCK
  [$new_buffer findITerm A] connect $parent
  [$new_buffer findITerm Y] connect $new_net
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $new_net
  }
  $new_buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $new_buffer setPlacementStatus PLACED
  utl::info FLW 931 "SRAM feed $index: $count SRAM clock buffers off $feed_name ($others other loads), fed from [$parent getName]"
  incr index
  incr edits
}

# SCAN PORTS BESIDE THEIR CHAINS
# A chain's port more than 50 um along the edge from the flop at its end
# moves to the edge point nearest that flop, and its old wire and buffers
# give way to one buffer beside the new pin. At the top the floorplan put
# the top's own chain ports beside the management pins, up to 400 um from
# the chains' ends, and the shift paths through them missed 1 ns by 220 ps.
source flow/common/floorplan_util.tcl
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set port_net [$bterm getNet]
  set buffers {}
  set end ""
  if {[string match scan_in* $name]} {
    set net $port_net
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![is_buffer $inst]} {
        set end [lindex $loads 0]
        break
      }
      lappend buffers $inst
      set net [[$inst findITerm Y] getNet]
    }
  } else {
    set net $port_net
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![is_buffer $driver]} {
        if {$driver ne ""} {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set end $iterm
            }
          }
        }
        break
      }
      lappend buffers $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$end eq "" || [[[$end getInst] getMaster] isBlock]} {
    continue
  }
  # Only where REPAIR_SCAN_PORTS_FOLLOW is set: a partition's pins stay where
  # its abstract and the top's floorplan have them, and the top's stitch
  # step has put its ports by the chains' ends since run 5
  # (SCAN_PORTS_FOLLOW, flow/common/scan_stitch.tcl). On top run 5 this
  # step found five ends more than 50 um along the edge from their ports,
  # left the pins where they were (move_edge_pin moved none) after taking
  # their buffers off, and three of its new buffers failed the placement
  # check (off the site grid).
  if {![info exists ::env(REPAIR_SCAN_PORTS_FOLLOW)] || !$::env(REPAIR_SCAN_PORTS_FOLLOW)} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [[$end getInst] getLocation] end_x end_y
  if {abs($end_x - $port_x) <= 50 * [$block getDbUnitsPerMicron]} {
    continue
  }
  # The old buffers and their output nets go; one buffer beside the moved
  # pin joins the port to the chain's end. A scan output keeps the last
  # flop's own net, which also carries its functional loads.
  set end_net [$end getNet]
  if {[string match scan_in* $name]} {
    $end disconnect
  } else {
    $bterm disconnect
    if {[$end_net getName] eq $name} {
      $end_net rename "scan_out_feed_[string map {[ "" ] ""} [string range $name 8 end]]"
    }
  }
  foreach buffer $buffers {
    set output_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output_net ne "NULL" && $output_net ne $end_net && [llength [$output_net getITerms]] == 0
        && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  if {[string match scan_in* $name] && $end_net ne $port_net && [llength [$end_net getITerms]] == 0} {
    odb::dbNet_destroy $end_net
  }
  move_edge_pin $bterm $end_x
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {min(max([$pin_box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$port_master getHeight])}]
  set suffix [string map {[ "" ] ""} [string range $name 5 end]]
  set buffer [odb::dbInst_create $block $port_master scan_port_buffer_$suffix]
  set new_net [odb::dbNet_create $block scan_port_net_$suffix]
  if {[string match scan_in* $name]} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $new_net
    $end connect $new_net
  } else {
    [$buffer findITerm A] connect $end_net
    [$buffer findITerm Y] connect $new_net
    $bterm connect $new_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 937 "$name moved [format %.1f [expr {($pin_x - $port_x) / double([$block getDbUnitsPerMicron])}]] um to its chain's end [[$end getInst] getName]; [llength $buffers] buffers removed"
  incr edits
}

# SCAN OUTPUT BUFFERS
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [string match *BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set port_index [regsub -all {[^0-9]} [$bterm getName] ""]
  set buffer [odb::dbInst_create $block $port_master scan_out_buffer_$port_index]
  set new_net [odb::dbNet_create $block scan_out_net_$port_index]
  $bterm disconnect
  if {[$net getName] eq [$bterm getName]} {
    $net rename "scan_out_feed_$port_index"
  }
  $bterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$port_master getWidth])}]
  set y [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 "[$bterm getName] buffered by [$buffer getName] (was driven by [$driver getName])"
  incr edits
}
# SCAN OUTPUT REPEATERS
# A scan output's last buffer stands by the chain's end, in the logic
# bands, up to 190 um from the port on the back edge, and the routed wire
# alone gave the port 162 to 177 ps of transition at SS (limit 150;
# runs/channel_signoff.rst, the first repair run); the resizer leaves a wire
# that ends on a port as it is. Such a port gets a chain of repeaters at
# most 40 um apart, along the driver's row to the free column between the
# SRAMs nearest the pin, up that column, and a last buffer beside the pin.
proc free_column {block pin_x y_low y_high halo} {
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $y_low || [$box yMin] > $y_high} {
      continue
    }
    lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  }
  set gaps {}
  set x [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$from > $x} {
      lappend gaps [list $x $from]
    }
    set x [expr {max($x, $to)}]
  }
  if {[$core xMax] > $x} {
    lappend gaps [list $x [$core xMax]]
  }
  set best ""
  set best_distance ""
  # The spans carry the halo already: any gap left is free of macros
  foreach gap $gaps {
    lassign $gap from to
    set column [expr {min(max($pin_x, $from), $to)}]
    set distance [expr {abs($column - $pin_x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $column
      set best_distance $distance
    }
  }
  return $best
}

# Where REPAIR_OUTPUT_PORTS is set (the top), every other output port whose
# driver stands more than REPAIR_OUTPUT_PORT_REACH um from its pin gets such
# a chain too: top run of 28 December, phy_reg_valid read 163.3 ps at SS
# (limit 150) with its BUFx4 driver 117 um from the pin on the bottom
# edge, a wire that the resizer left as it was (runs/make_signoff.rst).
set um [$block getDbUnitsPerMicron]
set repeat_step [expr {40 * $um}]
set output_ports {}
set output_reach 0
if {[info exists ::env(REPAIR_OUTPUT_PORTS)] && $::env(REPAIR_OUTPUT_PORTS) ne ""} {
  set output_ports $::env(REPAIR_OUTPUT_PORTS)
  set output_reach [expr {$::env(REPAIR_OUTPUT_PORT_REACH) * $um}]
}
foreach bterm [$block getBTerms] {
  set reach $repeat_step
  if {![string match scan_out* [$bterm getName]]} {
    set listed 0
    foreach pattern $output_ports {
      if {[string match $pattern [$bterm getName]]} {
        set listed 1
      }
    }
    if {!$listed || [$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set reach $output_reach
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set core [$block getCoreArea]
  set pin_y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $reach} {
    continue
  }
  set column [free_column $block $pin_x [expr {min($driver_y, $pin_y)}] [expr {max($driver_y, $pin_y)}] [expr {3 * $um}]]
  if {$column eq ""} {
    utl::warn FLW 948 "[$bterm getName]: no free column to its pin; left as it is"
    continue
  }
  # Path: along the driver's row to the column, up the column to the pin's row
  set leg1 [expr {abs($column - $driver_x)}]
  set leg2 [expr {abs($pin_y - $driver_y)}]
  set length [expr {$leg1 + $leg2}]
  set count [expr {max(1, int(ceil(double($length) / $repeat_step)))}]
  set port_index [regsub -all {[^0-9]} [$bterm getName] ""]
  set feed_name scan_out_feed_$port_index
  set repeat_stem scan_out_repeat_$port_index
  if {![string match scan_out* [$bterm getName]]} {
    set port_stem [string map {[ _ ] ""} [$bterm getName]]
    set feed_name port_feed_$port_stem
    set repeat_stem port_repeat_$port_stem
  }
  $bterm disconnect
  # A net named as its port is that port in the written Verilog: left so,
  # the driver's net and the last repeater's would both be the port, a loop
  # through the chain with two drivers (the sign-off structure group found
  # this on the first run with repeaters)
  if {[$net getName] eq [$bterm getName]} {
    $net rename $feed_name
  }
  set feed $net
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {double($length) * $k / $count}]
    if {$along <= $leg1} {
      set x [expr {$driver_x + ($column > $driver_x ? 1 : -1) * $along}]
      set y $driver_y
    } else {
      set x $column
      set y [expr {$driver_y + ($pin_y > $driver_y ? 1 : -1) * ($along - $leg1)}]
    }
    set buffer [odb::dbInst_create $block $port_master ${repeat_stem}_$k]
    set out [odb::dbNet_create $block ${repeat_stem}_${k}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set feed $out
  }
  $bterm connect $feed
  utl::info FLW 949 "[$bterm getName]: $count repeaters over [format %.1f [expr {double($length) / $um}]] um from [$driver getName], up the column at x [format %.1f [expr {double($column) / $um}]] um"
  incr edits
}

utl::info FLW 933 "$edits structural edits"

# NAMES
# A net named as an instance makes the written Verilog declare one name
# twice, which Icarus refuses (the top's partition clock branches, until
# flow/common/partition_clocks.tcl gave their nets a suffix)
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    utl::info FLW 947 "Net [$net getName] renamed [$net getName]_net"
    $net rename "[$net getName]_net"
  }
}

# REPAIR
# Extracted parasitics of the routed database at both corners; the new nets
# have none until they are routed, and the new cells stand where they were
# put until the legalization below.
global_connect
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_repair_source.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc repair_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# PARTITION CLOCK PINS ON ROUTED PARASITICS
if {[info exists ::env(REPAIR_BALANCE_MASTER)] && $::env(REPAIR_BALANCE_MASTER) ne ""} {
  source flow/common/partition_clock_balance.tcl
}

# REGISTER TREE BALANCE ON ROUTED PARASITICS
# Where REPAIR_BALANCE_MASTER names the partition (the top), the top's register
# tree is brought to the partitions' register arrival (DR-1) once more, now
# on the routed database's extracted parasitics: the partition clock pins'
# mean arrival plus the partition's mean insertion (its slow view), plus
# REPAIR_BALANCE_MARGIN, against the mean arrival at the top's registers, at
# the slow corner, by buffer stages after the last stage that
# flow/common/partition_clocks.tcl put ahead of the register tree. That step
# balanced on placement parasitics; after routing the register tree came
# out about 60 ps earlier on the extracted wires (top run 5: registers
# 574.8 ps, partition pins 397.6 + 240.4 ps), and sign-off, whose input
# delays count from the top register nearest the mean, missed hold on
# phy_rdata into the partitions by 47.1 ps at SS (runs/top_routed.rst).
# The margin is the early derate (5%) on the register tree's 500 to 550 ps
# of insertion, which the input hold check takes at the launch side while
# the partition's side is read through its view.
if {[info exists ::env(REPAIR_BALANCE_MASTER)] && $::env(REPAIR_BALANCE_MASTER) ne ""} {
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(REPAIR_BALANCE_MASTER)} {
      lappend partition_pins [get_pins [$inst getName]/clk]
    }
  }
  if {[llength $partition_pins] == 0} {
    utl::error FLW 952 "No instance of $::env(REPAIR_BALANCE_MASTER) to balance against"
  }
  set insertion_file $::env(CHANNEL_VIEWS)/trn_channel_insertion_slow.txt
  if {![file readable $insertion_file]} {
    utl::error FLW 953 "No partition insertion in $insertion_file"
  }
  set fp [open $insertion_file]
  set insertion [string trim [read $fp]]
  close $fp
  set balance_clock [get_clocks $::env(REPAIR_BALANCE_CLOCK)]
  set register_pins [all_registers -clock $balance_clock -edge_triggered -clock_pins]
  # The register tree's root: the output of the last stage ahead of it
  set last_stage -1
  foreach inst [$block getInsts] {
    if {[regexp {^partition_clock_register_delay_([0-9]+)$} [$inst getName] -> k] && $k > $last_stage} {
      set last_stage $k
    }
  }
  if {$last_stage < 0} {
    utl::error FLW 954 "No partition_clock_register_delay stage ahead of the register tree"
  }
  set last_inst [$block findInst partition_clock_register_delay_$last_stage]
  set stage_master [$last_inst getMaster]
  set stage_delay 22.0
  set margin $::env(REPAIR_BALANCE_MARGIN)
  set target [expr {[repair_mean_arrival $partition_pins] + $insertion + $margin}]
  set registers [repair_mean_arrival $register_pins]
  set miss [expr {$target - $registers}]
  utl::info FLW 955 [format "Routed: partition pins %.1f ps + insertion %.1f ps + margin %.1f ps, top registers %.1f ps: %+.1f ps" \
    [repair_mean_arrival $partition_pins] $insertion $margin $registers $miss]
  set stages [expr {$miss > 0 ? int(round($miss / $stage_delay)) : 0}]
  if {$miss < -$stage_delay / 2} {
    utl::warn FLW 956 "The top's registers are later than the partitions' by [format %.1f [expr {-$miss}]] ps; no stage removed"
  }
  lassign [$last_inst getLocation] stage_x stage_y
  for {set i 1} {$i <= $stages} {incr i} {
    set k [expr {$last_stage + $i}]
    set feed [[$block findInst partition_clock_register_delay_[expr {$k - 1}]] findITerm Y]
    set feed_net [$feed getNet]
    set loads [lmap iterm [$feed_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [odb::dbInst_create $block $stage_master partition_clock_register_delay_$k]
    set net [odb::dbNet_create $block partition_clock_register_delay_${k}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed_net
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $inst setLocation $stage_x [expr {$stage_y + $i * [$stage_master getHeight]}]
    $inst setPlacementStatus PLACED
  }
  set registers [repair_mean_arrival $register_pins]
  utl::info FLW 957 [format "%d stages added ahead of the register tree; top registers now %.1f ps (new wires not yet extracted): %+.1f ps" \
    $stages $registers [expr {$target - $registers}]]
}

# CLOCK NETS OVER THE SLEW TARGET
# Where REPAIR_CLOCK_SLEW is set (the top), each clock net whose slowest sink
# reads more than that many ps at the slow corner gets a stronger driver
# (buffers up to BUFx12, a BUFx12 to BUFx16f, clock gates up to ICGx4) and
# a rule of twice the width and spacing on M4 and above for the global
# route. Detailed routing keeps the double spacing at the layers' own width
# (flow/common/pre_detail_route.tcl), because wide wires break the
# rectangles-only rule at vias and jogs. Top run 5 read
# 81.1 ps at TT (sign-off's limit 60 ps) at g_boundary[0].map_rdata[54],
# on a BUFx8 net spanning 118 um whose sinks read 93.0 ps at SS: the tree
# builder's upper levels drive 60 to 190 um of M4 and M5 (runs/top_routed.rst).
if {[info exists ::env(REPAIR_CLOCK_SLEW)] && $::env(REPAIR_CLOCK_SLEW) ne ""} {
  set tech [[ord::get_db] getTech]
  set min_level [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
  set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set rules {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $min_level && [$layer getRoutingLevel] <= $max_level} {
      lappend rules [$layer getName] *2
    }
  }
  create_ndr -name clock_wide -width $rules -spacing $rules
  set wide_rule [$block findNonDefaultRule clock_wide]
  set clock_nets 0
  set clock_splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
    if {$worst <= $::env(REPAIR_CLOCK_SLEW)} {
      continue
    }
    set inst [$driver getInst]
    set old [[$inst getMaster] getName]
    # A net whose sinks stand far from its driver is split: a stronger
    # driver does not shorten its wire. Top run of 28 December: the BUFx12
    # on clknet_3_7_0_g_boundary[3].output_clk stood 124 um from the eight
    # registers it clocks, and they read 145.3 ps at TT (limit 60) after
    # routing (runs/make_signoff.rst). The sinks nearer the far end than the
    # driver, but for the tree builder's load cells, get a buffer of the
    # driver's master, or a row of them, between the driver and their centre.
    lassign [$inst getLocation] driver_x driver_y
    set far {}
    set far_x 0.0
    set far_y 0.0
    set reach 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set reach [expr {max($reach, $distance)}]
      lappend far [list $iterm $x $y $distance]
    }
    if {[info exists ::env(REPAIR_CLOCK_SPLIT)] && $reach > $::env(REPAIR_CLOCK_SPLIT) * $um} {
      set moved_sinks {}
      foreach entry $far {
        lassign $entry iterm x y distance
        if {$distance > $reach / 2} {
          lappend moved_sinks $iterm
          set far_x [expr {$far_x + $x}]
          set far_y [expr {$far_y + $y}]
        }
      }
      set far_x [expr {$far_x / [llength $moved_sinks]}]
      set far_y [expr {$far_y / [llength $moved_sinks]}]
      # Buffers at most REPAIR_CLOCK_SPLIT_STEP um apart: on the net above,
      # one buffer halfway left the eight registers at 64.0 ps at TT behind
      # 67 um of wire
      set span [expr {abs($far_x - $driver_x) + abs($far_y - $driver_y)}]
      set count [expr {max(1, int(ceil(double($reach) / ($::env(REPAIR_CLOCK_SPLIT_STEP) * $um))) - 1)}]
      set feed $net
      set names {}
      for {set k 1} {$k <= $count} {incr k} {
        set split_name clock_split_[incr clock_splits]
        set split [odb::dbInst_create $block [$inst getMaster] $split_name]
        set split_net [odb::dbNet_create $block ${split_name}_net]
        $split_net setSigType CLOCK
        $split_net setNonDefaultRule $wide_rule
        [$split findITerm A] connect $feed
        [$split findITerm Y] connect $split_net
        $split setLocation [expr {int($driver_x + ($far_x - $driver_x) * $k / ($count + 1))}] \
          [expr {int($driver_y + ($far_y - $driver_y) * $k / ($count + 1))}]
        $split setPlacementStatus PLACED
        set feed $split_net
        lappend names $split_name
      }
      foreach iterm $moved_sinks {
        $iterm disconnect
        $iterm connect $feed
      }
      utl::info FLW 993 [format "Clock net %s: %d sinks up to %.1f um from %s moved behind %s, %.1f um apart" \
        [$net getName] [llength $moved_sinks] [expr {double($reach) / $um}] [$inst getName] [join $names ", "] \
        [expr {$span / ($count + 1.0) / $um}]]
    }
    set new ""
    if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $old -> size vt]} {
      set new [expr {$size < 12 ? "BUFx12_ASAP7_75t_$vt" : ($size == 12 ? "BUFx16f_ASAP7_75t_$vt" : "")}]
    } elseif {[regexp {^ICGx([0-9]+)_ASAP7_75t_(L|R|SL)$} $old -> size vt] && $size < 4} {
      set new ICGx4_ASAP7_75t_$vt
    }
    if {$new ne "" && [[ord::get_db] findMaster $new] ne "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster $new]
    } else {
      set new $old
    }
    $net setNonDefaultRule $wide_rule
    utl::info FLW 958 [format "Clock net %s: %.1f ps at %s; driver %s %s -> %s, wide rule" \
      [$net getName] $worst $worst_pin [$inst getName] $old $new]
    incr clock_nets
  }
  utl::info FLW 959 "$clock_nets clock nets over $::env(REPAIR_CLOCK_SLEW) ps at the slow corner mended"
}

# PARTITION OUTPUTS WITHOUT A DRIVER IN THEIR VIEW
# A partition output that its netlist ties to a constant has no arc in the
# partition's timing view, so nothing drives its net for the resizer, and
# its wire is left as placed: in top run 5, g_boundary[0].cfg_rdata[31]
# read 523.4 ps at SS (runs/top_routed.rst). Where such a net's sinks read
# over the repair limit, a buffer beside the partition's pin drives it.
if {[info exists ::env(REPAIR_BALANCE_MASTER)] && $::env(REPAIR_BALANCE_MASTER) ne ""} {
  set pin_buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(REPAIR_BALANCE_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net isSpecial]} {
        continue
      }
      set worst 0.0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set worst [expr {max($worst, [get_property [get_pins [$load getName]] slew_max])}]
        }
      }
      if {$worst <= 105} {
        continue
      }
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      set suffix [string map {[ _ ] "" / _} [$iterm getName]]
      set buffer [odb::dbInst_create $block $port_master partition_pin_buffer_$suffix]
      set new_net [odb::dbNet_create $block partition_pin_net_$suffix]
      foreach load $loads {
        $load disconnect
        $load connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      lassign [$iterm getAvgXY] found pin_x pin_y
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
      utl::info FLW 960 [format "%s: %.1f ps at its loads; buffered beside the pin" [$iterm getName] $worst]
      incr pin_buffers
      # Loads far from the pin get repeaters at most 40 um apart on the way
      # to their centre: the new net has no parasitics here, so the resizer
      # below reads it as a wire of no length. Top run of 28 December: the
      # pin buffer of u_channel0/cfg_rdata[31] stood 213 um from its one
      # load, which read 264.9 ps at SS (limit 150; runs/make_signoff.rst).
      if {[info exists ::env(REPAIR_PIN_REACH)]} {
        set load_x 0.0
        set load_y 0.0
        foreach load $loads {
          lassign [[$load getInst] getLocation] x y
          set load_x [expr {$load_x + double($x) / [llength $loads]}]
          set load_y [expr {$load_y + double($y) / [llength $loads]}]
        }
        set length [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
        if {$length > $::env(REPAIR_PIN_REACH) * $um} {
          set count [expr {int(ceil($length / $repeat_step))}]
          foreach load $loads {
            $load disconnect
          }
          set feed $new_net
          for {set k 1} {$k <= $count} {incr k} {
            set repeater [odb::dbInst_create $block $port_master partition_pin_repeat_${suffix}_$k]
            set out [odb::dbNet_create $block partition_pin_repeat_${suffix}_${k}_net]
            [$repeater findITerm A] connect $feed
            [$repeater findITerm Y] connect $out
            $repeater setLocation [expr {int($pin_x + ($load_x - $pin_x) * $k / $count)}] \
              [expr {int($pin_y + ($load_y - $pin_y) * $k / $count)}]
            $repeater setPlacementStatus PLACED
            set feed $out
          }
          foreach load $loads {
            $load connect $feed
          }
          utl::info FLW 994 [format "%s: %d repeaters over %.1f um to its loads" [$iterm getName] $count [expr {$length / $um}]]
        }
      }
    }
  }
  utl::info FLW 961 "$pin_buffers partition outputs buffered"
}

set_max_transition 105 [current_design]
repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -max
report_worst_slack -min

# PLACEMENT
# Cells that were there with the same master keep their places
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
# New and resized cells keep a site free on each side: abutting an old cell,
# a new one left the old cell's pin without an access point for the router
# (DRT-1231, twice on the same flop input)
set free [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    dict set free [$inst getName] 1
  }
}
set free_cells {}
foreach cell [get_cells *] {
  if {[dict exists $free [get_full_name $cell]]} {
    lappend free_cells $cell
  }
}
utl::info FLW 939 "[llength $free_cells] of [dict size $free] new or resized cells padded"
if {[llength $free_cells]} {
  set_placement_padding -instances $free_cells -left 1 -right 1
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every signal net loses its wires and the flow's own global and detailed
# routing steps route the level again from this placement. Two earlier
# versions of this stage routed only the nets whose pins changed, and the
# nets of cells beside the changed ones, around the kept wires: the first
# stopped twice on a flop input without an access point (DRT-1231), the
# second left 7,148 violations (shorts and end-of-line spacing on M2 to M4,
# 949 of them against the supply rails) that 64 iterations did not lower.
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
utl::info FLW 934 "$stripped signal nets unrouted for the flow's routing steps"
global_connect
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc

# PATCH ON THE ROUTED ECO DATABASE
# Runs in the variant patch of a level, on a copy of the routed database of
# the variant eco (5_patch_source.odb, .sdc and .spef, copied by
# flow/flow.mk), mends the transition misses that its extracted parasitics
# show, and routes only the nets whose pins changed, around the kept wires.
# It writes 5_route.odb and .sdc of the variant, from which the flow's own
# fill, final report and GDS steps make 6_final.*.
#
# What it mends, each read on the routed top after its ECO stage, whose
# global route had left long wires that no repair step had buffered
# (runs/top_routed.rst, ECO run 6):
# - data pins over PATCH_SLEW ps at the slow corner: repair_design first,
#   then a chain of repeaters at most 50 um apart from the driver to each
#   pin that is still over. A net that case analysis holds constant (the
#   partitions' cfg_rdata[31]) is left as it is by the resizer.
# - clock pins over PATCH_CLOCK_SLEW ps at the slow corner: the sinks
#   farther than 30 um from their driver get a repeater midway between the
#   driver and their centre, which halves the wire that each driver sees.
#   Hold is then repaired without margin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_patch_source.odb 5_patch_source.sdc
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(TRN_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_patch_source.spef
}
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc pin_slew {iterm} {
  return [get_property [get_pins [$iterm getName]] slew_max]
}

# STATE BEFORE
set before_masters [dict create]
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
  dict set before_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# DATA PINS
set_max_transition $::env(PATCH_SLEW) [current_design]
repair_design -verbose
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set chain 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set start [driver_point $net]
  if {$start eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [pin_slew $iterm]
    if {$slew <= $::env(PATCH_SLEW)} {
      continue
    }
    lassign $start from_x from_y
    lassign [$iterm getAvgXY] found to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil($length / (50.0 * $um))) - 1}]
    if {$count < 1} {
      utl::warn FLW 970 [format "%s: %.1f ps over %.1f um; too short for a repeater" [$iterm getName] $slew [expr {$length / double($um)}]]
      continue
    }
    $iterm disconnect
    set feed $net
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {double($k) / ($count + 1)}]
      set x [expr {int($from_x + ($to_x - $from_x) * $along)}]
      set y [expr {int($from_y + ($to_y - $from_y) * $along)}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$repeater_master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$repeater_master getHeight])}]
      set repeater [odb::dbInst_create $block $repeater_master patch_repeat_${chain}_$k]
      set out [odb::dbNet_create $block patch_repeat_${chain}_${k}_net]
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $out
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set feed $out
    }
    $iterm connect $feed
    utl::info FLW 971 [format "%s: %.1f ps over %.1f um; %d repeaters" [$iterm getName] $slew [expr {$length / double($um)}] $count]
    incr chain
  }
}

# CLOCK PINS
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set start [driver_point $net]
  if {$start eq ""} {
    continue
  }
  lassign $start from_x from_y
  set worst 0.0
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set worst [expr {max($worst, [pin_slew $iterm])}]
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $from_x) + abs($y - $from_y) > 30 * $um} {
      lappend far [list $iterm $x $y]
    }
  }
  if {$worst <= $::env(PATCH_CLOCK_SLEW) || [llength $far] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set centre_x [expr {$sum_x / [llength $far]}]
  set centre_y [expr {$sum_y / [llength $far]}]
  set x [expr {min(max(($from_x + $centre_x) / 2, [$core xMin]), [$core xMax] - [$clock_master getWidth])}]
  set y [expr {min(max(($from_y + $centre_y) / 2, [$core yMin]), [$core yMax] - [$clock_master getHeight])}]
  set repeater [odb::dbInst_create $block $clock_master patch_clock_repeat_$split]
  set out [odb::dbNet_create $block patch_clock_repeat_${split}_net]
  $out setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $out setNonDefaultRule [$net getNonDefaultRule]
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $out
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $out
  }
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  utl::info FLW 972 [format "Clock net %s: %.1f ps; %d sinks beyond 30 um get a repeater midway" [$net getName] $worst [llength $far]]
  incr split
}
utl::info FLW 973 "$chain data repeater chains, $split clock repeaters"

# HOLD
# A clock repeater delays its sinks by a stage less half a wire; hold misses
# that this opens are mended, without margin, so that the patch stays small
repair_timing -hold -hold_margin 0 -verbose
report_worst_slack -max
report_worst_slack -min

# PLACEMENT
# Cells that were there with the same master keep their places
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
# New and resized cells keep a site free on each side, so that no kept
# pin loses its access point
set free_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend free_cells [get_cells [$inst getName]]
  }
}
if {[llength $free_cells]} {
  set_placement_padding -instances $free_cells -left 1 -right 1
}
# Where the new cells find no room that way (a test on an earlier database
# with 4,261 hold buffers failed with DPL-0036), they go without padding,
# and then the kept cells may move too
if {[catch {detailed_placement} message]} {
  utl::warn FLW 975 "Detailed placement with padding failed ($message); again without"
  if {[llength $free_cells]} {
    set_placement_padding -instances $free_cells -left 0 -right 0
  }
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 976 "Detailed placement of the new cells failed ($message); again with every cell free"
    foreach inst $kept {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Nets whose pins changed, and the nets of new cells and of cells that moved
# or changed master, lose their wires and are routed again around the others
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_masters $name] || [dict get $before_masters $name] ne [[$inst getMaster] getName]
      || [dict get $before_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 974 "[dict size $changed] nets routed again"
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_patch_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -or_seed 1 -verbose 1
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

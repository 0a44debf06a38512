
# REGISTERS FAR FROM THEIR LEAF BUFFER
# The tree builder's clustering hung u_centering.candidate_group_first on a
# leaf buffer 141 um away, and its clock pin read 122.6 ps of transition at
# TT (limit 60; runs/top_routed.rst, run 4). Where CLOCK_SINK_RADIUS is
# set (the top), a register farther than that many um from its leaf buffer
# moves to the nearest leaf of the same tree, if that one stands at most
# half as far.
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set far_limit [expr {[info exists ::env(CLOCK_SINK_RADIUS)] ? $::env(CLOCK_SINK_RADIUS) * $um : 1e12}]
set leaves [dict create]
foreach net [$block getNets] {
  if {![regexp {^clknet_(?:[0-9]+_[0-9]+__)?leaf_[0-9]+_(.*)$} [$net getName] -> tree]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend leaves $tree [list $net $x $y]
    }
  }
}
set moved_sinks 0
dict for {tree tree_leaves} $leaves {
  foreach leaf $tree_leaves {
    lassign $leaf net driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
          || ![string match {*DF*} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $far_limit} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach other $tree_leaves {
        lassign $other other_net other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne "" && 2 * $best_distance <= $distance} {
        $iterm disconnect
        $iterm connect $best
        incr moved_sinks
        utl::info FLW 950 "[$inst getName] moved from [$net getName] ([format %.1f [expr {$distance / double($um)}]] um) to [$best getName] ([format %.1f [expr {$best_distance / double($um)}]] um)"
      }
    }
  }
}
utl::info FLW 951 "$moved_sinks registers moved to a nearer leaf buffer"

# PORT BUDGETS FOLLOW THE TREE
set ::clock_tree_built 1
source $::env(TRN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# BRANCH ROOTS
# The SRAM branch and the port register spine each hang on a buffer of
# their own, placed among the tree's buffers on the clock port's net. Hung
# on the port's net itself, whose driver is weak, a trunk's wire slowed
# every register by 70 ps, and one buffer for both branches made the
# spine 18 ps late.
proc clock_branch_root {net name master} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 978 "Clock net [$net getName] has no loads"
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $output
  $root setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $root setPlacementStatus PLACED
  return $output
}

source flow/common/sram_clocks.tcl
source flow/common/partition_clocks.tcl
source flow/common/port_clock.tcl
if {[info exists ::env(SRAM_CLOCK_LEAD)] && $::env(SRAM_CLOCK_LEAD) ne ""} {
  source flow/common/sram_balance.tcl
}
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  source flow/common/scan_restitch.tcl
}
global_connect
detailed_placement
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
repair_timing_helper
detailed_placement
check_placement -verbose

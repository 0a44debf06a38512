# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM joins the leaf net of the nearest register below its own root
# net, found by walking up from each register through the tree's buffers.
global sram_clock_nets
set block [ord::get_db_block]

proc clock_root {net roots} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] in $roots} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set roots [lsort -unique [lmap entry $sram_clock_nets {lindex $entry 1}]]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set root [clock_root $leaf $roots]
  if {$root ne ""} {
    dict lappend leaves $root [list $inst $leaf]
  }
}

foreach entry $sram_clock_nets {
  lassign $entry sram_name root
  set sram [$block findInst $sram_name]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {![dict exists $leaves $root]} {
    utl::error FLW 922 "No register below $root for SRAM $sram_name"
  }
  set best ""
  set best_distance 0
  foreach candidate [dict get $leaves $root] {
    lassign $candidate flop leaf
    set box [$flop getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $clock_pin connect $best
  utl::info FLW 923 "SRAM $sram_name clocked from [$best getName], [expr {$best_distance / 1000.0}] um from its register"
}

# PORT BUDGETS FOLLOW THE TREE
set ::clock_tree_built 1
source $::env(TRN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

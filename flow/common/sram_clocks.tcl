# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, beside its clock pin, fed from the net
# that feeds the nearest leaf buffer of its root. The SRAM is so clocked one
# tree level ahead of its registers, which covers most of its 50 ps hold
# time on the write data without hold buffers, and costs the write paths,
# which start next to it, part of their setup slack.
global sram_clock_nets
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SRAM CLOCK BRANCH
# Where SRAM_CLOCK_LEAD is set (the partition), the SRAMs get a branch of
# their own from the clock port instead: a side buffer below each half of
# the SRAM row, and repeaters at most 70 um apart to a feed buffer that
# drives each group of SRAM clock pins (pins within SRAM_CLOCK_SPAN um). Delay stages ahead of each feed then bring its SRAMs' arrival to
# SRAM_CLOCK_LEAD ps before the registers' mean at SS. Hung on the register
# tree, the SRAMs were clocked 10 to 20 ps after the registers that write
# them at FF, against their 50 ps hold time, and 59% of the partition's
# hold buffers stood on SRAM inputs (runs/closure.rst).
if {[info exists ::env(SRAM_CLOCK_LEAD)] && $::env(SRAM_CLOCK_LEAD) ne ""} {
  source flow/common/sram_branch.tcl
  return
}

proc clock_root {net roots} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] in $roots} {
      return [$net getName]
    }
    set driver [net_driver $net]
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

# Leaf buffers: tree buffers that drive a register's clock pin
set roots [lsort -unique [lmap entry $sram_clock_nets {lindex $entry 1}]]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf_net [[$inst findITerm CLK] getNet]
  if {$leaf_net eq "NULL"} {
    continue
  }
  set buffer [net_driver $leaf_net]
  if {$buffer eq "" || ![string match *BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set root [clock_root $leaf_net $roots]
  if {$root ne ""} {
    dict set leaves $root [$buffer getName] $buffer
  }
}

set index 0
foreach entry $sram_clock_nets {
  lassign $entry sram_name root
  set sram [$block findInst $sram_name]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {![dict exists $leaves $root]} {
    utl::error FLW 922 "No leaf buffer below $root for SRAM $sram_name"
  }
  set best ""
  set best_distance 0
  dict for {name buffer} [dict get $leaves $root] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 923 "SRAM $sram_name clocked by [$buffer getName] from [$feed getName], fed [expr {$best_distance / 1000.0}] um away"
  incr index
}

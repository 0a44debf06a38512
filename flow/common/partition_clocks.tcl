# PARTITION CLOCK BRANCHES
# Sourced after the tree is built, with the SDC read again, propagated
# clocks and placement parasitics. The partitions' clock pins were taken off
# the tree before it (flow/common/pre_cts.tcl). They get a branch of their
# own from the clock port: a trunk buffer beside the port, then an H-tree
# whose centre lies midway between the outer pins, with a centre buffer,
# repeaters and a split buffer for each side, each split midway between two
# pins, and a repeater and a leaf buffer beside each pin. The pins stand
# one partition step apart, so the branches are matched by their geometry.
# Then the top's registers are balanced to the partitions' (DR-1): the mean
# arrival at the top's flops is brought to the arrival at the partition pins
# plus the partitions' own mean insertion (from their slow timing view), by
# buffer stages at the root of the register tree or, if the registers are
# the later ones, in the partition trunk.
global partition_clock_pins
if {![info exists partition_clock_pins] || [llength $partition_clock_pins] == 0} {
  return
}
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set um [$block getDbUnitsPerMicron]

proc partition_clock_buffer {block master name input x y {orient R0} {status PLACED}} {
  # The net takes a suffix: a net named as an instance makes the written
  # Verilog declare one name twice
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setOrient $orient
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus $status
  return $net
}

# The site nearest x on the lowest row at or above y that has room there.
# The rows right above the partitions end at their halo, in the channels
# only.
proc partition_clock_site {block master x y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set at [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    if {[$box yMin] < $y || $at < [$box xMin] || $at + [$master getWidth] > [$box xMax]} {
      continue
    }
    if {$best eq "" || [$box yMin] < [lindex $best 1]} {
      set best [list [expr {int($at)}] [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    utl::error FLW 963 "No row at or above y [expr {$y / 1000.0}] um for the partition clock branches"
  }
  return $best
}

# One stage between a net and its loads, except those listed
proc partition_clock_stage {block master name net keep x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} {
      lappend loads $iterm
    }
  }
  set new_net [partition_clock_buffer $block $master $name $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  return $new_net
}

proc partition_clock_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# PINS AND ROOT
set root_name [lindex $partition_clock_pins 0 1]
set root [$block findNet $root_name]
set pins {}
foreach entry $partition_clock_pins {
  lassign $entry inst_name net_name
  if {$net_name ne $root_name} {
    utl::error FLW 940 "Partition clock pins on two nets: $net_name and $root_name"
  }
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $x $y $iterm]
}
set pins [lsort -integer -index 0 $pins]
if {[llength $pins] != 4} {
  utl::error FLW 941 "The H-tree serves four partitions, not [llength $pins]"
}
set port [$block findBTerm $root_name]
if {$port eq "NULL"} {
  utl::error FLW 942 "The partitions' clock net $root_name is not a port's net"
}
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set core [$block getCoreArea]
set port_y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]

# H-TREE
# The buffers stand 1.5 um beyond the pins' edge, outside the partitions.
# Each partition pin has a leaf buffer of its own beside it, so that no
# long wire ends on a pin: in the first version a leaf buffer between two
# pins drove 110 um of wire to each of their 10 fF inputs, and after global
# routing the pins were clocked 45 ps later at the fast corner than the
# placement estimate that the balance below had used (runs/top_routed.rst,
# run 3), which left 1,366 hold violations at the partitions' inputs.
# Each half has a centre buffer of its own, and no buffer drives more than
# 55 um of wire: in run 4 one centre buffer drove both halves' 110 um
# wires, the router put one on M4 and the other on M6, and after routing
# the right half's partitions were clocked 40 ps after the left half's
# (runs/top_routed.rst, run 4), which failed the arrival spread of the
# port registers (DR-1) and phy_rdata hold into u_channel2 and u_channel3.
# Every branch has the same stages over the same lengths: trunk, centre,
# three repeaters, split (midway between two pins), leg, leaf.
# The branches are built alike by construction. Every buffer sits on a
# site of one of two rows, mirrored about the centre (MY on the left half),
# and is FIRM, so that legalization moves the cells around it and not the
# buffer. The run from the centre to each split takes the upper row and the
# legs and leaves the lower one: on one row the run's repeaters fell on the
# sites of the inner legs and leaves (x 272.7, 327.7, 547.6 and 602.5 um in
# top base), and the legalizer moved leaf_1 up one row and repeat_left_2 up
# two, but leaf_2 not at all. Their wires are held to M6 and M7
# (flow/trn_top/pre_global_route.tcl).
set segment [expr {55.0 * $um}]
lassign [lindex $pins 0] x0 pin_y
set x1 [lindex $pins 1 0]
set x2 [lindex $pins 2 0]
set x3 [lindex $pins 3 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tree_y [lindex [partition_clock_site $block $buffer_master $x0 [expr {$pin_y + int(1.5 * $um)}]] 1]
set run_y [expr {$tree_y + 4 * $row_height}]
set left_x [expr {($x0 + $x1) / 2}]
set right_x [expr {($x2 + $x3) / 2}]
set centre_x [expr {($left_x + $right_x) / 2}]
# A left-half buffer is the mirror image of its right-half twin: it ends
# where the twin begins, flipped in x
proc partition_clock_place {block master x y side} {
  if {$side eq "left"} {
    set x [expr {$x - [$master getWidth]}]
  }
  lassign [partition_clock_site $block $master $x $y] x y orient
  if {$side eq "left"} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  return [list $x $y $orient FIRM]
}
set trunk [partition_clock_buffer $block $buffer_master partition_clock_trunk $root $port_x $port_y]
# The trunk's wire to the centre gets a repeater every 110 um; it is
# common to all four branches
set trunk_length [expr {abs($centre_x - $port_x) + abs($tree_y - $port_y)}]
set trunk_repeaters [expr {int(ceil($trunk_length / (110.0 * $um))) - 1}]
set feed $trunk
for {set i 1} {$i <= $trunk_repeaters} {incr i} {
  set fraction [expr {double($i) / ($trunk_repeaters + 1)}]
  set feed [partition_clock_buffer $block $buffer_master partition_clock_trunk_repeat_$i $feed \
    [expr {$port_x + ($centre_x - $port_x) * $fraction}] [expr {$port_y + ($tree_y - $port_y) * $fraction}]]
}
foreach side {left right} split_x [list $left_x $right_x] side_pins [list [lrange $pins 0 1] [lrange $pins 2 3]] {
  set net [partition_clock_buffer $block $buffer_master partition_clock_centre_$side $feed \
    {*}[partition_clock_place $block $buffer_master $centre_x $run_y $side]]
  set run_segments [expr {int(ceil(abs($split_x - $centre_x) / $segment))}]
  for {set k 1} {$k < $run_segments} {incr k} {
    set net [partition_clock_buffer $block $buffer_master partition_clock_repeat_${side}_$k $net \
      {*}[partition_clock_place $block $buffer_master [expr {$centre_x + ($split_x - $centre_x) * $k / double($run_segments)}] $run_y $side]]
  }
  set split [partition_clock_buffer $block $buffer_master partition_clock_split_$side $net \
    {*}[partition_clock_place $block $buffer_master $split_x $run_y $side]]
  foreach pin $side_pins {
    set pin_x [lindex $pin 0]
    set index [lsearch -exact $pins $pin]
    set leg [partition_clock_buffer $block $buffer_master partition_clock_leg_$index $split \
      {*}[partition_clock_place $block $buffer_master [expr {($split_x + $pin_x) / 2}] $tree_y $side]]
    set leaf [partition_clock_buffer $block $buffer_master partition_clock_leaf_$index $leg \
      {*}[partition_clock_place $block $buffer_master $pin_x $tree_y $side]]
    [lindex $pin 2] connect $leaf
  }
}
estimate_parasitics -placement

# BALANCE
set insertion_file $::env(CHANNEL_VIEWS)/trn_channel_insertion_slow.txt
if {![file readable $insertion_file]} {
  utl::error FLW 943 "No partition insertion in $insertion_file"
}
set fp [open $insertion_file]
set insertion [string trim [read $fp]]
close $fp
set partition_pins [lmap pin $pins {get_pins "[[[lindex $pin 2] getInst] getName]/clk"}]
set root_clock ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $root_name} {
      set root_clock $clock
    }
  }
}
if {$root_clock eq ""} {
  utl::error FLW 946 "No clock is defined on $root_name"
}
set register_pins [all_registers -clock $root_clock -edge_triggered -clock_pins]
report_worst_slack -max
set stage_delay 22.0
set register_stages 0
set trunk_stages 0
for {set round 0} {$round < 8} {incr round} {
  set target [expr {[partition_clock_mean $partition_pins] + $insertion}]
  set registers [partition_clock_mean $register_pins]
  set miss [expr {$target - $registers}]
  utl::info FLW 944 [format "Partition pins %.1f ps + insertion %.1f ps, top registers %.1f ps: %+.1f ps" \
    [partition_clock_mean $partition_pins] $insertion $registers $miss]
  set stages [expr {int(round(abs($miss) / $stage_delay))}]
  if {$stages == 0} {
    break
  }
  for {set i 0} {$i < $stages} {incr i} {
    if {$miss > 0} {
      set root [partition_clock_stage $block $buffer_master partition_clock_register_delay_$register_stages \
        $root {partition_clock_trunk} $port_x [expr {$port_y + $register_stages * [$buffer_master getHeight]}]]
      incr register_stages
    } else {
      set trunk [partition_clock_stage $block $buffer_master partition_clock_trunk_delay_$trunk_stages \
        $trunk {} $port_x [expr {$port_y + ($trunk_stages + 1) * [$buffer_master getHeight]}]]
      incr trunk_stages
    }
  }
  estimate_parasitics -placement
}
utl::info FLW 945 "$register_stages stages ahead of the register tree, $trunk_stages in the partition trunk"

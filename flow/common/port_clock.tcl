# PORT REGISTER SPINE
# Sourced after the tree is built, with the SDC read again, propagated
# clocks and placement parasitics. The port registers were taken off the
# tree before it (flow/common/pre_cts.tcl). They get a spine of their own:
# a trunk from the clock port down past the SRAMs to the middle of the
# registers, then a binary tree along the band whose buffers stand at the
# centres of halved spans, down to one tap buffer for each equal span of
# the band. A tap drives the registers of its span over a few um of wire,
# so the registers' arrivals differ by the taps' loads alone. Delay stages
# at the spine's root then bring the registers' mean arrival to
# PORT_CLOCK_LEAD ps ahead of the point where they stand equally far from
# the registers' means in the two modes.
global port_register_pins
if {![info exists port_register_pins] || [llength $port_register_pins] == 0} {
  return
}
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
set row_height [$buffer_master getHeight]

proc spine_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Pins that the clock does not reach (no arrival) are left out
proc spine_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 977 "No clock arrival at [llength $pins] registers"
  }
  return [expr {$sum / $count}]
}

# REGISTERS AND ROOT
set root_name [lindex $port_register_pins 0 1]
set root [$block findNet $root_name]
set registers {}
foreach entry $port_register_pins {
  lassign $entry inst_name net_name
  if {$net_name ne $root_name} {
    utl::error FLW 970 "Port registers on two clock nets: $net_name and $root_name"
  }
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $inst]
}
set registers [lsort -integer -index 0 $registers]
set port [$block findBTerm $root_name]
if {$port eq "NULL"} {
  utl::error FLW 971 "The port registers' clock net $root_name is not a port's net"
}
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# SPANS AND TAPS
# Taps come in a power of two, with at most PORT_CLOCK_SINKS registers
# each on average
set sinks_per_tap $::env(PORT_CLOCK_SINKS)
set taps 1
while {[llength $registers] > $taps * $sinks_per_tap} {
  set taps [expr {$taps * 2}]
}
set x_low [lindex $registers 0 0]
set x_high [lindex $registers end 0]
set span [expr {double($x_high - $x_low + 1) / $taps}]
set sum_y 0
foreach register $registers {
  incr sum_y [lindex $register 1]
}
set spine_y [expr {$sum_y / [llength $registers]}]
set spine_x [expr {($x_low + $x_high) / 2}]

# The trunk turns below the lowest SRAM, since the clock pin sits in a gap
# between SRAMs that has no rows
set sram_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
  }
}
set trunk_y [expr {$sram_bottom - int(3 * $um)}]

# TRUNK
set trunk [spine_buffer $block $buffer_master port_clock_trunk [clock_branch_root $root port_clock_branch $::env(CLOCK_BRANCH_BUFFER)] $spine_x $trunk_y]
set trunk_length [expr {$trunk_y - $spine_y}]
set repeaters [expr {int(ceil($trunk_length / (55.0 * $um))) - 1}]
set feed $trunk
for {set i 1} {$i <= $repeaters} {incr i} {
  set y [expr {$trunk_y - $trunk_length * $i / ($repeaters + 1)}]
  set feed [spine_buffer $block $buffer_master port_clock_trunk_repeat_$i $feed $spine_x $y]
}
set root_input $feed

# BINARY TREE ALONG THE BAND
# Level 0 is the spine's root at the middle; each level halves the spans,
# and the last level's buffers are the taps
set nets [list [spine_buffer $block $buffer_master port_clock_root $root_input $spine_x $spine_y]]
set level_taps 1
set level 0
while {$level_taps < $taps} {
  incr level
  set level_taps [expr {$level_taps * 2}]
  set width [expr {($x_high - $x_low + 1) / double($level_taps)}]
  set next {}
  for {set k 0} {$k < $level_taps} {incr k} {
    set x [expr {$x_low + ($k + 0.5) * $width}]
    lappend next [spine_buffer $block $buffer_master port_clock_${level}_$k [lindex $nets [expr {$k / 2}]] \
      $x $spine_y]
  }
  set nets $next
}

# REGISTERS ON THE TAPS
foreach register $registers {
  lassign $register x y inst
  set tap [expr {min($taps - 1, int(($x - $x_low) / $span))}]
  [$inst findITerm CLK] connect [lindex $nets $tap]
}
utl::info FLW 972 "[llength $registers] port registers on $taps taps, $level levels below the root, $repeaters trunk repeaters"
estimate_parasitics -placement

# BALANCE
# The spine is built of fast buffers, so that it arrives before its target.
# Delay stages then go ahead of its root, one at a time, each of the
# CLOCK_DELAY_CELLS that leaves the least miss, while a stage
# brings the mean nearer the target.
set port_names [dict create]
foreach entry $port_register_pins {
  dict set port_names [string map {\\ ""} [lindex $entry 0]] 1
}
# A register is gated where its clock passes a clock gate on the way up
# from its pin through buffers and inverters
proc spine_gated {net} {
  global spine_gated_nets
  set name [$net getName]
  if {[dict exists $spine_gated_nets $name]} {
    return [dict get $spine_gated_nets $name]
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set gated 1
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set input [[[$iterm getInst] findITerm A] getNet]
        set gated [expr {$input ne "NULL" && [spine_gated $input]}]
      }
    }
  }
  dict set spine_gated_nets $name $gated
  return $gated
}

set ::spine_gated_nets [dict create]
set clock_pins {}
set other_pins {}
set free_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $port_names [string map {\\ ""} [get_full_name $cell]]]} {
    lappend clock_pins $pin
  } elseif {[string match *DF* [get_property $cell ref_name]]} {
    lappend other_pins $pin
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![spine_gated $net]} {
      lappend free_pins $pin
    }
  }
}
set delay_masters [lmap name $::env(CLOCK_DELAY_CELLS) {[ord::get_db] findMaster $name}]
# In shift mode the clock gates' test enable is 1, which passes no edge in
# the timing model, so the mean that the band counts from is that of the
# registers behind no gate, the port registers among them. Each mode's mean
# includes the port registers, so the target weighs the two means by the
# other registers' share of each mode's registers, which puts the port
# registers equally far from both.
set func_mean [spine_mean $other_pins]
set shift_mean [spine_mean $free_pins]
set ports [llength $clock_pins]
set func_weight [expr {double([llength $other_pins]) / ([llength $other_pins] + $ports)}]
set shift_weight [expr {double([llength $free_pins]) / ([llength $free_pins] + $ports)}]
set target [expr {($func_weight * $func_mean + $shift_weight * $shift_mean) / ($func_weight + $shift_weight) \
  - $::env(PORT_CLOCK_LEAD)}]
utl::info FLW 979 [format "Register means %.1f ps (%d registers) and %.1f ps (%d behind no clock gate)" \
  $func_mean [llength $other_pins] $shift_mean [llength $free_pins]]
set miss [expr {$target - [spine_mean $clock_pins]}]
utl::info FLW 973 [format "Port registers %.1f ps before their target %.1f ps" $miss $target]
if {$miss < -5.0} {
  utl::warn FLW 976 [format "The port register spine arrives %.1f ps after its target" [expr {-$miss}]]
}
set stages 0
set feed $root_input
set root_buffer [$block findInst port_clock_root]
while {$miss > 0} {
  set net [spine_buffer $block [lindex $delay_masters 0] port_clock_delay_$stages $feed \
    $spine_x [expr {$spine_y + ($stages + 1) * $row_height}]]
  set stage [$block findInst port_clock_delay_$stages]
  [$root_buffer findITerm A] disconnect
  [$root_buffer findITerm A] connect $net
  set best ""
  set best_miss $miss
  foreach master $delay_masters {
    $stage swapMaster $master
    estimate_parasitics -placement
    set stage_miss [expr {$target - [spine_mean $clock_pins]}]
    if {abs($stage_miss) < abs($best_miss)} {
      set best $master
      set best_miss $stage_miss
    }
  }
  if {$best eq ""} {
    [$root_buffer findITerm A] disconnect
    [$root_buffer findITerm A] connect $feed
    odb::dbInst_destroy $stage
    odb::dbNet_destroy [$block findNet port_clock_delay_${stages}_net]
    estimate_parasitics -placement
    break
  }
  $stage swapMaster $best
  set miss $best_miss
  set feed $net
  incr stages
  estimate_parasitics -placement
  utl::info FLW 975 [format "Delay stage %d, %s: %+.1f ps from the target" $stages [$best getName] $miss]
}
utl::info FLW 974 "$stages delay stages ahead of the port register spine"

global sram_clock_nets sram_branch_groups
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
set row_height [$buffer_master getHeight]
set repeat_distance [expr {70.0 * $um}]

proc branch_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Pins that the clock does not reach are left out
proc branch_mean {pins} {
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
    utl::error FLW 980 "No clock arrival at [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# PINS AND ROOT
set root_name [lindex $sram_clock_nets 0 1]
set pins {}
foreach entry $sram_clock_nets {
  lassign $entry sram_name net_name
  if {$net_name ne $root_name} {
    utl::error FLW 981 "SRAM clock pins on two nets: $net_name and $root_name"
  }
  set clock_pin [[$block findInst $sram_name] findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  lappend pins [list $x $y $clock_pin]
}
set pins [lsort -integer -index 0 $pins]
set port [$block findBTerm $root_name]
if {$port eq "NULL"} {
  utl::error FLW 982 "The SRAMs' clock net $root_name is not a port's net"
}
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set sram_bottom [[$block getCoreArea] yMax]
foreach entry $sram_clock_nets {
  set sram_bottom [expr {min($sram_bottom, [[[$block findInst [lindex $entry 0]] getBBox] yMin])}]
}
set row_y [expr {$sram_bottom - int(6 * $um)}]

# GROUPS
set span [expr {$::env(SRAM_CLOCK_SPAN) * $um}]
set groups {}
set group {}
foreach pin $pins {
  if {[llength $group] > 0 && [lindex $pin 0] - [lindex $group 0 0] > $span} {
    lappend groups $group
    set group {}
  }
  lappend group $pin
}
lappend groups $group

# SIDES AND FEEDS
# Each feed is reached along the row below the SRAMs, then up the channel
# beside its group, with a repeater wherever the wire would pass 70 um.
# The root drives the two sides' 115 um of wire: as a BUFx12 it gave them
# 70 ps of slew at SS
set root [clock_branch_root [$block findNet $root_name] sram_clock_root BUFx16f_ASAP7_75t_SL]

# The branch root drives one side buffer for the groups left of the port
# and one for those right of it, at the middle of their span, so that no
# net runs the whole row: one trunk net to all five groups spanned 180 um
# and read 68 ps of slew at SS
set sides [dict create]
foreach group $groups {
  set sum_x 0
  foreach pin $group {
    incr sum_x [lindex $pin 0]
  }
  dict lappend sides [expr {$sum_x / [llength $group] < $port_x ? "left" : "right"}] $group
}
set side_nets [dict create]
dict for {side side_groups} $sides {
  set low 1e12
  set high -1e12
  foreach group $side_groups {
    foreach pin $group {
      set low [expr {min($low, [lindex $pin 0])}]
      set high [expr {max($high, [lindex $pin 0])}]
    }
  }
  set side_x [expr {($low + $high) / 2}]
  dict set side_nets $side [list [branch_buffer $block $buffer_master sram_clock_side_$side $root $side_x $row_y] $side_x]
}

set index 0
foreach group $groups {
  set sum_x 0
  set sum_y 0
  foreach pin $group {
    incr sum_x [lindex $pin 0]
    incr sum_y [lindex $pin 1]
  }
  set feed_x [expr {$sum_x / [llength $group]}]
  set feed_y [expr {$sum_y / [llength $group]}]
  lassign [dict get $side_nets [expr {$feed_x < $port_x ? "left" : "right"}]] net start_x
  set run [expr {abs($feed_x - $start_x)}]
  set length [expr {$run + abs($feed_y - $row_y)}]
  set repeaters [expr {int(ceil($length / $repeat_distance)) - 1}]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set along [expr {$length * $k / ($repeaters + 1)}]
    if {$along <= $run} {
      set x [expr {$start_x + ($feed_x > $start_x ? $along : -$along)}]
      set y $row_y
    } else {
      set x $feed_x
      set y [expr {$row_y + ($along - $run)}]
    }
    set net [branch_buffer $block $buffer_master sram_clock_repeat_${index}_$k $net $x $y]
  }
  set feed [branch_buffer $block $buffer_master sram_clock_feed_$index $net $feed_x $feed_y]
  foreach pin $group {
    [lindex $pin 2] connect $feed
  }
  utl::info FLW 983 "SRAM feed $index: [llength $group] SRAMs, $repeaters repeaters from the side buffer"
  incr index
}
estimate_parasitics -placement
set sram_branch_groups $groups

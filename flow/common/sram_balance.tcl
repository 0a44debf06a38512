# SRAM BRANCH BALANCE
# Sourced once the port register spine stands too: measured right after
# the SRAM branch was built, the registers' mean read 70 ps early.
global sram_branch_groups
set block [ord::get_db_block]
set row_height [[[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)] getHeight]
set groups $sram_branch_groups
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
set target [expr {[branch_mean $register_pins] - $::env(SRAM_CLOCK_LEAD)}]
set delay_masters [lmap name $::env(CLOCK_DELAY_CELLS) {[ord::get_db] findMaster $name}]
set all_stages 0
for {set index 0} {$index < [llength $groups]} {incr index} {
  set group_pins [lmap pin [lindex $groups $index] {get_pins "[[[lindex $pin 2] getInst] getName]/clk"}]
  set miss [expr {$target - [branch_mean $group_pins]}]
  utl::info FLW 984 [format "SRAM feed %d: %.1f ps before the target %.1f ps" $index $miss $target]
  if {$miss < -5.0} {
    utl::warn FLW 985 [format "SRAM feed %d arrives %.1f ps after its target" $index [expr {-$miss}]]
  }
  set feed_buffer [$block findInst sram_clock_feed_$index]
  lassign [$feed_buffer getLocation] feed_x feed_y
  set feed [[$feed_buffer findITerm A] getNet]
  set stages 0
  while {$miss > 0} {
    set name sram_clock_delay_${index}_$stages
    set net [branch_buffer $block [lindex $delay_masters 0] $name $feed $feed_x [expr {$feed_y - ($stages + 1) * $row_height}]]
    set stage [$block findInst $name]
    [$feed_buffer findITerm A] disconnect
    [$feed_buffer findITerm A] connect $net
    set best ""
    set best_miss $miss
    foreach master $delay_masters {
      $stage swapMaster $master
      estimate_parasitics -placement
      set stage_miss [expr {$target - [branch_mean $group_pins]}]
      if {abs($stage_miss) < abs($best_miss)} {
        set best $master
        set best_miss $stage_miss
      }
    }
    if {$best eq ""} {
      [$feed_buffer findITerm A] disconnect
      [$feed_buffer findITerm A] connect $feed
      odb::dbInst_destroy $stage
      odb::dbNet_destroy [$block findNet ${name}_net]
      estimate_parasitics -placement
      break
    }
    $stage swapMaster $best
    set miss $best_miss
    set feed $net
    incr stages
    estimate_parasitics -placement
  }
  utl::info FLW 986 [format "SRAM feed %d: %d delay stages, %+.1f ps from the target" $index $stages $miss]
  incr all_stages $stages
}
utl::info FLW 987 "$all_stages delay stages in the SRAM clock branch"

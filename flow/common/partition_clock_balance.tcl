# PARTITION CLOCK PINS
# Sourced on a routed level with its extracted parasitics read, where
# REPAIR_BALANCE_MASTER names the partition. Each branch's leg and leaf buffers
# take the threshold voltage that brings the branch's partition pin nearest
# the median of the four at the slow corner. The twins share footprint and
# pins, so no wire changes and the parasitics stay valid. On the top's
# second patch round of 26 December the pins read 396.4, 389.2, 404.2 and
# 397.5 ps at SS; this rule gives 396.4, 400.2, 396.8 and 397.5 ps there.
set block [ord::get_db_block]
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(REPAIR_BALANCE_MASTER)} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend branches [list $x [$inst getName]]
  }
}
set branches [lsort -integer -index 0 $branches]
if {[llength $branches] != 4} {
  utl::error FLW 964 "Four partition clock pins expected, found [llength $branches]"
}

proc pin_arrival {name} {
  return [get_property [get_pins $name/clk] arrival_max_rise]
}

set arrivals [lmap branch $branches {pin_arrival [lindex $branch 1]}]
set target [expr {([lindex [lsort -real $arrivals] 1] + [lindex [lsort -real $arrivals] 2]) / 2.0}]
utl::info FLW 965 [format "Partition clock pins %s ps at the slow corner, median %.1f ps" \
  [join [lmap arrival $arrivals {format %.1f $arrival}] " "] $target]

foreach branch $branches index {0 1 2 3} {
  set partition [lindex $branch 1]
  set buffers [lmap stage {leg leaf} {$block findInst partition_clock_${stage}_$index}]
  if {"NULL" in $buffers} {
    utl::error FLW 966 "No partition_clock_leg_$index or partition_clock_leaf_$index"
  }
  set original [lmap buffer $buffers {[$buffer getMaster] getName}]
  set best ""
  foreach leg_vt {L SL R} {
    foreach leaf_vt {L SL R} {
      foreach buffer $buffers vt [list $leg_vt $leaf_vt] {
        regsub {_ASAP7_75t_(L|R|SL)$} [[$buffer getMaster] getName] _ASAP7_75t_$vt twin
        $buffer swapMaster [[ord::get_db] findMaster $twin]
      }
      set miss [expr {abs([pin_arrival $partition] - $target)}]
      # A change must earn at least 1 ps
      if {$best eq "" || $miss < [lindex $best 0] - 1.0} {
        set best [list $miss $leg_vt $leaf_vt]
      }
    }
  }
  lassign $best miss leg_vt leaf_vt
  foreach buffer $buffers vt [list $leg_vt $leaf_vt] {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$buffer getMaster] getName] _ASAP7_75t_$vt twin
    $buffer swapMaster [[ord::get_db] findMaster $twin]
  }
  utl::info FLW 967 [format "%s: leg %s, leaf %s (were %s); pin %.1f ps" $partition \
    [[[lindex $buffers 0] getMaster] getName] [[[lindex $buffers 1] getMaster] getName] \
    [join $original ", "] [pin_arrival $partition]]
}

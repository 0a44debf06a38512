# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree is routed
# mostly on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts macros on a tree of their own, which clocks the SRAMs
# well before the registers around them. Their clock pins are taken off
# here and hung on the register tree after it is built.
global sram_clock_nets
set sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 920 "SRAM [$inst getName] has no clock net"
  }
  lappend sram_clock_nets [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
utl::info FLW 921 "Took [llength $sram_clock_nets] SRAM clock pins off the tree."

# PARTITION CLOCK PINS OFF THE TREE
# The tree builder would put the partitions on its macro tree together with
# the clock gates, and balance both against the partitions' insertion delay,
# which at the top left the registers spread over 160 ps. The partitions'
# clock pins are taken off here and get matched branches of their own after
# the tree (flow/common/partition_clocks.tcl).
global partition_clock_pins
set partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 924 "Partition [$inst getName] has no clocked clk pin"
  }
  lappend partition_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 925 "Took [llength $partition_clock_pins] partition clock pins off the tree."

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

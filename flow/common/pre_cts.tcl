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

# PORT REGISTERS OFF THE TREE
# Where PORT_CLOCK_PORTS names ports (the partition's PHY buses), the
# registers that capture or launch them are taken off the tree here and get
# a spine of their own along the front band after it
# (flow/common/port_clock.tcl). The tree builder left them spread over
# 30 ps at SS, half of the +-30 ps band that they must sit in.
global port_register_pins
set port_register_pins {}
# Registers are found through buffers and inverters only: the ports have
# buffers of their own, and the scan flops give QN alone
proc port_registers_of {net} {
  set found {}
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *DF* $master]} {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set other [$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "Y"}]]
        set next [$other getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  return $found
}

if {[info exists ::env(PORT_CLOCK_PORTS)] && $::env(PORT_CLOCK_PORTS) ne ""} {
  set port_registers [dict create]
  foreach pattern $::env(PORT_CLOCK_PORTS) {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        foreach inst [port_registers_of [$bterm getNet]] {
          dict set port_registers [$inst getName] $inst
        }
      }
    }
  }
  dict for {name inst} $port_registers {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      utl::error FLW 926 "Port register $name has no clocked CLK pin"
    }
    lappend port_register_pins [list $name [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
  utl::info FLW 927 "Took [llength $port_register_pins] port registers of $::env(PORT_CLOCK_PORTS) off the tree."
}

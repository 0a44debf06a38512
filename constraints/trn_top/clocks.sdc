# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The result SRAMs have a typical view only, so they get twice the derate.
# It is set on the instances, because the flow's rewrite of the SDC keeps
# instance derates and drops those on library cells.
set sram_instances [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set_timing_derate -early 0.90 -cell_delay $sram_instances
set_timing_derate -late 1.10 -cell_delay $sram_instances

# TRANSITION
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# MANAGEMENT CROSSING
# clk and mgmt_clk have no common period. Each Gray pointer bit and reset
# indication reaches the first stage of its two-flop synchronizer within one
# clk period, so that the bits of a pointer arrive within a cycle of each
# other; there is no hold relation. A FIFO word is written at least one write
# cycle before the pointer that announces it, which the reader sees two of
# its cycles later, so the word's path to the read register gets the same
# bound.
foreach {launch capture} {clk mgmt_clk mgmt_clk clk} {
  set ends {}
  foreach pin [all_registers -clock $capture -data_pins] {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[string match {u_mgmt.*sync.stage\[0\]*/D} $name] || [string match {u_mgmt.*.read_data\[*/D} $name]} {
      lappend ends $pin
    }
  }
  # An empty list would turn the bound into one on every path of the clock.
  if {[llength $ends] == 0} {
    error "no synchronizer or FIFO read register captured by $capture"
  }
  set starts [all_registers -clock $launch]
  set_max_delay 1000 -ignore_clock_latency -from $starts -to $ends
  set_false_path -hold -from $starts -to $ends
}

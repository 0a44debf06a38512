# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The pass-map SRAMs have a typical view only, so they get twice the derate.
# It is set on the instances, because the flow's rewrite of the SDC keeps
# instance derates and drops those on library cells.
set sram_instances [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
set_timing_derate -early 0.90 -cell_delay $sram_instances
set_timing_derate -late 1.10 -cell_delay $sram_instances

# TRANSITION
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]

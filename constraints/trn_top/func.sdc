create_clock -name clk -period 1000 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]

# Mission mode: scan muxes, clock gate test enables and reset bypasses are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/trn_top/clocks.sdc
source constraints/trn_top/interfaces.sdc

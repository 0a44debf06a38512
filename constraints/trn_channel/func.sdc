create_clock -name clk -period 1000 [get_ports clk]

# Mission mode: the scan muxes and clock gate test enables are off
set_case_analysis 0 [get_ports scan_en]

source constraints/trn_channel/clocks.sdc
source constraints/trn_channel/interfaces.sdc

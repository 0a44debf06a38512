create_clock -name clk -period 10000 [get_ports clk]

# Scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/trn_channel/clocks.sdc
source constraints/trn_channel/interfaces.sdc

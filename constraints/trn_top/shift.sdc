create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# Scan shift: every flop takes its scan input, every clock gate is open and
# the resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set ::trn_test_mode 1

source constraints/trn_top/clocks.sdc
source constraints/trn_top/interfaces.sdc

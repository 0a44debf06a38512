# scan_en and test_mode stay free here, so that placement and repair see the
# functional paths and the shift paths in one view
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]

source constraints/trn_top/clocks.sdc
source constraints/trn_top/interfaces.sdc

# test_mode reaches the management stream's ready and valid outputs through
# the reset bypass, which holds them low in reset. It is static in every
# mode. Launched here on clk, it would meet the mgmt_clk output budget at the
# worst alignment of two clocks that have no common period.
set_false_path -from [get_ports test_mode] -to [get_ports {mgmt_req_ready mgmt_rsp_valid}]

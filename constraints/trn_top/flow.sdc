# scan_en and test_mode stay free here, so that placement and repair see the
# functional paths and the shift paths in one view
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]

source constraints/trn_top/clocks.sdc
source constraints/trn_top/interfaces.sdc

# TOP INPUT WINDOW
# Flat timing takes the input delays from a partition register. The top's
# registers are balanced to the partitions' within half a delay stage
# (11 ps), and the partition pins are held within 4 ps, so the flow repairs
# the hold of the top's own clk inputs against a minimum delay 15 ps lower.
set_input_delay {*}$core_outside -min -15 $stream_inputs
set_input_delay {*}$core_outside -min -15 $core_scan_inputs

# test_mode reaches the management stream's ready and valid outputs through
# the reset bypass, which holds them low in reset. It is static in every
# mode. Launched here on clk, it would meet the mgmt_clk output budget at the
# worst alignment of two clocks that have no common period.
set_false_path -from [get_ports test_mode] -to [get_ports {mgmt_req_ready mgmt_rsp_valid}]

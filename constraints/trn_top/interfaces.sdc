source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 3 [all_outputs]

set core_outside [at_mean_arrival clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# PHY DATA
set_input_delay {*}$core_outside -max 650 [get_ports phy_rdata*]
set_input_delay {*}$core_outside -min 60 [get_ports phy_rdata*]
set_output_delay {*}$core_outside -max 650 [get_ports phy_wdata*]
set_output_delay {*}$core_outside -min 0 [get_ports phy_wdata*]

# BURST-REQUEST AND SETTINGS STREAMS
set stream_inputs [get_ports {cmd_ready phy_reg_ready}]
set stream_outputs [get_ports {cmd_valid cmd_data* phy_reg_valid phy_reg_data*}]
set_input_delay {*}$core_outside -max 450 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 450 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# MANAGEMENT STREAMS
set management_inputs [get_ports {mgmt_req_valid mgmt_req_data* mgmt_rsp_ready}]
set management_outputs [get_ports {mgmt_req_ready mgmt_rsp_valid mgmt_rsp_data*}]
set_input_delay {*}$mgmt_outside -max 2000 $management_inputs
set_input_delay {*}$mgmt_outside -min 0 $management_inputs
set_output_delay {*}$mgmt_outside -max 2000 $management_outputs
set_output_delay {*}$mgmt_outside -min 0 $management_outputs

# RESETS
# In test mode (the shift SDC sets trn_test_mode) the reset ports bypass
# their synchronizers and drive the logic directly, as a tester input with
# the scan ports' 300 ps outside. Otherwise each reset only feeds the first
# stage of its synchronizer, asynchronously, and the bound below counts from
# the pin: with the 300 ps and the tree's 570 ps of insertion at the top, the
# bound left 100 ps for the wire from the pin.
set reset_outside [expr {[info exists ::trn_test_mode] && $::trn_test_mode ? 300 : 0}]
set_input_delay {*}$core_outside -max $reset_outside [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$mgmt_outside -max $reset_outside [get_ports mgmt_rst_n]
set_input_delay {*}$mgmt_outside -min 0 [get_ports mgmt_rst_n]

# Otherwise each reset is asynchronous into the first stage of its own
# synchronizer, bounded to one clk period and without a hold relation.
# The bound is mission mode's: in test mode the reset port is a tester
# input like the scan inputs, timed against the 10 ns shift clock from its
# 300 ps outside, and the synchronizer's first stage takes its scan input
# (scan_en is 1 in shift), so its D input captures nothing there. With the
# bound in shift mode too, the reference register's 500 to 640 ps of clock
# arrival and the 300 ps outside left under 100 ps for the wire from the
# pin (top run 5: -3.0 ps at SS, runs/top_routed.rst).
set reset_test_mode [expr {[info exists ::trn_test_mode] && $::trn_test_mode}]
foreach {port synchronizer} {rst_n u_core_reset mgmt_rst_n u_mgmt_reset} {
  set first_stage [get_pins -of_objects [get_cells $synchronizer.u_sync.stage\[0\]*] -filter "direction == input && name == D"]
  if {!$reset_test_mode} {
    set_max_delay 1000 -ignore_clock_latency -from [get_ports $port] -to $first_stage
  }
  set_false_path -hold -from [get_ports $port] -to $first_stage
}

# SCAN
# scan_en and test_mode are held by case analysis in both modes. The zero
# delay only lets the flow, which leaves them free, time their buffer trees
# within one cycle.
set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]

# Chains 0 to 44 shift on clk and chain 45 on mgmt_clk. The partitions' and
# the top's scan ports sit close to the top edge pins, so the chains get
# 300 ps outside.
set core_scan_inputs [get_ports {scan_in[*]} -filter "name != scan_in\[45\]"]
set core_scan_outputs [get_ports {scan_out[*]} -filter "name != scan_out\[45\]"]
set_input_delay {*}$core_outside -max 300 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 300 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$mgmt_outside -max 300 [get_ports {scan_in[45]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[45]}]
set_output_delay {*}$mgmt_outside -max 300 [get_ports {scan_out[45]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[45]}]

# PARTITION CONSTANTS
# Bit 31 of a partition's register read word is 0 in both of its formats
# (rtl/trn_channel_regs.sv, read_word), so the partition's netlist ties its
# cfg_rdata[31] low and its timing view has no arc to that pin. Without
# this, the top's g_boundary[*].cfg_rdata[31] registers are endpoints that
# no path reaches.
set_case_analysis 0 [get_pins {u_channel0/cfg_rdata[31] u_channel1/cfg_rdata[31] u_channel2/cfg_rdata[31] u_channel3/cfg_rdata[31]}]

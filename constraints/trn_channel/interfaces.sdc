source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 3 [all_outputs]

set outside [at_mean_arrival clk]

# PHY DATA
set_input_delay {*}$outside -max 650 [get_ports phy_rdata*]
set_input_delay {*}$outside -min 60 [get_ports phy_rdata*]
set_output_delay {*}$outside -max 650 [get_ports phy_wdata*]
set_output_delay {*}$outside -min 0 [get_ports phy_wdata*]

# TOP BOUNDARY
# The top registers each of these signals next to the pins on its side, as
# the partition does on its own, so the cycle is split evenly: 500 ps for the
# top's register and wire, 500 ps for the partition's.
set from_top [get_ports {rst_n cfg_valid cfg_write cfg_addr* cfg_wdata* pt_* map_read map_group* map_addr*}]
set to_top [get_ports {cfg_rdata* map_rdata*}]
set_input_delay {*}$outside -max 500 $from_top
set_input_delay {*}$outside -min 0 $from_top
set_output_delay {*}$outside -max 500 $to_top
set_output_delay {*}$outside -min 0 $to_top

# SCAN
# scan_en is held by case analysis in both modes. The zero delay only lets the
# flow, which leaves it free, time its buffer tree within one cycle.
set_input_delay {*}$outside 0 [get_ports scan_en]
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The M7 straps cross the whole top, partitions included, and carry the
# supplies. They stand 5.4 um apart for each net: at 10.8 um, sign-off's
# static drop was 2.108% at SS against 2% (runs/top_routed.rst, run 4),
# 14.8 mV at u_channel2, where each of the partition's M6 supply straps
# carried 2.2 mA over 5 um to the nearest V6 stack under an M7 strap. Half
# the pitch doubles those stacks and halves the M6 run.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch stand 34 nm apart, closer than the 45 nm of
# the kit's rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# PARTITION GRID
# The partitions' M6 straps meet the M7 straps above them
define_pdn_grid -name partition -macro -cells trn_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
# M5 straps across the SRAMs' M4 supply pins, tied to the M6 straps above
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

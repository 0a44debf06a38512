# One corner a session: with two corners loaded, the fast model gets the slow
# clock-to-output. The clock has no driving cell here, because the model
# would count its delay into every arc.
set view_corner $::env(CORNERS)
set views $::env(CHANNEL_VIEWS)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# scan_en stays free, so that the model has the arcs of both modes
create_clock -name clk -period 1000 [get_ports clk]
source constraints/trn_channel/clocks.sdc
# A routed source brings its clock tree and extracted parasitics
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name trn_channel_$view_corner $views/trn_channel_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/trn_channel.lef
}

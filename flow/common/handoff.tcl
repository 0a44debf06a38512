# One session a corner for the timing model, and one a mode for the
# constraints: with two corners loaded, the fast model gets the slow
# clock-to-output, and OpenSTA cannot clear one mode's constraints for the
# next.
set level $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
file mkdir $handoff

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS OF ONE MODE
# The sign-off helper's budgets count from the mean arrival on the built
# tree, and are written out as plain constraints
if {$mode ne ""} {
  set ::clock_tree_built 1
  set sdc_dir [expr {[info exists ::env(HANDOFF_SDC_DIR)] && $::env(HANDOFF_SDC_DIR) ne "" ? $::env(HANDOFF_SDC_DIR) : "constraints/$level"}]
  source $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  write_sdc -no_timestamp $handoff/${level}_$mode.sdc
  exit
}

# TIMING MODEL
# Clocks only: a driving cell on the clock port would count its delay into
# every arc of the model. scan_en and test_mode stay free, so that the model
# has the arcs of both modes.
set corner $::env(CORNERS)
foreach {clock period} $::env(HANDOFF_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
source constraints/$level/clocks.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}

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

# CLOCK INSERTION
# Mean clock arrival, from the clk pin, at the partition's flops, which the
# top balances its own registers to; the mean over all flops stands in for
# the port registers' mean
report_worst_slack -max
set sum 0.0
set count 0
foreach clock_pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  error "views: no register found for the clock insertion"
}
set insertion_file [open $views/trn_channel_insertion_$view_corner.txt w]
puts $insertion_file [format "%.1f" [expr {$sum / $count}]]
close $insertion_file
puts "views: mean clock arrival at $count registers [format %.1f [expr {$sum / $count}]] ps"

write_timing_model -library_name trn_channel_$view_corner $views/trn_channel_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/trn_channel.lef
}

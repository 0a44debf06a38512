# HOLD ENDPOINTS ACROSS THE HIERARCHY
# One sta session for a mode and a corner, with the top and all four
# partition copies flat. Each partition endpoint is written once, with its
# worst hold slack over the copies, for the partition's ECO; the top's own
# endpoints (its registers, those behind the partitions' outputs and its
# output ports) go to a list of their own, for the top's ECO.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_HOLD_OUT)
set listed_below $::env(FLAT_HOLD_LIST_BELOW)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
file mkdir $out

# INPUTS
# A missing file stops the session, so that no list is written from part of
# the design
foreach path [concat $::env(FLAT_LIBERTY) [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) \
    $::env(FLAT_CHANNEL_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_CHANNEL_SPEF)]] {
  if {![file exists $path]} {
    error "flat_hold: $path is missing"
  }
}

# DESIGN
foreach path $::env(FLAT_LIBERTY) {
  read_liberty $path
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_CHANNEL_NETLIST)
link_design trn_top
if {[llength [get_cells -quiet $partitions]] != [llength $partitions]} {
  error "flat_hold: the four partition instances are not all linked"
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_CHANNEL_SPEF)
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SUMMARY
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
puts [format "flat_hold %s %s: worst setup %.1f ps, worst hold %.1f ps" $mode $corner $worst_setup $worst_hold]
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $out/hold_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $out/setup_${mode}_$corner.rpt

puts [format "flat_hold %s %s: %d pins over their transition limit" $mode $corner [sta::max_slew_violation_count]]

# HOLD ENDPOINTS
set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $listed_below]
set channel_worst [dict create]
set channel_copy [dict create]
set top_worst [dict create]
set copy_worst [dict create]
foreach path_end $path_ends {
  set pin [[$path_end vertex] pin]
  set name [string map {\\ ""} [get_full_name $pin]]
  set slack [get_property $path_end slack]
  if {[regexp {^(u_channel[0-3])/(.*)$} $name -> instance local]} {
    if {![dict exists $channel_worst $local] || $slack < [dict get $channel_worst $local]} {
      dict set channel_worst $local $slack
      dict set channel_copy $local $instance
    }
    if {![dict exists $copy_worst $instance] || $slack < [dict get $copy_worst $instance]} {
      dict set copy_worst $instance $slack
    }
  } elseif {![dict exists $top_worst $name] || $slack < [dict get $top_worst $name]} {
    dict set top_worst $name $slack
  }
}

set stream [open $out/channel_${mode}_$corner.tsv w]
dict for {local slack} $channel_worst {
  puts $stream [format "%s\t%.2f\t%s" $local $slack [dict get $channel_copy $local]]
}
close $stream
set stream [open $out/top_${mode}_$corner.tsv w]
dict for {name slack} $top_worst {
  puts $stream [format "%s\t%.2f" $name $slack]
}
close $stream

foreach instance $partitions {
  if {[dict exists $copy_worst $instance]} {
    puts [format "flat_hold %s %s: %s worst hold %.1f ps" $mode $corner $instance [dict get $copy_worst $instance]]
  }
}
puts [format "flat_hold %s %s: %d partition endpoints and %d top endpoints under %s ps" $mode $corner \
  [dict size $channel_worst] [dict size $top_worst] $listed_below]

set max_transition 100.0
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}

set failures 0
proc judge {passed message} {
  global failures
  if {$passed} {
    puts "PASS: $message"
  } else {
    incr failures
    puts "FAIL: $message"
  }
}

proc finish {} {
  global failures label
  if {$failures > 0} {
    puts "transition $label: $failures failed"
    exit 1
  }
  puts "transition $label: pass"
  exit 0
}

proc require_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    judge 0 "$what [expr {$path eq {} ? {is not given} : "$path is missing"}]"
    return 0
  }
  return 1
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stage $::env(FLAT_STAGE)
set label "$mode $corner"
set reports $::env(FLAT_REPORTS)
file mkdir $reports
puts "transition of trn_top, mode $mode, corner $corner, $stage data"

# INPUTS
set inputs_found 1
foreach {path what} [list \
    $::env(FLAT_SDC) "$mode constraints" \
    $::env(FLAT_TOP_NETLIST) "top netlist" \
    $::env(FLAT_CHANNEL_NETLIST) "partition netlist"] {
  set inputs_found [expr {[require_file $path $what] && $inputs_found}]
}
if {$stage ni {final placed synth}} {
  judge 0 "FLAT_STAGE is '$stage', not final, placed or synth"
  set inputs_found 0
}
set with_parasitics [expr {$stage ne "synth"}]
if {$with_parasitics} {
  foreach {path what} [list $::env(FLAT_TOP_SPEF) "top SPEF" $::env(FLAT_CHANNEL_SPEF) "partition SPEF"] {
    set inputs_found [expr {[require_file $path $what] && $inputs_found}]
  }
}
set liberty_files $::env(FLAT_LIBERTY)
if {[llength $liberty_files] == 0} {
  judge 0 "no Liberty files for corner $corner"
  set inputs_found 0
}
foreach path $liberty_files {
  set inputs_found [expr {[require_file $path "Liberty file"] && $inputs_found}]
}
if {!$inputs_found} {
  finish
}

# DESIGN
foreach path $liberty_files {
  read_liberty $path
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_CHANNEL_NETLIST)
link_design trn_top
set found [get_cells -quiet $partitions]
if {[llength $found] != [llength $partitions]} {
  judge 0 "[llength $found] of [llength $partitions] partition instances linked flat"
  finish
}

if {$with_parasitics} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_CHANNEL_SPEF)
  }
} else {
  puts "note: no parasitics; slews are from pin loads alone"
}

# Every pin's slew counts from the built tree on final data, and from ideal
# clocks before it
set clock_tree_built [expr {$stage eq "final"}]
read_sdc $::env(FLAT_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
report_checks -path_delay max -group_path_count 1 > /dev/null

# PINS
# Every leaf pin and port, signal and clock alike. A pin whose slew can't be
# read fails, so that no pin passes unread.
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical]} {
    lappend pins $pin
  }
}
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}

set read 0
set unread 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    incr unread
    continue
  }
  incr read
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $max_transition} {
    lappend over [list $slew [get_full_name $pin] [expr {[sta::is_clock $pin] ? "clock" : "signal"}]]
  }
}

set report [open $reports/over_limit.rpt w]
foreach item [lsort -real -decreasing -index 0 $over] {
  puts $report [format "%8.1f ps  %-6s %s" [lindex $item 0] [lindex $item 2] [lindex $item 1]]
}
close $report

judge [expr {$read > 0 && $unread == 0}] "$read pins read, $unread without a slew"
set signal_over [llength [lsearch -all -index 2 $over signal]]
set clock_over [llength [lsearch -all -index 2 $over clock]]
judge [expr {[llength $over] == 0}] [format \
  "worst transition %.1f ps at %s, %d signal and %d clock pins over (limit %.0f ps)" \
  $worst $worst_pin $signal_over $clock_over $max_transition]

finish

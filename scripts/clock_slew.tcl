set max_clock_slew 80.0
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
    puts "clock_slew $label: $failures failed"
    exit 1
  }
  puts "clock_slew $label: pass"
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
puts "clock slew of trn_top, mode $mode, corner $corner, $stage data"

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

# Slews on clock pins are ideal unless the clocks are propagated, so they
# are propagated here even before the tree exists.
set clock_tree_built [expr {$stage eq "final"}]
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {!$clock_tree_built} {
  puts "note: no clock tree; each clock port drives its sinks directly"
}

# CLOCK TREE PINS
# Every leaf pin and port that the clock network reaches: buffers and
# inverters, clock gates and muxes, and clock pins of flops and SRAMs.
report_checks -path_delay max -group_path_count 1 > /dev/null
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend tree_pins $pin
  }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    lappend tree_pins $pin
  }
}

set over {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set worst $name ""
  dict set count $name 0
  dict set failing $name 0
}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    dict incr count $name
    if {$slew > $max_clock_slew} {
      dict incr failing $name
      lappend over [list $slew $name [get_full_name $pin]]
    }
    if {[dict get $worst $name] eq "" || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
  }
}

set report [open $reports/over_limit.rpt w]
foreach item [lsort -real -decreasing -index 0 $over] {
  puts $report [format "%8.1f ps  %-10s %s" {*}$item]
}
close $report

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict get $count $name] == 0} {
    judge 0 "$name: no clock tree pins found"
    continue
  }
  lassign [dict get $worst $name] slew pin
  judge [expr {[dict get $failing $name] == 0}] [format \
    "%s: %d tree pins, worst slew %.1f ps at %s, %d over (limit %.0f ps)" \
    $name [dict get $count $name] $slew $pin [dict get $failing $name] $max_clock_slew]
}

finish

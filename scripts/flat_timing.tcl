# LIMITS
# Port registers must sit within 30 ps of the mean clk arrival at the
# block's registers (Timing budgets in the specification).
set port_register_window 30.0
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set bits_per_partition 576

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
    puts "flat_timing $label: $failures failed"
    exit 1
  }
  puts "flat_timing $label: pass"
  exit 0
}

proc require_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    judge 0 "$what [expr {$path eq {} ? {is not given} : "$path is missing"}]"
    return 0
  }
  return 1
}

# Slack as a number, or empty where no path is constrained
proc slack_value {object property} {
  set slack [get_property $object $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stage $::env(FLAT_STAGE)
set label "$mode $corner"
set reports $::env(FLAT_REPORTS)
file mkdir $reports
puts "flat timing of trn_top, mode $mode, corner $corner, $stage data"

# INPUTS
# Final data must come with parasitics for the top and the partition.
# Placed data has no clock tree, so its clocks stay ideal.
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
judge [expr {[llength $found] == [llength $partitions]}] \
  "[llength $found] of [llength $partitions] partition instances linked flat"
foreach instance $found {
  if {[get_property $instance ref_name] ne "trn_channel"} {
    judge 0 "[get_full_name $instance] is a [get_property $instance ref_name], not trn_channel"
  }
}
if {$failures > 0} {
  finish
}

# PARASITICS
if {$with_parasitics} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_CHANNEL_SPEF)
  }
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set stream [open $reports/annotation.rpt]
  set annotation [read $stream]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} \
      $annotation -> unannotated names partial]} {
    judge 0 "parasitic annotation report not understood"
  } else {
    # A port or pin with no load has no net to annotate.
    set unloaded 0
    foreach name [split [string trim $names] \n] {
      set name [string trim $name]
      set port [get_ports -quiet $name]
      if {[llength $port] == 1} {
        # An unconnected port has no net, which the lookup returns as NULL.
        set net [get_nets -quiet -of_objects [sta::get_port_pin $port]]
        set others 0
      } else {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set others 1
      }
      if {$net eq "" || $net eq "NULL"} {
        incr unloaded
      } elseif {[llength [get_pins -quiet -of_objects $net]] <= $others
          && [get_ports -quiet [get_full_name $net]] eq ""} {
        incr unloaded
      }
    }
    judge [expr {$unannotated == $unloaded}] \
      "[expr {$unannotated - $unloaded}] loaded nets without parasitics ($unloaded unloaded drivers left out)"
    if {$stage eq "final"} {
      judge [expr {$partial == 0}] "$partial nets with parasitics for only some of their pins"
    } else {
      puts "note: $partial nets with parasitics for only some of their pins"
    }
  }
} else {
  puts "note: no parasitics; wires are ideal"
}

# CONSTRAINTS
# The SDC's port budgets count from the mean clock arrival, which the
# sign-off helper measures on the built tree only when told it exists.
set clock_tree_built [expr {$stage eq "final"}]
read_sdc $::env(FLAT_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: no clock tree; clocks are ideal"
}

# WORST SLACK
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_end.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    judge 0 "worst $check slack: no constrained path"
  } else {
    judge [expr {$slack >= 0.0}] [format "worst %s slack %.1f ps (limit 0)" $check $slack]
  }
}

# PHY DATA PORTS
# Each partition's 576 bits of phy_rdata and phy_wdata form one group.
foreach {bus direction} {phy_rdata input phy_wdata output} {
  for {set index 0} {$index < [llength $partitions]} {incr index} {
    set low [expr {$index * $bits_per_partition}]
    set high [expr {$low + $bits_per_partition - 1}]
    set group "$bus\[$high:$low\] ([lindex $partitions $index])"
    foreach {check property} {setup slack_max hold slack_min} {
      set worst ""
      set worst_port ""
      set missing 0
      set failing 0
      for {set bit $low} {$bit <= $high} {incr bit} {
        set port [get_ports -quiet $bus\[$bit\]]
        if {$port eq "" || [get_property $port direction] ne $direction} {
          incr missing
          continue
        }
        set slack [slack_value $port $property]
        if {$slack eq ""} {
          incr missing
          continue
        }
        if {$slack < 0.0} {
          incr failing
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_port $bus\[$bit\]
        }
      }
      if {$missing > 0} {
        judge 0 "$group $check: $missing bits missing or unconstrained"
      }
      if {$worst ne ""} {
        judge [expr {$failing == 0}] [format "%s %s worst slack %.1f ps at %s, %d bits below 0 (limit 0)" \
          $group $check $worst $worst_port $failing]
      }
    }
  }
}

# PORT REGISTERS
# Launching registers of phy_wdata and capturing registers of phy_rdata,
# found on each bit's worst setup path
proc clock_pin_of {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Clock arrival at a register clock pin, midway between early and late,
# from the paths of the rising clk edge alone. The pin property would also
# take paths tagged by exceptions, which can sit a period later.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk \^ \(clock (?:prop|ideal)\)} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  return [sta::time_sta_ui $middle]
}

set port_registers {}
foreach path_end [find_timing_paths -to [get_ports phy_wdata*] -path_delay max \
    -group_path_count 10000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      dict set port_registers [get_full_name $pin] $pin
      break
    }
  }
}
set write_registers [dict size $port_registers]
foreach path_end [find_timing_paths -from [get_ports phy_rdata*] -path_delay max \
    -group_path_count 10000 -endpoint_path_count 1] {
  set pin [clock_pin_of [get_cells -of_objects [[$path_end vertex] pin]]]
  if {$pin ne ""} {
    dict set port_registers [get_full_name $pin] $pin
  }
}
set read_registers [expr {[dict size $port_registers] - $write_registers}]
set expected [expr {[llength $partitions] * $bits_per_partition}]
judge [expr {$write_registers == $expected && $read_registers == $expected}] \
  "port registers found: $write_registers for phy_wdata, $read_registers for phy_rdata (expected $expected each)"

# The mean is taken over every flop on clk, SRAMs left out, as the
# budgets' reference is. On ideal clocks the arrivals at clock pins are
# those of the bare clock nets, so they are printed but not judged.
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    continue
  }
  set time [arrival $pin]
  if {$time ne ""} {
    set total [expr {$total + $time}]
    incr count
  }
}
if {$count == 0} {
  judge 0 "no registers on clk"
  finish
}
set mean [expr {$total / $count}]
puts [format "mean clk arrival %.1f ps over %d registers" $mean $count]

set spread_low ""
set spread_high ""
foreach instance $partitions {
  set low ""
  set high ""
  set outside 0
  dict for {name pin} $port_registers {
    if {![string match $instance/* $name]} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      judge 0 "$name: no rising clk edge arrives"
      continue
    }
    if {abs($time - $mean) > $port_register_window} {
      incr outside
    }
    if {$low eq "" || $time < $low} { set low $time }
    if {$high eq "" || $time > $high} { set high $time }
  }
  if {$low eq ""} {
    judge 0 "$instance: no port registers"
    continue
  }
  if {$spread_low eq "" || $low < $spread_low} { set spread_low $low }
  if {$spread_high eq "" || $high > $spread_high} { set spread_high $high }
  set figures [format "%s port registers at %.1f to %.1f ps, %+.1f to %+.1f ps from the mean, %d outside" \
    $instance $low $high [expr {$low - $mean}] [expr {$high - $mean}] $outside]
  if {$clock_tree_built} {
    judge [expr {$outside == 0}] [format "%s (limit +-%.0f ps)" $figures $port_register_window]
  } else {
    puts "note: $figures, not judged on ideal clocks"
  }
}
if {$spread_low ne ""} {
  set spread [expr {$spread_high - $spread_low}]
  set figures [format "port register spread across partitions %.1f ps" $spread]
  if {$clock_tree_built} {
    judge [expr {$spread <= 2 * $port_register_window}] [format "%s (limit %.0f ps)" \
      $figures [expr {2 * $port_register_window}]]
  } else {
    puts "note: $figures, not judged on ideal clocks"
  }
}

finish

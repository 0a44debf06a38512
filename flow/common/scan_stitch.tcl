# SCAN CHAINS BY PLACEMENT
# SCAN_CHAINS lists, for each clock port, the first scan port index and the
# number of chains, for example "clk 40 4 mgmt_clk 44 1". The flops of a
# domain are cut into vertical slabs of equal count, one chain a slab, and
# each slab is walked in rows from the back edge down.
source flow/common/floorplan_util.tcl
set block [ord::get_db_block]
set row_pitch 2.16
# Matched against the instance name without the backslashes that the
# database keeps before brackets: with them, the pattern matched no
# synchronizer, and the top's mgmt_clk chain ended on the first stage of a
# pointer synchronizer (sign-off crossings, run of 28 December,
# runs/make_signoff.rst)
set sync_first_stage {*sync*.stage\[0\]*}

proc trace_clock_port {net} {
  # Follow the clock net up through buffers, inverters and clock gates
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set name [[$input getMTerm] getName]
        if {$name in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# FLOPS BY DOMAIN
set domain_flops [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? "" : [trace_clock_port $clock_net]}]
  if {$port eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend domain_flops $port $inst
}
if {[llength $unclocked] > 0} {
  utl::error FLW 910 "[llength $unclocked] scan flops trace to no clock port, first [lindex $unclocked 0]"
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "No scan port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# STITCH
set chain_report {}
set band [expr {round($row_pitch * 4 * [$block getDbUnitsPerMicron])}]
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $domain_flops $clock]} {
    utl::error FLW 912 "No scan flops in the domain of $clock"
  }
  set flops {}
  foreach inst [dict get $domain_flops $clock] {
    lappend flops [list $inst {*}[flop_center $inst]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]

    # Rows from the back edge down, alternating direction
    set slab {}
    foreach entry [lrange $flops $start $end] {
      lassign $entry inst x y
      set row [expr {-($y / $band)}]
      set key [expr {$row % 2 == 0 ? $x : -$x}]
      lappend slab [list $inst $row $key]
    }
    set slab [lsort -integer -index 2 $slab]
    set slab [lsort -integer -index 1 $slab]
    set order {}
    foreach entry $slab {
      lappend order [lindex $entry 0]
    }

    # No chain ends on the first stage of a synchronizer
    if {[string match $sync_first_stage [string map {\\ ""} [[lindex $order end] getName]]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set port [expr {$first + $chain}]
    set previous [port_net $block "scan_in\[$port\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
        $output connect $previous
      }
    }

    # The port leaves its tie-off net for the last flop's output
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    if {$out_bterm eq "NULL"} {
      utl::error FLW 913 "No scan port scan_out\[$port\]"
    }
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
    }
    $out_bterm connect $previous

    # With SCAN_PORTS_FOLLOW, the chain's ports move along their edge to the
    # points nearest its first and last flop
    if {[info exists ::env(SCAN_PORTS_FOLLOW)] && $::env(SCAN_PORTS_FOLLOW)} {
      move_edge_pin [$block findBTerm "scan_in\[$port\]"] [lindex [[lindex $order 0] getLocation] 0]
      move_edge_pin $out_bterm [lindex [[lindex $order end] getLocation] 0]
    }

    # With SCAN_PORT_BUFFERS (a buffer master), a buffer beside the port
    # joins it to the chain's end, so that the resizer repairs the wire,
    # which it leaves as it is where the wire ends on the port, and no
    # port meets the last flop's functional loads. At the top, the last
    # flops' wires to their ports read up to 612.6 ps of transition at SS
    # without it, and two ports met logic (runs/top_routed.rst, run 4).
    if {[info exists ::env(SCAN_PORT_BUFFERS)] && $::env(SCAN_PORT_BUFFERS) ne ""} {
      set port_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFERS)]
      if {$port_master eq "NULL"} {
        utl::error FLW 915 "No buffer master $::env(SCAN_PORT_BUFFERS)"
      }
      set core [$block getCoreArea]
      set pin_box [$out_bterm getBBox]
      set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
      set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
      set buffer [odb::dbInst_create $block $port_master scan_port_buffer_out$port]
      set port_net [odb::dbNet_create $block scan_port_net_out$port]
      $out_bterm disconnect
      $out_bterm connect $port_net
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    lappend chain_report "chain $port $clock [llength $order] flops"
  }
}

# UNUSED TIE CELLS
# Tie cells are found by name, as the flow clears the platform's settings
# for them in this stage.
foreach inst [$block getInsts] {
  if {![string match {TIE[HL]*} [[$inst getMaster] getName]]} {
    continue
  }
  set tie_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net eq "NULL" || ([llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
  }
}
set dangling {}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    lappend dangling $net
  }
}
foreach net $dangling {
  odb::dbNet_destroy $net
}

set report_file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach line $chain_report {
  puts $report_file $line
  utl::info FLW 914 $line
}
close $report_file

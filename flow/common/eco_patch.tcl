# PATCH ON THE ROUTED ECO DATABASE
# Runs in the variant patch of a level, on a copy of the routed database of
# the variant eco (5_patch_source.odb, .sdc and .spef, copied by
# flow/flow.mk), mends the transition misses that its extracted parasitics
# show, and routes only the nets whose pins changed, around the kept wires.
# It writes 5_route.odb and .sdc of the variant, from which the flow's own
# fill, final report and GDS steps make 6_final.*.
#
# What it mends, each read on the routed top after its ECO stage, whose
# global route had left long wires that no repair step had buffered
# (runs/top_routed.rst, ECO run 6):
# - data pins over PATCH_SLEW ps at the slow corner: repair_design first,
#   then a chain of repeaters at most 50 um apart from the driver to each
#   pin that is still over. A net that case analysis holds constant (the
#   partitions' cfg_rdata[31]) is left as it is by the resizer.
# - clock pins over PATCH_CLOCK_SLEW ps at the slow corner: the sinks
#   farther than 30 um from their driver get a repeater midway between the
#   driver and their centre, which halves the wire that each driver sees.
#   Hold is then repaired without margin.
# - hold buffers that the global-route step left on paths with far more
#   hold slack than they need (PATCH_HOLD_REMOVE_MAX, PATCH_HOLD_KEEP), and
#   listed endpoints that sign-off reads under 0 (PATCH_HOLD_PINS).
# PATCH_REROUTE=full routes the whole level again (global and detailed)
# where the patch touches too many nets for the incremental global route;
# PATCH_REROUTE=detailed routes only the changed nets globally and then the
# whole level in detail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_patch_source.odb 5_patch_source.sdc
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(TRN_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_patch_source.spef
}
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# Cells and nets that a later round adds carry its variant's name, apart
# from those of the variant patch (the first round)
set ::name_tag [expr {$::env(FLOW_VARIANT) eq "patch" ? "" : "$::env(FLOW_VARIANT)_"}]

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc pin_slew {iterm} {
  return [get_property [get_pins [$iterm getName]] slew_max]
}

# STATE BEFORE
set before_masters [dict create]
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
  dict set before_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

remove_fillers
# PATCH_REROUTE: incremental routes only the changed nets around the kept
# wires; full takes every signal wire off and routes the whole level again
# (global, then detailed), for patches that touch too many nets for the
# incremental global route
set full_reroute [expr {[info exists ::env(PATCH_REROUTE)] && $::env(PATCH_REROUTE) eq "full"}]
# The incremental route takes the flow's layer ranges too: without them
# (patch runs 2 to 4) the global router used its own defaults, and the new
# clock nets went onto M2 and M3. The router keeps the clock range
# (MIN_CLK_ROUTING_LAYER up) for nets that drive no register, so a clock
# net into register pins runs on the signal layers whatever the setting;
# such a net is kept short by PATCH_CLOCK_CLUSTER below.
proc routing_layers {} {
  if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}
if {!$full_reroute} {
  routing_layers
  global_route -start_incremental
}

# SURPLUS HOLD BUFFERS
# The global-route step repaired hold on its own estimate, before the
# register tree's last balance on routed parasitics; many of its buffers
# now sit on paths with far more hold slack than their delay (ECO run 6:
# 2,700 of 6,481 over 55 ps). A buffer goes when the hold slack through it,
# less its own delay at the slow corner (the larger), stays at least
# PATCH_HOLD_KEEP ps; the most slack first, up to PATCH_HOLD_REMOVE_MAX,
# with timing updated after each. A merged net keeps only its own side's
# parasitics, which reads less wire delay and so less hold slack.
proc pin_delay {from to} {
  set rise [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
  set fall [expr {[get_property $to arrival_max_fall] - [get_property $from arrival_max_fall]}]
  return [expr {max($rise, $fall)}]
}
set removed_hold 0
if {[info exists ::env(PATCH_HOLD_REMOVE_MAX)] && $::env(PATCH_HOLD_REMOVE_MAX) > 0} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      set y [get_pins [$inst getName]/Y]
      lappend candidates [list [$inst getName] [get_property $y slack_min]]
    }
  }
  utl::info FLW 977 "[llength $candidates] hold buffers"
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$removed_hold >= $::env(PATCH_HOLD_REMOVE_MAX)} {
      break
    }
    set name [lindex $candidate 0]
    set a [get_pins $name/A]
    set y [get_pins $name/Y]
    set slack [get_property $y slack_min]
    set delay [pin_delay $a $y]
    if {$slack - $delay < $::env(PATCH_HOLD_KEEP)} {
      continue
    }
    remove_buffers $name
    if {[$block findInst $name] ne "NULL"} {
      utl::warn FLW 978 "$name was not removed"
      continue
    }
    incr removed_hold
  }
  utl::info FLW 979 "$removed_hold hold buffers removed"
  report_worst_slack -min
}

# DATA PINS
set_max_transition $::env(PATCH_SLEW) [current_design]
repair_design -verbose
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set chain 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set start [driver_point $net]
  if {$start eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [pin_slew $iterm]
    if {$slew <= $::env(PATCH_SLEW)} {
      continue
    }
    lassign $start from_x from_y
    lassign [$iterm getAvgXY] found to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil($length / (50.0 * $um))) - 1}]
    if {$count < 1} {
      utl::warn FLW 970 [format "%s: %.1f ps over %.1f um; too short for a repeater" [$iterm getName] $slew [expr {$length / double($um)}]]
      continue
    }
    $iterm disconnect
    set feed $net
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {double($k) / ($count + 1)}]
      set x [expr {int($from_x + ($to_x - $from_x) * $along)}]
      set y [expr {int($from_y + ($to_y - $from_y) * $along)}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$repeater_master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$repeater_master getHeight])}]
      set repeater [odb::dbInst_create $block $repeater_master patch_repeat_${::name_tag}${chain}_$k]
      set out [odb::dbNet_create $block patch_repeat_${::name_tag}${chain}_${k}_net]
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $out
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set feed $out
    }
    $iterm connect $feed
    utl::info FLW 971 [format "%s: %.1f ps over %.1f um; %d repeaters" [$iterm getName] $slew [expr {$length / double($um)}] $count]
    incr chain
  }
}

# CLOCK PINS
# An empty PATCH_CLOCK_SLEW leaves the clock nets as they are
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split 0
foreach net [expr {[info exists ::env(PATCH_CLOCK_SLEW)] && $::env(PATCH_CLOCK_SLEW) ne "" ? [$block getNets] : {}}] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set start [driver_point $net]
  if {$start eq ""} {
    continue
  }
  lassign $start from_x from_y
  set worst 0.0
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set worst [expr {max($worst, [pin_slew $iterm])}]
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $from_x) + abs($y - $from_y) > 30 * $um} {
      lappend far [list $iterm $x $y]
    }
  }
  if {$worst <= $::env(PATCH_CLOCK_SLEW) || [llength $far] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set centre_x [expr {$sum_x / [llength $far]}]
  set centre_y [expr {$sum_y / [llength $far]}]
  set x [expr {min(max(($from_x + $centre_x) / 2, [$core xMin]), [$core xMax] - [$clock_master getWidth])}]
  set y [expr {min(max(($from_y + $centre_y) / 2, [$core yMin]), [$core yMax] - [$clock_master getHeight])}]
  set repeater [odb::dbInst_create $block $clock_master patch_clock_repeat_${::name_tag}$split]
  set out [odb::dbNet_create $block patch_clock_repeat_${::name_tag}${split}_net]
  $out setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $out setNonDefaultRule [$net getNonDefaultRule]
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $out
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $out
  }
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  utl::info FLW 972 [format "Clock net %s: %.1f ps; %d sinks beyond 30 um get a repeater midway" [$net getName] $worst [llength $far]]
  incr split
}
utl::info FLW 973 "$chain data repeater chains, $split clock repeaters"

# RECONNECTIONS
# PATCH_RECONNECT: pairs of a sink pin and a driver pin; the sink leaves its
# net for the driver's. A clock sink that an earlier round put behind a
# repeater goes back in front of it this way.
if {[info exists ::env(PATCH_RECONNECT)] && $::env(PATCH_RECONNECT) ne ""} {
  foreach {sink driver} $::env(PATCH_RECONNECT) {
    set found [dict create]
    foreach name [list $sink $driver] {
      dict set found $name ""
    }
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set plain [string map {\\ ""} [$iterm getName]]
        if {[dict exists $found $plain]} {
          dict set found $plain $iterm
        }
      }
    }
    set sink_iterm [dict get $found $sink]
    set driver_iterm [dict get $found $driver]
    if {$sink_iterm eq "" || $driver_iterm eq "" || [$driver_iterm getNet] eq "NULL"} {
      error "PATCH_RECONNECT: $sink or $driver not found"
    }
    set from [[$sink_iterm getNet] getName]
    $sink_iterm disconnect
    $sink_iterm connect [$driver_iterm getNet]
    utl::info FLW 982 "$sink: from net $from to [[$driver_iterm getNet] getName]"
  }
}

# CLOCK CLUSTERS
# PATCH_CLOCK_CLUSTER: clock buffers whose sinks lie too far apart. The
# sinks, in order along the longer side of their box, are cut in two where
# the larger half spans the least; the buffer moves to the centre of the
# larger group, and the other group gets a buffer of the same master at its
# own centre, fed from the same net. A net into register pins stays on the
# signal layers, so its wire is kept short; the long run moves to the input
# net, which drives no register and so takes the clock layers.
proc find_inst {plain} {
  set block [ord::get_db_block]
  set inst [$block findInst $plain]
  if {$inst ne "NULL"} {
    return $inst
  }
  foreach candidate [$block getInsts] {
    if {[string map {\\ ""} [$candidate getName]] eq $plain} {
      return $candidate
    }
  }
  error "no instance $plain"
}
proc place_inst {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::moved_insts [$inst getName]
}
set ::moved_insts {}
proc group_span {group} {
  set xs [lmap member $group {lindex $member 1}]
  set ys [lmap member $group {lindex $member 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set clustered 0
foreach plain [expr {[info exists ::env(PATCH_CLOCK_CLUSTER)] ? $::env(PATCH_CLOCK_CLUSTER) : {}}] {
  set driver [find_inst $plain]
  set in_net [[$driver findITerm A] getNet]
  set out_net [[$driver findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    error "PATCH_CLOCK_CLUSTER: $plain is not a connected buffer"
  }
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    error "PATCH_CLOCK_CLUSTER: $plain drives [llength $sinks] sink"
  }
  set axis [expr {[group_span [lmap s $sinks {list 0 [lindex $s 1] 0}]] >= [group_span [lmap s $sinks {list 0 0 [lindex $s 2]}]] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set best ""
  for {set cut 1} {$cut < [llength $sinks]} {incr cut} {
    set span [expr {max([group_span [lrange $sinks 0 [expr {$cut - 1}]]], [group_span [lrange $sinks $cut end]])}]
    if {$best eq "" || $span < [lindex $best 1]} {
      set best [list $cut $span]
    }
  }
  set cut [lindex $best 0]
  set clusters [list [lrange $sinks 0 [expr {$cut - 1}]] [lrange $sinks $cut end]]
  set clusters [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clusters]
  set k 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach member $cluster {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    if {$k == 0} {
      place_inst $driver $x $y
    } else {
      set buffer [odb::dbInst_create $block [$driver getMaster] patch_clock_cluster_${::name_tag}${clustered}_$k]
      set net [odb::dbNet_create $block patch_clock_cluster_${::name_tag}${clustered}_${k}_net]
      $net setSigType CLOCK
      if {[$out_net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule [$out_net getNonDefaultRule]
      }
      [$buffer findITerm A] connect $in_net
      [$buffer findITerm Y] connect $net
      foreach member $cluster {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      place_inst $buffer $x $y
    }
    utl::info FLW 983 [format "%s: cluster %d of %d sinks at (%.1f, %.1f) um" $plain $k [llength $cluster] \
      [expr {double($x) / $um}] [expr {double($y) / $um}]]
    incr k
  }
  incr clustered
}

# MOVES
# PATCH_MOVE: triples of an instance and a place (x y in um); a repeater
# moves where it splits its wires more evenly
set moves [expr {[info exists ::env(PATCH_MOVE)] ? $::env(PATCH_MOVE) : {}}]
if {[llength $moves] % 3} {
  error "PATCH_MOVE: [llength $moves] words, not triples"
}
foreach {plain x y} $moves {
  set inst [find_inst $plain]
  place_inst $inst [expr {$x * $um}] [expr {$y * $um}]
  utl::info FLW 984 "$plain moved to ($x, $y) um"
}

# SLVT CLOCK BUFFERS
# PATCH_VT_SWAP: clock buffers that take their SLVT twin, to bring late
# register groups in; the wires stay, and so do their parasitics
foreach plain [expr {[info exists ::env(PATCH_VT_SWAP)] ? $::env(PATCH_VT_SWAP) : {}}] {
  set inst [find_inst $plain]
  set from [[$inst getMaster] getName]
  set to [regsub {_ASAP7_75t_(L|R)$} $from {_ASAP7_75t_SL}]
  set master [[ord::get_db] findMaster $to]
  if {$to eq $from || $master eq "NULL"} {
    error "PATCH_VT_SWAP: no SLVT twin for $plain ($from)"
  }
  $inst swapMaster $master
  utl::info FLW 985 "$plain: $from to $to"
}

# HOLD
# A clock repeater delays its sinks by a stage less half a wire; hold misses
# that this opens are mended, without margin, so that the patch stays small.
# A clock net that this session changed has no parasitics here, so its
# sinks read early clocks: PATCH_HOLD_REPAIR=0 leaves hold to a later round
# on extracted parasitics.
set hold_margin [expr {[info exists ::env(PATCH_HOLD_MARGIN)] ? $::env(PATCH_HOLD_MARGIN) : 0}]
if {![info exists ::env(PATCH_HOLD_REPAIR)] || $::env(PATCH_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
# PATCH_HOLD_PINS: endpoints that sign-off or the flat check reads under 0
# while this session, with both corners loaded and the top's own registers
# as the ports' reference, reads them over; each listing of a pin puts one
# buffer in front of it
set hold_pin_count 0
if {[info exists ::env(PATCH_HOLD_PINS)]} {
  # Names as sign-off writes them, without the database's escapes
  set wanted [dict create]
  foreach name $::env(PATCH_HOLD_PINS) {
    dict set wanted $name ""
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set plain [string map {\\ ""} [$iterm getName]]
      if {[dict exists $wanted $plain]} {
        dict set wanted $plain $iterm
      }
    }
  }
  foreach plain $::env(PATCH_HOLD_PINS) {
    set iterm [dict get $wanted $plain]
    if {$iterm eq ""} {
      error "PATCH_HOLD_PINS: no pin $plain"
    }
    set name [$iterm getName]
    lassign [$iterm getAvgXY] found x y
    set prefix hold_patch_${::name_tag}$hold_pin_count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
      -buffer_name $prefix -net_name ${prefix}_net
    utl::info FLW 980 [format "%s: hold slack %.1f ps here; buffer %s" $name \
      [get_property [get_pins $name] slack_min] $prefix]
    incr hold_pin_count
  }
}
report_worst_slack -max
report_worst_slack -min

# PATCH_DRY_RUN=1 stops here, after the edits and their timing, and
# writes nothing
if {[info exists ::env(PATCH_DRY_RUN)] && $::env(PATCH_DRY_RUN)} {
  report_check_types -max_slew -violators
  if {[info exists ::env(PATCH_REPORT_TCL)] && $::env(PATCH_REPORT_TCL) ne ""} {
    source $::env(PATCH_REPORT_TCL)
  }
  utl::info FLW 981 "dry run: $removed_hold hold buffers removed, $hold_pin_count added at listed pins; nothing written"
  exit 0
}

# PLACEMENT
# Cells that were there with the same master, or its twin of another
# threshold voltage (same footprint and pins), keep their places
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [footprint [dict get $before_masters $name]] eq [footprint [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]
      && [lsearch -exact $::moved_insts $name] < 0} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
# New and resized cells keep a site free on each side, so that no kept
# pin loses its access point
set free_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend free_cells [get_cells [$inst getName]]
  }
}
if {[llength $free_cells]} {
  set_placement_padding -instances $free_cells -left 1 -right 1
}
# Where the new cells find no room that way (a test on an earlier database
# with 4,261 hold buffers failed with DPL-0036), they go without padding,
# and then the kept cells may move too
if {[catch {detailed_placement} message]} {
  utl::warn FLW 975 "Detailed placement with padding failed ($message); again without"
  if {[llength $free_cells]} {
    set_placement_padding -instances $free_cells -left 0 -right 0
  }
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 976 "Detailed placement of the new cells failed ($message); again with every cell free"
    foreach inst $kept {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Nets whose pins changed, and the nets of new cells and of cells that moved
# or changed master, lose their wires and are routed again around the others
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_masters $name] || [footprint [dict get $before_masters $name]] ne [footprint [[$inst getMaster] getName]]
      || [dict get $before_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
if {$full_reroute} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 974 "[dict size $changed] nets changed; all $rerouted signal nets routed again"
  global_connect
  routing_layers
  set route_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) :
    "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"}]
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_patch_congestion.rpt {*}$route_args
} else {
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 974 "[dict size $changed] nets routed again"
  global_connect
  global_route -end_incremental
}
# The incremental detailed route can stop with DRT-1231 (a pin without an
# access point) on a net that the round did not touch, when it must rip
# that net up next to a new violation. PATCH_REROUTE=detailed, which a
# second try after such a stop takes (PATCH_RETRY=1, set by flow/flow.mk)
# unless the round routes in full, takes every signal wire off once the
# changed nets have their guides, and routes the whole level again on the
# kept guides.
set detailed_reroute [expr {!$full_reroute && (([info exists ::env(PATCH_REROUTE)] && $::env(PATCH_REROUTE) eq "detailed")
  || ([info exists ::env(PATCH_RETRY)] && $::env(PATCH_RETRY)))}]
if {$detailed_reroute} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::info FLW 986 "Every signal wire taken off ($rerouted nets); detailed route of the whole level on the kept guides"
}
# The flow's own detailed-route arguments and antenna rounds
# (scripts/detail_route.tcl of the flow)
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1 -drc_report_iter_step 5"
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_patch_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]
if {($full_reroute || $detailed_reroute) && [info exists ::env(PRE_DETAIL_ROUTE_TCL)] && $::env(PRE_DETAIL_ROUTE_TCL) ne ""} {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}
detailed_route {*}$route_args
if {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] && $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) ne ""} {
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_patch_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

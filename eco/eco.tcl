# LATE-CHANGE ECO
# Runs in the variant eco of a level, on a copy of the routed database of
# the level's last base variant (5_eco_base.odb, .sdc and .spef, copied by
# eco/eco.mk). It meets the raised hold uncertainty and the lower
# transition limit of eco/constraints/LEVEL/flow.sdc, keeps setup met, and
# routes only the nets whose pins changed or moved; the clock tree and its
# wires stay as they are. It writes 5_route.odb and .sdc of the variant, from
# which the flow's own fill, final report and GDS steps make 6_final.*.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_base.odb 5_eco_base.sdc
set block [ord::get_db_block]

# The base's extracted parasitics; nets that the ECO adds or changes have
# none, which the margins below allow for (a placement estimate beside the
# SPEF stops repair_design with EST-0104). The ECO SDC is read on those
# parasitics, as sign-off reads it, since its port budgets count from the
# mean clock arrival; the SPEF is read again after it, because a load set
# after the SPEF is timed wrongly until then.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_base.spef
  }
}
read_parasitics
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_parasitics
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Cells of another threshold voltage share the footprint and pin shapes
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}

proc slack_or_empty {pin property} {
  set slack [get_property $pin $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc report_state {label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 901 [format "%s, %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  utl::info FLW 902 [format "%s: %d transition, %d capacitance violations (limit of the SDC)" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# STATE BEFORE
set before_masters [dict create]
set before_places [dict create]
set standard_cells 0
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
  dict set before_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  if {[[$inst getMaster] getType] ni {BLOCK CORE_SPACER}} {
    incr standard_cells
  }
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}
report_state "base"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_electrical_base.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/eco_hold_base.rpt
report_checks -path_delay min -fields {slew cap} -digits 1 >> $::env(REPORTS_DIR)/eco_hold_base.rpt

# FROZEN CLOCK TREE
# Every pin of the clock network, its nets and the cells on it (tree
# buffers, clock gates, registers and SRAMs) are left as they are, so that
# the tree keeps its cells, places, sinks and wires
set all_pins [get_pins -of_objects [get_cells *]]
set sinks [dict create]
foreach pin $all_pins {
  if {[get_property $pin is_clock]} {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sinks [$iterm getName] $iterm
  }
}
# From the clock pins of registers, clock gates and SRAMs back to the clock
# port, through the drivers of each net; a cell with clock pins of its own
# (a clock gate) is passed through those pins only
set clock_nets [dict create]
set clock_cells [dict create]
set work [dict values $sinks]
while {[llength $work]} {
  set iterm [lindex $work end]
  set work [lreplace $work[set work {}] end end]
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    dict set clock_cells [$inst getName] $inst
    set gated 0
    foreach input [$inst getITerms] {
      if {[dict exists $sinks [$input getName]]} {
        set gated 1
      }
    }
    if {$gated} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend work $input
      }
    }
  }
}
# Nets that the tree builder typed CLOCK are kept too
set typed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets [$net getName]]} {
    dict set clock_nets [$net getName] $net
    incr typed
  }
}

# A dont_touch register would stop the buffering of the nets that it loads
# (RSZ-3006), so registers and clock gates are kept by barring every size and
# threshold voltage of their kind from the resizer instead. Tree buffers and
# clock nets are dont_touch.
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
}
dict for {name inst} $clock_cells {
  set own_clock_pins 0
  foreach iterm [$inst getITerms] {
    if {[dict exists $sinks [$iterm getName]]} {
      set own_clock_pins 1
    }
  }
  if {!$own_clock_pins} {
    $inst setDoNotTouch 1
  }
}
set barred [dict create]
dict for {name iterm} $sinks {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    dict set barred [regsub {x[0-9p]+_ASAP7_75t_(L|R|SL)$} [$master getName] {}] 1
  }
}
foreach kind [dict keys $barred] {
  set_dont_use [get_lib_cells */${kind}x*_ASAP7_75t_*]
}
utl::info FLW 903 "[dict size $clock_nets] clock nets and [dict size $clock_cells] tree cells kept ($typed of them typed CLOCK but not traced); kinds [lsort [dict keys $barred]] barred from resizing"

remove_fillers
proc routing_layers {} {
  if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}
routing_layers
global_route -start_incremental

# TRANSITION
# The repair aims under the limit by ECO_SLEW_MARGIN percent, because a
# repaired net's slew moves from the placement estimate to extraction (about
# 15 ps in the base's repair rounds)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
report_state "after transition repair"

# SETUP
# The margin covers the slack that a whole-level reroute took from an
# unedited path in the base's rounds (12.7 ps at the top)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
report_state "after setup repair"

# HOLD
# Hold is judged across the hierarchy. The flat sessions (eco/flat_hold.tcl)
# list each endpoint under a bound with its worst slack in any mode, corner
# and partition copy; an endpoint that reads better here than there gets
# the difference as extra hold uncertainty on its register's clock pin, so
# that the repair meets the margin in the worst context.
set flat [dict create]
foreach path $::env(ECO_HOLD_LISTS) {
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] name slack
    if {![dict exists $flat $name] || $slack < [dict get $flat $name]} {
      dict set flat $name $slack
    }
  }
  close $stream
}
set local_pins [dict create]
foreach pin $all_pins {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[dict exists $flat $name]} {
    dict set local_pins $name $pin
  }
}
# A pin's uncertainty replaces the clock's for setup too, so it is set from
# the ECO SDC's figures (ECO_SETUP_UNCERTAINTY, ECO_HOLD_UNCERTAINTY); with
# hold alone, the setup guard of the hold repair read 30 ps too much slack
set setup_uncertainty $::env(ECO_SETUP_UNCERTAINTY)
set hold_uncertainty $::env(ECO_HOLD_UNCERTAINTY)
set clock_pin_extra [dict create]
set unmatched 0
dict for {name flat_slack} $flat {
  if {![dict exists $local_pins $name]} {
    incr unmatched
    continue
  }
  set pin [dict get $local_pins $name]
  set local_slack [slack_or_empty $pin slack_min]
  if {$local_slack eq "" || $local_slack <= $flat_slack} {
    continue
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {![get_property $clock_pin is_register_clock]} {
      continue
    }
    set key [get_full_name $clock_pin]
    set extra [expr {$local_slack - $flat_slack}]
    if {![dict exists $clock_pin_extra $key] || $extra > [lindex [dict get $clock_pin_extra $key] 1]} {
      dict set clock_pin_extra $key [list $clock_pin $extra]
    }
  }
}
dict for {key entry} $clock_pin_extra {
  lassign $entry clock_pin extra
  set_clock_uncertainty -setup $setup_uncertainty $clock_pin
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $clock_pin
}
utl::info FLW 904 "[dict size $flat] flat endpoints listed, $unmatched not at this level; [dict size $clock_pin_extra] register clock pins take the flat context"
report_state "in the flat context"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_state "after hold repair, in the flat context"
if {[dict size $clock_pin_extra]} {
  unset_clock_uncertainty -setup -hold [lmap entry [dict values $clock_pin_extra] {lindex $entry 0}]
}
report_state "after hold repair"

# PLACEMENT
# Cells that keep their place and footprint are locked, so that only new
# and resized cells move
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [footprint [dict get $before_masters $name]] eq [footprint [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set free_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend free_cells [get_cells [$inst getName]]
  }
}
# A site free on each side keeps the neighbours' pin access; without room
# for that the new cells go without it
if {[llength $free_cells]} {
  set_placement_padding -instances $free_cells -left 1 -right 1
}
if {[catch {detailed_placement} message]} {
  utl::warn FLW 905 "Detailed placement with padding failed ($message); again without"
  if {[llength $free_cells]} {
    set_placement_padding -instances $free_cells -left 0 -right 0
  }
  detailed_placement
}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ECO FIGURES
set added 0
set resized 0
set moved 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_masters $name]} {
    incr added
    if {[string match hold* $name]} {
      incr hold_buffers
    }
    continue
  }
  if {[dict get $before_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[dict get $before_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
utl::info FLW 906 [format "%d cells added (%d hold buffers), %d resized, %d of %d standard cells moved (%.2f%%)" \
  $added $hold_buffers $resized $moved $standard_cells [expr {100.0 * $moved / $standard_cells}]]

# ROUTING
# Nets whose pins changed, and the nets of new cells and of cells that
# moved or changed footprint, lose their wires. A net of the clock network
# never does: the check below stops the stage instead.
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

# ECO_ACCESS_PINS: pins that a previous try's detailed route found without
# an access point (DRT-1231); their nets lose their wires too
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set stream [open $::env(ECO_ACCESS_PINS)]
  set access_pins [split [string trim [read $stream]] \n]
  close $stream
  foreach plain $access_pins {
    set iterm [$block findITerm $plain]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO_ACCESS_PINS: no connected pin $plain"
    }
    dict set changed [[$iterm getNet] getName] 1
  }
  utl::info FLW 907 "[llength $access_pins] pins without access point; their nets are routed again"
}

# Kept wires split by the base's route on a global-route cell line inside
# their own pin stop the detailed router (DRT-1231) when a later pass rips
# them up on the far side of that line (runs/closure.rst); they are routed
# again from their access points. Clock wires stay.
source eco/split_pins.tcl
foreach net $split_nets {
  if {![dict exists $clock_nets [$net getName]]} {
    dict set changed [$net getName] 1
  }
}

foreach name [dict keys $changed] {
  if {[dict exists $clock_nets $name]} {
    error "ECO: clock net $name would lose its wires"
  }
}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 908 "[dict size $changed] nets routed again"
global_connect
global_route -end_incremental

# The flow's own detailed-route arguments and antenna rounds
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
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]
detailed_route {*}$route_args
if {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] && $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) ne ""} {
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

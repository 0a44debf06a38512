# ECO ON THE ROUTED DATABASE
# Runs in the variant eco of a level, on a copy of the routed database of
# the variant base (5_eco_source.odb and .sdc, copied by flow/flow.mk), and
# writes 6_1_fill.odb and .sdc, from which the flow's final report and GDS
# steps make 6_final.* of the variant.
#
# What it mends, each found by the sign-off run of the routed partition
# (runs/channel_signoff.rst):
# - SRAM clock buffers hung on the net of a tree buffer that also drives
#   leaf buffers: five of them spread that net over 95 um of the partition's
#   top edge, so its leaf buffers got 140 ps of input slew and the map port
#   registers behind them were clocked 57 ps after the mean of the port
#   registers (the limit is 50), and three SRAM buffers saw 170 to 190 ps of
#   input slew. Each such group of SRAM buffers gets a feed buffer of its
#   own, a sibling of the tree buffer, at the group's centre.
# - scan_out ports driven straight by the chain's last flop, which the
#   flow's port buffering, run before the chains were stitched, did not see:
#   each gets a buffer beside its pin.
# - data nets over the 150 ps transition limit: repair_design with a limit
#   of 120 ps, which leaves room for the difference between the router's
#   estimate and extraction.
# Hold and setup are then repaired at both corners on the extracted
# parasitics of the routed database, the cells that were there keep their places, and only nets
# whose pins changed or moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_source.odb 5_eco_source.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TRN_SDC)
set_propagated_clock [all_clocks]

# Nets' pins and their places, to find the nets to route again
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set pins_before [net_pins $block]
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set edits 0

# SRAM FEEDS
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match sram_clock_buffer_* [$inst getName]]} {
    continue
  }
  set feed [[$inst findITerm A] getNet]
  dict lappend groups [$feed getName] $inst
}
set index 0
dict for {feed_name buffers} $groups {
  set feed [$block findNet $feed_name]
  set tree_buffer [net_driver $feed]
  if {$tree_buffer eq "" || ![string match *BUF* [[$tree_buffer getMaster] getName]]} {
    utl::warn FLW 930 "SRAM feed $feed_name has no tree buffer as driver; left as it is"
    continue
  }
  set others 0
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal] && ![string match sram_clock_buffer_* [[$iterm getInst] getName]]} {
      incr others
    }
  }
  if {$others == 0} {
    continue
  }
  set parent [[$tree_buffer findITerm A] getNet]
  set sum_x 0
  set sum_y 0
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $buffers]
  set new_buffer [odb::dbInst_create $block $feed_master sram_clock_feed_$index]
  set new_net [odb::dbNet_create $block sram_clock_feed_$index]
  $new_net setSigType CLOCK
  [$new_buffer findITerm A] connect $parent
  [$new_buffer findITerm Y] connect $new_net
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $new_net
  }
  $new_buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $new_buffer setPlacementStatus PLACED
  utl::info FLW 931 "SRAM feed $index: $count SRAM clock buffers off $feed_name ($others other loads), fed from [$parent getName]"
  incr index
  incr edits
}

# SCAN OUTPUT BUFFERS
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [string match *BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set port_index [regsub -all {[^0-9]} [$bterm getName] ""]
  set buffer [odb::dbInst_create $block $port_master scan_out_buffer_$port_index]
  set new_net [odb::dbNet_create $block scan_out_net_$port_index]
  $bterm disconnect
  $bterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$port_master getWidth])}]
  set y [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 "[$bterm getName] buffered by [$buffer getName] (was driven by [$driver getName])"
  incr edits
}
utl::info FLW 933 "$edits structural edits"

# REPAIR
# Extracted parasitics of the routed database at both corners; the new nets
# have none until they are routed, and the new cells stand where they were
# put until the legalization below.
global_connect
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_source.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_max_transition 120 [current_design]
repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -max
report_worst_slack -min

# PLACEMENT
# Cells that were there with the same master keep their places
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set pins_after [net_pins $block]
set rerouted 0
dict for {name list} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 934 "$rerouted nets to route again"
global_route -end_incremental
set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend drt_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$drt_args
set violations [detailed_route_num_drvs]
if {$violations != 0} {
  utl::error FLW 935 "ECO routing left $violations violations"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  utl::error FLW 936 "ECO routing left antenna violations"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

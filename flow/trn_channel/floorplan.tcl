source flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [to_um [$die dx]]
set core_top [to_um [$core yMax]]

# LANE SLOTS ON THE FRONT EDGE
# Lane L owns bits 8L+7:8L of both PHY buses and a slot of width/72 on the
# bottom edge, lane 0 at the left. Read bits go on M3 and write bits on M5,
# offset by half a pin pitch so that the two layers do not stack.
set lanes 72
set slot [expr {$width / $lanes}]
set step [expr {$slot / 8}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set index [expr {8 * $lane + $bit}]
    set x [expr {$lane * $slot + ($bit + 0.25) * $step}]
    place_edge_pin phy_rdata\[$index\] M3 $x 0
    set x [expr {$lane * $slot + ($bit + 0.75) * $step}]
    place_edge_pin phy_wdata\[$index\] M5 $x 0
  }
}

# PASS-MAP SRAMS ON THE BACK EDGE
# SRAM g sits behind byte group g. Pairs (0,1) to (6,7) turn their pin edges
# towards a shared channel, and SRAM 8 turns its pins towards the right edge.
set srams [find_srams]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [to_um [$sram_master getWidth]]
set sram_height [to_um [$sram_master getHeight]]
set group [expr {$width / 9}]
set channel 10.0
set edge_gap [expr {(2 * $group - 2 * $sram_width - $channel) / 2}]

# place_macro rounds each SRAM onto the M4 tracks, which can lift it above
# the core by part of a pitch, so it starts one pitch lower.
set sram_y [expr {$core_top - $sram_height - 0.048}]
foreach inst $srams {
  set index [group_index [$inst getName]]
  set pair_left [expr {($index - $index % 2) * $group + $edge_gap}]
  if {$index % 2 == 0} {
    set x $pair_left
    set orientation MY
  } else {
    set x [expr {$pair_left + $sram_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
}

# TOP BOUNDARY PINS ON THE BACK EDGE
# clk, rst_n and scan_en sit in the gap between the two middle pairs, the
# register stream and point controls in the channel of pair (2,3), and the
# map port and scan chains in the channel of pair (4,5).
set middle_gap_x [expr {4 * $group}]
place_pin_row {clk rst_n scan_en} [expr {$middle_gap_x - 1.0}] [expr {$middle_gap_x + 1.0}] 1
set left_channel_x [expr {2 * $group + $edge_gap + $sram_width}]
place_pin_row [port_names {cfg_* pt_*}] $left_channel_x [expr {$left_channel_x + $channel}] 1
set right_channel_x [expr {4 * $group + $edge_gap + $sram_width}]
place_pin_row [port_names {map_* scan_in* scan_out*}] $right_channel_x [expr {$right_channel_x + $channel}] 1

source flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [to_um [$die dx]]
set core_bottom [to_um [$core yMin]]
set core_top [to_um [$core yMax]]

# PARTITIONS
# Channel c sits at the bottom edge, c-th from the left, at most 10 um from
# its neighbours, with the outer margins equal. place_macro puts a block's
# pins on the tracks of their layers (M3 and M5), so the step between the
# partitions is a whole number of both track pitches, or the channels would
# widen.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trn_channel"} {
    regexp {(\d+)$} [$inst getName] -> channel
    dict set partitions $channel $inst
  }
}
set partition_width [to_um [[[dict get $partitions 0] getMaster] getWidth]]
set pitches {}
foreach layer {M3 M5} {
  lappend pitches [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternX 0] 2]
}
lassign $pitches first second
while {$second != 0} {
  lassign [list $second [expr {$first % $second}]] first second
}
set grid [to_um [expr {[lindex $pitches 0] * [lindex $pitches 1] / $first}]]
set count [dict size $partitions]
set step [expr {floor(($partition_width + 10.0) / $grid) * $grid}]
set gap [expr {$step - $partition_width}]
set margin [expr {round(($width - $count * $partition_width - ($count - 1) * $gap) / 2 / $grid) * $grid}]
# The partitions stand above a strip of four rows, which holds the buffers
# of the PHY ports straight below their pins, and the 2 um row halo above
# it (eight rows): on the core's bottom edge the buffers had no room and
# were placed in the channels, and global routing overflowed under the
# partitions.
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set partition_y [expr {$core_bottom + 12 * $row_height}]
dict for {channel inst} $partitions {
  set x [expr {$margin + $channel * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
}

# PHY PINS
# Each PHY pin of the top sits on the bottom edge straight below the
# partition pin that it feeds, on the same layer.
foreach bterm [$block getBTerms] {
  if {![string match phy_*data* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq [[dict get $partitions 0] getMaster]} {
      set box [lindex [[$iterm getMTerm] getMPins] 0]
      set shape [lindex [$box getGeometry] 0]
      set layer [[$shape getTechLayer] getName]
      set x [to_um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
      place_edge_pin [$bterm getName] $layer $x 0
    }
  }
}

# STREAM PINS AND CLOCK
# The middle channel, between channels 1 and 2, takes the burst-request
# stream, clk and rst_n, and the settings stream, in that order from the left.
set middle_channel [expr {$margin + $step + $partition_width}]
place_pin_row [concat [port_names {cmd_*}] {clk rst_n} [port_names {phy_reg_*}]] \
  [expr {$middle_channel + 1.0}] [expr {$middle_channel + $gap - 1.0}] 0

# MANAGEMENT AND SCAN PINS
# Management pins enter the top edge at its middle. The scan chains of each
# partition enter above it, and the top's own chains beside the management
# pins.
set middle [expr {$width / 2}]
place_pin_row [concat {mgmt_clk mgmt_rst_n} [port_names {mgmt_req_* mgmt_rsp_*}]] \
  [expr {$middle - 20.0}] [expr {$middle + 20.0}] 1
# The top's own chains' ports are named one by one: as list elements the
# patterns scan_in\[4?\] lost their backslashes and matched nothing, and the
# pin placer put these ports on the bottom edge.
set top_scan_ports {}
for {set chain 40} {$chain < 46} {incr chain} {
  lappend top_scan_ports scan_in\[$chain\] scan_out\[$chain\]
}
place_pin_row [concat {scan_en test_mode} $top_scan_ports] \
  [expr {$middle + 25.0}] [expr {$middle + 35.0}] 1
dict for {channel inst} $partitions {
  set names {}
  for {set chain [expr {10 * $channel}]} {$chain < 10 * $channel + 10} {incr chain} {
    lappend names scan_in\[$chain\] scan_out\[$chain\]
  }
  set center [expr {$margin + $channel * $step + $partition_width / 2}]
  place_pin_row $names [expr {$center - 5.0}] [expr {$center + 5.0}] 1
}

# RESULT SRAMS
# The two result sets sit at the right end of the top band, their pin edges
# facing a shared 10 um channel.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [to_um [$sram_master getWidth]]
set sram_height [to_um [$sram_master getHeight]]
set right_x [expr {$width - $margin - $sram_width}]
set left_x [expr {$right_x - $gap - $sram_width}]

# place_macro rounds each SRAM onto the M4 tracks, which can lift it above
# the core by part of a pitch, so it starts one pitch lower.
set sram_y [expr {$core_top - $sram_height - 0.048}]
place_macro -macro_name [[lindex $srams 0] getName] -location [list $left_x $sram_y] -orientation MY
place_macro -macro_name [[lindex $srams 1] getName] -location [list $right_x $sram_y] -orientation R0

# APPLY REGISTERS BY THE RESULT SRAMS
# The registers of u_apply stand in a fence under the SRAMs' shared pin
# channel, which they fill to 40% before scan replaces them with flops a
# quarter larger. Unfenced, the placer put the word registers by the SRAMs'
# outputs and the sequence registers 220 to 300 um away, near the settings
# port's register, and the top's worst path (u_apply.record_index[0] to
# u_apply.read_word[6]) crossed that distance twice: 458 ps of its 874 ps
# at SS were wire and repeaters.
set apply_registers {}
set apply_area 0
foreach inst [$block getInsts] {
  if {[string match u_apply.* [$inst getName]]} {
    lappend apply_registers $inst
    incr apply_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
# The fence's edges lie on row and site boundaries: a register straddling
# an edge fails the legalizer's region check
set row [lindex [$block getRows] 0]
set row_box [$row getBBox]
set site_width [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]
set fence_height [expr {16 * $site_height}]
set fence_width [expr {int(ceil(2.5 * $apply_area / $fence_height / $site_width)) * $site_width}]
set channel_x [expr {[to_dbu [expr {($left_x + $sram_width + $right_x) / 2}]] - $fence_width / 2}]
set fence_left [expr {[$row_box xMin] + ($channel_x - [$row_box xMin]) / $site_width * $site_width}]
set fence_top [expr {[to_dbu [expr {$sram_y - 2.0}]]}]
set fence_top [expr {[$row_box yMin] + ($fence_top - [$row_box yMin]) / $site_height * $site_height}]
set fence [odb::dbRegion_create $block apply_registers]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence $fence_left [expr {$fence_top - $fence_height}] [expr {$fence_left + $fence_width}] $fence_top
set group [odb::dbGroup_create $fence apply_registers]
foreach inst $apply_registers {
  $group addInst $inst
}

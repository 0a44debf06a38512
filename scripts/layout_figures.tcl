# LIMITS
# The specification sets partition utilization at 53% and gives no band. The
# floorplan check's band of 50% to 57% is used here too, so that both checks
# judge the partition alike.
set utilization_band {50.0 57.0}
set max_channel_width 10.0
set max_hold_area_pct 10.0
set max_slvt_pct 32.0
set partition_master trn_channel
set partition_count 4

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

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set level $::env(LAYOUT_LEVEL)
set odb_file $::env(LAYOUT_ODB)
set hold_names [expr {[info exists ::env(LAYOUT_HOLD_NAMES)] ? $::env(LAYOUT_HOLD_NAMES) : "hold*"}]
if {$level ni {partition top}} {
  puts "FAIL: LAYOUT_LEVEL is '$level', not partition or top"
  exit 1
}
if {![file exists $odb_file]} {
  puts "FAIL: $level database $odb_file is missing"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set core [$block getCoreArea]
puts "$level [$block getName] from $odb_file"

# CELL INVENTORY
# Fill, decap and tap cells carry no logic, so they count toward neither
# the cells nor the cell area. Taps still take placement area.
set cell_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $partition_master} {
      lappend partitions $inst
    }
    continue
  }
  if {$type eq "CORE_SPACER" || [string match ENDCAP* $type]} {
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  if {[string match $hold_names [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "%d cells, %.1f um2; %.1f um2 of macros" $cell_count $cell_area $macro_area]
if {$cell_count == 0} {
  judge 0 "no standard cells in $odb_file"
  exit 1
}

# HOLD BUFFERS
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
judge [expr {$hold_pct < $max_hold_area_pct}] [format \
  "hold buffers (%s) %d cells, %.1f um2, %.2f%% of cell area (limit under %.0f%%)" \
  $hold_names $hold_count $hold_area $hold_pct $max_hold_area_pct]

# SLVT SHARE
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
judge [expr {$slvt_pct <= $max_slvt_pct}] [format \
  "SLVT cells %d of %d, %.2f%% (limit %.0f%%)" $slvt_count $cell_count $slvt_pct $max_slvt_pct]

# UTILIZATION
if {$level eq "partition"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  lassign $utilization_band low high
  judge [expr {$utilization >= $low && $utilization <= $high}] [format \
    "partition utilization %.2f%% of %.0f um2 core (band %.0f%% to %.0f%%)" \
    $utilization $core_area $low $high]
}

# CHANNELS BETWEEN PARTITIONS
if {$level eq "top"} {
  judge [expr {[llength $partitions] == $partition_count}] \
    "[llength $partitions] $partition_master instances placed (expected $partition_count)"
  set ordered [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $partitions]
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set left [lindex $ordered [expr {$index - 1}]]
    set right [lindex $ordered $index]
    set width [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    judge [expr {$width > 0.0 && $width <= $max_channel_width}] [format \
      "channel %s to %s %.3f um (limit %.0f um)" \
      [$left getName] [$right getName] $width $max_channel_width]
  }
}

if {$failures > 0} {
  puts "layout_figures $level: $failures failed"
  exit 1
}
puts "layout_figures $level: pass"

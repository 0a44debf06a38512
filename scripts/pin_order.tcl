read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set level [$block getName]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# EDGE OF EACH PIN
# A pin belongs to the die edge that its shape touches, or, at a corner or
# off the edge, to the one nearest its shape's centre
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      [list left [expr {$x - [$die xMin]}]] \
      [list right [expr {[$die xMax] - $x}]] \
      [list bottom [expr {$y - [$die yMin]}]] \
      [list top [expr {[$die yMax] - $y}]]]
    set touched {}
    if {[$box xMin] <= [$die xMin]} { lappend touched left }
    if {[$box xMax] >= [$die xMax]} { lappend touched right }
    if {[$box yMin] <= [$die yMin]} { lappend touched bottom }
    if {[$box yMax] >= [$die yMax]} { lappend touched top }
    if {[llength $touched] == 1} {
      set edge [lindex $touched 0]
    } else {
      set edge [lindex [lsort -integer -index 1 $distances] 0 0]
    }
    set along [expr {$edge in {bottom top} ? $x : $y}]
    lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
  }
}
if {[llength $rows] == 0} {
  puts "FAIL: $level has no signal pins"
  exit 1
}

# ORDER
# Bottom and top edges run left to right, left and right edges bottom to top
set out [open $::env(PIN_ORDER_FILE) w]
puts $out "# Pin order of $level, written by scripts/pin_order.tcl from its routed database"
puts $out "edge,index,pin,layer,x_um,y_um"
set count 0
foreach edge {bottom right top left} {
  set index 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    puts $out [format "%s,%d,%s,%s,%.3f,%.3f" $edge $index $name $layer [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr index
    incr count
  }
}
close $out
puts "pin_order $level: $count pins written to $::env(PIN_ORDER_FILE)"

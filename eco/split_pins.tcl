# KEPT WIRES SPLIT ON THEIR OWN PINS
# A kept wire that the earlier route split on a gcell line inside one of its
# own pin shapes stops the detailed router (DRT-1231) when a later pass rips
# the net up in the worker on the far side of that line: that worker holds
# the wire's end on the pin but none of the pin's access points. Such nets
# are routed again from their access points.
set grid [$block getGCellGrid]
set grid_x [dict create]
foreach x [$grid getGridX] { dict set grid_x $x 1 }
set grid_y [dict create]
foreach y [$grid getGridY] { dict set grid_y $y 1 }
set split_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set pin_shapes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] origin_x origin_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        # placed shape, for the row orientations only
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient eq "MY" || $orient eq "R180"} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient eq "MX" || $orient eq "R180"} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend pin_shapes [list [$layer getName] [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
          [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [$iterm getName]]
      }
    }
  }
  if {![llength $pin_shapes]} {
    continue
  }
  set hit ""
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  while {$hit eq ""} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last ""
      continue
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      continue
    }
    if {$last ne ""} {
      foreach end [list $last $point] {
        lassign $end x y
        foreach pin $pin_shapes {
          lassign $pin pin_layer x0 y0 x1 y1 pin_name
          if {$pin_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
          }
          if {[lindex $last 1] == [lindex $point 1] && [dict exists $grid_x $x] && $x > $x0 && $x < $x1} {
            set hit "$pin_name at x $x"
          }
          if {[lindex $last 0] == [lindex $point 0] && [dict exists $grid_y $y] && $y > $y0 && $y < $y1} {
            set hit "$pin_name at y $y"
          }
        }
      }
    }
    set last $point
  }
  $decoder -delete
  if {$hit ne ""} {
    lappend split_nets $net
    utl::info FLW 909 "[$net getName] routed again: its wire ends on a gcell line inside $hit"
  }
}

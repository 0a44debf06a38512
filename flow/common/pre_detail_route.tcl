# WIDE CLOCK WIRES
# ASAP7 takes rectangles only on M2 to M7 (LEF58_RECTONLY), and a wire of
# twice the width meets each via and jog in an L. The top's first detailed
# route after its repair stage left 168 such violations on the clock nets that
# flow/common/repair.tcl had widened, still 135 after ten iterations. Those
# nets keep the rule's double spacing, at the layers' own width; the global
# route has already reserved room for the wide wires.
set block [ord::get_db_block]
set wide_rule [$block findNonDefaultRule clock_wide]
if {$wide_rule ne "NULL"} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set layer_rule [$wide_rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
      $layer_rule setWidth [$layer getWidth]
      utl::info FLW 962 "[$layer getName]: clock_wide at the layer's own width"
    }
  }
}

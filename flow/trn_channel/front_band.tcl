# ROOM FOR HOLD BUFFERS
# The port registers settle in the first rows above the PHY pins. Global
# placement holds that band to a lower density, so that the hold buffers of
# later repairs find free sites next to them. The band is taken away again
# before legalization, which counts any blockage as a place without rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_height 8.1
set band_density 50
set band_top [expr {[$core yMin] + round($band_height * [$block getDbUnitsPerMicron])}]
set band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_top]
$band setMaxDensity $band_density

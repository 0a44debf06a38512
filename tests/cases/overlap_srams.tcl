read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# SRAM 1 moved onto SRAM 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> group
    set srams($group) $inst
  }
}
set target [$srams(0) getBBox]
$srams(1) setPlacementStatus PLACED
$srams(1) setLocation [expr {[$target xMin] + 1000}] [$target yMin]
$srams(1) setPlacementStatus LOCKED

write_db $::env(TARGET_ODB)

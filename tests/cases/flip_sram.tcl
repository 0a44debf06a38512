read_db $::env(SOURCE_ODB)

# SRAM 1 turned so that its pins face away from its pair's channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {\[1\\?\]} [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}

write_db $::env(TARGET_ODB)

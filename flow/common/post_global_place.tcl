# The front band's density limit served global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source flow/common/scan_stitch.tcl

# Supplies of the port and repair buffers that placement added
global_connect

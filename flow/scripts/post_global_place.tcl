# After global placement

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# ECO room, sample FIFO and C12 under column A
# The partial blockages have done their work once the cells are spread. The
# detailed placer reads any blockage as a hard one and fails the taps inside
# it (DPL-0004), so they are removed here.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 3} {
  error "post_global_place: found $removed partial blockages, expected the ECO room, the sample FIFO and C12 under column A"
}

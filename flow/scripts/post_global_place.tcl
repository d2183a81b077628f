# After global placement

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# ECO room
# The partial blockage has done its work once the cells are spread. The
# detailed placer reads any blockage as a hard one and fails the taps inside
# it (DPL-0004), so it is removed here.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  error "post_global_place: found $removed partial blockages, expected the ECO room only"
}

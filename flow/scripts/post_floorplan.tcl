# After floorplan: SRAMs, keep-outs and scan flops

source $::env(FLOW_DIR)/scripts/floorplan.tcl

# Scan flops go in before the grid, and the chains are stitched by location
# after global placement.
source $::env(FLOW_DIR)/scripts/scan_replace.tcl

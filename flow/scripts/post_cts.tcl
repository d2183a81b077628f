# After the clock tree

source $::env(FLOW_DIR)/scripts/clock_branches.tcl

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(IFDFE_SDC)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
source $::env(FLOW_DIR)/scripts/tie_padding.tcl
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/scripts/supplies.tcl

# ECO stage, last session: antenna rounds, fill and supplies on the
# detailed route of eco_layout.tcl or of the routed repair's last round
# (ECO_ANTENNA_INPUT names the database), then the cell count against the
# base. Runs under the flow's run target.

source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(ECO_ANTENNA_INPUT)
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
source $::env(ECO_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/scripts/routed_common.tcl
set base_cells [read_base_cells $reports/eco_base_cells.txt]
remove_fillers
source $::env(FLOW_DIR)/scripts/tie_padding.tcl

set rounds [antenna_rounds $reports/eco_antennas_drc.rpt [lsort [glob -nocomplain $::env(RESULTS_DIR)/*no_access*.txt]]]
check_antennas -report_file $reports/eco_antennas.log
utl::info FLW 976 "Antenna repair rounds: $rounds"

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/scripts/supplies.tcl

cell_count routed
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

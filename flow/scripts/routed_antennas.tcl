# Antenna rounds, fill and parasitics after the routed repair

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/routed_common.tcl
set last $::env(ROUTED_REPAIR_ROUNDS)
load_design 5_4_rerouted_$last.odb 5_4_rerouted_$last.sdc
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
remove_fillers
source $::env(FLOW_DIR)/scripts/tie_padding.tcl

utl::info FLW 959 "Antenna rounds: [renumber_diodes] diodes renumbered"
antenna_rounds $reports/5_4_antennas_drc.rpt [lsort [glob -nocomplain $::env(RESULTS_DIR)/5_4_no_access_*.txt]]
check_antennas -report_file $reports/routed_repair_antennas.log

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/scripts/supplies.tcl
orfs_write_db $::env(RESULTS_DIR)/5_4_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_repaired.sdc

# Parasitics after the repair at maximum and minimum RC, as in sign-off
write_routed_spef 5_4_after
read_routed_spef 5_4_after
routed_summary 962 after
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/routed_repair_after.rpt

# Antenna rounds after the routed repair's rounds, in a session of their own
# The session after the rounds on the detailed route (ANTENNA_LAST=0, when
# rounds follow it) writes 5_4_antennas.odb for them. The last session also
# fills, connects the supplies, extracts, and writes 5_4_repaired.odb, the
# stage's result. ANTENNA_INPUT names the round's database that it starts
# from (flow.mk).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/routed_common.tcl
set input $::env(ANTENNA_INPUT)
set last $::env(ANTENNA_LAST)
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
set stem [expr {$last ? "5_4_antennas" : "5_4_antennas_early"}]
remove_fillers
source $::env(FLOW_DIR)/scripts/tie_padding.tcl

utl::info FLW 959 "Antenna rounds: [renumber_diodes] diodes renumbered"
antenna_rounds $reports/${stem}_drc.rpt [lsort [glob -nocomplain $::env(RESULTS_DIR)/5_4_no_access_*.txt]]
check_antennas -report_file $reports/${stem}_check.log

if {!$last} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_antennas.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_antennas.sdc
  exit
}
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/scripts/supplies.tcl
orfs_write_db $::env(RESULTS_DIR)/5_4_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_repaired.sdc

# Parasitics after the repair at maximum and minimum RC, as in sign-off
write_routed_spef 5_4_after
read_routed_spef 5_4_after
routed_summary 962 after
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/routed_repair_after.rpt

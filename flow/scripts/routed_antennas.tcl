# Antenna rounds, fill and parasitics after the routed repair

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/routed_common.tcl
load_design 5_4_rerouted_2.odb 5_4_rerouted_2.sdc
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
remove_fillers
source $::env(FLOW_DIR)/scripts/tie_padding.tcl

# A tenth of the ratio is kept in hand, since the flow's own rounds repair to
# the limit exactly and left one net 0.5% over it (run 009).
set route_args [list -output_drc $reports/5_4_antennas_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
}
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

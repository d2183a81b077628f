# Timing and slew of the last repair round's result, read as the rounds read
# their input, so that the stage can keep the best round

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/routed_common.tcl
set round $::env(REPAIR_ROUND)
load_round_input $round
set_propagated_clock [all_clocks]

read_routed_spef 5_4_before_$round
routed_summary 960 "ECO round $round, before"

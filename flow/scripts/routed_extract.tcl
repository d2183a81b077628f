# Parasitics of the routed database, in a session of its own
# Extraction rewrites the wires in memory, and the detailed router then reads
# wires that end on extension points at off-grid SRAM pins as diagonal
# segments (DRT-1010), so the repair session only reads the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/routed_common.tcl
set round $::env(REPAIR_ROUND)
load_round_input $round
write_routed_spef 5_4_before_$round

# Placement
export PLACE_DENSITY            = 0.60
# Routability-driven placement diverged (GPL-0323) on the first trial
# floorplan, so congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN   = 0
export POST_GLOBAL_PLACE_TCL    = $(FLOW_DIR)/scripts/post_global_place.tcl
export PRE_RESIZE_TCL           = $(FLOW_DIR)/scripts/sram_buffers.tcl
export PRE_DETAIL_PLACE_TCL     = $(FLOW_DIR)/scripts/tie_padding.tcl
# The placement optimizer after legalization ignores the ties' padding and
# fails the placement check (DPL-0011), so it is left out.
export ENABLE_DPO               = 0
export POST_DETAIL_PLACE_TCL    = $(FLOW_DIR)/scripts/supplies.tcl

# Repair margins
# Every repair_design of the flow keeps a fifth of the slew and capacitance
# limits in hand, for the wire that detailed routing adds to the global
# router's estimate (run 008: 1,146 slew violators after global route, 1,404
# pins after extraction).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# The platform limits repair to swaps within one cell_footprint, which in
# this library is one function family (a21oi_1 to a21oi_4). The flow lifts
# that, so that repair may also swap between families of the same function
# (buf and clkbuf, for example). Its effect alone has not been measured. The
# platform sets the variable after this file, hence the override.
override export MATCH_CELL_FOOTPRINT = 0

# Placement
export PLACE_DENSITY            = 0.60
# Routability-driven placement diverged (GPL-0323) on the first trial
# floorplan, so congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN   = 0
export POST_GLOBAL_PLACE_TCL    = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL           = $(FLOW_DIR)/scripts/sram_buffers.tcl
export PRE_DETAIL_PLACE_TCL     = $(FLOW_DIR)/scripts/tie_padding.tcl
# The placement optimizer after legalization ignores the ties' padding and
# fails the placement check (DPL-0011), so it is left out.
export ENABLE_DPO               = 0
export POST_DETAIL_PLACE_TCL    = $(FLOW_DIR)/scripts/supplies.tcl

# Floorplan
export DIE_AREA          = 0 0 2117.84 1512.32
export CORE_AREA         = 10.12 10.88 2107.72 1501.44
export FOOTPRINT_TCL     = $(FLOW_DIR)/scripts/pins.tcl
export PIN_ORDER_FILE    = $(FLOW_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
export TAPCELL_TCL       = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL           = $(FLOW_DIR)/scripts/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H       = met3
export IO_PLACER_V       = met2

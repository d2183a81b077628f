# ifdfe on OpenROAD-flow-scripts, sky130hd

export DESIGN_NAME = ifdfe
export PLATFORM    = sky130hd

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR     = $(PROJECT_DIR)/flow
export VIEWS_DIR    = $(WORK_HOME)/views

# Design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      = $(FLOW_DIR)/constraints/ifdfe_flow.sdc

# SRAM views
# The LEF copy carries antenna gate areas and the Liberty copy drops the
# 0.04 ns slew limit on the address and mask pins. Both are written by flow.mk.
export SRAM_NAME       = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds

# Corners
# The SRAM has a typical view only, so it stands in at both corners.
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Run control
# Results repeat exactly only at a fixed thread count.
export NUM_CORES           = 8
export OR_SEED             = 42
export SKIP_REPORT_METRICS = 0

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Units keep their hierarchy for the cell count, so constants at their ports
# are pushed across the boundaries.
export SYNTH_OPT_HIER          = 1
export ABC_AREA                = 1
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
# ABC times against the typical library, which is about 1.95 times faster
# than ss_100C_1v60. The target is the slow-corner budget scaled by that.
export ABC_CLOCK_PERIOD_IN_PS  = 5900

# Floorplan
export DIE_AREA          = 0 0 2113.24 1558.56
export CORE_AREA         = 10.12 10.88 2103.12 1547.68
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

# Placement
export PLACE_DENSITY            = 0.60
# Routability-driven placement diverged (GPL-0323) on the first trial
# floorplan, so congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN   = 0
export POST_GLOBAL_PLACE_TCL    = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL     = $(FLOW_DIR)/scripts/tie_padding.tcl
# The placement optimizer after legalization ignores the ties' padding and
# fails the placement check (DPL-0011), so it is left out.
export ENABLE_DPO               = 0
export POST_DETAIL_PLACE_TCL    = $(FLOW_DIR)/scripts/supplies.tcl

# Clock tree
# Port budgets follow the built tree, so the SDC is read again after it and
# timing is repaired there rather than in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export IFDFE_SDC              = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.1

# Global route
# A congested global route still writes its database, so that the floorplan
# can be judged from it. flow.mk fails the stage afterwards.
export GENERATE_ARTIFACTS_ON_FAILURE = 1
# Timing meets after the tree, and the stock repair at global route rerouted
# its changes into a congestion error (GRT-0232), so it is skipped.
export SKIP_INCREMENTAL_REPAIR = 1
# The routes clear their overflow only after many extra iterations, and the
# incremental reroute after antenna diodes stops with GRT-0232. Antennas are
# left to the detailed-routing stage.
export SKIP_ANTENNA_REPAIR     = 1
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/supplies.tcl

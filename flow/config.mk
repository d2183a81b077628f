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

# Settings by stage of the flow. Each stage's content key takes in this file
# and the settings of its own and earlier stages.
include $(FLOW_DIR)/settings/synth.mk
include $(FLOW_DIR)/settings/floorplan.mk
include $(FLOW_DIR)/settings/place.mk
include $(FLOW_DIR)/settings/cts.mk
include $(FLOW_DIR)/settings/route.mk

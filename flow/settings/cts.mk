# Clock tree
# Port budgets follow the built tree, so the SDC is read again after it and
# timing is repaired there rather than in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export IFDFE_SDC              = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.1

# Clock tree
# Port budgets follow the built tree, so the SDC is read again after it and
# timing is repaired there rather than in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export IFDFE_SDC              = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.1

# Tree builder, below the trunk's taps only
# clock_trunk.tcl adds -clk_nets with the tap nets. A leaf buffer takes at
# most 20 registers within 50 um, about 80 fF, which keeps the clock pins'
# rising edge near 0.1 ns at typical. Buffers stand 300 um apart on longer
# wires within a tap's tree. floorplan.rst derives both. The tree builder
# gives the first nets of each tree a non-default rule of its own, 188 nets
# for the 94 trees here, and global route then overflowed round them (run
# 025), so the trees take the default rule.
export IFDFE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 300 -apply_ndr none

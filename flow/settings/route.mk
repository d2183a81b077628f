# Global route
# A congested global route still writes its database, so that the floorplan
# can be judged from it. flow.mk fails the stage afterwards.
export GENERATE_ARTIFACTS_ON_FAILURE = 1
# The stock repair and antenna steps after global route reroute without
# leave to overflow, and stopped with GRT-0232 on this outline, whose first
# route clears its overflow only in extra iterations. post_global_route.tcl
# does both with -allow_congestion instead.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR     = 1
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/pre_global_route.tcl
# Extra iterations to clear overflow. Run 022 needed 19 of the stock 30.
# Run 025's tree left a total overflow of 43 after 30, most of it in one
# column of GCells through the south channel under u_bank0, where a met4
# strap pair crosses the sample unit's FIFO, so the router gets 50.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route.tcl

# Detailed route
# Routing runs on every core but one (flow.mk passes this as NUM_CORES),
# pinned so that it repeats.
ROUTE_CORES = 14
# Run 007 fell from 67,476 violations to 120 in six iterations and was still
# falling, so the router now runs to the end, with a cap well past that.
export DETAILED_ROUTE_END_ITERATION = 30
# Antenna diodes go in after global route. What the detailed route leaves is
# repaired there and routed again, four times at most (run 008 left two
# nets after two rounds).
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 4
# Rounds of repair on the routed database (flow.mk). Each round's new nets
# are repaired by the next from their extracted wires; after two rounds,
# run 027 left 50 pins over the slew limit at ss, all on nets that round 2
# had created and its incremental route had detoured, so a third round
# repairs them.
export ROUTED_REPAIR_ROUNDS = 3
# Rounds after the antenna session that ends those rounds (flow.mk). The
# antenna session of run 030b put 199 diodes on the nets that round 3 had
# routed again, and at sign-off 101 of the 125 pins over the slew limit were
# diodes on seven long nets of them; the worst three pins were repair buffers
# on nets that round 3's route had detoured. A round after the session
# repairs both, with the diodes in its view, and an antenna session follows
# it. In run 031b that round took the pins over the limit at ss from 125 to
# 73, but its route detoured seven nets in the channels between the west
# SRAMs, and those held the worst slew (1.424 ns). A second round after it
# gives the nets that its route detours guides over their pins' box
# (ROUTED_STRAIGHT_ROUNDS): run 031c, 30 pins over at ss and none at tt or
# ff, worst 0.610 ns.
export ROUTED_LATE_ROUNDS = 2
export ROUTED_STRAIGHT_ROUNDS = 5

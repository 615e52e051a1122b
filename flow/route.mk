# Settings from the clock tree on
# Kept apart from config.mk so that a change here reruns no synthesis or placement.

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export CONSTRAINTS_SDC = $(PROJECT_DIR)/flow/sdc/func.sdc

# Shift-mode hold repair, in a session of its own after the tree (flow/shift_hold.tcl)
export SHIFT_SDC = $(PROJECT_DIR)/flow/sdc/shift.sdc

# Timing repair runs in POST_CTS_TCL, after the constraints are read again with
# the tree built, so that port delays follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.03

# Global route
# The stock repair after global route is replaced by our own hook, which
# repairs the functional mode's hold without the divided clock's false misses.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1

# A few overflows left after 30 rounds go to the detailed router, which
# resolves them locally, instead of stopping the flow; the log gives the count.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed route and filler
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

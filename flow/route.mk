# Settings from the clock tree on
# Kept apart from config.mk so that a change here reruns no synthesis or placement.

# Clock tree
# Buffers by level, from the loads they drive. A leaf drives at most 8 register
# clock pins (the kit's fanout limit binds the tree too) within 50 um:
# sg13g2_buf_4 keeps them under 0.12 ns at the slow corner, where sg13g2_buf_2
# reaches 0.15 ns at 45 fF and sg13g2_buf_1 0.3 ns, and its input is 3.7 fF
# against sg13g2_buf_16's 17 fF, which every branch above a leaf drives. A
# branch drives two to five buffer inputs: sg13g2_buf_8, whose input is half
# sg13g2_buf_16's. Each tree's root, which drives the longest wire, is
# sg13g2_buf_16.
# No dummy loads: the latency spread per tree and of each bank against its D4
# registers is within budget without them (make flow-clocks).
# These arguments replace the flow's own, so all are given here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 100 -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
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

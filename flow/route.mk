# Settings from the clock tree on
# Kept apart from config.mk so that a change here reruns no synthesis or placement.

# Clock tree
# Buffers by level, from the loads they drive. A leaf drives at most 8 register
# clock pins (the kit's fanout limit binds the tree too) within 50 um, about
# 45 fF at the slow corner: sg13g2_buf_4 holds that under 100 ps, and its
# input is 3.7 fF against sg13g2_buf_16's 17 fF, which every branch above a
# leaf has to drive. Branches pick from sg13g2_buf_4 to sg13g2_buf_16 by the
# builder's own wire characterization; the root of each tree is sg13g2_buf_16.
# sg13g2_buf_1 and sg13g2_buf_2 are left out: their slew over a 100 um segment
# passes the 120 ps that the ECO repairs at the clock pins.
# The builder's dummy loads balance leaf capacitance; the per-bank and per-clock
# latencies measured without them are within the budgets, so none go in.
# These arguments replace the flow's own, so all are given here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 100 -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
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

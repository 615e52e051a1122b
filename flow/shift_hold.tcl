# Hold repair in scan shift mode, after the tree and the functional repair
# In shift mode test_mode gives every domain clk_core, so paths that cross
# between asynchronous domains in function (the ADC FIFO pointers, the SPI
# toggles, chains passing from one tree to another) are timed on one clock and
# need hold of their own. The flow's other steps time the functional mode
# alone, so this step reads the shift constraints in a session of its own and
# repairs hold at both corners. Setup in shift mode has 40 ns.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts [format "shift_hold: before repair, setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The margin allows for routed wires, which placement estimates miss, and for
# the later repairs, which time the functional mode alone. At 0.1 ns,
# release-2's sign-off found 11 endpoints missing by up to 0.060 ns at the
# fast corner (ADC FIFO words into held_i, launched on the ADC tree and
# captured on clk_core's register tree), so these paths moved by at least
# 0.16 ns after this step.
repair_timing -hold -hold_margin 0.25 -match_cell_footprint -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
estimate_parasitics -placement
puts [format "shift_hold: after repair, setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $::env(RESULTS_DIR)/4_cts.odb

# After global route: repair with the global router's wires, then route the changes
# Placement estimates take a net's Steiner tree, but nets beside the banks are
# routed around them at up to three times that length. Route-1 showed slews of
# up to 8.6 ns and 1,197 slew misses at sign-off that no earlier repair had
# seen, so slew, capacitance, fanout, setup and hold are repaired here once more
# against the global routes.

# Wire capacitance per layer as the routed chip's extraction gives it; the
# platform's values read long nets at two thirds of it (flow/layer_rc.tcl)
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "global_route_repair: before repair, setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout

# Slew, capacitance and fanout
# Against the ECO's bars (flow/eco.tcl: 240 fF and 1.9 ns for every driver)
# rather than each pin's library limit, which is 600 fF to 4.8 pF on the
# larger buffers and flops: 100 of the 229 drivers that release-1's first ECO
# round listed were such cells, 45 of them already above 240 fF here. The
# margins keep 40 % in reserve. The nets that the repair itself makes are
# judged on their Steiner trees, and the incremental reroute then takes them
# round the banks at about 1.6 times that length: with a fifth in reserve, 73
# of the buffers it placed on long wires came out at 240 to 340 fF on their
# global routes. The reserve also covers the spread of the extraction around
# the calibrated estimate (1.07 times it in the median, 1.25 at the 90th
# percentile). The limits stay in the stage's SDC; the ECO and sign-off read
# flow/sdc/func.sdc.
set_max_capacitance 0.240 [current_design]
set_max_transition 1.9 [current_design]
repair_design -slew_margin 40 -cap_margin 40 -match_cell_footprint
# Congestion allowed as in the first route: without it an overflowed edge
# sends every net across it round again, up to 31 times (run record
# closure-2, section "Why closure-1 stopped")
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup, with margin for the extraction
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -match_cell_footprint -verbose

# Hold at both corners, without the divided clock's paths (see flow/post_cts.tcl)
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks out_clk_int]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks out_clk_int]

# The hold repair's cells are legalised and the whole chip is routed again.
# An incremental reroute here left 5 to 7 gcells overflowed at the banks'
# corners by the spine in three runs of trial-7 (the router marks those
# guides congested only when it writes the database, so a count in the
# session reads 0); the antenna repair's own reroute below then dropped the
# routes and the parasitic estimate stopped the step (EST-0005). A full route
# with the stage's congestion iterations has ended without overflow in every
# run so far, for about 2.5 minutes.
detailed_placement
global_connect
# Without -allow_congestion, so that overflow left after the congestion
# iterations stops the step here rather than at the next parasitic
# estimate or at the detailed route. As in the split session, a route that
# the flow's 30 iterations leave overflowed is routed again with 100: in
# release-6 the 30 left 7 gcells one track over at the pin edges of banks 1,
# 3 and 2 (Metal3 2, Metal5 5).
set repair_args [lsearch -all -inline -not -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion]
if {[catch {global_route {*}$repair_args \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt} message]} {
  puts "global_route_repair: $message; routing again with 100 congestion iterations"
  set iterations [expr {[lsearch -exact $repair_args -congestion_iterations] + 1}]
  global_route {*}[lreplace $repair_args $iterations $iterations 100] \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing_100.rpt
}

# Antennas, after the repair so that the new nets are covered too. Run inside
# the stock step, ahead of this hook, the repair left the resizer with
# inconsistent parasitics (EST-0104).
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
puts [format "global_route_repair: after repair, setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout
report_tns -digits 3

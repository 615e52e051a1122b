# After global route: repair with the global router's wires, then route the changes
# Placement estimates take a net's Steiner tree, but nets beside the banks are
# routed around them at up to three times that length. Route-1 showed slews of
# up to 8.6 ns and 1,197 slew misses at sign-off that no earlier repair had
# seen, so slew, capacitance, fanout, setup and hold are repaired here once more
# against the global routes.
#
# The routed chip's extraction still read more than the global routes give:
# in rebuild-2, the nets of 100 to 200 fF on the global routes came out 1.24
# times larger in the median and up to 2.2 times (the detailed router's
# detours round the banks' pins and the coupling of the dense corridors), and
# sign-off reads 1.12 times the flow's extraction at the slow corner. The 206
# signal nets that the extraction put above 240 fF had 111 fF or more on the
# global routes. So this step holds every signal net to half of the limits
# that the ECO judges by (240 fF and 1.9 ns at the slow corner): 120 fF and
# 0.95 ns on the global routes, with buffers placed by the loads' positions.

source $::env(FLOW_SCRIPTS)/long_nets.tcl

set block [ord::get_db_block]
set ::long_net_cap 0.120
set ::long_net_slew 0.95

proc report_long_nets {label} {
  set strict [long_net_drivers slow $::long_net_cap $::long_net_slew]
  set eco [long_net_drivers slow 0.240 1.9]
  puts [format "global_route_repair: %s, %d nets above %.0f fF or %.2f ns, %d above 240 fF or 1.9 ns (slow corner)" \
    $label [llength $strict] [expr {$::long_net_cap * 1e3}] $::long_net_slew [llength $eco]]
  return $strict
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "global_route_repair: before repair, setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout
report_long_nets "before repair"

# Slew, capacitance and fanout, by the resizer's own estimates, with the
# margins above: 60 % below the library's 300 fF and 2.507 ns
global_route -start_incremental
repair_design -slew_margin 60 -cap_margin 60 -match_cell_footprint
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# Input pads whose core-side output drives a long net: a buffer beside the
# pad takes all of its loads. The p2c pin's limit is 512 fF at the slow
# corner; the same factor of two holds it to 256 fF here (test_mode's net
# crosses the core: 650 fF on rebuild-2's global routes, 743 fF extracted).
# The clock pads keep their nets, which the tree has balanced.
set index 0
set slow [sta::find_scene slow]
set pads {}
foreach pin [get_pins -hierarchical u_pad_*/p2c] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_property $pin clocks]] > 0} {
    continue
  }
  set cap [expr {[$net capacitance $slow max] * 1e12}]
  if {$cap > 0.256} {
    lappend pads [list $pin $net $cap]
  }
}
# The buffers go in through the database, each pass routed together at its
# end: the resizer's insert_buffer on the global routes routes again after
# every insert (a pass of 428 had not ended after 20 minutes). An edit through
# the database with global-route parasitics loaded stopped the later
# repair_timing with EST-0104, so each pass estimates again from placement and
# then from the new global routes, which the repair then reads consistently.
global_route -start_incremental
foreach entry $pads {
  lassign $entry pin net cap
  buffer_pad_output $block [get_full_name $pin] sg13g2_buf_16 grt_pad_buffer_$index grt_pad_net_$index
  puts [format "global_route_repair: grt_pad_buffer_%d takes the loads of %s (%.0f fF)" $index [get_full_name $pin] [expr {$cap * 1e3}]]
  incr index
}
detailed_placement
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing

# Long nets on the global routes, split where the resizer left them; each
# pass routes the new nets, whose detours the next pass sees
set obstacles [placement_obstacles $block]
for {set pass 1} {$pass <= 4} {incr pass} {
  set drivers [report_long_nets "split pass $pass"]
  if {![llength $drivers]} {
    break
  }
  foreach entry [lrange [lsort -real -decreasing -index 2 $drivers] 0 4] {
    puts "global_route_repair:   [lrange $entry 0 3]"
  }
  global_route -start_incremental
  foreach entry $drivers {
    lassign $entry inst_name pin_name
    split_long_net $block $inst_name $pin_name sg13g2_buf_4 grt_split_buffer_$index grt_split_net_$index $obstacles
    incr index
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# Setup, with margin for the extraction
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -match_cell_footprint -verbose

# Hold at both corners, without the divided clock's paths (see flow/post_cts.tcl)
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks out_clk_int]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks out_clk_int]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect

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
report_long_nets "after repair"

# Hold from clk_core into out_clk_int, at the fast corner alone
# With both corners loaded the timer takes out_clk_int's latency up to its
# divider register from the slow corner at the fast one too, and reads these
# paths about 1.6 ns short of hold. The repair after the tree therefore leaves
# them out; this session loads the fast corner only, as sign-off does, reports
# them and repairs hold on them alone, so delay cells go in for real misses only.

source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Every other hold check is held out, so the repair sees these paths alone
set to_others {}
set from_others {}
foreach clock [all_clocks] {
  if {[get_name $clock] ne "out_clk_int"} {
    lappend to_others $clock
  }
  if {[get_name $clock] ne "clk_core"} {
    lappend from_others $clock
  }
}
set_false_path -hold -to $to_others
set_false_path -hold -from $from_others -to [get_clocks out_clk_int]

proc out_clk_hold_slack {} {
  set paths [find_timing_paths -path_delay min -from [get_clocks clk_core] -to [get_clocks out_clk_int] \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "out_clk_hold: no hold path from clk_core into out_clk_int"
  }
  return [get_property [lindex $paths 0] slack]
}

puts [format "out_clk_hold: fast corner, clk_core into out_clk_int, hold %.3f ns before repair" [out_clk_hold_slack]]
report_checks -path_delay min -from [get_clocks clk_core] -to [get_clocks out_clk_int] -group_path_count 3 \
  -digits 3 -format end
# The margin of 0.1 ns allows for routed wires, as in the shift-mode repair
repair_timing -hold -hold_margin 0.1 -match_cell_footprint -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
estimate_parasitics -placement
puts [format "out_clk_hold: fast corner, clk_core into out_clk_int, hold %.3f ns after repair" [out_clk_hold_slack]]

write_db $::env(RESULTS_DIR)/4_cts.odb

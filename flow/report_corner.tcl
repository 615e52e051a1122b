# Timing of a database after the clock tree, one corner loaded
# With both corners in one session, a divided clock takes the slow corner's
# latency up to its divider at the fast corner too, so each corner is judged in a
# session of its own, as sign-off does. A routed database is extracted with the
# platform's rules; before that, parasitics are estimated from placement, since
# the global route's guides, read back, give none.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(EXTRACT_RULES)]} {
  # The timer takes extracted parasitics only from a SPEF; without this round
  # trip it kept placement estimates, which read route-1 2.8 ns too well.
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

  # The kit's rules are nominal; sign-off times the slow and fast corners at
  # 1.12 and 0.88 times their capacitance
  set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(CORNER_NAME)]
  adjust_rc -cc_factor $cap_scale -gndc_factor $cap_scale
  set spef [file rootname $::env(STAGE_DB)]_$::env(CORNER_NAME).spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted (capacitance x $cap_scale)"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

proc endpoints_below {delay} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max -1e-6] {
    incr count
  }
  return $count
}

puts "corner $::env(CORNER_NAME), $parasitics parasitics, [file tail $::env(STAGE_DB)]"
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set path [lindex $paths 0]
  puts [format "%s: worst %.3f ns at %s, total negative %.3f ns, %d endpoints below zero" $check \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] [endpoints_below $delay]]
}
report_checks -path_delay $::env(PATH_DELAY) -group_path_count 3 -digits 3 -format end

# Timing of a database at the slow corner: placement parasitics, or a SPEF
# after routing. Besides the worst slack, each bank's read path is given in its
# two halves (macro clock to D4, D4 to the requesters' X5), and the board ports.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

set by_clock {}
foreach clock {clk_core out_clk_int adc_clk spi_sclk out_clk} {
  lappend by_clock [worst -to [get_clocks $clock]]
}
puts "setup: worst slack [tcl::mathfunc::min {*}$by_clock] ns, total negative slack [format %.3f [sta::total_negative_slack_cmd max]] ns"
foreach clock {clk_core out_clk_int adc_clk spi_sclk out_clk} slack $by_clock {
  puts "  to $clock: $slack ns"
}

# Banks, found by master
puts "bank reads: macro clock to D4, D4 to X5 (ns)"
set banks {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)" *] {
  lappend banks [get_full_name $cell]
}
foreach bank [lsort -dictionary $banks] {
  set outputs [get_pins $bank/A_DOUT*]
  set d4 {}
  foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 200 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend d4 [get_full_name [[get_property $path endpoint] instance]]
  }
  set d4 [get_cells [lsort -unique $d4]]
  puts [format "  %-52s %8s %8s" $bank [worst -through $outputs] [worst -from $d4]]
}

# Board ports
puts "ports (ns)"
puts [format "  %-12s %8s" "ADC inputs" [worst -from [get_ports {adc_data[*] adc_frame}]]]
puts [format "  %-12s %8s" "SPI inputs" [worst -from [get_ports {spi_mosi spi_cs_n}]]]
puts [format "  %-12s %8s" "SPI output" [worst -from [get_clocks spi_sclk] -to [get_ports spi_miso]]]
puts [format "  %-12s %8s" "output bus" [worst -to [get_ports {out_data[*] out_valid out_sop}]]]

# Clock insertion delay and skew of a database after the tree, one corner loaded
# Every clock's latency over its registers' clock pins comes from the timer's
# own latency report. The banks' A_CLK pins are reported apart, each against
# the mean arrival at its D4 registers, since the read path from A_CLK to D4
# has the least slack of any bank path.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "report_clocks: no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

puts "corner $::env(CORNER_NAME), [file tail $::env(STAGE_DB)], parasitics from $parasitics"
foreach clock [all_clocks] {
  if {![llength [all_registers -clock $clock -clock_pins]]} {
    puts "clock [get_name $clock]: no register"
    continue
  }
  report_clock_latency -clock $clock -digits 3
}

# Bank clock pins against their D4 registers
set sram_pins [get_pins -hierarchical */u_macro/A_CLK]
if {![llength $sram_pins]} {
  error "report_clocks: no bank clock pin found"
}
foreach pin $sram_pins {
  set bank [get_cells -of_objects $pin]
  set d4 {}
  foreach dout [get_pins -of_objects $bank -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $dout] -filter "direction == input"] {
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $load]]/CLK]
      if {[llength $clock_pin]} {
        lappend d4 [rise_arrival $clock_pin]
      }
    }
  }
  if {![llength $d4]} {
    error "report_clocks: no D4 register at [get_full_name $bank]"
  }
  set mean [expr {[tcl::mathop::+ {*}$d4] / [llength $d4]}]
  set bank_arrival [rise_arrival $pin]
  puts [format "bank %-55s A_CLK %.3f ns, D4 mean %.3f ns over %d registers (%.3f to %.3f), A_CLK minus D4 %+.3f ns" \
    [get_full_name $bank] $bank_arrival $mean [llength $d4] [tcl::mathfunc::min {*}$d4] \
    [tcl::mathfunc::max {*}$d4] [expr {$bank_arrival - $mean}]]
}

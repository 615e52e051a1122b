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

# Latency per clock tree
# Each gated clock is its own tree under clk_core, so the timer's latency per
# clock mixes them. Every register clock pin is counted under the first cell
# up its clock path that is not a buffer or inverter (a clock gate, mux,
# divider or pad), with its arrival at the loaded corner. Below a clock
# inverter the rise at the pin comes from the clock's falling edge, half a
# period later, so the earlier of the rise and fall arrivals is taken: the
# latency of the clock edge that reaches the pin, inverted or not.
proc clock_edge_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if {$path ne "NULL"} {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  if {![llength $arrivals]} {
    error "report_clocks: no clock arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}
proc is_tree_cell {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}
proc tree_root {net} {
  if {[info exists ::tree_root($net)]} {
    return $::tree_root($net)
  }
  set root [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [tree_root [$input getNet]]
      }
    }
  }
  set ::tree_root($net) $root
  return $root
}
array set tree_arrivals {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend tree_arrivals([tree_root $net]) [clock_edge_arrival $pin]
}
foreach root [lsort [array names tree_arrivals]] {
  set arrivals $tree_arrivals($root)
  puts [format "tree %-28s %5d clock pins, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $root \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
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

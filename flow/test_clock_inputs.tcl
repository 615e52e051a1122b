# Test clock inputs
# In shift mode the out_clk_int, SPI and ADC trees take clk_core through
# their test clock muxes, whose test input (A1) the tree builder hangs near
# the top of clk_core's tree (about 1.4 ns at the slow corner), while
# clk_core's registers sit some 1.7 ns deeper. The sign-off holds every
# register at a scan port within 3 % of the shift period (1.2 ns) of
# clk_core's mean arrival, and out_clk_int's cells end a chain: its last
# cell came out 1.057 ns early in release-2 and 1.200 ns in spares-5. A mux
# whose tree clocks a scan port's register more than 0.25 ns from the mean
# takes its test input from the net of clk_core's register tree, within
# 300 um of a load, whose arrival brings those registers nearest the mean.
namespace eval test_clock {}

proc test_clock::driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc test_clock::is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}
# First cell up a clock pin's tree that is no buffer or clock gate
proc test_clock::tree_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return $driver
    }
  }
  return NULL
}
proc test_clock::late_rise {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set clock_pad [test_clock::driver_inst [[$block findBTerm clk_core] getNet]]
set core_arrivals {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set time [test_clock::late_rise $pin]
  if {$time ne ""} {
    lappend core_arrivals $time
  }
}
set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]

# Registers at the scan ports, by the tree that clocks them
array unset port_registers
set ends [concat [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat] \
  [get_fanin -to [get_ports {scan_out[*]}] -startpoints_only -flat]]
foreach pin $ends {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set root [test_clock::tree_root $clock_pin]
  if {$root ne "NULL" && [string match sg13g2_mux2_* [[$root getMaster] getName]]} {
    lappend port_registers([$root getName]) [sta::find_pin [$inst getName]/CLK]
  }
}

# Nets of clk_core's register tree with room: buffered up to clk_core's pad,
# and loaded by buffers and register clock pins alone (no clock gate)
set candidates {}
foreach net [$block getNets] {
  set driver [test_clock::driver_inst $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![test_clock::is_buffer $driver]
      || [llength [$net getITerms]] > 8} {
    continue
  }
  set up $driver
  while {$up ne "NULL" && [test_clock::is_buffer $up]} {
    set up [test_clock::driver_inst [[$up findITerm A] getNet]]
  }
  if {$up ne $clock_pad} {
    continue
  }
  set places {}
  set plain 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![test_clock::is_buffer $inst] && [$inst findITerm CLK] ne $iterm} {
      set plain 0
    }
    lassign [$iterm getAvgXY] ok x y
    lappend places [list $x $y]
  }
  if {$plain} {
    lappend candidates [list $net $places [test_clock::late_rise [sta::find_pin [$driver getName]/X]]]
  }
}

foreach mux_name [lsort [array names port_registers]] {
  set mux [$block findInst $mux_name]
  set test_input [$mux findITerm A1]
  set times [lmap pin $port_registers($mux_name) { test_clock::late_rise $pin }]
  set offset [expr {$core_mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
  set now [test_clock::late_rise [sta::find_pin $mux_name/A1]]
  if {abs($offset) <= 0.25} {
    puts [format "test_clock: %s's scan port registers %+.3f ns from clk_core's mean, kept" $mux_name [expr {-$offset}]]
    continue
  }
  set target [expr {$now + $offset}]
  lassign [$mux getLocation] mux_x mux_y
  set best ""
  foreach entry $candidates {
    lassign $entry net places time
    # distance to the net's nearest load, where the new branch would join it
    set distance [tcl::mathfunc::min {*}[lmap place $places {
      expr {(abs([lindex $place 0] - $mux_x) + abs([lindex $place 1] - $mux_y)) / $units}
    }]]
    if {$time eq "" || $distance > 300} {
      continue
    }
    # nearest within 0.15 ns of the target, else the nearest in time
    set miss [expr {abs($time - $target)}]
    set cost [expr {$miss <= 0.15 ? $distance : 1000 + $miss}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $time $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 49 "test_clock: no net of clk_core's register tree within 300 um of $mux_name"
  }
  lassign $best cost net time distance
  puts [format "test_clock: %s's scan port registers %+.3f ns from clk_core's mean; A1 from %s (%.3f ns) to %s (%.3f ns, %.0f um)" \
    $mux_name [expr {-$offset}] [[$test_input getNet] getName] $now [$net getName] $time $distance]
  $test_input disconnect
  $test_input connect $net
}

# Clock network of a database after the tree, one corner loaded: its cells by
# master, the slew at every register clock pin, and power by group with the
# sign-off's workload activity.
# Inputs (environment): STAGE_DB, SDC, CORNER_NAME, CORNER_LIBS, PLATFORM_DIR,
# ACTIVITY (the sign-off's activity file), SLEW_LIMIT in ns; optional SPEF,
# or GLOBAL_ROUTES=1 for the estimate on a global-routed database's routes
# (placement estimates otherwise), and PORTS_SDC, the sign-off's port loads
# and drives, which set the pads' share of the power.

foreach name {STAGE_DB SDC CORNER_NAME CORNER_LIBS PLATFORM_DIR ACTIVITY SLEW_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report_clock_power: $name is not set"
  }
}
if {![file readable $::env(ACTIVITY)] || [file size $::env(ACTIVITY)] == 0} {
  error "report_clock_power: no activity in $::env(ACTIVITY)"
}

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(PORTS_SDC)] && $::env(PORTS_SDC) ne ""} {
  source $::env(PORTS_SDC)
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTES)] && $::env(GLOBAL_ROUTES) eq "1"} {
  # The estimate that the global-route stage repairs against, with the
  # layer capacitance fitted to the extraction
  source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
  estimate_parasitics -global_routing
  set parasitics "global routes, fitted layer capacitance"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set block [ord::get_db_block]
puts "corner $::env(CORNER_NAME), [file tail $::env(STAGE_DB)], parasitics from $parasitics"

# Clock network cells
# A buffer or inverter whose input is on a clock net belongs to the tree; one
# whose output drives nothing is a dummy load.
array set count {}
array set area {}
set tree_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
    continue
  }
  set input_net NULL
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} {
    continue
  }
  set role [expr {$output_net eq "NULL" || [llength [$output_net getITerms]] < 2 ? "dummy load" : "buffer"}]
  set key "$role [$master getName]"
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  incr count($key)
  set area($key) [expr {[info exists area($key)] ? $area($key) + $cell_area : $cell_area}]
  lappend tree_cells $inst
}
foreach key [lsort [array names count]] {
  puts [format "clock cells: %-28s %5d  %10.1f um2" $key $count($key) $area($key)]
}
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*lgcp_*"]
foreach gate $gates {
  lassign [[sta::sta_to_db_inst $gate] getLocation] x y
  puts [format "clock gate %s at (%.1f, %.1f) um" [get_full_name $gate] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

# Clock pins of registers and clock gates
# The same pins as the ECO's trigger (flow/eco.tcl): every CLK pin, which
# takes in the clock gates' inputs as well as the registers'.
set limit $::env(SLEW_LIMIT)
set above 0
set worst 0.0
set worst_pin ""
set clock_pins [get_pins -hierarchical */CLK]
if {![llength $clock_pins]} {
  error "report_clock_power: no clock pin"
}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $limit} {
    incr above
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set driver_cell [expr {$driver eq "" ? "none" : [get_property [get_cells -of_objects $driver] ref_name]}]
    puts [format "clock pin %s: slew %.3f ns, net %s driven by %s %s" [get_full_name $pin] $slew \
      [get_full_name [get_nets -of_objects $pin]] $driver_cell [expr {$driver eq "" ? "" : [get_full_name $driver]}]]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock pins: %d CLK pins of registers and clock gates, %d above %.3f ns, worst %.3f ns at %s" \
  [llength $clock_pins] $above $limit $worst $worst_pin]

# Timer objects of the database's instances
array set sta_inst {}
foreach inst [sta::network_leaf_instances] {
  set sta_inst([sta::sta_to_db_inst $inst]) $inst
}
proc activity_name {pin} {
  return [string map {\\ {} / .} [get_full_name $pin]]
}
proc sta_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects $::sta_inst([$iterm getInst])] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "report_clock_power: no timer pin for [[$iterm getInst] getName]/$name"
}

# Inputs of the tree's own cells, which no ECO watches
set tree_inputs {}
foreach inst $tree_cells {
  set iterm [$inst findITerm A]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set pin [sta_pin $iterm]
    lappend tree_inputs [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
set tree_above 0
foreach entry $tree_inputs {
  if {[lindex $entry 0] > $limit} {
    incr tree_above
  }
}
puts [format "tree inputs: %d, %d above %.3f ns" [llength $tree_inputs] $tree_above $limit]
foreach entry [lrange [lsort -real -decreasing -index 0 $tree_inputs] 0 2] {
  puts [format "tree input %s: slew %.3f ns" [lindex $entry 1] [lindex $entry 0]]
}

# Workload activity, read as the sign-off's power script reads it
namespace eval ::so {}
source $::env(ACTIVITY)
if {![array exists ::so::activity] || ![array size ::so::activity]} {
  error "report_clock_power: $::env(ACTIVITY) sets no activity"
}

# Tree cells that the activity file does not name (the tree of this database
# need not match the one simulated) toggle as the clock net above them does:
# their pins take the activity of the nearest named pin up the tree. Left to
# the timer, they would toggle at the ungated clock's rate.

# Activity of the nearest named pin up the clock path from a net
proc upstream_activity {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[info exists ::so::activity([$bterm getName])]} {
        return $::so::activity([$bterm getName])
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set name [activity_name [sta_pin $driver]]
    if {[info exists ::so::activity($name)]} {
      return $::so::activity($name)
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}
set tree_activity {}
set unknown {}
foreach inst $tree_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial] || (![$iterm isInputSignal] && ![$iterm isOutputSignal])} {
      continue
    }
    set pin [sta_pin $iterm]
    if {[info exists ::so::activity([activity_name $pin])]} {
      continue
    }
    set net [expr {[$iterm isInputSignal] ? [$iterm getNet] : [[$inst findITerm A] getNet]}]
    set activity [upstream_activity $net]
    if {![llength $activity]} {
      lappend unknown [get_full_name $pin]
      continue
    }
    lappend tree_activity $pin $activity
  }
}
puts "activity: [array size ::so::activity] named pins and ports, [expr {[llength $tree_activity] / 2}] tree pins given their clock's, [llength $unknown] tree pins without"
foreach pin [lrange $unknown 0 9] {
  puts "activity: no activity found up the tree from $pin"
}
foreach {pin activity} $tree_activity {
  sta::set_power_pin_activity $pin {*}$activity
}
report_power -digits 4

# Per-net table of capacitance, slew and wire length by layer, at the slow
# corner, for every signal net driven by a standard cell (clock, power and
# pad or bank-driven nets left out). Read by scripts/net_estimate_ratio.py,
# which compares the global routes' estimate with the extraction of the
# routed chip.
#   STAGE_DB   database to read
#   SPEF       parasitics to read; without it, the global routes' estimate
#              with the layer RC of RC_FILE (default: the platform's setRC.tcl)
#   OUT        table to write (tab-separated, one net a line)
#   WIRE_OUT   wire lengths by layer, from the global routes or the detailed
#              routes as the database holds them

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set source routed
} else {
  if {[info exists ::env(RC_FILE)] && $::env(RC_FILE) ne ""} {
    source $::env(RC_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  # loads the routes from the guides
  grt::have_routes
  estimate_parasitics -global_routing
  set source global
}

set corner [sta::cmd_scene]
set nets {}
set file [open $::env(OUT) w]
puts $file [join {net driver master loads pin_cap wire_cap slew hpwl far} \t]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set dx $x
      set dy $y
    } else {
      lappend loads [list $x $y]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [$master isPad] || [string match "sg13g2_IOPad*" [$master getName]]} {
    continue
  }
  # farthest load from the driver, Manhattan
  set far 0
  foreach load $loads {
    lassign $load x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  # the net through its driver pin: nets named after a hierarchical port are
  # not found by name
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set sta_net [$pin net]
  set slew [get_property $pin slew_max]
  # fF
  set pin_cap [expr {1e15 * [$sta_net pin_capacitance $corner max]}]
  set wire_cap [expr {1e15 * [$sta_net wire_capacitance $corner max]}]
  puts $file [join [list [$net getName] "[[$driver getInst] getName] [[$driver getMTerm] getName]" \
    [$master getName] [llength $loads] [format %.2f $pin_cap] [format %.2f $wire_cap] [format %.3f $slew] \
    [format %.1f $hpwl] [format %.1f [expr {$far / double($dbu)}]]] \t]
  lappend nets [$net getName]
}
close $file
puts "report_net_estimate: [llength $nets] signal nets ($source)"

# Lengths by layer; by the database's net, since report_wire_length looks
# nets up by name and misses those named after a hierarchical port
grt::create_wl_report_file $::env(WIRE_OUT) 1
set global [expr {$source eq "global"}]
foreach name $nets {
  grt::report_net_wire_length [$block findNet $name] $global [expr {!$global}] 1 $::env(WIRE_OUT)
}

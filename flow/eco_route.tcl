# Routing of a metal-only ECO: the changed nets alone, every other wire held
# The router moves neighbouring nets and clock trunks of a routed database
# even when their wires are FIXED or dont_touch, and it crashed when started
# on the final database itself. So the changed nets are routed in a scratch
# session read from a DEF in which every other net is a special net made of
# its own shapes, which the router cannot move, and their new wiring is then
# copied into the patched database, whose placement, marks, rows, blockages
# and other wires are thus kept as they were.

foreach name {ECO_INPUT_DB ECO_CHANGED_NETS ECO_RELEASED_NETS ECO_BASE_DB ECO_OUTPUT_DB ECO_WORK_DIR} {
  set ::env($name) [file normalize $::env($name)]
}
set work $::env(ECO_WORK_DIR)
set scripts [file normalize [file join [file dirname [info script]] .. scripts]]
set report [file join $work eco_route.rpt]
if {[info exists ::env(ECO_THREADS)]} {
  set threads $::env(ECO_THREADS)
} else {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads

proc read_lines {path} {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

# Released nets: the first field of each line, comments skipped
proc read_released {path} {
  set names {}
  foreach line [read_lines $path] {
    if {![string match "#*" $line]} {
      lappend names [lindex [split $line \t] 0]
    }
  }
  return $names
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

proc append_report {path text} {
  set file [open $path a]
  puts $file $text
  close $file
}

# Scratch session: route the pending nets against the held ones
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "route"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $work/scratch.def
  set block [ord::get_db_block]

  # The flow's own layers and capacities (the DEF carries its tracks); a
  # later pass lowers the top layer for the nets that broke the antenna rule
  source $::env(FASTROUTE_TCL)
  source $::env(FLOW_SCRIPTS)/global_route.tcl
  set top $::env(ECO_TOP_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $work/congestion.rpt

  # Antennas by layer changes alone: jumpers in the global routes, no diode.
  # A jumper needs the layer two above the one that breaks the rule.
  set guide_violations [check_antennas]
  if {$guide_violations} {
    repair_antennas -jumper_only
  }

  detailed_route -output_drc $work/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $work/route_antenna.rpt]
  write_db $work/scratch_routed.odb

  # The router writes its report, empty, also when no violation is left
  if {![file exists $work/route_drc.rpt]} {
    utl::error FLW 89 "eco_route: the router wrote no violation report"
  }
  set file [open $work/route_drc.rpt]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type:} $text]
  set pairs [lsort -unique [lmap pair [regexp -all -inline -line {^\s*srcs:.*$} $text] {string trim $pair}]]

  set file [open $work/route_antenna.rpt]
  set antenna_nets [lsort -unique [regexp -all -inline -line {(?:^Net: )\S+} [read $file]]]
  close $file
  set antenna_nets [lmap line $antenna_nets {string range $line 5 end}]
  if {[llength $antenna_nets] != $antennas} {
    utl::error FLW 90 "eco_route: $antennas antenna violations but [llength $antenna_nets] nets in the report"
  }
  write_lines $work/antenna_nets.txt $antenna_nets

  set routed 0
  set unrouted {}
  foreach name [read_lines $work/pending.txt] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      incr routed
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted $name
    }
  }
  append_report $report [join [list \
    "  $routed nets routed, [llength $unrouted] unrouted" \
    "  antenna violations on the global routes: $guide_violations (jumpers only)" \
    "  router violations: $violations" \
    "  antenna violations after the detailed route: $antennas [join $antenna_nets]"] \n]
  if {$violations > 0} {
    append_report $report "  between: [join [lrange $pairs 0 9] "\n           "]"
    utl::error FLW 84 "eco_route: $violations router violations remain, which only a held net could clear"
  }
  if {[llength $unrouted] > 0} {
    utl::error FLW 85 "eco_route: unrouted: [join $unrouted]"
  }
  exit
}

# Check session: the output database as written
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "check"} {
  read_db $::env(ECO_OUTPUT_DB)
  set antennas [check_antennas -report_file $work/output_antenna.rpt]
  write_def $work/output.def
  append_report $report "antenna violations in the output database: $antennas"
  if {$antennas > 0} {
    utl::error FLW 87 "eco_route: $antennas nets of the output break the antenna rule"
  }
  exit
}

# Each further session runs as a child of this one; a failure stops the step
proc run_session {label command} {
  set start [clock milliseconds]
  puts "eco_route: $label"
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    utl::error FLW 88 "eco_route: $label failed: $message"
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "eco_route: %s took %.1f s" $label $seconds]
  return $seconds
}

set start [clock milliseconds]
file mkdir $work
file delete -force $::env(ECO_OUTPUT_DB) {*}[glob -nocomplain -directory $work eco_route.rpt changed.txt \
  pending.txt antenna_nets.txt congestion.rpt *.def *.odb route_*.rpt output_*.rpt]
if {[info exists ::env(OPENROAD_EXE)]} {
  set openroad $::env(OPENROAD_EXE)
} else {
  set openroad openroad
}
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
} else {
  set python python3
}

# Changed nets and the held nets released over spare pins: each must exist
# and be an ordinary signal net; both are routed, every other net is held
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set changed_names [lsort -unique [read_lines $::env(ECO_CHANGED_NETS)]]
if {[llength $changed_names] == 0} {
  utl::error FLW 80 "eco_route: $::env(ECO_CHANGED_NETS) lists no net"
}
set released_names [lsort -unique [read_released $::env(ECO_RELEASED_NETS)]]
set names [lsort -unique [concat $changed_names $released_names]]
set missing {}
set rewired 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
  } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 82 "eco_route: $name is a special or supply net, which this step does not route"
  } elseif {[$net getWire] ne "NULL"} {
    incr rewired
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 81 "eco_route: no net [join $missing {, no net }] in $::env(ECO_INPUT_DB)"
}

# Every other net is held: one without wiring would stay open
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getName] in $names} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  utl::error FLW 83 "eco_route: [llength $open] unlisted nets have no wiring: [join [lrange $open 0 9]]"
}

# Top layers to try, from the flow's own down to the one above the lowest
set tech [ord::get_db_tech]
set lowest [expr {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] + 1}]
set top_layers {}
for {set level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {$level >= $lowest} {incr level -1} {
  lappend top_layers [[$tech findRoutingLayer $level] getName]
}

write_lines $work/changed.txt $names
write_def $work/input.def
append_report $report [join [list \
  "Metal-only ECO route, generated by flow/eco_route.tcl" \
  "input:   $::env(ECO_INPUT_DB)" \
  "changed: $::env(ECO_CHANGED_NETS), [llength $changed_names] nets" \
  "released: $::env(ECO_RELEASED_NETS), [llength $released_names] held nets over spare pins\
    [join $released_names]" \
  "routed: [llength $names] nets ($rewired still had wiring, replaced)" \
  "output:  $::env(ECO_OUTPUT_DB)" \
  "threads: $threads"] \n]
set times [list prepare [expr {([clock milliseconds] - $start) / 1000.0}]]

# Passes: all changed nets first, then those that broke the antenna rule
# again with the top layer one lower, each against everything else held
set current_db $::env(ECO_INPUT_DB)
set current_def $work/input.def
set pending $names
set pass 0
foreach top $top_layers {
  incr pass
  write_lines $work/pending.txt $pending
  append_report $report "\npass $pass: [llength $pending] nets on $::env(MIN_ROUTING_LAYER) to $top"
  lappend times "convert $pass" [run_session "pass $pass: held nets to special wiring" [list $python \
    $scripts/eco_hold_nets.py --def $current_def --changed $work/pending.txt --tech-lef $::env(TECH_LEF) \
    --out $work/scratch.def]]
  set ::env(ECO_STEP) route
  set ::env(ECO_TOP_LAYER) $top
  lappend times "route $pass" [run_session "pass $pass: routing in the scratch session" [list $openroad \
    -no_init -no_splash -exit -threads $threads [file normalize [info script]]]]
  unset ::env(ECO_STEP) ::env(ECO_TOP_LAYER)
  set antenna_nets [read_lines $work/antenna_nets.txt]
  set final [expr {[llength $antenna_nets] == 0}]
  if {!$final && $top eq [lindex $top_layers end]} {
    utl::error FLW 86 "eco_route: [join $antenna_nets] still break the antenna rule on $::env(MIN_ROUTING_LAYER)\
      to $top, and no diode may be added"
  }
  set output [expr {$final ? $::env(ECO_OUTPUT_DB) : "$work/pass_$pass.odb"}]
  set command [list $openroad -python -no_splash -exit $scripts/eco_splice.py splice \
    --input-db $current_db --scratch-db $work/scratch_routed.odb --copy $work/pending.txt \
    --changed $work/changed.txt --output-db $output --report $report]
  if {$final} {
    lappend command --final
  } else {
    lappend command --def $work/pass_$pass.def
  }
  lappend times "splice $pass" [run_session "pass $pass: splice into the patched database" $command]
  if {$final} {
    break
  }
  set current_db $output
  set current_def $work/pass_$pass.def
  set pending $antenna_nets
}

append_report $report ""
set ::env(ECO_STEP) check
lappend times check [run_session "check of the output database" [list $openroad -no_init -no_splash -exit \
  -threads $threads [file normalize [info script]]]]
unset ::env(ECO_STEP)
lappend times compare [run_session "DEF of the input against the output" [list $python $scripts/eco_splice.py \
  compare --before $work/input.def --after $work/output.def --changed $work/changed.txt --report $report]]
write_lines $work/changed_only.txt $changed_names
write_lines $work/released.txt $released_names
lappend times count [run_session "nets rerouted against the base" [list $openroad -python -no_splash -exit \
  $scripts/eco_splice.py count --base-db $::env(ECO_BASE_DB) --output-db $::env(ECO_OUTPUT_DB) \
  --changed $work/changed_only.txt --released $work/released.txt --report $report]]

set lines [list "" "run time (s):"]
foreach {step seconds} $times {
  lappend lines [format "  %-10s %8.1f" $step $seconds]
}
lappend lines [format "  %-10s %8.1f" total [expr {([clock milliseconds] - $start) / 1000.0}]]
append_report $report [join $lines \n]
set file [open $report]
puts [read $file]
close $file
puts "eco_route: [llength $names] nets routed in $pass passes ([llength $released_names] of them released),\
  every other net held"

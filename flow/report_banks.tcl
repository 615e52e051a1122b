# Read path of each bank in its three parts, and hold at the macro inputs, one corner

set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Derates of sign-off, 5 % each way on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]
set spef $::env(SPEF_[string toupper $corner])
read_spef $spef

# Worst path of a search, read at once: the timer frees a search's paths at
# the next one. Paths into a scan input are skipped, since D4 also starts a
# scan chain whose next cell is no requester.
proc worst {delay args} {
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 100 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string match */SCD $endpoint]} {
      continue
    }
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $endpoint]
  }
  error "report_banks: no [expr {$delay eq "max" ? "setup" : "hold"}] path [join $args]"
}

# Banks, found by master
set banks [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)" *] {
  dict set banks [get_full_name $cell] $cell
}
if {[dict size $banks] != 8} {
  error "report_banks: [dict size $banks] instances of $::env(SRAM_MASTER) found, 8 expected"
}

set rows {}
set details {}
foreach name [lsort -dictionary [dict keys $banks]] {
  set bank [dict get $banks $name]
  if {![regexp {g_bank\[([0-9]+)\]} $name -> index]} {
    set index $name
  }
  set clock_net [get_nets -of_objects [get_pins -of_objects $bank -filter "name == A_CLK"]]
  if {[$clock_net wire_capacitance [sta::cmd_scene] max] <= 0.0} {
    error "report_banks: no parasitics on [get_full_name $clock_net]"
  }
  set inputs [get_pins -of_objects $bank -filter "direction == input"]
  set outputs [get_pins -of_objects $bank -filter "direction == output"]

  # D4 registers: the endpoints of the read data
  set d4 {}
  foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 200 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend d4 [get_full_name [[get_property $path endpoint] instance]]
  }
  if {![llength $d4]} {
    error "report_banks: no D4 register after $name"
  }
  set d4 [get_cells [lsort -unique $d4]]

  # The request's paths into the macro start at B2
  set parts [list \
    "request to macro" [worst max -to $inputs] \
    "A_CLK to D4" [worst max -through $outputs] \
    "D4 to X5" [worst max -from $d4] \
    "hold at macro" [worst min -to $inputs]]
  set row [list $index]
  foreach {part figure} $parts {
    lassign $figure slack start end
    lappend row [format %+.3f $slack]
    lappend details [format "bank %s %s: %+.3f ns from %s to %s" $index $part $slack $start $end]
  }
  lappend rows $row
}

# Table for the documents, then each figure's path
puts "Bank read paths at the $corner corner, in ns: [file tail $::env(DB)], [file tail $spef]"
puts ""
set rule "====  ================  ===========  ========  ============="
puts $rule
puts [format "%-4s  %-16s  %-11s  %-8s  %s" bank "request to macro" "A_CLK to D4" "D4 to X5" "hold at macro"]
puts $rule
foreach row $rows {
  puts [format "%-4s  %-16s  %-11s  %-8s  %s" {*}$row]
}
puts $rule
puts ""
# Each line gets a puts of its own: one puts of all of them came out of this
# OpenROAD with a stretch of one name repeated.
foreach line $details {
  puts $line
}

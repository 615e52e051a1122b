# Output bus against the forwarded clock with unequal board loads

set board_load 10.0
# The light load is the smallest load index of the timing tables of
# sg13g2_IOPadOut16mA (1 to 15 pF at every corner). The timer would
# extrapolate below it, and a package pin, a board trace and one receiver
# already come to more.
set light_load 1.0
set pad_master sg13g2_IOPadOut16mA
set bus_names {out_data[*] out_valid out_sop}

# One session for each corner and load case
# With two corners loaded, a divided clock takes the slow corner's latency at
# the fast corner too, and a load set after the SPEF is timed wrongly until the
# SPEF is read again. The script therefore starts itself once for each case
# and judges the figures that the sessions print.
if {![info exists ::env(OUTPUT_BUS_CORNER)]} {
  set failed 0
  foreach {corner loads} {slow clock slow data fast clock fast data} {
    set ::env(OUTPUT_BUS_CORNER) $corner
    set ::env(OUTPUT_BUS_LOADS) $loads
    set session [open |[list openroad -no_splash -exit -threads 2 [info script] 2>@1] r]
    set figures 0
    while {[gets $session line] >= 0} {
      if {[string match {\[INFO*} $line]} {
        continue
      }
      puts $line
      if {[regexp {^case .*: (setup|hold) ([-+][0-9.]+) ns} $line -> check slack]} {
        incr figures
        if {$slack < 0.0} {
          set failed 1
        }
      }
    }
    if {[catch {close $session} message]} {
      puts "session $corner, heavy $loads: $message"
      set failed 1
    } elseif {$figures != 2} {
      puts "session $corner, heavy $loads: $figures of 2 figures read"
      set failed 1
    }
  }
  if {$failed} {
    puts "OUTPUT BUS FAIL"
    exit 1
  }
  puts "OUTPUT BUS PASS"
  exit 0
}

# One corner, one load case
set corner $::env(OUTPUT_BUS_CORNER)
set loads $::env(OUTPUT_BUS_LOADS)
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

# Bus ports and their pads
set data_ports [get_ports $bus_names]
set clock_port [get_ports out_clk]
if {[llength $data_ports] != 10 || [llength $clock_port] != 1} {
  error "report_output_bus: [llength $data_ports] data ports and [llength $clock_port] clock port found, 10 and 1 expected"
}
if {![llength [get_clocks -quiet out_clk]]} {
  error "report_output_bus: the SDC defines no clock out_clk"
}
set pads {}
foreach port [concat $data_ports $clock_port] {
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]]
  if {[llength $pad] != 1 || [get_property $pad ref_name] ne $pad_master} {
    error "report_output_bus: [get_full_name $port] is not driven by one $pad_master"
  }
  lappend pads $pad
}

# Board loads, set before the SPEF is read
if {$loads eq "clock"} {
  set clock_load $board_load
  set data_load $light_load
} else {
  set clock_load $light_load
  set data_load $board_load
}
set_load $clock_load $clock_port
set_load $data_load $data_ports
read_spef $::env(SPEF_[string toupper $corner])

# Every pad's core-side net must carry the SPEF's wire
foreach pad $pads {
  set net [get_nets -of_objects [get_pins [get_full_name $pad]/c2p]]
  if {[$net wire_capacitance [sta::cmd_scene] max] <= 0.0} {
    error "report_output_bus: no parasitics on [get_full_name $net]"
  }
}
puts [format "%s corner, heavy %s: out_clk %.1f pF, data pins %.1f pF" $corner $loads \
  [expr {[sta::port_ext_pin_cap $clock_port max] * 1e12}] \
  [expr {[sta::port_ext_pin_cap [lindex $data_ports 0] max] * 1e12}]]

# Worst path of each check over the bus ports
# Every port must have its path against out_clk, so that an unconstrained
# port fails instead of dropping out of the worst. The timer frees a search's
# paths at the next search, so each path is read at once.
foreach {check delay} {setup max hold min} {
  set worst {}
  foreach port $data_ports {
    set path [lindex [find_timing_paths -to $port -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      error "report_output_bus: no $check path to [get_full_name $port]"
    }
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "out_clk"} {
      error "report_output_bus: [get_full_name $port] is not timed against out_clk"
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_name [get_property $path startpoint_clock]] [get_full_name $port]]
    }
  }
  lassign $worst slack start start_clock end
  puts [format "case %s corner, out_clk %.0f pF, data %.0f pF: %s %+.3f ns from %s (%s) to %s (out_clk)" \
    $corner $clock_load $data_load $check $slack $start $start_clock $end]
  report_checks -path_delay $delay -to [get_ports $end] -format full_clock_expanded -fields {cap slew} -digits 3
}

# Nets that OpenROAD's extraction annotates only in part, and their wires re-recorded
# A routed net is stored as a list of paths. Where the router records first
# a path that starts at a junction away from any pin, the extraction's wire
# ordering can leave that path's far end unjoined to the rest of the net:
# the net reads as partially annotated, though its shapes connect. Seen on
# two spare tie nets of spares-2 and spares-5 (a 23.5 um Metal2 run from the
# tie cell to a junction of four Metal2 sections and a Via1), in OpenROAD's
# extraction and in the sign-off's. The same shapes recorded with that path
# moved to the end of the list extract whole (run record ties-1).
#
# Three sessions, since extract_parasitics drops the router's patches from
# the database that it reads: WIRE_ORDER_STEP=list extracts and writes the
# partially annotated nets to WIRE_ORDER_NETS; reorder moves each listed
# net's first path to the end and writes the database; check extracts again
# and stops the flow if any net is still partial. No shape is added, moved
# or removed.

proc wire_order_read {} {
  foreach lib $::env(TYP_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(WIRE_ORDER_DB)
}

# Nets whose driver report_parasitic_annotation lists as partially annotated
proc wire_order_partial_nets {report} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
  sta::redirect_file_begin $report
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  file delete $spef
  set nets {}
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      set expected $count
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set section unannotated
      continue
    }
    if {$section ne "partial" || ![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    # A driver is a pin or a port
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } else {
      set net [get_nets -of_objects [get_ports $driver]]
    }
    lappend nets [get_full_name $net]
  }
  if {![info exists expected]} {
    utl::error FLW 100 "wire_order: no count of partially annotated drivers in $report"
  }
  if {[llength $nets] != $expected} {
    utl::error FLW 101 "wire_order: $expected partially annotated drivers reported, [llength $nets] read"
  }
  return $nets
}

# A net's wire as a list of paths: {layer wire_type {P x y} {V via} {R dx1 dy1 dx2 dy2} ...}
proc wire_order_paths {wire} {
  # The decoder gives no patch offsets to Tcl, so they are read from the
  # wire's raw data: a RECT opcode (14, in the low five bits) and three
  # operands, in the order in which the decoder meets them
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      set rect [$wire getData $index]
      for {set operand 1} {$operand <= 3} {incr operand} {
        lappend rect [$wire getData [expr {$index + $operand}]]
      }
      lappend rects $rect
      incr index 3
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH} {
      if {$path ne {}} {
        lappend paths $path
      }
      set path [list [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend path [list P {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend path [list V [[$decoder getTechVia] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # The router's patches, as offsets from the path's last point
      set rects [lassign $rects rect]
      if {$rect eq ""} {
        return {}
      }
      lappend path [list R {*}$rect]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      lappend path [list I [$decoder getITerm]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      lappend path [list B [$decoder getBTerm]]
    } else {
      # Junctions, extensions, rules and block vias refer to other paths or
      # are not in the router's output on this kit: such a net is left as
      # it is, for the check to fail on
      return {}
    }
  }
  if {$path ne {}} {
    lappend paths $path
  }
  if {$rects ne {}} {
    return {}
  }
  return $paths
}

proc wire_order_write {net paths} {
  set tech [[ord::get_db] getTech]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    set steps [lassign $path layer wire_type]
    $encoder newPath [$tech findLayer $layer] $wire_type
    foreach step $steps {
      set values [lassign $step kind]
      switch $kind {
        P { $encoder addPoint {*}$values }
        V { $encoder addTechVia [$tech findVia {*}$values] }
        R { $encoder addRect {*}$values }
        I { $encoder addITerm {*}$values }
        B { $encoder addBTerm {*}$values }
      }
    }
  }
  $encoder end
}

wire_order_read
set step $::env(WIRE_ORDER_STEP)
if {$step eq "list" || $step eq "check"} {
  set nets [wire_order_partial_nets $::env(WIRE_ORDER_NETS).$step.rpt]
  set file [open $::env(WIRE_ORDER_NETS) w]
  puts -nonewline $file [join $nets \n]
  close $file
  puts "wire_order: [llength $nets] partially annotated nets ($step): [join $nets {, }]"
  if {$step eq "check" && [llength $nets] > 0} {
    utl::error FLW 102 "wire_order: [llength $nets] nets still partially annotated after reordering"
  }
} elseif {$step eq "reorder"} {
  set block [ord::get_db_block]
  set file [open $::env(WIRE_ORDER_NETS)]
  set names [split [string trim [read $file]] \n]
  close $file
  set done 0
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    # The timer names a bus bit u_core/req_wdata[11]; the database keeps
    # the brackets of a bit inside a hierarchical name escaped
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 103 "wire_order: no routed net $name"
    }
    set paths [wire_order_paths [$net getWire]]
    if {[llength $paths] < 2} {
      puts "wire_order: $name left as it is ([llength $paths] paths that can be re-recorded)"
      continue
    }
    wire_order_write $net [list {*}[lrange $paths 1 end] [lindex $paths 0]]
    incr done
  }
  puts "wire_order: $done nets re-recorded with their first path last"
  write_db $::env(WIRE_ORDER_DB)
} else {
  utl::error FLW 104 "wire_order: unknown step $step"
}

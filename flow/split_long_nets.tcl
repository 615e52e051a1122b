# Splitting a long net by a buffer, for the global-route repair and the ECO
# The driver keeps its loads within 100 um; the others move to a new buffer
# placed halfway between the driver and their centre, so that the wire and
# its capacitance are split in two. Loads near the driver, such as the bank's
# own write register on a read-data net, stay on the driver. A point inside
# a bank or the keep-out moves to the nearest side of it, 10 um clear, since
# the legalizer only looks for a site near the point.

proc long_net_obstacles {block} {
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $obstacles
}

proc point_outside {x y obstacles spare} {
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x0 - $spare}] $y [expr {$x - $x0}]] \
                    [list [expr {$x1 + $spare}] $y [expr {$x1 - $x}]] \
                    [list $x [expr {$y0 - $spare}] [expr {$y - $y0}]] \
                    [list $x [expr {$y1 + $spare}] [expr {$y1 - $y}]]]
    lassign [lindex [lsort -real -index 2 $moves] 0] x y
  }
  return [list $x $y]
}

# split_long_net BLOCK DRIVER_ITERM BUFFER_NAME NET_NAME OBSTACLES
proc split_long_net {block driver buffer_name net_name obstacles} {
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {100 * $dbu}]
  set spare [expr {10 * $dbu}]
  set core [$block getCoreArea]
  set net [$driver getNet]
  lassign [$driver getAvgXY] found dx dy
  if {!$found} {
    lassign [[$driver getInst] getLocation] dx dy
  }
  set near_loads {}
  set far_loads {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found x y
    if {!$found} {
      lassign [[$load getInst] getLocation] x y
    }
    if {abs($x - $dx) + abs($y - $dy) > $near} {
      lappend far_loads [list $load $x $y]
    } else {
      lappend near_loads [list $load $x $y]
    }
  }
  if {[llength $far_loads] == 0} {
    set far_loads $near_loads
  }
  set sx 0
  set sy 0
  foreach entry $far_loads {
    lassign $entry load x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $far_loads]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $buffer_name]
  set buffered_net [odb::dbNet_create $block $net_name]
  foreach entry $far_loads {
    set load [lindex $entry 0]
    $load disconnect
    $load connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  set x [expr {($dx + $sx / $n) / 2}]
  set y [expr {($dy + $sy / $n) / 2}]
  lassign [point_outside $x $y $obstacles $spare] x y
  set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Drivers of the nets above the session's capacitance and transition limits,
# as "instance pin" strings. Clock nets, ports and the nets of pads and banks
# are left out: the pads are judged by their own limits, and the bank pins'
# nets are short by placement.
proc long_net_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  set unread 0
  foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
      incr unread
      puts "long_net_drivers: unread line: $line"
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isPad] || [string match "sg13g2_IOPad*" [$master getName]]} {
        continue
      }
      dict set drivers "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" 1
    }
  }
  if {$unread > 0} {
    utl::error FLW 70 "long_net_drivers: $unread lines of the limit report not read"
  }
  return [dict keys $drivers]
}

# Input pads whose core-side output is slower than LIMIT ns
# The placement estimate gives these nets no wire at all, so no repair before
# the global route sees test_mode's 4 mm net.
proc slow_pad_outputs {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical u_pad_*/p2c] {
    if {[get_property $pin slew_max] > $limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# buffer_pad_output BLOCK PAD_ITERM BUFFER_NAME NET_NAME
# A buffer in the core row nearest the pad takes over all of the pad's loads.
# The pad's output pin has no antenna diffusion area in the kit's LEF, so a
# long net behind it takes diodes at its gates, and those load it again:
# release-2's split session put 256 on test_mode's net.
proc buffer_pad_output {block iterm buffer_name net_name} {
  set core [$block getCoreArea]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $buffer_name]
  set buffered_net [odb::dbNet_create $block $net_name]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $buffered_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  lassign [$iterm getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

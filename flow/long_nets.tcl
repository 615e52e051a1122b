# Long nets: find them on the parasitics that are loaded, and split them
# Sourced by flow/global_route_repair.tcl, which finds them on the global
# routes, and by flow/eco.tcl, which finds them on the extraction of the
# routed chip. The resizer judges a net from its own placement estimate, which
# misses the detours round the banks, so these procedures find the nets from
# the loaded parasitics instead and place the buffer by the loads' positions.

# Drivers of the signal nets whose capacitance at the scene, or the slew at
# any of their pins, is above the given limits (pF, ns). Clock nets belong to
# the tree; pads and banks keep their nets (the pad outputs have their own
# step, and the bank pins' nets are short by placement). Returns a list of
# {instance pin cap_fF slew_ns net}.
proc long_net_drivers {scene_name cap_limit slew_limit} {
  set scene [sta::find_scene $scene_name]
  if {$scene eq "NULL" || $scene eq ""} {
    utl::error FLW 80 "long_nets: no scene $scene_name"
  }
  set found {}
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver NULL
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [$master isPad] || [string match sg13g2_IOPad* [$master getName]]} {
      continue
    }
    # the network reports farads; the limits are in the SDC's pF
    set cap [expr {[$net capacitance $scene max] * 1e12}]
    set slew 0.0
    # A net far from the cap limit is not slow for lack of wire: the
    # resizer's own slew repair covers its driver
    if {$cap > $cap_limit / 3.0} {
      foreach pin [get_pins -quiet -of_objects $net] {
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew ne "" && $pin_slew > $slew} {
          set slew $pin_slew
        }
      }
    }
    if {$cap > $cap_limit || $slew > $slew_limit} {
      lappend found [list [[$driver getInst] getName] [[$driver getMTerm] getName] \
        [format %.1f [expr {$cap * 1e3}]] [format %.3f $slew] $net]
    }
  }
  return $found
}

# Rectangles that a buffer cannot stand on: the banks and the placement
# blockages (the keep-out), in database units
proc placement_obstacles {block} {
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

# A point inside a bank or the keep-out moves to the nearest side of it, with
# a spare distance, since the legalizer only looks for a site near the point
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

# Where to split one driver's net: the driver keeps its loads within 100 um,
# and the others move to a buffer placed halfway between the driver and their
# centre, so that the wire and its capacitance are split in two. Loads near
# the driver, such as the bank's own write register on a read-data net, stay
# on the driver. Takes the driver's and the loads' database pins; returns
# {far_loads x y}, the point in database units and clear of the banks and the
# keep-out.
proc plan_split {block driver loads obstacles} {
  set units [$block getDbUnitsPerMicron]
  set near [expr {100 * $units}]
  set spare [expr {10 * $units}]
  set core [$block getCoreArea]
  lassign [$driver getAvgXY] found dx dy
  if {!$found} {
    lassign [[$driver getInst] getLocation] dx dy
  }
  set near_loads {}
  set far_loads {}
  foreach load $loads {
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
  set far {}
  foreach entry $far_loads {
    lassign $entry load x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend far $load
  }
  set n [llength $far_loads]
  set x [expr {($dx + $sx / $n) / 2}]
  set y [expr {($dy + $sy / $n) / 2}]
  lassign [point_outside $x $y $obstacles $spare] x y
  # a buffer's width and height inside the core's far edges
  set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - 10 * $units))}]
  set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - 10 * $units))}]
  return [list $far $x $y]
}

# Splits one driver's net through the database; returns the new buffer
proc split_long_net {block inst_name pin_name master_name buffer_name net_name obstacles} {
  set driver_inst [$block findInst $inst_name]
  if {$driver_inst eq "NULL"} {
    utl::error FLW 71 "long_nets: no instance $inst_name"
  }
  set driver [$driver_inst findITerm $pin_name]
  set net [$driver getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  lassign [plan_split $block $driver $loads $obstacles] far x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $buffer_name]
  set buffered_net [odb::dbNet_create $block $net_name]
  foreach load $far {
    $load disconnect
    $load connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffers an input pad's core-side output: a buffer in the core row nearest
# the pad takes over all of the pad's loads. The pad's p2c pin has a
# transition limit of its own (1.2 ns at the typical corner), which a net
# across the core breaks (test_mode's net is 4 mm long).
proc buffer_pad_output {block pin_name master_name buffer_name net_name} {
  set core [$block getCoreArea]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $buffer_name]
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

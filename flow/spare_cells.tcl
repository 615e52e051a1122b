# Spare-cell groups, after global placement and before the scan chains
# Each group holds the mix of flow/spare_mix.tsv, so that a change of function
# found after the base layers are made can be wired in metal alone. Groups
# stand on a staggered grid over the standard-cell area, each snapped to the
# nearest placed cell, so that none lands in the keep-out, a bank or its halo,
# or the gap between banks 2 and 4 (3 and 5); more groups then go where a
# standard cell is still far from every group, and where the register map, the
# detector's sequencer and the interface units sit, since fixes of function
# are most likely there. scripts/spare_coverage.py measures the distances on
# the final database.

namespace eval spare_cells {
  variable block
  # Staggered grid: rows SPARE_PITCH apart, groups 2 x SPARE_PITCH apart in a
  # row and shifted by SPARE_PITCH from row to row. A diamond of Manhattan
  # radius SPARE_PITCH around each group then covers the plane, which leaves
  # 15 um of the 200 um rule for legalization.
  variable pitch 185.0
  variable reach 185.0
  variable control_reach 140.0
  # Reach of a group over empty rows, where a later cell may land: wider
  # than for placed cells, since most such rows stay empty
  variable row_reach 195.0
  variable control_units {
    u_core/u_regfile/ u_core/u_spi_target/ u_core/u_out_if/ u_core/u_adc_if/
    u_core/u_detector/u_sequencer/
  }
  # Width of a group's rows of cells
  variable group_width 28.0
}

# Mix: a list of {kind master count}
proc spare_cells::read_mix {path} {
  set mix {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq "" || [string match "kind*" $line]} {
      continue
    }
    lassign [split $line \t] kind master count
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      utl::error FLW 60 "spare_cells: no master $master for $kind"
    }
    lappend mix [list $kind $master $count]
  }
  close $file
  return $mix
}

# Nearest point of a list {x y ...} to x y, Manhattan: {distance index}
proc spare_cells::by_position {position a b} {
  return [expr {[dict get $position $a] - [dict get $position $b]}]
}

proc spare_cells::nearest {points x y} {
  set best 1e18
  set found -1
  set index 0
  foreach {px py} $points {
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} {
      set best $distance
      set found $index
    }
    incr index
  }
  return [list $best $found]
}

# Anchors until every cell of the list lies within reach: the cell farthest
# from every anchor is taken first, and its group goes where it also reaches
# the most other cells still out of reach (a sample of forty places within
# reach of that cell), so that a group at the edge of the cells does not
# cover half of what it could.
proc spare_cells::cover {anchors cells reach} {
  set far {}
  foreach {x y} $cells {
    set distance [lindex [nearest $anchors $x $y] 0]
    if {$distance > $reach} {
      lappend far $x $y $distance
    }
  }
  while {[llength $far]} {
    set worst -1
    foreach {x y distance} $far {
      if {$distance > $worst} {
        set worst $distance
        set worst_x $x
        set worst_y $y
      }
    }
    set places {}
    foreach {x y distance} $far {
      if {abs($x - $worst_x) + abs($y - $worst_y) <= $reach} {
        lappend places $x $y
      }
    }
    set step [expr {max(1, [llength $places] / 80)}]
    set best -1
    for {set index 0} {$index < [llength $places] / 2} {incr index $step} {
      lassign [lrange $places [expr {2 * $index}] [expr {2 * $index + 1}]] place_x place_y
      set reached 0
      foreach {x y distance} $far {
        if {abs($x - $place_x) + abs($y - $place_y) <= $reach} {
          incr reached
        }
      }
      if {$reached > $best} {
        set best $reached
        set anchor_x $place_x
        set anchor_y $place_y
      }
    }
    lappend anchors $anchor_x $anchor_y
    set remaining {}
    foreach {x y distance} $far {
      if {abs($x - $anchor_x) + abs($y - $anchor_y) > $reach} {
        lappend remaining $x $y $distance
      }
    }
    set far $remaining
  }
  return $anchors
}

set spare_cells::block [ord::get_db_block]
set block $spare_cells::block
set dbu [[ord::get_db] getDbuPerMicron]
set mix [spare_cells::read_mix $::env(FLOW_SCRIPTS)/spare_mix.tsv]

# Grid points in the standard-cell area; one that falls in the keep-out, a
# bank with its halo or a blockage is dropped, as is one with no cell within
# reach. The corridors between bank rows are too narrow for the grid and get
# groups of their own.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] 1]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] 0]
}
# Whether a point lies outside every obstacle, with a margin round the banks
# (their halo, for a group)
proc spare_cells::free {obstacles x y {halo 0.0}} {
  foreach box $obstacles {
    lassign $box x_low y_low x_high y_high bank
    set margin [expr {$bank ? $halo : 0.0}]
    if {$x >= $x_low - $margin && $x <= $x_high + $margin && $y >= $y_low - $margin && $y <= $y_high + $margin} {
      return 0
    }
  }
  return 1
}

# Placed standard cells, centres in microns, and those of the control units.
# The global placer leaves a few cells over the banks, which the legalizer
# moves out later; they would draw groups onto the banks, so they are left out.
set cells {}
set control_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {![spare_cells::free $obstacles $x $y]} {
    continue
  }
  lappend cells $x $y
  foreach prefix $spare_cells::control_units {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend control_cells $x $y
      break
    }
  }
}

set core [$block getCoreArea]
set pitch $spare_cells::pitch
set x_low [expr {[$core xMin] / double($dbu)}]
set y_low [expr {[$core yMin] / double($dbu)}]
set x_high [expr {[$core xMax] / double($dbu)}]
set y_high [expr {[$core yMax] / double($dbu)}]
set anchors {}
set row 0
for {set y [expr {$y_low + $pitch / 2}]} {$y < $y_high} {set y [expr {$y + $pitch}]} {
  set shift [expr {$row % 2 ? $pitch : 0.0}]
  for {set x [expr {$x_low + $pitch / 2 + $shift}]} {$x < $x_high} {set x [expr {$x + 2 * $pitch}]} {
    lassign [spare_cells::nearest $cells $x $y] distance index
    if {$distance > $pitch} {
      continue
    }
    if {[spare_cells::free $obstacles $x $y 10.0]} {
      lappend anchors $x $y
    }
  }
  incr row
}
set grid_groups [expr {[llength $anchors] / 2}]

# Corridors: the gap between two banks of one column that face each other
# (no blockage in it). Groups stand evenly on its centre line, few enough
# that each reaches half the distance to the next and the corridor's edge.
set banks [lsearch -all -inline -index 4 -integer $obstacles 1]
foreach lower $banks {
  foreach upper $banks {
    lassign $lower lower_x_low lower_y_low lower_x_high lower_y_high
    lassign $upper upper_x_low upper_y_low upper_x_high upper_y_high
    set gap [expr {$upper_y_low - $lower_y_high}]
    set x_from [expr {max($lower_x_low, $upper_x_low)}]
    set x_to [expr {min($lower_x_high, $upper_x_high)}]
    set centre [expr {($upper_y_low + $lower_y_high) / 2}]
    if {$gap <= 0 || $gap > 150 || $x_to <= $x_from || ![spare_cells::free $obstacles $x_from $centre]} {
      continue
    }
    set span [expr {2 * ($spare_cells::reach - $gap / 2)}]
    set count [expr {int(ceil(($x_to - $x_from) / $span))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend anchors [expr {$x_from + ($index + 0.5) * ($x_to - $x_from) / $count}] $centre
    }
  }
}
set corridor_groups [expr {[llength $anchors] / 2 - $grid_groups}]
set anchors [spare_cells::cover $anchors $cells $spare_cells::reach]
set cover_groups [expr {[llength $anchors] / 2 - $grid_groups - $corridor_groups}]

# Row area that no group reaches yet. The repair and the ECO add buffers and
# hold cells after this step, some of them where global placement left the
# rows empty: release-3's first attempt had 27 such cells 213 to 394 um from
# every group, in the corner below bank 1 at the core's east edge and along
# the core's south edge. Points of the free rows on a 20 um lattice, outside
# the banks with their halo and the blockages, are covered as cells are.
set row_points {}
set lattice 20.0
for {set y [expr {$y_low + $lattice / 2}]} {$y < $y_high} {set y [expr {$y + $lattice}]} {
  for {set x [expr {$x_low + $lattice / 2}]} {$x < $x_high} {set x [expr {$x + $lattice}]} {
    if {[spare_cells::free $obstacles $x $y 10.0]} {
      lappend row_points $x $y
    }
  }
}
set anchors [spare_cells::cover $anchors $row_points $spare_cells::row_reach]
set row_groups [expr {[llength $anchors] / 2 - $grid_groups - $corridor_groups - $cover_groups}]
set anchors [spare_cells::cover $anchors $control_cells $spare_cells::control_reach]
set control_groups [expr {[llength $anchors] / 2 - $grid_groups - $corridor_groups - $cover_groups - $row_groups}]

# Nets that every group shares: the core clock where the design's own clock
# gates take it, and scan enable from its pad, as the scan cells have it
set clock_net "NULL"
set test_enable "NULL"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set clock_net [[$inst findITerm CLK] getNet]
    break
  }
}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set test_enable [[$pad findITerm p2c] getNet]
  }
}
if {$clock_net eq "NULL" || $test_enable eq "NULL"} {
  utl::error FLW 61 "spare_cells: no clock gate to take the core clock from, or no scan_en pad"
}

# Groups: cells in rows of group_width from the anchor, legalized later with
# the rest. Inputs are tied low through the group's tielo cells (the Liberty
# limit of 8 loads each); the flops' reset is tied high; gate outputs stay
# open. The flops are clocked through the group's own clock gate, whose
# enable and test enable are both scan_en: low in function, so that the flops
# draw no clock power there, and high while the chains shift. The enable is
# not tied low: the timer takes a clock gate's output from its enable alone
# and read the gated clock as constant 0 in both modes, which left the scan
# inputs that the spare flops feed unconstrained (60 endpoints in the early
# check of a trial placement).
set row_height 3.78
set tie_loads 8
set spares {}
set group 0
foreach {anchor_x anchor_y} $anchors {
  set prefix [format "spare_%02d" $group]
  set members {}
  foreach entry $mix {
    lassign $entry kind master count
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_${kind}_$index"]
      lappend members $kind $inst
    }
  }

  set low_nets {}
  set index 0
  foreach {kind inst} $members {
    if {$kind eq "tielo"} {
      set net [odb::dbNet_create $block "${prefix}_low_$index"]
      [$inst findITerm L_LO] connect $net
      lappend low_nets $net
      incr index
    } elseif {$kind eq "tiehi"} {
      set high_net [odb::dbNet_create $block "${prefix}_high"]
      [$inst findITerm L_HI] connect $high_net
    }
  }
  set gated_clock [odb::dbNet_create $block "${prefix}_clock"]

  set tied 0
  foreach {kind inst} $members {
    if {$kind in {tielo tiehi}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$kind eq "flop" && $pin eq "RESET_B"} {
        $iterm connect $high_net
      } elseif {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect $gated_clock
      } elseif {$kind eq "flop" && $pin eq "SCD"} {
        # stitched with the chains
      } elseif {$pin eq "SCE" || ($kind eq "clock_gate" && $pin eq "GATE")} {
        $iterm connect $test_enable
      } elseif {$kind eq "clock_gate" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } else {
        set net [lindex $low_nets [expr {$tied / $tie_loads}]]
        if {$net eq ""} {
          utl::error FLW 62 "spare_cells: $prefix has more tied inputs than its tielo cells take"
        }
        $iterm connect $net
        incr tied
      }
    }
    if {$kind eq "clock_gate"} {
      [$inst findITerm GCLK] connect $gated_clock
    }
  }

  # Each tie cell beside the gates that it holds: placed after the gate
  # with its middle load, so that the legalizer keeps it among them. Placed
  # last in the group, a tie cell was left 26 um from its gates (spares-5),
  # and the long Metal2 run to it was one of two tie nets that extracted
  # only in part.
  set position {}
  foreach {kind inst} $members {
    dict set position $inst [dict size $position]
  }
  set after {}
  foreach {kind inst} $members {
    if {$kind ni {tielo tiehi}} {
      continue
    }
    set net [[$inst findITerm [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [lsearch -exact $loads $load] < 0} {
        lappend loads $load
      }
    }
    set loads [lsort -command [list spare_cells::by_position $position] $loads]
    dict lappend after [lindex $loads [expr {[llength $loads] / 2}]] $kind $inst
  }
  set order {}
  foreach {kind inst} $members {
    if {$kind in {tielo tiehi}} {
      continue
    }
    lappend order $kind $inst
    if {[dict exists $after $inst]} {
      lappend order {*}[dict get $after $inst]
    }
  }
  if {[llength $order] != [llength $members]} {
    utl::error FLW 63 "spare_cells: $prefix has a tie cell with no load"
  }

  set x $anchor_x
  set y $anchor_y
  foreach {kind inst} $order {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$x + $width > $anchor_x + $spare_cells::group_width} {
      set x $anchor_x
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round(min($y, $y_high - $row_height) * $dbu))}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
  lappend spares {*}$members
  incr group
}

# Supplies now, since global_connect skips dont-touch cells; the scan
# stitcher runs it again for its own cells
global_connect
set ::spare_cells_made $spares
puts "spare_cells: $group groups ($grid_groups on the grid, $corridor_groups in the corridors,\
  $cover_groups for far cells, $row_groups for empty rows,\
  $control_groups for the control units), [expr {[llength $spares] / 2}] cells"

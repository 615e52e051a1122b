# After global placement: keep-out spill, bank registers, spare cells, then the scan chains
# The global placer sees the keep-out's blockage only as density, so a few
# cells at its inner corner spill over its edge. They are pushed out across the
# nearer edge; the legalizer, which finds no rows there, would move them anyway.
set block [ord::get_db_block]
set core [$block getCoreArea]
set side [expr {int(round($::env(KEEPOUT_SIDE) * 1000))}]
set keepout_x [expr {[$core xMin] + $side}]
set keepout_y [expr {[$core yMin] + $side}]
set pushed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= $keepout_x || [$box yMin] >= $keepout_y} {
    continue
  }
  lassign [$inst getLocation] x y
  set east [expr {$keepout_x - [$box xMin]}]
  set north [expr {$keepout_y - [$box yMin]}]
  if {$east <= $north} {
    $inst setLocation [expr {$x + $east}] $y
  } else {
    $inst setLocation $x [expr {$y + $north}]
  }
  incr pushed
}
puts "global_place: $pushed cells pushed out of the keep-out"

# Bank registers along each bank's pin edge
# D4 must stand within 30 um of its macro's A_DOUT pins, and B2 beside the
# input pins, so each register on a macro pin's net is moved in front of that
# pin, in the half of the corridor on the bank's pin side; the wrapper's other
# cells go into the same strip, across the bank's width. Legalization then moves
# them only locally. Left alone, the placer spread them over the core and their
# wires crossed the banks, where only TopMetal1 runs upright. Regions would hold
# them harder, but the global placer diverges with them (GPL-0305) and the
# detailed placer then finds no room for other cells (DPL-0036).
set corridor [expr {int(round($::env(CORRIDOR_HEIGHT) * 1000)) / 2}]
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set moved 0
set at_pins 0
foreach bank [$block getInsts] {
  if {[$bank getMaster] ne $sram} {
    continue
  }
  set box [$bank getBBox]
  if {[$bank getOrient] eq "R0"} {
    set y_low [expr {[$box yMin] - $corridor}]
    set y_high [$box yMin]
    set y_edge $y_high
  } else {
    set y_low [$box yMax]
    set y_high [expr {[$box yMax] + $corridor}]
    set y_edge $y_low
  }
  set wrapper "[file dirname [file dirname [$bank getName]]]/"

  # Pin x of each register on a macro pin's net
  array unset pin_x
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $bank && [$inst findITerm SCD] ne "NULL"} {
        set pin_x([$inst getName]) [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
    }
  }

  foreach inst [$block getInsts] {
    if {$inst eq $bank || [string first $wrapper [$inst getName]] != 0} {
      continue
    }
    set cell [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[info exists pin_x([$inst getName])]} {
      set x [expr {$pin_x([$inst getName]) - [$cell getDX] / 2}]
      set y [expr {$y_edge == $y_low ? $y_low : $y_high - [$cell getDY]}]
      incr at_pins
    }
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$cell getDX])}]
    set y [expr {min(max($y, $y_low), $y_high - [$cell getDY])}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "global_place: $moved bank wrapper cells moved to their corridors, $at_pins registers in front of their pins"

# Shared tie cells
# repair_tie_fanout gives every tied pin a tie cell of its own: release-6 had
# 3,845 of them (27,900 um2, 2.6 % of its cell area), most on the RESET_B pins
# of scan flops without a reset and on the banks' BIST and delay pins. Tied
# pins of one kind whose loads lie in the same 30 um square now share one tie
# cell, up to 8 pins each, so a tie net stays within a few rows; the tie cells
# left without a load go. Clock gates keep their own ties, since the tree
# script reads a gate whose enable and test enable share a source as tied off.
# Spare and lockup ties are made after this point and are not touched.
set dbu [$block getDbUnitsPerMicron]
set tie_square [expr {30 * $dbu}]
set tie_loads 8
set ties_before 0
set ties_removed 0
foreach tie_kind {sg13g2_tielo sg13g2_tiehi} {
  set tie_master [[ord::get_db] findMaster $tie_kind]
  array unset tie_groups
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master || [$inst isDoNotTouch]} {
      continue
    }
    incr ties_before
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    set shared 1
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
        set shared 0
      }
      lappend loads $iterm
    }
    if {!$shared || [llength $loads] == 0 || [llength $loads] > $tie_loads} {
      continue
    }
    set pin [[lindex $loads 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set key "[expr {$x / $tie_square}],[expr {$y / $tie_square}]"
    lappend tie_groups($key) [list $inst $net $loads]
  }

  foreach key [lsort [array names tie_groups]] {
    set keep_net NULL
    set count 0
    foreach entry $tie_groups($key) {
      lassign $entry inst net loads
      if {$keep_net eq "NULL" || $count + [llength $loads] > $tie_loads} {
        set keep_net $net
        set count [llength $loads]
        continue
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $keep_net
      }
      incr count [llength $loads]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr ties_removed
    }
  }
}
puts "global_place: $ties_removed of $ties_before tie cells removed, their pins moved to a shared tie cell"

source $::env(FLOW_SCRIPTS)/spare_cells.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Spare gates and tie cells keep their sizes and ties from here on. Flops and
# clock gates stay free: the tree builder stops at a dont-touch flop
# (ODB-0370) and must connect the clock gates.
set marked 0
foreach {kind inst} $::spare_cells_made {
  if {$kind ni {flop clock_gate}} {
    $inst setDoNotTouch 1
    incr marked
  }
}
puts "global_place: $marked spare gates and tie cells set dont-touch"

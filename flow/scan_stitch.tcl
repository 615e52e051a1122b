# Scan chains, stitched by location after global placement
# Every scan cell joins one of SCAN_CHAINS chains of equal length from
# scan_in[i] to scan_out[i]. Cells are grouped by clock tree (the clock mux, pad
# or other cell that roots their clock, through buffers, inverters and clock
# gates), by edge, and by family: the input pad whose clock the tree carries in
# functional mode. The cells of each family other than clk_core's head a chain
# of their own, falling-edge cells first, so that a chain never passes from a
# rising-edge cell to a falling-edge one and in functional mode only crosses
# from a foreign clock into clk_core, where the constraints bound it. The rest
# of each chain is a stretch of clk_core's cells in an order that snakes over
# horizontal stripes of the core. A lockup latch on the sending cell's clock
# sits wherever a chain passes between two trees with the same edge.

namespace eval scan_stitch {
  variable block
  variable roots
}

# Driver of a net: {instance} or the net's name where a port drives it
proc scan_stitch::driver {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}

# Input pad whose clock a tree root carries in functional mode: through the
# mux's functional input, buffers and inverters, and a divider's own clock
proc scan_stitch::family {root} {
  variable block
  set inst [$block findInst $root]
  for {set depth 0} {$inst ne "NULL" && $inst ne "" && $depth < 32} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [$inst getName]
    }
    if {[regexp {^sg13g2_mux2_} $master]} {
      set pin A0
    } elseif {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $master]} {
      set pin A
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set pin CLK
    } else {
      break
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      break
    }
    set inst [driver $net]
  }
  return $root
}

# Clock tree and edge of a clock pin: {root inverted}
proc scan_stitch::clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  return [list unclocked $inverted]
}

# Core side of a scan port's pad
proc scan_stitch::pad_net {port pin} {
  variable block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      return [$pad findITerm $pin]
    }
  }
  utl::error FLW 30 "scan_stitch: port $port reaches no pad"
}

# Net on an output pin, made if the pin has none
proc scan_stitch::output_net {inst pin} {
  variable block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Whether a cell is a synchroniser's first stage: the first register of a
# synchroniser wrapper (a reset synchroniser's samples a constant), or a cell
# that samples another tree or a port
proc scan_stitch::first_stage {inst tree} {
  variable roots
  if {[regexp {/stage1\M} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set source [[$iterm getInst] getName]
    return [expr {[info exists roots($source)] && $roots($source) ne $tree}]
  }
  return 0
}

set scan_stitch::block [ord::get_db_block]
set block $scan_stitch::block
set chain_count $::env(SCAN_CHAINS)

# Scan cells by family, edge and tree, with their places
set cells {}
set population [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_stitch::clock_root [$inst findITerm CLK]] root inverted
  if {![info exists family_of($root)]} {
    set family_of($root) [scan_stitch::family $root]
  }
  set tree "[expr {$inverted ? 0 : 1}] $root"
  set scan_stitch::roots([$inst getName]) $tree
  lassign [$inst getLocation] x y
  lappend cells [list $family_of($root) $tree $x $y [$inst getName]]
  dict incr population $family_of($root)
}
set total [llength $cells]
if {$total < $chain_count} {
  utl::error FLW 31 "scan_stitch: $total scan cells for $chain_count chains"
}
set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $population] 0]

# Snake order within each tree over stripes of a sixteenth of the core;
# falling-edge trees first, then the tree rooted at the family's own pad, so
# that a head passes into clk_core's own tree and not into a divided one
set core [$block getCoreArea]
set stripe [expr {max(1, [$core dy] / 16)}]
proc scan_stitch::snake {cells core stripe} {
  set keyed {}
  foreach cell $cells {
    lassign $cell family tree x y name
    lassign $tree edge root
    set band [expr {($y - [$core yMin]) / $stripe}]
    set group [list $edge [expr {$root ne $family}] $root]
    lappend keyed [list $group $band [expr {$band % 2 ? -$x : $x}] $name]
  }
  # lsort is stable, so the last sort gives the first key: tree, stripe, x
  set order {}
  foreach cell [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $cell 3]
  }
  return $order
}
set heads {}
foreach family [dict keys $population] {
  set members [lsearch -all -inline -index 0 -exact $cells $family]
  if {$family eq $main} {
    set main_order [scan_stitch::snake $members $core $stripe]
  } else {
    lappend heads [scan_stitch::snake $members $core $stripe]
  }
}
set falling [lsearch -all -inline -glob [lmap name $main_order {set scan_stitch::roots($name)}] "0 *"]
if {[llength $falling]} {
  utl::error FLW 32 "scan_stitch: clk_core's family has falling-edge cells, which would need a chain start"
}
if {[llength $heads] > $chain_count} {
  utl::error FLW 33 "scan_stitch: [llength $heads] foreign clock families for $chain_count chains"
}

# A first stage is followed in its chain by a cell of its own tree. A lockup
# latch or the scan_out pad behind it would be a second load of the
# synchroniser's first stage in functional mode, which the crossing check
# rejects (release-2: u_ack_sync's first stage before a lockup latch, and
# u_out_reset's at the end of chain 7). Such a cell moves in front of the
# nearest cell of its tree, earlier in the chain or else later.
proc scan_stitch::order_first_stages {members} {
  variable block
  variable roots
  set first {}
  foreach name $members {
    dict set first $name [first_stage [$block findInst $name] $roots($name)]
  }
  for {set pass 0} {$pass <= [llength $members]} {incr pass} {
    set moved -1
    set last [expr {[llength $members] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      set name [lindex $members $index]
      if {![dict get $first $name]} {
        continue
      }
      if {$index < $last && $roots([lindex $members [expr {$index + 1}]]) eq $roots($name)} {
        continue
      }
      set moved $index
      break
    }
    if {$moved < 0} {
      return $members
    }
    set name [lindex $members $moved]
    set rest [lreplace $members $moved $moved]
    set target -1
    for {set index [expr {$moved - 1}]} {$index >= 0} {incr index -1} {
      if {$roots([lindex $rest $index]) eq $roots($name)} {
        set target $index
        break
      }
    }
    if {$target < 0} {
      for {set index $moved} {$index < [llength $rest]} {incr index} {
        if {$roots([lindex $rest $index]) eq $roots($name)} {
          set target $index
          break
        }
      }
    }
    if {$target < 0} {
      utl::error FLW 35 "scan_stitch: first stage $name has no cell of its own tree in its chain"
    }
    set members [linsert $rest $target $name]
  }
  utl::error FLW 36 "scan_stitch: first stages could not be ordered"
}

# Chains of equal length: a foreign family's head, then clk_core's cells in
# order, every first stage followed by a cell of its own tree
set chains {}
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  set members [lindex $heads $chain]
  if {[llength $members] > $length} {
    utl::error FLW 34 "scan_stitch: a foreign family of [llength $members] cells exceeds a chain"
  }
  set fill [expr {$length - [llength $members]}]
  set members [concat $members [lrange $main_order $taken [expr {$taken + $fill - 1}]]]
  incr taken $fill
  lappend chains [scan_stitch::order_first_stages $members]
}

# Stitch
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode_net [[scan_stitch::pad_net test_mode p2c] getNet]
if {$test_mode_net eq "NULL"} {
  utl::error FLW 37 "scan_stitch: test_mode's pad drives no net"
}
set latches 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set source_net [[scan_stitch::pad_net "scan_in\[$chain\]" p2c] getNet]
  set previous ""
  foreach name $members {
    set inst [$block findInst $name]
    if {$previous ne "" && $scan_stitch::roots($previous) ne $scan_stitch::roots($name)
        && [lindex $scan_stitch::roots($previous) 0] == [lindex $scan_stitch::roots($name) 0]} {
      # Lockup latch, open while the sending cell's clock is low
      set sender [$block findInst $previous]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_${latches}_tie"]
      set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$sender findITerm CLK] getNet]
      [$latch findITerm D] connect $source_net
      lassign [$sender getLocation] x y
      foreach added [list $latch $tie] {
        $added setLocation $x $y
        $added setPlacementStatus PLACED
      }
      set source_net [scan_stitch::output_net $latch Q]
      incr latches
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source_net
    set source_net [scan_stitch::output_net $inst Q]
    set previous $name
  }

  # Chain end to its scan_out pad through an AND gate with test_mode, placed
  # at the chain's last cell, whose tie cell goes if nothing else uses it.
  # The last cell is a functional register that toggles with the workload:
  # in release-2 the scan_out pads drew 1.73 mW at the slow corner (1.14 mW
  # on scan_out[5] alone) with the chip in function, where the
  # specification's scan outputs carry nothing. With the gate they stay low
  # in function, as the RTL's tie holds them, and follow the chain in test.
  set last [$block findInst [lindex $members end]]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated_net
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set pad_input [scan_stitch::pad_net "scan_out\[$chain\]" c2p]
  set old_net [$pad_input getNet]
  $pad_input disconnect
  $pad_input connect $gated_net
  if {$old_net ne "NULL"} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  lappend lengths [llength $members]
}

global_connect
set trees [lsort -unique [lmap cell $cells {lindex $cell 1}]]
puts "scan_stitch: $total scan cells in [llength $trees] trees ([join $trees {, }]),\
  [llength $heads] chains headed by foreign clocks"
puts "scan_stitch: chain lengths $lengths, $latches lockup latches, $chain_count scan_out gates"

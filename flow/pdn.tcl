# Core power grid
# A ring on TopMetal1 and TopMetal2 just outside the core, fed by the twelve
# core supply pads; TopMetal2 straps across the core, TopMetal1 straps down to
# the Metal1 rails; Metal5 straps over each bank across its Metal4 supply pins.
# The keep-out's obstructions keep TopMetal1 and Metal5 out of it, and its rows
# are gone, so only TopMetal2 crosses it. Widths and pitches are derived in the
# implementation notes, power grid section.

# Supply nets
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# global_connect skips cells marked dont-touch, so they are released for it
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard-cell grid and ring
# The kit's rule TM2.bR asks for 5.0 um between TopMetal2 lines where one is
# wider than 5.0 um and they run side by side for over 50 um. Both rings are
# 10 um wide, so they stand 6 um apart. The topmost TopMetal2 strap (6 um
# wide, at the strap pitch's offset of 13.6 um) ends 1.48 um above the core
# on the 2,056.32 um core, so the ring stands 8 um off the core, leaving
# 6.52 um beside that strap; the straps keep the offset that lines them up
# with the TopMetal1 straps.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {6.0} \
  -core_offsets {8.0} -connect_to_pads
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {3.0} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {6.0} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# Bank grid
# The SRAM's VDD! (periphery, at its pin edge), VDDARRAY! and VSS! pins run
# upright on Metal4; Metal5 straps every 10 um cross all three in either
# orientation and join the TopMetal1 straps above.
define_pdn_grid -name {banks} -macro -cells $::env(SRAM_MASTER) -grid_over_boundary \
  -voltage_domains {CORE} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {banks} -layer {Metal5} -width {2.0} -pitch {20.0} -offset {4.0}
add_pdn_connect -grid {banks} -layers {Metal4 Metal5}
add_pdn_connect -grid {banks} -layers {Metal5 TopMetal1}

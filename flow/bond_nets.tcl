# Nets between unconnected pads and their bond pads
# The three front-end placeholders on the south side have no port, so the pad
# ring's bond-pad step found no net on their pad pins and left both pins
# unconnected, while the layout joins each bond pad to its pad. LVS then read
# the three joins as shorts between unconnected pins. Each pair gets a net of
# its own, named after the pad, which matches the layout. No wire is drawn:
# the two cells' own shapes already join.
#
# The nets are special nets, as the pad ring's other hand-made connections
# are: they carry no signal and no timing, they have no routed wire, and as
# regular nets they would read as unrouted to the router's checks and to any
# tool that takes the DEF. Marking the pins special lists them in the DEF's
# SPECIALNETS section, while the netlist keeps the nets for LVS.

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set joined 0
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getName] ne $::env(IO_BONDPAD_NAME)} {
    continue
  }
  set bond_pin [$bond findITerm pad]
  if {[$bond_pin getNet] ne "NULL"} {
    continue
  }
  set pad_name [string range [$bond getName] [string length IO_BOND_] end]
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL" || [$pad findITerm pad] eq "NULL"} {
    utl::error FLW 60 "bond_nets: no pad $pad_name for [$bond getName]"
  }
  set pad_pin [$pad findITerm pad]
  if {[$pad_pin getNet] ne "NULL"} {
    utl::error FLW 61 "bond_nets: $pad_name has a net but its bond pad has none"
  }
  set net [odb::dbNet_create $block "${pad_name}_bond"]
  $net setSigType ANALOG
  $net setSpecial
  $pad_pin connect $net
  $bond_pin connect $net
  $pad_pin setSpecial
  $bond_pin setSpecial
  puts "bond_nets: $pad_name joined to [$bond getName] by [$net getName]"
  incr joined
}
puts "bond_nets: $joined pads joined to their bond pads"
write_db $::env(RESULTS_DIR)/5_route.odb

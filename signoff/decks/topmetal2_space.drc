# TopMetal2 space beside wide lines: the kit's recommended rule TM2.bR
# (design rules, section 5.25 TopMetal2): TopMetal2 lines at least 5.0 um
# apart where one of them is wider than 5.0 um and they run side by side for
# more than 50.0 um; not checked within IND regions.
#
# The kit's own deck holds this rule as a separation between TopMetal2 and its
# wide part; KLayout reports no pair for two such layers drawn from the same
# shapes, so that deck finds no marker even on two 10 um lines 4 um apart
# (tests/cases/topmetal2_space.txt, case ring_4um). This deck finds the pairs
# by the space check of TopMetal2 alone, with the parallel run as the
# projection limit, and keeps each pair that touches a wide line.
#
# Run by the sign-off's DRC check as an own deck, and by
# scripts/topmetal2_drc.py on the case layouts:
#   klayout -b -r signoff/decks/topmetal2_space.drc -rd input=GDS -rd top_cell=TOP -rd report=LYRDB

source($input, $top_cell)
report("TopMetal2 space beside wide lines (TM2.bR)", $report)
deep

space_um = 5.0
wide_um = 5.0
run_um = 50.0

topmetal2 = input(134, 0)
ind = input(27, 0)
checked = topmetal2.not(ind)

# Parts of lines wider than 5.0 um: an opening by half that width removes
# every part of 5.0 um or less.
wide = checked.sized(-(wide_um / 2).um).sized((wide_um / 2).um)

# Every pair of TopMetal2 edges closer than 5.0 um measured square to them
# and running side by side for more than 50.0 um, notches included; a pair
# counts when one of its edges lies on a wide line.
pairs = checked.space(space_um.um, projection, projection_limits((run_um + 0.001).um, nil))
pairs.interacting(wide).output("TM2.bR",
  "Min. space of TopMetal2 beside a line wider than #{wide_um} um over a parallel run of more than #{run_um} um is #{space_um} um")

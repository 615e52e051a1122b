# Global-route capacity, set for this step alone
# The placer reads the floorplan's flat adjustment. Here Metal2, which carries
# most pin access, keeps two thirds of its tracks for the detailed router, and
# the layers that alone cross the banks (Metal5 across, Metal4 in the gaps
# between the banks' obstructions, TopMetal1 upright) give the global router
# nearly all of theirs. Corridor C2 binds at its spine ends: with the clock
# tree in, Metal3 at 0.35 left 54 overflows there. Along the banks' pin
# edges the grid's Metal5 straps leave two or three tracks a gcell, which
# 0.15 rounds down: in release-2 and trial-7 the reroutes after the repair
# and after the split left such a gcell at bank 2's pin edge overflowed, and
# the router suggested less reserve there (GRT-0704). Metal5 keeps 0.10.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
set_global_routing_layer_adjustment TopMetal1 0.15


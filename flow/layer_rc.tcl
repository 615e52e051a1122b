# Wire capacitance per layer for the estimates on the global routes
# The platform's setRC.tcl (sourced by every ORFS stage before this) gives
# Metal5 0.086 fF/um and Metal4 0.166 fF/um. On release-1's routed chip the
# flow's extraction (eco1.spef, platform rcx rules, coupling counted to
# ground) gives, by a least-squares fit of wire capacitance on routed length
# per layer over the 3,464 signal nets longer than 200 um:
#
#   Metal2 0.139  Metal3 0.167  Metal4 0.176  Metal5 0.193  TopMetal1 0.103 fF/um
#
# Long nets run half their length on Metal5, so the estimate read them at
# 0.67 of their extraction (median of the 229 drivers that the first ECO
# round listed). The values below are those of the fit; resistance is the
# platform's for Metal2 to Metal5 and, for TopMetal1, which setRC.tcl leaves
# out, the LEF's 0.021 ohm per square at its 1.64 um width. Units: kohm/um
# and pF/um. The fit and its figures: scripts/net_estimate_ratio.py.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.390E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.669E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.758E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.929E-04
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.032E-04

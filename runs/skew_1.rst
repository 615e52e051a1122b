skew-1: clk_core's port skew at the scan ports on spares-5's tree
==================================================================

Runs: OpenSTA sessions (OpenROAD 26Q2) at the slow corner on release-2's
and spares-2's final databases and spares-5's routed database
(``37998df``; it has no final database), each extracted with the
platform's rules (``rcx_patterns.rules``) as the sign-off extracts them
(its cut resistances, capacitance times 1.12 at the slow corner) and also
as ``flow/report_corner.tcl`` does; the fix was tried on spares-5's tree
database. The flow step is in the commit that adds this record.

Method
------

The sign-off's port skew, as its timing check computes it: each clk_core
register's clock arrival is its active edge, midway between the early and
late arrival; the skew is the largest distance of a port register's arrival
from the mean over all clk_core registers (6,450 in func, 6,783 in shift).
Port registers are those that capture a timed input or start a path to an
output with an output delay: the 6 chain heads on clk_core in func, and in
shift the 8 heads and 8 ends. The limit is 0.5 ns in func and 1.2 ns in
shift (3 % of the shift period). The session reproduced the sign-off's
arrivals of spares-2 exactly (all 6,783, including 1.1981 ns) and
release-2's figures (0.2793 ns func, 1.0568 ns shift).

Figures
-------

============================================  =================  =================
slow corner, mean arrival / port skew         func (0.5 ns)      shift (1.2 ns)
============================================  =================  =================
release-2, final                              3.138 / 0.279      3.093 / 1.057
spares-2, final                               4.259 / 1.198      4.196 / 1.465
spares-5, routed, sign-off extraction         3.135 / 0.338      3.093 / 1.2003
spares-5, routed, flow extraction             3.042 / 0.331      3.001 / 1.170
============================================  =================  =================

spares-2's miss came from the tree builder's own tree for the 66 spare
clock gates, on which it also hung the units' clock gates: the search
unit's gate took its clock at 3.51 ns against 1.52 ns in spares-5, so every
gated unit came about 2 ns later and the mean rose to 4.26 ns, while an
ungated chain head stayed at 3.06 ns. The flow since keeps the spare gates
off the tree builder (implementation notes, spare cells), and spares-5's
func figure is back at 0.338 ns.

spares-5 misses in shift, by 0.3 ps: one port register,
``u_core/u_clk_rst/u_out_reset/stage2`` at ``scan_out[7]``, arrives at
1.893 ns against the mean of 3.093 ns. In shift the out_clk_int tree takes
clk_core through the test clock mux ``u_out_int_mux``, and the tree builder
hung the mux's test input (A1) near the top of clk_core's tree
(``clknet_1_1_2_clk_core_p2c``, about 1.37 ns), with only two or three
buffers below the mux, so its 15 registers sit about 1.2 ns early. The scan
stitcher puts that tree last in clk_core's part of the chains, so one of its
registers ends chain 7. Release-2 passed by the builder's choice alone (three
levels below the mux, 1.057 ns). The SPI and ADC test clock muxes have the
same structure; their chain heads are falling-edge cells at -0.375 and
-0.10 ns from the mean. No spares-5 port register is clocked through a spare
clock gate, an ECO clock buffer, a lockup latch or a leaf buffer.

Fix
---

``flow/test_clock_inputs.tcl``, in the shift-mode session after the tree
(``flow/shift_hold.tcl``, before its hold repair): a test clock mux whose
tree clocks a scan port's register more than 0.25 ns from clk_core's mean
takes its test input from the net of clk_core's register tree (buffered up
to clk_core's pad, at most 7 loads, only buffers and register clock pins)
within 300 um of one of its loads whose arrival brings those registers
nearest the mean. The hold repair that follows times the moved tree.

On spares-5's tree database (placement estimates) the step moved only the
out_clk_int mux: A1 from ``clknet_1_1_2_clk_core_p2c`` (1.817 ns) to
``clknet_6_40_0_clk_core_p2c_regs`` (2.954 ns), 7 um from a load; its port
registers had been 1.048 ns early. The same reconnection made in a session
on spares-5's routed database with the sign-off's extraction (the new 7 um
branch has no extracted wire there):

====================================  ==============  ==============
spares-5, routed, slow corner         before          A1 moved
====================================  ==============  ==============
shift port skew                       1.2003 ns       0.378 ns
``u_out_reset/stage2`` from the mean  -1.200 ns       +0.038 ns
func port skew                        0.338 ns        0.338 ns
worst setup, shift                    +4.495 ns       +4.495 ns
worst hold, shift                     +0.005 ns       +0.005 ns
shift port skew, fast corner          0.485 ns        0.151 ns
====================================  ==============  ==============

A script of these sessions that exits non-zero above the limit or on a
missing input did so on spares-5 in shift, spares-2 in func, a missing file
and an empty port list, and passed spares-5 in func and release-2.

Not run: the step in a whole flow (the release run is the first), the
sign-off's clocks check on a database with the step. The step sees only
trees that reach a mux through buffers and clock gates; the falling-edge
chain heads behind the SPI and ADC muxes are not examined by it (within the
limit today). Shift hold at the fast corner on spares-5's routed database,
before its ECO rounds and on the flow's extraction times 0.88, read -0.112 ns
at 37 endpoints (bank 4's A_MEN and A_DIN, ``read_data[52]`` scan input);
it was not traced, and the ECO rounds and the sign-off's own extraction
decide it in the release run.

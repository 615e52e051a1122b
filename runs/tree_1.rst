tree-1: a clock tree built for its loads
========================================

Aim: less clock-network power and area than release-1's tree, every register
clock pin under the ECO's 0.12 ns trigger at the typical corner, hold cells
only for real misses, and every bank's A_CLK within 0.2 ns of its D4
registers. Each idea was judged at the clock-tree stage, from release-1's
placed database (``place-4580025d``), so that nothing before the tree
changed.

What release-1's tree was
-------------------------

``flow/route.mk`` set only the cluster size (8) and the buffer distance
(100 um), so the tree builder took ``sg13g2_buf_16`` for every level and
added dummy loads to balance the branches. Its log::

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

A leaf of at most 8 register clock pins within 50 um is about 40 fF of pins
and 50 to 100 um of wire; ``sg13g2_buf_16`` is far more than that needs, and
its 17 fF input is what every branch above a leaf drives. Release-1's
sign-off put 25.7 mW of the 71.7 mW workload power in the clock network.

Changes
-------

* Buffers by level (``CTS_ARGS``): ``sg13g2_buf_4`` leaves (0.12 ns at the
  slow corner into 8 pins; ``sg13g2_buf_2`` reaches 0.15 ns at 45 fF),
  ``sg13g2_buf_8`` branches, ``sg13g2_buf_16`` roots, leaf clusters of 8
  sinks within 50 um, no dummy loads.
* Clock gates moved before the tree to the centroid of their registers
  (``flow/cts.tcl``): search 481 um, dechirp 459, detector 311, lane 281.
* A leaf buffer of its own for the registers that the tree builder leaves on
  a branch net (48 nets, ``flow/post_cts.tcl``); in the first variant
  without it these pins had the tree's slowest edges (0.26 ns at the typical
  corner).
* Hold from clk_core into out_clk_int held out of the repair after the tree
  from the start, and repaired in a session with the fast corner alone
  (``flow/out_clk_hold.tcl``); release-1 first inserted delay cells for the
  false misses that the two-corner session shows there.

Variants: ``cts-37aafa50`` (the changes above), a runner-up with
``sg13g2_buf_16`` branches (no ``-tree_buf``), and a first variant without
the leaf buffers for branch-net registers. The winner's stage took 3 min 35 s
at 6 threads (the tree step 2 min 12 s), with other runs beside it.

Figures
-------

On placement parasitics, setup at the slow corner and hold at the fast
corner in sessions of their own; power with the sign-off's workload activity
and port loads at the slow corner (``make flow-clock-power``):

===========================================  ================  ================  ================
figure                                       release-1         runner-up,        cts-37aafa50
                                             cts-1c0c3a45      buf_16 branches
===========================================  ================  ================  ================
tree buffers                                 1,635 buf_16      573 buf_16,       51 buf_16,
                                                               1,101 buf_4       522 buf_8,
                                                                                 1,101 buf_4
dummy loads                                  659               none              none
clock cells, area                            85,533 um2        42,130 um2        30,765 um2
hold delay cells                             2,026             1,854             1,891
setup, slow corner                           -0.020 ns         +0.066 ns         +0.079 ns
hold, fast corner                            +0.100 ns         +0.100 ns         +0.095 ns
hold, clk_core into out_clk_int, fast alone  +0.441 ns         -                 +0.170 ns
shift-mode hold before, after repair         -0.331, +0.100    -0.356, +0.100    -0.440, +0.095
register clock pins above 0.12 ns, typical   10 (0.515 ns)     none              none (0.079 ns)
register clock pins above 0.15 ns, slow      9 (0.521 ns)      none              none (0.120 ns)
power, mW: clock                             25.08             14.02             11.09
sequential                                   17.93             17.70             17.70
combinational                                3.62              3.61              3.61
macro, pads                                  0.46, 3.53        0.46, 3.53        0.46, 3.53
===========================================  ================  ================  ================

The pads read 3.5 mW here against 23.8 mW at sign-off; the cause was not
found, and the figure is the same in every column, so the comparison holds.
The clock figure of release-1's tree stage (25.08 mW) is within 3 % of its
sign-off figure on the final database (25.70 mW).

Bank A_CLK minus the mean of its D4 registers, slow corner:

============  =====  =====  =====  =====  =====  =====  =====  =====
run           0      1      2      3      4      5      6      7
============  =====  =====  =====  =====  =====  =====  =====  =====
release-1     +.120  +.027  +.134  +.031  +.021  +.120  +.026  -.134
cts-37aafa50  +.053  -.018  +.064  -.138  -.056  +.008  -.064  +.058
============  =====  =====  =====  =====  =====  =====  =====  =====

Release-1's banks 4 and 6 read +0.021 and +0.026 ns here and +0.230 and
+0.211 ns on its final extraction, so these offsets are only a first view;
the routed trial gives the real ones.

Latency at the slow corner is 0.1 to 0.2 ns longer than release-1's in the
gated trees (search 3.776 against 3.566 ns), with less skew in each (search
0.134 against 0.190 ns, dechirp 0.169 against 0.269 ns).

Not done
--------

* Nothing after the tree stage was run in this study; clock power at
  sign-off, the routed bank offsets and the ECO's clock-pin count come from
  the trials and the release run.
* The last branch level sometimes drives leaves about 1,000 um away, whose
  inputs then see 0.44 ns at the slow corner (0.58 ns in release-1). It was
  left as it is.

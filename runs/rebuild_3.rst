rebuild-3: the flow at 12 threads, from an empty build folder
=============================================================

Run: ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, in a
clean clone of commit ``469b9d7`` with an empty build folder, started at
18:07 UTC. The commit pins the flow at 12 threads (``NUM_CORES``); every run
before it used 6. The run was started to see whether 12 threads give the same
databases as 6 and how much time they save, and it is the candidate for the
release run. The machine also ran the closure-2 experiment (6 threads, until
about 18:25 UTC) and a CI run (19:05 to 19:35 UTC) beside it.

This record was written while the first ECO round was running, because the
work had to be committed; the run goes on after it. A later run of the same
commit starts again at the first stage or ECO round whose stamp is missing.

Same databases as at 6 threads
------------------------------

ORFS logs the first 20 characters of each stage database's SHA-1. Every one
so far equals rebuild-2's, and the synthesis netlist's statistics are the same (6 threads, commit ``92754e6``):

=======================  ========================  ================  ====================
stage                    SHA-1 (first 20)          time, 12 threads  rebuild-2, 6 threads
=======================  ========================  ================  ====================
synthesis                (netlist not hashed)      2 min 14 s        1 min 47 s
floorplan                ``7f47f48dfebac1c49de6``  10 s              23 s (stage)
global placement         ``0799f8da8716265b55e5``  8 min 28 s        6 min 29 s
resize                   ``3dd07a082b489bd3f559``  40 s              1 min 27 s (both)
detailed placement       ``8d97e30934043a26a59a``  1 min 15 s
clock tree and repair    ``544887245ff9ae8c34cf``  2 min 54 s        2 min 14 s
global route and repair  ``fd3f0a21c7dad97caf09``  12 min 13 s       11 min 21 s
detailed route           ``c794d986acfb70c15fce``  71 min 37 s       111 min 11 s
=======================  ========================  ================  ====================

The global route's repair gave the same figures as rebuild-2 (setup -0.677 ns
before and +0.009 ns after, 200 buffers in 162 nets, 69 hold buffers, 153
jumpers on 125 nets, 83 diodes, 0 overflow), and the detailed route the same
3,737,553 um of wire and 454,016 vias. The first ECO round's measure lists 229
long nets, as in rebuild-1 and rebuild-2::

   eco: 229 drivers of long nets above 240 fF or 1.9 ns at the slow corner

The detailed route, the stage that most threads serve, took 64 % of its time
at 6 threads (4,297 s against 6,671 s, 833 % of one core against about
500 %); the stages up to global route did not gain, and global placement was
slower, which the experiment beside it may explain. So the thread count
changes the run time and not the result, as far as the databases above show.

Not yet run
-----------

At the time of this record the three ECO rounds, the final stage, the
sign-off command, the project's own checks and ``make handoff`` had not run
in rebuild-3. The run was stopped in its first ECO round and later resumed
from its stamps in the same clone and build folder; that continuation, to
the sign-off and the hand-off views, is the release run (run record
release-1).

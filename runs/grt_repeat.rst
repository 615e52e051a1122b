grt-repeat: what in the global route's database changes from run to run
=======================================================================

A clean-checkout ``make signoff`` of release 1.0's commit on another machine
of the same kind gave every stage database release-1's SHA-1 but the global
route's: ``5_1_grt.odb`` was ``932f1066f4a18be0f071`` against release-1's
``fd3f0a21c7dad97caf09``, although the stage's repair figures and the routed
database that follows were equal. This run looks for the cause.

Runs
----

In a clean worktree of commit ``8fd1cd6`` at another path
(``/var/cache/duckweed/s20/grtpath``), with release-1's stages up to
placement copied in:

1. ``make cts`` then ``make global_route`` with an empty ``HOME`` and a bare
   environment (``env -i``, as CI runs), 6 threads. ``cts.odb`` came out with
   release-1's SHA-1 (``b2be065e82b6``). ``5_1_grt.odb``:
   ``932f1066f4a18be0f071``, the other machine's value exactly, in 14 min
   20 s.
2. ``make global_route`` again in the same folder from the same
   ``cts.odb``, with the usual ``HOME``, 6 threads: ``94a4d28fe62bbba76c64``,
   a third value, in 12 min 53 s.

Rebuild-2 had given release-1's value at 6 threads from another folder, so
neither the thread count nor the folder sets it.

Comparison
----------

A short OpenROAD Python script (not kept) wrote out, in stored order, every
instance with its master, place and status, every net with its pins, its
global-route guides and its rule, the congestion markers and the block's
properties. For all three databases the listings are byte for byte equal.

The files themselves differ. Run 1's has release-1's size (67,800,845 bytes)
and differs in 602 bytes, in records 131 bytes apart where two ids are
swapped. Reading each instance pin's preferred access points shows where:
the 83 antenna diodes (``sg13g2_antennanp``, added by ``repair_antennas`` in
``flow/global_route_repair.tcl``) each have two access points on their A
pin, at (0.48, 0.84) and (0.48, 1.26) um, and their database ids (4614 and
4622) are swapped between the two runs, 45 diodes one way and 38 the other.
Run 2's file is 20 bytes longer: one list of access-point ids has 1,275
entries instead of 1,274, so one master pin got one more access point, while
its instance pins read as release-1's.

So what differs is the pin-access data (the access points stored on master
and instance pins), which the global-route step computes with several
threads in ``pin_access`` and again in each incremental reroute; the order
in which the threads number equal access points, and in one run the count on
one master pin, varies from run to run. Nothing depends on the machine or
the folder as such. The detailed router computes pin access again for its
own use, which is why the routed databases that follow are equal.

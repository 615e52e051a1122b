ties-1: the two spare tie nets that extract only in part
========================================================

Runs: OpenROAD 26Q2 sessions on copies of spares-5's routed database
(``routed.odb``, commit ``37998df``) and spares-2's final database
(``6_final.odb``, commits ``8d6eb89`` and ``3eda10f``), and a placement
check on release-2's global placement; the flow step and the placement
change that came out of them are in the commit that adds this record.

The two nets
------------

``spare_28_low_2`` and ``spare_45_low_2`` are the only partially annotated
nets in OpenROAD's extraction with the platform's rules
(``extract_parasitics``, ``write_spef``, ``read_spef``,
``report_parasitic_annotation``) of both databases. Each joins a tielo cell
to nine inputs: an OAI21's and an AOI21's three, two of a NOR3's. The tie
cell stood 26 um above its gates, joined by one Metal2 run.

The database holds the net as a list of paths, as the router wrote it
(``spare_45_low_2``, spares-5, read with ``odb::dbWireDecoder``): the first
path is the run from (710.40, 1143.66) up to the tie pin at
(710.40, 1167.18). Its lower end is a junction of four Metal2 sections
(to the left and right along y = 1143.66, down to y = 1139.46, and the run
itself) and a Via1 to an OAI21 pin. ``spare_28_low_2`` is the same: its
first path is the run from the junction at (1416.00, 2144.94), where four
Metal2 sections and a Via1 meet, up to the tie. The extraction's resistor
list of ``spare_45_low_2`` has the tie pin and one node joined by 30.4 ohm
(the run and its via) and that node in no other resistor; the other eleven
resistors join the eight gate pins among themselves. So the run's lower end
is not joined to the junction it starts at, though the shapes overlap. In
``spare_45_low_1``, which extracts whole, the tie's run also starts a path at
a junction, of three sections and a Via1, and is not the net's first path.

The same shapes recorded in another order (a scratch session that
re-encodes the net's paths with ``odb::dbWireEncoder`` and extracts the
whole chip again; that scratch encoder kept only the paths up to the net's
first patch rectangle, which the flow's step below keeps):

==========================================  ================  ================
order of the paths                          spare_28_low_2    spare_45_low_2
==========================================  ================  ================
as routed, encoded again                    partial           partial
first path moved to the end                 whole             whole
first path reversed, still first            partial           partial
first two paths swapped                     partial           whole
==========================================  ================  ================

The cause is therefore the order in which the net's paths are recorded,
where the first path starts at a junction away from any pin, and not the
shapes: OpenROAD's wire ordering before extraction, which the sign-off's
extraction shares, then leaves that path's far end unjoined. Why one order
fails and another does not was not traced in OpenROAD's source.

Fix
---

``flow/wire_order.tcl`` runs in the final stage, on the routed database
after the bond-pad nets and before the final report, in three sessions:
extraction and the list of partially annotated nets; each listed net's
paths recorded again with the first one moved to the end (points, vias,
the router's patch rectangles and terminals alike; no shape is added,
moved or removed); extraction again, which stops the flow with FLW-0102 if
any net is still partial.

==================================================  ==========================
session                                             result
==================================================  ==========================
spares-5 ``routed.odb``: list, reorder, check       2 listed, 2 recorded again,
                                                    0 partial after
the two databases' DEF, before and after            only the 2 nets' entries
                                                    differ, each with the same
                                                    set of routing statements
                                                    (22 and 25)
spares-2 ``6_final.odb``: list, reorder, check      2 listed, 2 recorded again,
                                                    0 partial after
check alone on spares-5's ``routed.odb``            FLW-0102, 2 nets partial,
                                                    exit status 1
==================================================  ==========================

The tie cells are also placed beside the gates that they hold
(``flow/spare_cells.tcl``): each one follows, in its group's rows, the gate
with its middle load, where before the five tie cells came last. On
release-2's global placement with the 65 groups, measured from each tie
cell to each of its 2,600 loads (cell origins, Manhattan):

===================  =======================  =======================
tie to load          tie cells last (before)  beside their loads
===================  =======================  =======================
as placed, mean      25.30 um                 5.18 um
as placed, worst     36.3 um                  23.0 um
legalized, mean      28.94 um                 9.01 um
legalized, worst     52.9 um                  39.3 um
===================  =======================  =======================

"Legalized" is one ``detailed_placement`` of the whole chip in the same
session. The shorter tie nets take fewer Metal2 runs across the group, but
they do not rule out a path order that extracts in part; the final stage's
check does.

Sign-off
--------

``signoff run signoff/duckweed_chip.toml --only parasitics`` on spares-2's
final database after the step (the rest of spares-2's files as they were):
``PASS parasitics 3 of 3 items passed, 209 s``. On the same database before
the step the check failed on the 2 nets (run record spares-2).

Not run here: the placement change through a routed database, and the
flow's final stage as one make target (its three sessions were run by hand
with the same environment). Both ran in release-3's first attempt: its
routed database, before any reordering, extracted with no partially
annotated net, its final stage's step listed none, and the sign-off's
parasitics check passed (run record release-3).

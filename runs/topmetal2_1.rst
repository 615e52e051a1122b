Run topmetal2-1: TopMetal2 space beside wide lines
===================================================

The kit's recommended rule TM2.bR (design rules, section 5.25 TopMetal2):
TopMetal2 lines at least 5.0 um apart where one of them is wider than 5.0 um
and they run side by side for more than 50.0 um; not checked within IND
regions. This run judged the rule with the kit's TopMetal2 table and with the
project's deck ``signoff/decks/topmetal2_space.drc`` on the case layouts of
``tests/cases/topmetal2_space.txt``, and with the project's deck on the
supply wires (pdngen's special wires) of three floorplan databases, written
out by ``scripts/topmetal2_boxes.py``. Scripts at commit ``5b03c37``;
KLayout 0.30.8, the kit's ``run_drc.py``.

Commands:

.. code-block:: sh

   make topmetal2-cases
   scripts/topmetal2_drc.py --deck kit --case tests/cases/topmetal2_space.txt --run-dir DIR
   openroad -python -exit scripts/topmetal2_boxes.py FLOORPLAN.odb BOXES.txt
   scripts/topmetal2_drc.py --case BOXES.txt --run-dir DIR

Case layouts
------------

Markers of TM2.bR on each case:

==============  ==========================================  ========  ==========  ===========
case            layout (TopMetal2)                          expected  kit table   project deck
==============  ==========================================  ========  ==========  ===========
ring_4um        two 10 um lines, 4 um apart, 200 um         markers   0           1
ring_5um        the same, 5 um apart                        clean     0           0
short_run       6 um strap 4 um from a 10 um line, 40 um    clean     0           0
long_run        the same over 60 um                         markers   0           1
narrow          two 4 um lines, 3 um apart                  clean     0           0
wide_narrow     6 um strap 4 um from a 3 um line, 100 um    markers   1           1
width_5um       two lines of 5.0 um, 4 um apart             clean     0           0
ring_4p9um      two 10 um lines, 4.9 um apart               markers   0           1
==============  ==========================================  ========  ==========  ===========

The kit's table ends ``TOPMETAL2 DRC CASES FAIL`` (three of the four cases that
must give markers give none); the project's deck ends ``TOPMETAL2 DRC CASES
PASS``. The kit's deck holds the rule as a separation of TopMetal2 from its
own part wider than 5.0 um (``sep`` of the layer with its opened copy), and
KLayout reports no pair between two lines that are both in the opened copy,
so it finds a wide line only beside a narrow one. The sign-off's DRC check
runs the kit's deck, and found no TM2.bR marker in any recorded sign-off.

Floorplans
----------

================================  ================  ========  ==============================================
floorplan                         core (um)         markers   where (x, y of each pair's middle, um)
================================  ================  ========  ==============================================
``70c1bbd`` (release-7's flow)    2,056.32          3         (1,408.32, 363.78), (1,408.32, 2,456.10): the
                                                              gaps of the two rings, 4 um; (1,408.32,
                                                              2,441.84): the topmost 6 um strap, 4.52 um
                                                              from the inner ring
``86a5d1f`` (release 1.1)         2,037.60          2         (1,398.96, 363.78), (1,398.96, 2,437.20): the
                                                              gaps of the two rings
``5b03c37`` (this change)         2,056.32          0         rings 6 um apart and 8 um off the core; the
                                                              topmost strap 6.52 um from the inner ring
================================  ================  ========  ==============================================

The power grid is built at the floorplan and no later stage changes it, so
the markers of ``70c1bbd`` are those of release-7's and metal-7's final
layouts, and the ring gaps of ``86a5d1f`` those of release 1.1's; the final
GDS of those runs was not checked here, since none is on this machine. Every
layout before ``5b03c37`` has the rings 4 um apart. Each floorplan was built
by ``make floorplan`` in a clean clone at its commit; the supply wires are
the database's own, so the pad cells' and bond pads' TopMetal2, which only
the streamed GDS holds, are not in these three checks. The sign-off's own
deck judges the whole GDS.

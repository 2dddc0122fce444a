.. ------------------------------------------------------------------
.. 2026-12-26_decap_trial.rst    Decap cells in the release 1.0 layout
.. ------------------------------------------------------------------

Decap cells in the free sites of the release 1.0 layout
=======================================================

1. Trial
--------

The detailed route stage fills the free sites with fill cells only, because the kit's
decap cells were taken to break rule M1.b. No run stood behind that. The trial puts
the kit's decap cells into the free sites of release 1.0's final database, after
routing, and runs the kit's DRC deck on that layout and on the unchanged layout.

``make decap-trial`` (``scripts/decap.mk``) runs it. ``scripts/decap_trial.tcl`` reads
the final database with the flow's views, takes the fill cells out, and places
``sg13g2_decap_8`` and ``sg13g2_decap_4`` with ``sg13g2_fill_2`` and ``sg13g2_fill_1``
behind them in one ``filler_placement``. Decaps alone stopped on the first gap that
they cannot fill exactly:

.. code-block:: text

   [ERROR DPL-0002] Could not fill gap of 12 sites (5.76x3.78 um) at (875.52, 362.88) um
   between _41714_ and u_link_d.tx_memory\[24\]_reg_22611

The placer fills each gap from the widest master down, so fill_4 and fill_8 stay out
of the list to leave every gap of four sites or more to decaps. The same 573,871
sites are filled in both layouts.

.. code-block:: text

   [INFO DPL-0001] Placed 139152 filler instances.
   sg13g2_decap_8     55559
   sg13g2_decap_4     17999
   sg13g2_fill_2      47368
   sg13g2_fill_1      18226

Decaps take 460,909 of the 573,871 free sites (80%), about 0.84 mm2. Both DEF files
are streamed with ``flow/gds.py`` and the flow's LEF and GDS lists, without seal ring
and metal fill (805,871 and 804,848 instances of 103 cells).

2. DRC runs
-----------

A decap cell draws Activ, GatPoly, pSD, NWell, Cont and Metal1. Two runs of the kit's
``run_drc.py`` cover these layers.

* Whole die, deep mode, tables ``metal1 cont activ gatpoly nwell psd latchup`` (29
  rules of the main deck), one process with one thread for each layout. The control
  took 35 minutes and the decap layout 63 minutes.
* Five core windows of 200 um x 200 um, each cut with ``strmclip`` with a 20 um
  border from both layouts, flat mode, the whole main deck and its extra rule set
  (``sg13g2_maximal.drc``) without density, 2 to 4 minutes a window and layout. Only
  items wholly inside the window are counted, because the cut leaves broken shapes
  along the clip's edge. The extra rule set holds M1.c, M1.c1, M1.d and the remaining
  Cont, Activ, GatPoly, NWell, pSD and latch-up rules.

The windows hold 7,958 of the 73,558 decaps and 5,003 logic cells. Four have the most
decaps and one (400, 600) the most logic cells.

The whole-die runs were started by hand with the make rule's command at one thread
(the rule's default is two), and their results were moved into the rule's folders.
The layouts, the windows and the counts ran from the make rules.

3. Results
----------

The whole-die runs ended as follows, control first.

.. code-block:: text

   KLayout DRC run for tables 'metal1 cont activ gatpoly nwell psd latchup' completed in 2094.66 seconds
   KLayout DRC Check Passed: No DRC violations detected in the layout.
   KLayout DRC run for tables 'metal1 cont activ gatpoly nwell psd latchup' completed in 3762.33 seconds
   KLayout DRC Check Passed: No DRC violations detected in the layout.

The table below gives the items of each whole-die rule, as ``make decap-trial``
printed them.

.. code-block:: text

   rule            control  decap        rule            control  decap
   Act.a                 0      0        Gat.g                 0      0
   Act.b                 0      0        LU.b                  0      0
   Cnt.a                 0      0        M1.a                  0      0
   Cnt.b                 0      0        M1.b                  0      0
   Cnt.c                 0      0        M1.e                  0      0
   Cnt.c.SRAM            0      0        M1.f                  0      0
   Cnt.c.digibnd         0      0        M1.g                  0      0
   Cnt.d                 0      0        M1.i                  0      0
   Cnt.e                 0      0        NW.b                  0      0
   Cnt.g1                0      0        NW.b1                 0      0
   Cnt.g2                0      0        NW.f1                 0      0
   Gat.a                 0      0        NW.f1.digibnd         0      0
   Gat.a1                0      0        pSD.c1                0      0
   Gat.a2                0      0
   Gat.b                 0      0
   Gat.d                 0      0

In the windows no rule of the whole deck has an item inside the window, with or
without decaps (862 rules). The items on the clip border are listed below per window.

.. code-block:: text

   window (um)              decaps   logic   border items    inside
                                              control decap   control decap
   1200 2000 1400 2200       2,183     378    1,719   2,347     0      0
   400 400 600 600           2,140     657    2,221   3,361     0      0
   1200 1200 1400 1400       1,328   1,462    2,032   2,527     0      0
   2000 1400 2200 1600       1,095     960    1,799   2,008     0      0
   400 600 600 800           1,212   1,546    2,049   2,359     0      0

So the decap cells are clean where they stand after routing, on the whole die for the
29 main-deck rules of their layers and in the five windows for the whole deck.

4. Rule M1.b
------------

The deck's M1.b is a space check of 0.18 um on drawn Metal1 (``metal1_drw.space``,
Euclidean), which covers notches. In the kit's layout a decap's Metal1 keeps 0.21 um
(decap_4) and more than 0.30 um (decap_8) to itself, and stays 0.13 um (decap_4) and
0.155 um (decap_8) inside the cell edge, apart from the rails. The router's Metal1 in
this layout is Via1 landing only: all 239,201 Metal1 entries of the DEF's signal
routes are Via1, with no Metal1 wire or patch.

Every Metal1 space under 0.30 um in the five windows was sorted by what lies on each
side. The closest one between a decap's own Metal1 and another cell's was 0.255 um
(an and2_1 beside a decap_4 at 544.7, 584.8 um). No space under 0.30 um had a decap's
Metal1 on one side and router Metal1 alone on the other.

The deck does flag M1.b at a decap. A Metal1 bar of 0.23 um x 0.30 um drawn 0.10 um
from a decap_8's VDD and VSS Metal1, in a 40 um clip, gave two M1.b items and one M1.d
item inside the clip with the window run's options.

No cause for the statement in the route stage was found in this layout. Placing the
decaps before detailed route, as the fill is placed now, is therefore not needed to
avoid M1.b here. Note that the antenna rounds of the route and ECO stages take the
fill out and put it back after routing, so decaps in its place would stand after
routing in the same way as in this trial.

5. Not checked
--------------

* The extra rule set, with M1.c, M1.c1, M1.d and the other rules of these layers
  outside the main tables, ran in the five windows only (0.2 mm2, 11% of the decaps).
* The other main tables (Metal2 and up, vias, ContBar, ThickGateOx, pin, forbidden,
  offgrid, angle) did not run on the decap layout.
* Density was not run. Decaps add Activ, GatPoly and Metal1, and metal fill was not
  redrawn over them.
* Seal ring, LVS, antenna, timing, power and IR drop with decaps were not checked.
* The whole-die runs were in deep mode, which reports an item in a cell once for
  all its placements. The windows ran flat.
* The bar case of section 4 and the spacing sort were made by hand with KLayout
  scripts that are not in the repository. ``make decap-trial`` has no bad case of its
  own.

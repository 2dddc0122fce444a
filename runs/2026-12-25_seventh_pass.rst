.. ------------------------------------------------------------------
.. 2026-12-25_seventh_pass.rst    Sixth pass DRC, seventh pass, ECO stage
.. ------------------------------------------------------------------

Sixth pass DRC, seventh pass and the ECO stage
==============================================

1. DRC of the sixth pass
------------------------

The whole sign-off run of the sixth pass (flow of commit 68af354) was stopped with its DRC
still running, so DRC was run again on its own on the same sealed, filled GDS
(``signoff run --only drc``, 4 jobs). It passed after 8,546 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8546 s
         note: not counted: 868 markers inside black boxes, where a bond pad meets its
               I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The density, front-end, back-end, well and extra decks reported no marker outside the
kit's own cells. The routing check was run again on the same layout with signoff 1.6d: its
top_layer item still counts the 50 signal ports' bond pad openings on TopMetal2, so the
'tool:' row stays.

2. Causes of the sixth pass's timing misses
-------------------------------------------

Each was read from sign-off's worst paths (timing/MODE/CORNER/setup.rpt and hold.rpt).

* Hold, -0.854 ns at slow in every mode: the head registers of queue A are clocked through
  a functional clock gate (sg13g2_slgcp_1, drive 1) that drove a 208 fF routed net to the
  root of its tree, with 1.23 ns of slew, so the registers were clocked about 1 ns late.
  Only the eight group gates had a buffer at their output.
* Setup, -2.793 ns at slow: the path from the descriptor BIST enable to two functional
  clock gate enables runs through drive-1 cells on wires of 200 to 300 fF. The global-route
  stage had repaired on placement parasitics and read -0.716 ns.
* ULPI output hold, -0.152 ns at fast: the forwarded clock's branch to its pad and the data's
  last stage changed by up to 0.19 ns between the hold stage and the routed layout; the
  same outputs had over 2 ns of setup at slow.

To size the gap between estimate and extraction, 3,959 nets of 5 fF or more were sampled
(every eighth) and their wire capacitance in sign-off's slow parasitics compared with
OpenROAD's estimate on the same placement:

.. code-block:: text

   extracted / placement estimate, all sampled nets        1.29
   extracted / global-route estimate, all sampled nets     1.11
   extracted / global-route estimate, 354 nets of 60 fF+   1.27 (median 1.18, 90th percentile 1.73)

Sign-off's slow parasitics carry the rules' nominal capacitance times 1.12, and its
extraction counts 20 ohm a cut on Via1 to Via4, where the platform's estimate counts 2.

3. Changes (commits b7acf1d, 3554890)
-------------------------------------

* ``cts.tcl``: every clock gate gets a buffer at its output before the tree is built, a
  buf_16 for each of the 8 group gates and a buf_8 for each of the 348 functional gates.
  The functional gates' registers spread over a half perimeter of 170 um at the median and
  1,149 um at the 90th percentile.
* ``grt.tcl``: repair_design and repair_timing run on global-route parasitics with
  incremental routing, on the platform's estimate with the capacitance times 1.3 and 20 ohm
  a cut on Via1 to Via4, with 0.15 ns of setup margin.
* ``hold.tcl``: outputs to the forwarded ULPI clocks are repaired with 0.25 ns more hold
  margin (a raised hold uncertainty in the session only).
* ``route.tcl``: a third antenna round.

4. Seventh pass, tree to detailed route
---------------------------------------

The seventh pass ran from the clock tree stage on the sixth pass's placement (THREADS = 8).

.. code-block:: text

   tree (4_1_cts)          23:22   setup -0.195  hold +0.029  (placement parasitics)
   hold stages (4_cts)     23:35   every mode and corner +0.007 or better
   global route (5_1_grt)  23:43   no overflow; calibrated estimate:
                                   before repair  setup -2.649  hold -0.216  tns -417.664
                                   after repair   setup -0.619  hold +0.049  tns -6.439
   detailed route          00:30   no violation
   antenna rounds          01:00   11 nets, then 1, then 1

The setup figures after repair at global route are ULPI inputs at the fast corner, where a
session with two corners gives the forwarded clock the slow corner's latency; the worst
core_clk path read -0.134 ns. The net left after the antenna rounds is again
``u_device_b.packet_count[5]``: a 590 um run on Metal2 up the core's east edge from its
register to ``scan_out_mux_6``, ratio 518.52 against 200, with three diodes beside the mux
input.

5. ECO stage
------------

A trial of the earlier ECO script on the sixth pass's routed database kept the wires of the
nets it had not changed. The detailed router stopped on reading some of those wires back
(DRT-1010, non-orthogonal wire, 45 nets, all with an explicitly extended point). With those
nets' wires taken off too, the router took up every net again and stood at 221,617
violations a third of the way into its first iteration, against about 5,000 in a route from
scratch, so that trial was stopped. The stage (``flow/eco.tcl``, commits a06e205 and
cb4a00c) therefore:

* extracts the routed database with the kit's OpenRCX rules and sign-off's cut
  resistances, and reads the result at slow (times 1.12) and fast (times 0.88);
* gives the hold stages' delay cells back their delay cell master and keeps them from any
  resizing (see section 6 for the four that the global-route stage had made buf_1);
* repairs slew, capacitance, setup (margin 0.05 ns) and hold with the ULPI input cone left
  alone and the routed cells locked;
* routes the whole design again from a new global route, with the antenna rounds.

On the sixth pass's database its repair took the extracted figures from -2.963 ns setup
and -0.896 ns hold to -0.399 ns (a ULPI input at fast, as above) and +0.050 ns, with 313
cells resized, 205 buffers and 281 hold buffers.

The stage then ran on the seventh pass's routed database (THREADS = 8, 02:01 to 03:16):

.. code-block:: text

   extracted, before repair   setup -0.407  hold -0.080  tns -3.403
                              (setup: ULPI b inputs at fast; no core_clk path misses)
   repair                     99 resized, 132 buffers, 2 upsized for setup, 95 hold buffers,
                              4 delay cells given back their master
   new route                  no violation; antenna nets 140, 5, 1, then none
   extracted, after route     setup -1.141  hold -0.003  tns -26.579

Hold was mended and no antenna net was left, but setup at slow fell to -1.141 ns, from
``head_valid[1]_reg`` to ``u_merger.uses[30]_reg``. On that path two buffers that the
stage's repair_design inserted (``fanout29893`` and ``load_slew29817``, both buf_1) drive
208 fF and 202 fF after the new route. The repair had no parasitics for the nets that it
changed but wire load models (three EST-0027 warnings), so it sized them for short wires.
The stage is therefore kept out of the flow to the final database (commit 0222c01): ``make
eco`` runs it on its own, and ``make final`` reads the detailed route as before. Its layout
was not streamed out or signed off.

6. Seventh pass, signed off
---------------------------

Seal ring, stream-out and metal fill followed the detailed route (GDS at 01:23), and a whole
sign-off run with ``--record`` (7 jobs, 01:28 to 03:34) wrote the figures in
runs/signoff.csv. Its verdict is SIGNOFF FAIL: rtl and slack failed, and record failed on a
pending row that had nothing left under it. Read from its log:

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv (6 of 6), crossings (24 of 24),
         grid (11 of 11), macros (11 of 11), parasitics, corners (18 of 18), lvs (25 of 25),
         exceptions, clocks (35 of 35), constrained (33 of 33), sdc (40 of 40)
   PASS  drc          3 of 3 items passed, 7624 s (868 markers inside the kit's pad cells
                      where a bond pad meets its I/O cell, not counted)
   FAIL  slack       59 of 73 items passed; no setup item fails
     output_hold/func/slow      -0.44061 ns, u_link_d.drive_request_reg to ulpi_d_data[4], 8 of 28
     output_hold/func/fast      -0.32419 ns, 9 of 28
     hold/func/fast             -0.031135 ns, complete[6]_reg to complete_hold[6]_reg, 4 endpoints
     hold/shift/fast            -0.07897 ns at SCD pins, 44 endpoints (typical -0.055, slow -0.048)
     output_setup/capture/slow  -0.11485 ns, u_link_b.nxt_q_reg to ulpi_b_stp, 1 of 22
   OPEN  electrical  25 of 37 items passed: only capacitance, the 24 ULPI data pads at 10.29 pF
                     and two descriptor SRAM outputs at 73.3 fF against 64 fF (slow)
   OPEN  antenna      u_device_b.packet_count[5] on Metal2 at scan_out_mux_6/A1, ratio 518.52
   OPEN  routing      5 of 6: top_layer counts the 50 bond pad openings (the 'tool:' row)
   FAIL  rtl          4 of 6 items passed: 1,029 of 11,906 registers differ, 842 unpaired
   OPEN  gatesim     20 of 22 (the workload run, for R5); bench, coverage, mutants, power,
                     ir and goals as before, for R5

Against the sixth pass, setup went from -2.793 ns to met, hold inside the core from -0.854
to -0.031 ns, and the 80 pins over the slow slew limit and the nine SRAM address inputs over
their typical slew are gone. Two misses are new:

* The ULPI d output hold went from -0.152 to -0.441 ns. The global-route stage's setup
  repair, in a session with two corners where the forwarded clocks take the slow latency at
  the fast corner, made four of the hold stages' delay cells on those paths buf_1 and sized
  up the register and buffers after them. The ECO stage gives such cells back their master;
  the global-route stage does not yet keep them from resizing.
* The register check failed where the sixth pass's passed. The synthesized netlist is the
  same; equiv proves the final netlist equal to it, register by register with clocks and
  resets, and gatesim passes 20 of 22 items on it as before. The unpaired registers carry
  the same names on both sides (``u_link_d.bus_state[0]`` is listed as having no partner in
  the RTL and in the final netlist alike). Run alone again on the sixth pass's final netlist
  (``signoff run --only rtl``, 950 s), the check passed as before, with 38 of 37,554 points
  resting on random cycles, so its verdict repeats. Between the two final netlists lie the
  seventh pass's tree (a buf_8 at each of the 348 functional clock gates) and its repairs.
  The cause is not found; the item stands in signoff/pending.

The project's own checks on its final netlist and layout (cores 0 to 4):

.. code-block:: text

   SCAN PASS     8 chains, 11,064 scan flops
   MBIST PASS    all ten SRAMs over SPI
   XCHECK PASS   400 samples
   shift IR      VDD 0.502 %, VSS 0.420 % at 1.25 times the shift load (limit 2 %)
   PHYSICAL REPORT FAIL, 9 failing
     PASS shift groups 24.8 / 25.8 / 26.4 / 23.0 %, chain stitching, groups by clock gate
     PASS hold buffer share 3.40 % (2,872 buffers)
     FAIL utilization 65.5 % against 57.5 %
     FAIL core_clk 0.564 ns and usb_clk 0.569 ns from their means (every mode), against 0.3
     PASS capture arrivals, slow core 3.533 / usb 3.650 / spi 3.575 ns

7. Open, in order
-----------------

Commit b09e65f made the first two changes below, and the eighth pass was started with them
from the hold stages on the seventh pass's tree. With 0.1 ns more hold margin the shift
stage at fast found 4,831 endpoints short and inserted 5,056 hold buffers (1,509 in the
seventh pass), and the capture stage at fast 1,041 (182), on scan paths whose slack lay
between 0 and 0.15 ns, against 2,872 hold buffers in the whole of the seventh pass's final
layout. That pass was stopped at global route and the margin taken back in the next commit;
the pass was started again from the global route with the delay-cell change
alone, and had not reached detailed routing when this record was written.

* Global route: keep the hold stages' delay cells from resizing (b09e65f, as the ECO stage
  does), and time the ULPI ports in one-corner sessions there, so that the repair does not
  answer the two-corner artefact.
* Hold after routing: the seventh pass lost up to 0.086 ns from placement to sign-off
  (shift at fast -0.079 ns at 44 SCD pins, func at fast -0.031 ns). A margin on every
  endpoint costs too many buffers; delay cells at the endpoints that miss on extracted
  parasitics, as the ECO stage's hold repair does in func mode, are the next step, for the
  test modes as well.
* ECO stage: give the nets that its repair changes parasitics from the calibrated placement
  estimate before the extracted ones are read, so that new buffers are sized for their
  wires; then judge it again on its extracted result before it joins the flow.
* The antenna net: a long Metal2 run on the core's edge that diodes do not cure; the ECO
  stage's new route left none.
* Utilization and per-domain skew, the register check, the capture output, the ULPI pads'
  capacitance and the R5 bar (see signoff/pending).

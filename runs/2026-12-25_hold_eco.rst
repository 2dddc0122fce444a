.. ------------------------------------------------------------------
.. 2026-12-25_hold_eco.rst    Hold ECO on the routed layout, register check
.. ------------------------------------------------------------------

Hold ECO on the routed layout, and the register check
======================================================

1. Why an ECO stage
-------------------

The seventh pass (flow of commit 3554890) was signed off with hold missed after routing
in every mode, though the hold stages had read +0.007 ns or better on placement
parasitics: -0.031 ns at fast in func, mbist and capture (4 endpoints), -0.079 ns at the
shift scan inputs (44 endpoints), and -0.441 ns at the ULPI d outputs, where the
global-route repair had made four hold delay cells buf_1. A blanket 0.1 ns of extra
margin in the hold stages had given 5,056 shift hold buffers against 1,509, and was taken
back (commit 6d42a77).

The first ECO stage (commit 0222c01, runs/2026-12-25_seventh_pass.rst section 5) repaired
design rules, setup and hold on the extracted layout and routed the whole design again
from a new global route. It mended hold but lost 1.1 ns of setup: its repair_design
buffers were sized on nets without parasitics (EST-0027), and a route that kept the
unchanged wires had stopped on DRT-1010.

2. The stage as written (commit 7fa36ac)
----------------------------------------

* ``eco_extract.tcl``: the routed database is extracted with the kit's OpenRCX rules and
  sign-off's resistance per cut; the slow and fast copies of the parasitics carry the
  capacitance times 1.12 and 0.88, as sign-off's do.
* ``eco_hold.tcl``, one session a mode and corner (shift fast, shift slow, capture fast,
  mbist fast, func fast, func slow), each on the previous session's database: the fill
  cells come out, the placement estimate is made and the extracted parasitics read over
  it, so that only nets that the repair changes are estimated. ``repair_timing -hold``
  runs first, which keeps the mode's setup; the delay cells of ``hold_cells.tcl`` then go
  in front of the endpoints that it leaves (scan inputs behind the ULPI input cone, and
  ports). Every routed cell is locked while the new cells are legalized, so no routed
  cell moves or changes master. Each session writes the names of the nets whose pins it
  changed.
* ``eco_route.tcl``: the global router is opened incrementally on the guides that the
  routed database keeps, one pin of each changed net is connected again so that the
  router takes those nets up, and the detailed router routes them with every other wire
  in place, followed by the antenna rounds of the routing stage.

The estimate had first stopped repair with EST-0104 (inconsistent parasitics state),
because the fill cells were taken out after the estimate; they now come out before it.

3. Trial on the seventh pass's routed layout
--------------------------------------------

Own extraction, worst hold slack in each session, before and after; new cells:

.. code-block:: text

   session        before    after    new cells                       nets changed
   shift fast     -0.100   +0.021    176 (179 endpoints short)       352
   shift slow     +0.114   +0.114      0                               0
   capture fast   -0.080   +0.051    104 (111 endpoints short)       218
   mbist fast     -0.351   +0.030      3 delay cells (ULPI d outputs)   5
   func fast      +0.030   +0.030      0                               0
   func slow      +0.137   +0.137      0                               0

Against the routed database: 288 sg13g2_dlygate4sd3_1 and 4 antenna diodes added, no
routed cell moved, resized or removed, 570 nets changed. The detailed router took
1,168, 394, 371, 8 and 0 violations in five iterations (about 12 minutes at 8 threads);
one antenna round took 3 nets to 0. Extraction, the six sessions (at 2 threads) and the route took about half an hour.

``signoff run --only slack,electrical,antenna,clocks`` on the ECO's final database:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 114 s
         fail pending/*: nothing fails under the pending row naxos_umb:antenna: remove the row
   FAIL  slack        71 of 75 items passed, 479 s
         fail output_setup/capture/slow_1p08V_125C: -0.72973 ns (at least 0),
              u_link_d.drive_request_reg/Q to ulpi_d_data[0]; 9 of 22 endpoints miss, by 5.748 ns in all
         fail pending/setup/*: nothing fails under the pending row naxos_umb:slack:setup/*: remove the row
         fail pending/hold/*: nothing fails under the pending row naxos_umb:slack:hold/*: remove the row
         fail pending/output_hold/*: nothing fails under the pending row naxos_umb:slack:output_hold/*: remove the row
   PASS  clocks       35 of 35 items passed, 885 s
   figures: period_ns=8.695 setup_slack_ns=-0.72973 hold_slack_ns=0.046189

So hold is met in every mode and corner, outputs included, and the antenna net is gone;
the electrical items were those of the seventh pass (the ULPI data pads' capacitance).
One miss grew: capture output setup at slow, from -0.115 ns (ulpi_b_stp, 1 endpoint) to
-0.730 ns (ulpi_d_data, 9 endpoints).

4. Capture output setup against the forwarded-clock hold
--------------------------------------------------------

The worst path, read from timing/capture/slow_1p08V_125C/setup.rpt:

.. code-block:: text

   u_link_d.drive_request_reg/CLK   3.859   clock arrival, core_clk pin to the flop in capture
   .../Q, inv_4                     4.320
   hold_delay_mbist_fast_0_3        4.423   buf_1 since the seventh pass's global-route repair
   hold_delay_mbist_fast_1_6        4.516   buf_1, likewise
   hold_delay_eco_mbist_fast_0_1    5.122   delay cell, 0.606 ns
   hold_delay_eco_mbist_fast_1_2    5.764   delay cell, 0.642 ns
   nor2_2, buf_8                    6.740
   u_pad_ulpi_d_data0 (10.29 pF)   11.430   required 10.700 (20 ns, 9 ns output budget, 0.3 ns)

In func and mbist the same output enable is timed against the forwarded ulpi_d_clk,
whose tree shares the flop's; in capture it is timed against the core_clk pin, with the
flop's 3.86 ns clock arrival in the path. The mbist fast session took the worst hold
slack from -0.351 to +0.030 ns (about 0.38 ns) with the two delay cells on this path,
which add 1.25 ns at slow. Without them the path
has +0.52 ns at slow, so a delay element would need a slow-to-fast ratio under 1.3; the
delay cell's is about 3 here. Delay alone cannot meet both: the flop's clock arrival in
capture, or the path after the flop, has to shorten. The row stays in signoff/pending.

5. The register check in a whole run and alone
----------------------------------------------

In the seventh pass's whole run the register check failed (1,029 registers differ, 842
unpaired) after 4,152 s. Its folder shows the RTL read at 01:28 to 01:31 and nothing
more until 02:31, when the RTL was read a second time, optimised, and the comparison that
failed was made on that reading. Run alone on the same netlist (``--only rtl``, 3 jobs):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 985 s
         note: not a full proof: 38 of 37554 compare points rest on 20000 random cycles

The step that stood an hour in the whole run took three minutes alone. The configuration
now gives the tools twice the time (patience 6, commit 7fa36ac); the row in
signoff/pending was taken off.

6. Routing check again
----------------------

``signoff run --only routing`` (signoff 1.6d) on the seventh pass's layout, 1,042 s: 5 of
6 items pass, and top_layer still counts the 50 bond pad openings on TopMetal2 as wires
above Metal5. The 'tool:' row stays.

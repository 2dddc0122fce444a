.. ------------------------------------------------------------------
.. 2026-12-25_ninth_pass.rst    Ninth pass, from a clean checkout
.. ------------------------------------------------------------------

Ninth pass, from a clean checkout
=================================

1. What changed and how it was run
----------------------------------

The pass carries the RTL change of review finding R25 (commit 41baf10): in test mode the
downstream data pads are inputs and the three stp pads are held at 1, so that capture times
no output path that carries the forwarded clocks' hold delay. The CI rehearsal of commit
4449dce then failed the early run's exceptions check on the one constraint that this change
left without a path (the ``ulpi_d_dir`` to ``ulpi_d_data`` limit of capture and shift);
commit b6614c4 removed it, and the early run passed 3 of 3 exception items on the same
placed database.

A fresh clone of commit 41baf10 with an empty build folder ran ``make signoff CPUS=0-11
THREADS=12 OWN_CPUS=12-14`` from 10:50. At 11:42, while the detailed route ran, the clone was
moved to commit b6614c4, whose only change to a stage input is the removed constraint. The
stages up to the route had hashed their inputs before; the ECO and every later stage, the
sign-off command and the own checks read b6614c4. The constraint matched no path once the
pads' enables are held, so no stage's result depends on it; a later ``make`` in that clone
would still run the stages up to the route again, since their inputs' hashes differ.

Stage times: synthesis 5 minutes, floorplan to placement 9, clock tree and balance 10, the
six hold sessions 12, global route 11, detailed route with its antenna rounds 97 (first
route 48; the detailed router runs at its own fixed 8 threads), extraction and hold ECO 21,
final database, GDS and views 9. Sign-off ran from 13:45 to 15:33, its DRC the long
pole.

Synthesis: 49,633 cells and 11,066 flops by unit (49,711 in Yosys's count with the pads and
SRAMs), against 49,842 at the eighth pass: the R25 gates are a handful, and ABC's mapping
moved by a few hundred cells.

2. Global route, route and hold ECO
-----------------------------------

Global route: no overflow (Metal2 35.6%, Metal3 30.6%, Metal4 13.7%, Metal5 7.0%), worst
setup -0.386 ns on the calibrated estimate at ``u_link_a.data_q[0]_reg/D`` (a ULPI input),
TNS -3.0 ns over 41 endpoints after repair; 260 hold delay cells kept; utilization 65%.

Detailed route: no violation; the antenna rounds took 204 nets to 14 and 0 (401 and 19
diodes, 6 jumpers). The hold ECO, own extraction, worst hold slack before and after:

.. code-block:: text

   session        before    after    nets changed
   shift fast     -0.072   +0.050    326
   shift slow     +0.114   +0.114      0
   capture fast   -0.015   +0.051     58   (30 buffers)
   mbist fast     +0.051   +0.051      0
   func fast      +0.051   +0.051      0
   func slow      +0.208   +0.208      0

The ECO route took 384 changed nets (33 of them new, with guides of their own), left no
router violation, and took its one antenna net to none.

3. Sign-off (``--record``)
--------------------------

``make signoff`` ran ``signoff run signoff/naxos_umb.toml -j 12 --record`` on CPUs 0 to 11
(runs/signoff.csv holds its figures), from the clone inside the project's work area, so the
lock check compared the locked files. Verdict and items:

.. code-block:: text

   SIGNOFF FAIL naxos_umb (not signed off): 17 passed; failed: antenna, slack, clocks;
         open: bench, coverage, mutants, gatesim, routing, power, ir, electrical, goals
   figures: setup_slack_ns=-0.07573 hold_slack_ns=0.067468 cell_area_um2=1.368e+06
            synth_cells=49683 exceptions=16
   PASS  lock 2/2, design 14/14, size 2/2, structure 6/6, placement 3/3, equiv 6/6,
         crossings 24/24, grid 11/11, parasitics 3/3, corners 18/18, macros 11/11,
         exceptions 3/3, constrained 33/33, sdc 40/40, rtl 7/7 (1,715 s)
   PASS  lvs          25 of 25 items passed, 2445 s
   PASS  drc          3 of 3 items passed, 6465 s (868 markers inside the kit's pad cells,
         where a bond pad meets its I/O cell, not counted)
   FAIL  slack        70 of 73 items passed
         fail setup/func/slow_1p08V_125C: -0.07573 ns, u_device_b.queue_count[0]_reg/Q to
              u_store_b.u_bank[2].u_memory.pin_din[22]_reg/D; 1 of 23649 endpoints miss
         fail setup/mbist/slow_1p08V_125C: the same path
         fail pending/output_setup/*: nothing fails under the pending row of R25
   FAIL  clocks       32 of 35 items passed
         fail port_skew/func/slow_1p08V_125C/usb_clk: 0.51899 ns (at most 0.5),
              u_link_d.nxt_q_reg/CLK at 3.511, mean 2.992; 5 of 39 port registers over
         fail port_skew/mbist/slow_1p08V_125C/usb_clk: the same
         fail port_skew/capture/slow_1p08V_125C/core_clk: 0.73204 ns (at most 0.6),
              u_link_d.nxt_q_reg/CLK at 3.921, mean 3.189; 7 of 49 port registers over
   FAIL  antenna      1 of 2 items passed: nothing fails under the pending row (no antenna net)
   OPEN  electrical   25 of 37 items passed: the 24 ULPI data pads at 10.29 pF; at slow
         also u_queue_a's descriptor SRAM A_DOUT[12] 74.9, A_DOUT[10] 69.0, A_DOUT[19]
         66.0 fF against 64 fF (read with OpenSTA on sign-off's layout and parasitics)
   OPEN  routing      5 of 6 items passed (top_layer, the 'tool:' row, tried again with 1.6d;
         no open)
   OPEN  bench 15/16, coverage 1/2, mutants 0/1, gatesim 20/22, power, ir, goals: the
         workload run's 57 MB/s bar (R5)

Worst slacks by mode (sign-off's extracted parasitics):

.. code-block:: text

   mode      setup at slow   hold at fast   hold at slow
   func      -0.076          +0.070         +0.249
   mbist     -0.076          +0.070         +0.249
   capture   +0.890          +0.070         +0.249
   shift     +4.382          +0.067         +0.155

Capture output setup at slow, where the eighth pass missed by 0.504 ns at 9 of 22 outputs,
is met by +0.890 ns (ulpi_b_data[4]); the ULPI d data pads and the stp pads have no capture
path since 41baf10. Output hold is met by +0.098 ns (func at fast, ulpi_b_data[6]). Two
pending rows had nothing left under them (R25's output setup and the antenna net), and
sign-off fails a row that no longer matches a miss: both are removed (d7f0a54).

The port-skew miss is new. The u_link_d registers and the link reset synchronizers share one
leaf branch of the usb tree's group 3 (clock_group_net_5), whose registers arrive about
0.5 ns after the mean of the usb port registers: on the way, clkbuf_regs_1 takes 0.42 ns behind the group buffer's 0.39 pF net and
clkbuf_2_0_0 0.32 ns behind a 0.21 pF net. The eighth pass's tree met the bar (clocks 35 of
35) with the same flow: the flow does not hold the bar by construction.

4. Own checks
-------------

.. code-block:: text

   SCAN PASS      8 chains on the final netlist
   MBIST PASS     STATUS 000000cf, MBIST_RESULT 00000000, all ten SRAMs
   XCHECK PASS    400 samples
   shift IR       PASS VDD 0.495 %, VSS 0.417 % at 1.25 times the chain-shift load (2 %)
   PHYSICAL REPORT FAIL, 9 failing
     PASS shift group balance   24.8, 25.8, 26.4, 23.0 % of 11,064
     PASS hold buffer share     2,778 buffers, 3.31 % of standard-cell area
     FAIL utilization           65.2 %, at most 57.5 %
     FAIL clock core (4 modes)  skew 0.964 ns, farthest 0.607 ns from the mean (0.3 ns)
     FAIL clock usb (4 modes)   skew 0.849 ns, farthest 0.603 ns from the mean
     PASS clock spi (4 modes)   farthest 0.214 ns from the mean
     PASS capture arrival       slow core 3.490, usb 3.710, spi 3.519 ns; typ and fast within 0.3 ns

5. The ECO's setup session (commit 4f89874)
-------------------------------------------

The recorded run's one setup miss is a path through two weak gates on long nets
(``_46487_``, a nand2_1 on 162 fF, 1.39 ns, and ``_67008_``, a nand2_2 on 262 fF, 1.26
ns). ``eco_setup.tcl`` runs after the hold sessions on the extracted layout at slow in
func, with repair_timing limited to sizing up and buffering,
the ULPI input cone and every hold delay cell untouched, and the resized and new cells
legalized among the locked routed cells. On the ninth pass's ECO sessions' database
(5_3_eco_func_slow.odb) it read -0.260 ns on the project's extraction, resized two cells
(``_46487_`` nand2_1 to nand2_2, ``_43512_`` nand2b_1 to nand2b_2, neither moved) and read
+0.261 ns after; the ECO route then took the 384 hold nets and its 6, with no router
violation and no antenna net. The final database and GDS were made from it by the same
scripts, and sign-off was run on them with ``--only`` (own output folders):

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  routing      5 of 6 items passed (top_layer, the 'tool:' row; no open)
   OPEN  electrical   25 of 37 items passed (as in the recorded run)
   FAIL  slack        72 of 73 items passed: only the stale pending row of R25
   FAIL  antenna      1 of 2 items passed: only the stale pending row (no antenna net)
   FAIL  clocks       32 of 35 items passed: port skew, the same three items and figures
   PASS  lvs          25 of 25 items passed, 2702 s (run alone, on the new GDS)

Worst slacks there: setup +0.285 ns (func and mbist at slow), capture output setup +0.890 ns,
hold +0.067 ns (shift at fast), output hold +0.098 ns (func at fast, ulpi_b_data[6]). DRC was
not run again on this layout; it differs from the recorded run's in two cells' masters and
in the ECO route, which routed the 384 hold nets again together with the six.

6. Open, in order
-----------------

* Port skew (clocks 32 of 35): the u_link_d port registers sit on one late leaf branch of
  the usb tree (3.51 ns against a mean of 2.99 ns at slow). The tree or the balance stage
  has to hold port registers within the bar, or a clock ECO has to re-drive that branch
  from an earlier tap.
* A whole ``make signoff`` run with the setup session in the ECO.
* Utilization (65.2% against 57.5%) and per-domain skew (0.61 ns against 0.3 ns).
* The ULPI pads' 10.29 pF against the bidirectional pads' 10 pF tables, and three
  descriptor SRAM outputs over their 64 fF limit at slow, which a max-capacitance repair in
  the ECO could take.
* R5's 57 MB/s bar, on which bench, coverage, mutants, power, IR and goals wait.

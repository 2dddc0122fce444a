.. ------------------------------------------------------------------
.. 2026-12-25_tenth_pass.rst    Tenth pass, from a clean checkout
.. ------------------------------------------------------------------

Tenth pass, from a clean checkout
=================================

1. What changed and how it was run
----------------------------------

The ninth pass missed sign-off's slack check at one endpoint (-0.076 ns), its port-skew
items (usb_clk port registers 0.519 ns from their mean in func and mbist, core_clk port
registers 0.732 ns in capture) and three descriptor SRAM outputs over their 64 fF limit.
This pass carries three flow changes and no RTL or constraint change:

- the ECO's setup session at slow in func after the hold sessions (commit 4f89874), tried
  on the ninth pass's routed database before;
- a buffer beside each SRAM output whose extracted load is over 90% of its Liberty limit,
  in that session (commit 66b110f; on the ninth pass's database it buffered seven outputs
  and left func setup at slow met, +0.261 ns);
- port registers of each clock brought near their mean in the clock tree stage
  (flow/port_balance.tcl, commits cc66c2f to 1f04b13). A port register is one on a timed
  path from an input other than a clock, or on any timed path to an output, counted from
  the register that launches it; a path through an asynchronous set or reset is not counted.
  Late ones move to a buf_8 at their centroid, fed from the nearest net up their own branch
  (through buffers only, so that no clock gate is passed, with fewer than eight loads) that
  arrives early enough; early ones go behind buf_2 chains; the aim is the others' mean within
  0.15 ns at slow, on the placement estimate.

A fresh clone of commit 0c1ae7e with an empty build folder ran ``make place`` from 16:06.
Synthesis to placement have the same inputs at 1f04b13, so a ``make`` at that commit would
not run them again. The clone then moved to 1f04b13 and ran ``make cts`` and ``make signoff
CPUS=0-11 THREADS=12 OWN_CPUS=12-14``. Earlier tries of the clock tree stage in that clone, at cc66c2f, 444e084 and 75225d7, were
stopped or replaced, because the port-register search had missed registers (first the bus
registers, whose names the timer escapes, then every output's register, from the order of
a path's pins); the fixes are commits 75225d7 and 1f04b13, and the stage ran again from the
placed database at 1f04b13. The synthesis and placement steps ran on eight CPUs with twelve threads, since
CPUS was not given to ``make place``; the thread count, which decides the result, was 12
throughout.

Stage times (the final run): clock tree, port balance and test balance 7 minutes, the
six hold sessions 11, global route 8, detailed route with its antenna rounds 64 (first route
36), extraction and ECO 20, final database and GDS 4, views 7. Sign-off ran from 18:59 to
20:39, its DRC the long pole (5,560 s).

Synthesis: 49,633 cells and 11,066 flops by unit, as in the ninth pass (same RTL and
script).

2. Clock tree and port balance
------------------------------

flow/reports/cts_ports.txt at the tree stage, slow corner, placement estimate:

.. code-block:: text

   87 port registers
   usb_clk round 0: 65 port registers, mean 3.748 ns, earliest 3.437 ns, latest 4.151 ns
   usb_clk round 1: 65 port registers, mean 3.821 ns, earliest 3.691 ns, latest 3.971 ns
   core_clk round 0: 12 port registers, mean 3.598 ns, earliest 3.372 ns, latest 4.085 ns
   core_clk round 1: 12 port registers, mean 3.534 ns, earliest 3.455 ns, latest 3.637 ns

Ten late leaf groups moved to buf_8 drivers (eight of u_link_d's, fed from
clknet_1_0_1 and clknet_1_1_1 of clock_group_net_5_regs at 3.44 ns, and two core_clk
registers); 17 early groups went behind 34 buf_2 stages. The same port-register search
on the global-route database, one corner loaded, read func usb_clk 39 port registers within
-0.100 and +0.180 ns of their mean and capture core_clk 57 within -0.415 and +0.351 ns.

3. Global route, route and ECO
------------------------------

Global route: no overflow (Metal2 35.7%, Metal3 30.7%, Metal4 13.7%, Metal5 7.0%), 275
hold delay cells kept, utilization 65%. Worst setup on the calibrated estimate -0.632 ns,
on u_link_a.drive_request_reg to the ulpi_a_data pads' output enable through three hold
delay cells of the mbist session; the ninth pass read -0.212 ns on the same path at this
stage and sign-off passed it, since two corners in one session give the forwarded clocks
the wrong latency (README). runs/congestion.png is this stage's map.

Detailed route: no violation after the first route (31,565 at its first iteration); the
antenna rounds took 217 nets to 14, 2 and 1 (the first round 404 diodes and 9 jumpers,
then 21 and 2 diodes), each followed by a route that ended with no violation. The one antenna net left after the third round was repaired by the
ECO route. ECO, own extraction, worst hold slack before and after:

.. code-block:: text

   session        before    after    nets changed
   shift fast     -0.123   +0.050    270
   shift slow     +0.122   +0.122      1
   capture fast   -0.142   +0.050     52   (26 buffers)
   mbist fast     +0.050   +0.050      1
   func fast      +0.050   +0.050      1
   func slow      +0.250   +0.250      1
   setup, func at slow: -0.659 -> +0.133 ns, 3 cells resized, 2 SRAM outputs
   buffered (u_queue_a A_DOUT[42] 64.5 fF, A_DOUT[39] 58.0 fF), 16 nets

The setup session's worst path before repair ran from u_link_d.tx_memory (core_clk) to
u_link_d.data_taken_q (usb_clk), a crossing bounded to one core period without clock
latency, through nine hold delay cells, four of which the capture session at fast had put
there at the tree stage (core_clk clocks both ends in capture). The ECO route took 337
changed nets (33 with guides of their own), with no router violation and no antenna net.

4. Sign-off (``--record``)
--------------------------

.. code-block:: text

   SIGNOFF OPEN naxos_umb (not signed off): 19 passed; open: bench, coverage, mutants,
         gatesim, routing, power, ir, clocks, electrical, goals
   figures: setup_slack_ns=0.35173 hold_slack_ns=0.055374 cell_area_um2=1.3693e+06
            synth_cells=49683 exceptions=16
   PASS  lock 2/2, design 14/14, size 2/2, placement 3/3, structure 6/6, antenna 1/1,
         equiv 6/6, grid 11/11, macros 11/11, crossings 24/24, parasitics 3/3,
         slack 72/72, corners 18/18, exceptions 3/3, constrained 33/33, sdc 40/40,
         rtl 7/7 (1,532 s)
   PASS  lvs          25 of 25 items passed, 2525 s
   PASS  drc          3 of 3 items passed, 5560 s (868 markers inside the kit's pad cells,
         where a bond pad meets its I/O cell, not counted)
   OPEN  clocks       34 of 35 items passed
         fail port_skew/capture/slow_1p08V_125C/core_clk: 0.68098 ns (at most 0.6),
              u_link_d.nxt_q_reg/CLK at 3.848, mean 3.167; 7 of 49 port registers over
   OPEN  electrical   21 of 37 items passed: the 24 ULPI data pads at 10.29 pF at every
         corner; at slow also u_queue_a A_DIN[35] slew 0.6273 ns (at most 0.5952) in
         func and mbist and place18039/X at 301.4 fF (at most 300)
   OPEN  routing      5 of 6 items passed (top_layer, the 'tool:' row, tried again with 1.6d:
         the 50 bond pad openings on TopMetal2; no open)
   OPEN  bench 15/16, coverage 1/2, mutants 0/1, gatesim 20/22, power, ir, goals: the
         workload run's 57 MB/s bar (R5; host A 56.28 MB/s)

No check fails: every item that is not met stands under a row of signoff/pending, which
this run's figures now fill.

Worst slacks by mode (sign-off's extracted parasitics):

.. code-block:: text

   mode      setup at slow   hold at fast   hold at slow
   func      +0.352          +0.073         +0.246
   mbist     +0.352          +0.073         +0.246
   capture   +0.887 (out)    +0.061         +0.246
   shift     +4.433          +0.055         +0.163

Capture output setup at slow +0.887 ns (ulpi_b_data[4]); output hold +0.074 ns (func at
fast, ulpi_b_data[6]). The worst func setup path, u_link_d.data_taken_q[1]_reg, is the
crossing that the ECO's setup session repaired.

Setup and hold are met in every mode and corner, for the first time in a recorded run.
The usb_clk port-skew items of func and mbist pass. Capture still misses: in sign-off's
extraction the u_link_d port registers arrive later than the placement estimate put them
(func at slow: u_link_a 2.874 to 3.129 ns, u_link_b 2.677 to 3.324, u_link_d 3.023 to 3.879
over their 13 port registers each), and in capture the whole usb tree comes 0.26 ns after the
core tree (capture arrival by domain, physical report), so u_link_d.nxt_q_reg reads 3.848 ns
against a mean of 3.167 for the 49 core_clk port registers. The balance at the tree stage
rests on the placement estimate of the clock nets; the re-driven branches' routed wires
moved them by up to 0.4 ns.

Electrical: besides the 24 ULPI data pads, one descriptor SRAM input over its slew limit at
slow (u_queue_a A_DIN[35] 0.627 ns against 0.595) and one buffer output at 301.4 fF against
300 fF (place18039/X); no SRAM output is over its capacitance limit.

Own checks on the final layout: scan shift pass, MBIST pass, four-state simulation pass,
shift IR stopped in OpenSTA's VCD reader (section 5; by hand after the fix, 0.495% on VDD
and 0.418% on VSS), physical report fails on utilization (65.3% against 57.5%) and on the
clock skew of core_clk and usb_clk (0.605 and 0.635 ns from the mean against 0.3 ns); hold
buffers 3.36%, shift groups 24.8, 25.8, 26.4 and 23.0%, capture arrivals within 0.26 ns of
core at every corner.

5. After the pass
-----------------

Two changes followed from this run, each tried on its databases but not yet in a whole
pass:

- The shift IR check inside ``make signoff`` stopped in OpenSTA's VCD reader (``stoll``): the
  reader takes a token that starts with '#' as a time, also where it is the identifier of a
  vector or real after its value, and Verilator had given the testbench real SHIFT_PERIOD
  the identifier ``#A#``. Since commit a43897a the check renames such identifiers in a copy
  of the VCD (316 here); run by hand on this pass's final layout and VCD it reads 0.495% on
  VDD and 0.418% on VSS, both passing.
- Commit c33968c sizes up, in the ECO's setup session, each driver of a pin over its slew or
  capacitance limit, pads and dont_touch cells aside. On this pass's routed database it sized
  load_slew24609 (the driver of A_DIN[35]) from buf_2 to buf_4 and place18039 from buf_1 to
  buf_2, and func setup at slow stayed at +0.133 ns on the session's estimate. repair_design
  was tried there first and is not used: the timer counts antenna diodes as loads, so it
  read 23 fanout misses that sign-off does not count and buffered 26 nets.

The cause of the capture miss shows on the routed database with the ECO's own extraction
at slow (port registers of capture, by the search of flow/port_balance.tcl: 57, from
-0.466 to +0.544 ns of their mean, the u_link_d ones latest). u_link_d.nxt_q_reg's clock
passes clkbuf_1_0_1_clock_group_net_5_regs, whose net carries 0.497 pF with the buf_8s
that the balance hung on it and their wires to the registers' centroids (0.327 ns of
slew), and clock_port_buffer_2 then takes 0.633 ns. Two changes follow: the new buffer
beside its source net's driver, so that the long wire hangs on the buf_8, and the balance
judged again on the extracted layout, ahead of the hold sessions, in capture as well as in
func.

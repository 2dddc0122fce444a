.. ------------------------------------------------------------------
.. 2026-12-25_eighth_pass.rst    Eighth pass, from a clean checkout
.. ------------------------------------------------------------------

Eighth pass, from a clean checkout
==================================

1. How it was run
-----------------

A fresh clone of commit 51a9e15 with an empty build folder, ``make gds views CPUS=8-14
THREADS=8``, was stopped once the routed database was written (05:04 to 07:06). The clone
was then moved to commit 7fa36ac, which adds the hold ECO between the route and the final
database and changes no earlier stage's inputs, and ``make signoff CPUS=0-7 THREADS=8
OWN_CPUS=8-14`` ran the ECO, the final database, the GDS, the views, the sign-off command
with ``--record`` and the own checks. Before the sign-off command started, the clone was
moved to commit f36ce00, which adds one row to signoff/pending and nothing else. The stages
found their inputs unchanged, so nothing was built twice. The clone lay in a folder where
the originals of the locked limits are not found, so the run's lock check reads N/A; run
from the project's own checkout, with the same locked files, it passes 2 of 2 items.

Stage times: synthesis 5 minutes, floorplan to placement 8, clock tree and balance 7, the
six hold sessions 10, global route 7, detailed route with its antenna rounds 85 (first
route 51), extraction and hold ECO 34, final database, GDS and views 9.

The global route read the same figures as the incremental build of the same flow begun in
earlier the same day from the seventh pass's placement (worst setup -0.761 ns, TNS -7.645
ns on the calibrated estimate, 254 hold delay cells kept, no overflow): the stages repeat
exactly at 8 threads.

2. Route and hold ECO
---------------------

Detailed routing ended with no violation; the antenna rounds took 249 nets to 11, 3 and 2.
The hold ECO, own extraction, worst hold slack before and after:

.. code-block:: text

   session        before    after    endpoints short   nets changed
   shift fast     -0.116   +0.035    169               336
   shift slow     +0.105   +0.105      0                 0
   capture fast   -0.079   +0.050    104               197
   mbist fast     +0.050   +0.050      0                 0
   func fast      +0.050   +0.050      0                 0
   func slow      +0.135   +0.135      0                 0

Against the routed database it added 267 delay cells and 4 antenna diodes, and moved,
resized or removed no routed cell. Its route left no router violation and one antenna
net, device_wdata[11] (Metal2, cumulative ratio 203.51 against 200).

3. Sign-off (``--record``)
--------------------------

``make signoff`` ran ``signoff run signoff/naxos_umb.toml -j 8 --record`` on CPUs 0 to 7
(runs/signoff.csv holds its figures). Verdict and items:

.. code-block:: text

   SIGNOFF FAIL naxos_umb (not signed off): 15 passed; failed: routing, lvs, parasitics;
         open: bench, coverage, mutants, gatesim, antenna, power, ir, slack, electrical, goals
   figures: setup_slack_ns=-0.50415 hold_slack_ns=0.061574 cell_area_um2=1.3817e+06
   PASS  design 14/14, size 2/2, structure 6/6, placement 3/3, equiv 6/6, crossings 24/24,
         corners 18/18, grid 11/11, macros 11/11, exceptions 3/3, clocks 35/35,
         constrained 33/33, sdc 40/40, rtl 7/7 (2,454 s)
   OPEN  slack        71 of 72 items passed
         fail output_setup/capture/slow_1p08V_125C: -0.50415 ns, u_link_d.drive_request_reg/Q
              to ulpi_d_data[0]; 9 of 22 endpoints miss
   OPEN  electrical   25 of 37 items passed (pad capacitance, two SRAM outputs, one flop)
   OPEN  antenna      device_wdata[11], ratio 203.51 against 200
   FAIL  routing      4 of 6 items passed
         fail opens: 102 of 73595 signal nets open: net30041 (hold30042/X on Metal1 at
              1388.135 944.033 um does not reach _63508_/A) ...
         fail top_layer: 50 nets above Metal5 (the bond pad openings; 'tool:' row)
   FAIL  parasitics   0 of 3 items passed: 102 of 73539 loaded nets have no or partial parasitics
   FAIL  lvs          24 of 25 items passed: 102 opens
   PASS  drc          3 of 3 items passed, 8344 s (868 markers inside the kit's pad cells,
         where a bond pad meets its I/O cell, not counted)
   OPEN  bench 15/16, coverage 1/2, mutants 0/1, gatesim 20/22, power, ir, goals: the
         workload run's 57 MB/s bar (R5)
   N/A   lock (originals not found beside the clone; from the project's checkout: PASS 2 of 2)

Hold is met in every mode and corner (worst +0.062 ns, shift at fast); setup is met
everywhere (worst +0.191 ns, func at slow) but the capture outputs of R25. The register check passed in the whole run this time (patience 6).

The 102 open nets are the nets that the hold ECO created, on the output side of its new
delay cells; none had a route guide. The ECO route had opened an incremental global route to
take them up, but in a fresh session it took up no net ("rerouting 0 nets"), and the
detailed router passes by a net without a guide with no violation counted.

4. Own checks
-------------

.. code-block:: text

   SCAN PASS      8 chains, 11,064 scan flops, shift, capture and shift on the final netlist
   MBIST PASS     STATUS 000000cf, MBIST_RESULT 00000000, all ten SRAMs
   XCHECK PASS    400 samples
   shift IR       PASS VDD 0.502 %, VSS 0.421 % at 1.25 times the chain-shift load (2 %)
   PHYSICAL REPORT FAIL, 9 failing
     PASS shift group balance   24.8, 25.8, 26.4, 23.0 % of 11,064
     PASS hold buffer share     3,136 buffers, 3.70 % of standard-cell area
     FAIL utilization           65.6 %, at most 57.5 %
     FAIL clock core (4 modes)  skew 0.913 ns, farthest 0.564 ns from the mean (0.3 ns)
     FAIL clock usb (4 modes)   skew 0.822 ns, farthest 0.569 ns from the mean
     PASS clock spi (4 modes)   farthest 0.190 ns from the mean
     PASS capture arrival       slow core 3.533, usb 3.650, spi 3.575 ns; typ and fast within 0.3 ns

5. The ECO route mended (commit c5addc3)
---------------------------------------

``eco_route.tcl`` now gives each signal net without a guide one over its pins' bounding box,
widened by a global-route cell on each side, on Metal1 to Metal4, and stops if any signal
net of two pins or more is left without a wire. It was run on the eighth pass's ECO
sessions' database (5_3_eco_func_slow.odb), at 8 threads: guides for 102 nets, the wires
of 95 changed nets taken off, router violations 1,373, 416, 417, 9 and 0, no net without a
wire, one antenna net left (device_wdata[11]). The final database and GDS were made from
it by the same scripts, and sign-off was run on them with ``--only`` (own output folders):

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  routing      5 of 6 items passed (top_layer, the 'tool:' row; no open)
   OPEN  slack        71 of 72 items passed
         fail output_setup/capture/slow_1p08V_125C: -0.50433 ns, 9 of 22 endpoints
   OPEN  electrical   25 of 37 items passed
   OPEN  antenna      device_wdata[11]
   figures: setup_slack_ns=-0.50433 hold_slack_ns=0.061476
   PASS  lvs          25 of 25 items passed, 2962 s (run alone, on the new GDS)

Worst slacks there: setup +0.193 ns (func at slow, u_device_b.fetch_request_reg to a
payload bank's pin_din register), hold +0.061 ns (shift at fast, an SCD pin), output hold
+0.092 ns (func at fast, ulpi_d_data[3]). DRC was not run again on this layout; it differs
from the recorded run's only in the ECO's routes.

6. Open, in order
-----------------

* A whole ``make signoff`` run with the mended ECO route.
* R25, capture output setup at the ULPI d data pads: the RTL change of the review table.
* The antenna net device_wdata[11] (ratio 203.51).
* Utilization (65.6% against 57.5%) and per-domain skew (0.56 ns against 0.3 ns).
* The ULPI pads' 10.29 pF against the bidirectional pads' 10 pF tables.
* R5's 57 MB/s bar, on which bench, coverage, mutants, power, IR and goals wait.

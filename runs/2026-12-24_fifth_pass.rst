.. ------------------------------------------------------------------
.. 2026-12-24_fifth_pass.rst    Hold stage outputs, SRAM grid, global route
.. ------------------------------------------------------------------

Hold stage outputs, SRAM grid and global route
==============================================

1. The stopped global route of commit c04d3ea
---------------------------------------------

The global route of the fourth pass (flow of commit c04d3ea) stayed in overflow iterations
for over two hours. Two causes were found.

The hold stages never wrote their databases. In ``hold.tcl`` the walk over the ULPI input
cone reused the variable that held the output path, so every hold stage wrote its database
to a file named after an ODB iterm in the working folder. The global route therefore read a
``4_cts.odb`` left from an earlier flow, with none of the capture delay chains. The walk
now has its own variable (commit 22e7fc7). In this pass a missing file stopped the first
shift stage, which is how the fault was found.

With overflow left after its 30 congestion iterations, the router drops the non-default
rule of one clock net and starts the iterations again. The tree has 822 nets with such a
rule, so this does not end in useful time. ``grt.tcl`` now takes the rules off before
routing.

The overflow itself lay over the SRAMs, in gcells whose capacity the router reported as 0.
The SRAM grid had Metal5 stripes every 6 um, and Metal5 is the only routing layer over an
SRAM. The stripes are now 15 um apart (commit 3abf61e). The router's count of Metal5 tracks
rose by only 0.08% with this change, so the stripes do not explain the zero capacity, and
the cause of the zero-capacity gcells at the SRAM pin rows is still open.

.. code-block:: text

   stale 4_cts.odb, stripes 6 um, NDR off, 30 iterations:  1,227 overflow, 1,073 gcells of capacity 0
   fifth pass, stripes 15 um, NDR off, 30 iterations:        114 overflow, 29 gcells of capacity 0

2. Fifth pass (commits 22e7fc7 to b5f8c47)
------------------------------------------

The fifth pass ran the flow from synthesis with the SRAM grid change, the shift bound on
the ``ulpi_d_dir`` feedthrough, the scan-in bound without ports, the clock fanout split and
the corrected hold stage. The shift hold stages left the eight scan-in paths from
``ulpi_a_data`` at -0.887 ns (fast) and -1.258 ns (slow), because they start on a pad net
of the ULPI cone. Their delay now goes in front of the SCD pin (commit 103d3d5), after which
the hold stages read the figures below (placement parasitics, one mode and corner a
session).

=================  ===========  ===========
Stage              Hold (ns)    Setup (ns)
=================  ===========  ===========
shift, fast        +0.017       +7.671
shift, slow        +0.066       +4.699
capture, fast      +0.031       +4.925
capture, slow      +0.052       -1.080
func, slow         +0.052       -0.798
func, fast         +0.016       +3.282
=================  ===========  ===========

The func setup miss is the path from the ``vbus_a`` pad to its synchronizer, which carries
ten delay cells (7 ns at slow) from the capture hold repair against its one-period bound.
The capture setup miss is the ULPI output budget against the tree's insertion delay.

The first global route ended with 114 overflow, all horizontal, in store A's channel
between banks 2 and 3 and at its mouths. With that overflow the grt stage did not finish
twice. repair_design on incrementally routed nets had not ended its first step after 25
minutes, and a diode round's incremental route had not ended after 15. The stage now
repairs on placement parasitics, with 0.6 ns more setup margin and no buffer removal, routes
the whole design again, and leaves antennas to the rounds after detailed routing. The
fifth pass's database was then set aside for the sixth, whose synthesis and tree had
changed.

3. Crossing search with the scan-in bound
-----------------------------------------

The scan-in bound outside shift named every data input in its ``-from`` list, which made
each of them an asynchronous input to the crossing search (129 unlisted crossings in func
and mbist, 47 in capture). The bound now names no port. A crossing run on the second
pass's final netlist with the new constraints passed 24 of 24 items in 126 s, so the
crossings row was taken off the pending list.

4. Sixth pass (commits b18bed9 to 2b83efd)
------------------------------------------

Three changes came from separate studies and were run together.

* Synthesis keeps state encodings, array words and constant flops, so that the register
  check can pair registers by name. On the synthesized netlist the check proved 12,047 of
  12,085 registers, 11,880 resets and all 1,684 SRAM inputs, and rested 38 points on its
  random runs with no difference found. The old script failed 1,226 registers on the same
  RTL. Synthesis gives 49,842 cells and 11,066 flops (was 49,471 and 11,113).
* The tree stage buffers leaves that cross an SRAM on the registers' side, splits buf_16
  leaves and works to 0.125 ns at slow. On the second pass's layout, 45 of the 74 registers
  over the 150 ps clock slew at typical sat on leaves routed round a macro.
* The GPIO synchronizer inputs are bounded to two core periods.

After the hold stages, on placement parasitics:

======================================  ==============  ==============
Figure                                  Fifth pass      Sixth pass
======================================  ==============  ==============
Func setup at slow                      -0.798 ns       +0.047 ns
Capture setup at slow                   -1.080 ns       -0.431 ns
Worst hold, any mode and corner         +0.016 ns       +0.008 ns
Clock slew at typical, worst            \-              111 ps, 0 over
core_clk mean arrival at slow           4.44 ns         3.85 ns
Capture means, core / usb / spi         4.44 / 4.42 /   3.85 / 3.90 /
                                        4.61 ns         3.81 ns
======================================  ==============  ==============

The sixth pass's first global route ended with no overflow after 10 congestion iterations,
against 114 in the fifth pass, so the placement of the new netlist relieved store A's
channel. The grt stage then took 8 minutes for repair and the second route (func mode, both
corners, global-route parasitics).

.. code-block:: text

   before repair   worst slack max -1.020  min -0.295  tns max -46.532
   after repair    worst slack max -0.716  min -0.109  tns max -11.127
   antenna nets left to the rounds after detailed route: 307

The congestion map (runs/congestion.png, from the route guides by
flow/congestion_picture.py) shows demand gathering at the mouths of the bank channels and
along store A's lower edge. The guides overstate the demand, so the router's overflow count
stays the deciding figure.

5. Sixth pass, routed and signed off
------------------------------------

Detailed routing ended with no violation. The first antenna round left 14 nets, the second
one. Seal ring, stream-out and metal fill followed, and a whole sign-off run was started
with ``--record`` (14 jobs) beside the project's own checks. The lines below were read
from its log while DRC was still running.

.. code-block:: text

   PASS  equiv        6 of 6      PASS  crossings   24 of 24    PASS  sdc          40 of 40
   PASS  grid        11 of 11     PASS  macros      11 of 11    PASS  constrained  33 of 33
   PASS  corners     18 of 18     PASS  parasitics   3 of 3     PASS  exceptions    3 of 3
   FAIL  rtl          7 of 8 items passed  (only the stale pending row; 38 points on random runs)
   FAIL  clocks      35 of 36 items passed (only the stale pending row)
   FAIL  routing      5 of 8 items passed  (two stale pending rows; top_layer, the tool row)
   FAIL  antenna      0 of 1: u_device_b.packet_count[5] on Metal2, ratio 524.46 (at most 200)
   FAIL  slack       52 of 73 items passed
     setup/func/slow   -2.7934 ns, bist_enable_reg/Q to _76129_/GATE; 122 of 23648 endpoints
     hold/func/slow    -0.85386 ns, requeue[6]_reg/Q to head[54]_reg/D; 60 of 12439 endpoints
     output_hold/func/fast  -0.15159 ns, u_link_d.drive_request_reg/Q to ulpi_d_data[3]
   OPEN  electrical  17 of 37 items passed
   FAIL  lvs         25 of 26 items passed  (only the stale pending row)

The own checks on the final netlist and layout:

.. code-block:: text

   SCAN PASS, MBIST PASS, XCHECK PASS 400 samples
   PASS VDD drop   5.94 mV at 1.25 x (0.495 % of 1.20 V, limit 2.0 %)
   PASS VSS drop   4.99 mV at 1.25 x (0.416 % of 1.20 V, limit 2.0 %)
   PASS  shift group balance  24.8, 25.8, 26.4, 23.0 % of 11064
   PASS  hold buffer share    2960 buffers, 3.55 %
   FAIL  utilization          65.0 %, at most 57.5 %
   FAIL  clock func core      skew 0.958 ns, farthest 0.620 ns from the mean, within 0.3 ns
   PASS  capture arrival slow core 3.620 ns, usb 3.667 ns, spi 3.580 ns

Clock slew, port skew, the register check and the crossing search now pass, against
failures on the second pass. The two timing misses have one cause. The functional clock
gates ``_76128_`` and ``_76129_`` (drive 1) of the head registers drive a 208 fF routed
net to their tree root, with 1.3 ns of slew, so the head registers are clocked about 1 ns
late. That breaks hold into them, and the enable path into the gates runs through drive-1
cells on 200 to 300 fF wires that the repair on placement parasitics did not see. Both
point to the next changes: a strong buffer at every functional gate's output, as the group
gates have, and repair on global-route parasitics again, now that the first global route
has no overflow.

6. Not run or not checked
-------------------------

* No layout of this session's flow has been signed off, and runs/signoff.csv still has no
  row.
* A scripted ECO stage was tried on the second pass's routed database (repair on OpenRCX
  parasitics, wires of changed nets destroyed, incremental route). Detailed routing stopped
  with DRT-1010 on non-orthogonal wires of 29 nets, some of them untouched by the ECO, so the
  stage is not in the flow.

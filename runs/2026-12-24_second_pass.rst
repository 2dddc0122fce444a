.. ------------------------------------------------------------------
.. 2026-12-24_second_pass.rst    Second pass from synthesis to sign-off
.. ------------------------------------------------------------------

Second pass from synthesis to sign-off
======================================

This pass took the RTL of commit df62738 from synthesis to a sealed, filled GDS with the
flow of commit 9370243, at eight threads, in a checkout of its own that started with an
empty build folder. It decided the clock tree buffers, the balancing of early registers,
the per-corner hold stages and the scan data exceptions. Figures are at slow 1.08 V 125 C
in func mode unless a corner or mode is named.

Clock tree buffers
------------------

The first pass's trees used ``sg13g2_buf_16`` in chains of single-fanout stages, one every
100 um, 3,684 buffers and 0.17 mm2 in all. The tree stage was run three times on that pass's
placed database (commit c5bb877), stopping before repair, and the registers' clock arrival
was read at the slow corner.

==================================  ==========  ===========  ==========  ==========  ===========
Setting                             Tree area   1% arrival   Median      99%         WNS
==================================  ==========  ===========  ==========  ==========  ===========
buf_4, buf_8, buf_16, 100 um        170,655     2.996 ns     3.685 ns    4.322 ns    -2.975 ns
same, ``-balance_levels``           170,655     2.996 ns     3.685 ns    4.322 ns    -2.975 ns
buf_4, buf_8, 200 um, balanced      117,669     2.911 ns     3.386 ns    4.107 ns    -3.022 ns
==================================  ==========  ===========  ==========  ==========  ===========

Tree area is in um2. ``-balance_levels`` changed nothing. The smaller buffers at 200 um were
kept. The WNS of these runs lies on ULPI input paths of that RTL, which did not yet register
its ULPI inputs at the pads; the worst core_clk path read -0.401 ns before repair.

Early registers
---------------

The earliest register of each run was ``u_clock_reset.shift_phase[0]_reg`` at 0.86 ns,
against a core mean of 3.4 ns: the shift phase counter is a free sink at the root, beside
the group gates, and the tree builder does not lift it to the gated branches. The same
held for some ULPI port registers in usb_clk. The tree stage now moves every register more
than 0.35 ns ahead of its domain's mean behind a chain of ``sg13g2_buf_2`` on its own leaf
net, in two rounds.

.. code-block:: text

   core_clk round 0: 10332 registers, mean 4.433 ns, earliest 0.907 ns, latest 5.276 ns
   core_clk round 1: 10332 registers, mean 4.510 ns, earliest 4.078 ns, latest 5.276 ns
   usb_clk round 0: 669 registers, mean 3.807 ns, earliest 3.321 ns, latest 4.854 ns
   usb_clk round 1: 669 registers, mean 4.025 ns, earliest 3.453 ns, latest 4.854 ns

The latest registers are not moved, so the spread in core_clk stays 1.2 ns. The clock
drivers of registers with more than 0.19 ns of clock slew are then sized up one step (28
drivers, 15 left at ``sg13g2_buf_16``).

Scan data bounds
----------------

With the scan data false paths replaced by a bound of one core period, the first tree read
-10.5 ns from ``ulpi_a_data[3]`` into SCD pins: a scan-in pad's path counts from its forwarded
clock's latency (7.2 ns) and the 9 ns input delay. Register paths into SCD keep one core
period, and pad paths now get two usb_clk periods.

Hold at the ULPI pads
---------------------

The hold stages at the fast corner left 16 ULPI data outputs short by up to 0.561 ns, and
func at slow by 0.779 ns, with no buffer inserted:

.. code-block:: text

   [INFO RSZ-0046] Found 16 endpoints with hold violations.
       final |       0 |       0 |            0 |    +0.0% |  -0.779 |  -1.858 | ulpi_a_data[4] load
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The endpoints are ports, whose nets are not touched, and the short path is the data output
enable (``c2p_en``), which switches 2.7 ns ahead of the forwarded clock's output pad at slow.
The hold stages now put a ``sg13g2_dlygate4sd3_1`` in front of each endpoint still short, or
of the pad input pin on the path. On this pass's database, func hold at slow went to +0.019
ns in four rounds (9, 3, 3 and 1 cells).

The same session showed func setup at slow of -5.411 ns from ``ulpi_d_nxt``: the two-corner
hold repair of the tree stage had put twelve delay cells on each ULPI input, because the
forwarded clocks take the slow corner's latency at the fast corner in such a session. ULPI
input hold is now left to the one-corner hold stages too.

Capture hold at the ULPI inputs
-------------------------------

In capture the inputs count from the clock edge at the pin with a minimum delay of 0 ns,
and the ULPI pad registers are clocked a tree latency later, so their hold wants about
3 ns of delay. Repaired there, each ULPI input took twelve delay cells and func setup at
slow fell to -5.411 ns:

.. code-block:: text

   ulpi_d_nxt (in)                    15.465   input external delay 9 ns after the forwarded clock
   u_pad_ulpi_d_nxt.u_cell/p2c        17.502
   hold29632/X ... hold29621/X        24.692   eleven sg13g2_dlygate4sd3_1
   u_link_d.drive_request_reg/D       25.448
                                      -5.411   slack (VIOLATED)

The same pads carry the forwarded-clock round trip, which has no time to spare. The flow
no longer repairs capture hold from the ULPI inputs; sign-off judges it and it is listed.

Placement to global route
-------------------------

The synthesized netlist has 49,789 cells and 11,113 flops (``EP_CONTEXTS`` = 16). The floorplan
is 55.4% at a core of 1,814.40 um and a die of 2,540.16 um. Scan swapped 11,111 flops and
345 functional clock gates, and the groups hold 24.7, 25.7, 26.3 and 23.2% of the scan
flops.

==========================  ============  ============  ============
Figure                      Placement     Clock tree    Global route
==========================  ============  ============  ============
Func WNS, slow (ns)         +0.043        -0.362        -0.291
Func TNS (ns)               0.000         -3.113        -2.427
Hold WNS (ns)               \-            +0.025        -0.007
Utilization                 59%           64%           65%
Overflow                    \-            \-            0
==========================  ============  ============  ============

The placement column has ideal clocks. The clock tree and global route columns come from
sessions with the slow and fast corners loaded together, and every path in them under
0 ns is a ULPI input timed at the fast corner against the forwarded clock's slow latency;
the one-corner func session at slow read +0.134 ns of hold after the hold stages. Hold
repair inserted 1,456 buffers at the tree, 1,480 in shift, 294 in capture and 24 delay
cells in mbist (the ULPI data output enables, in three rounds). Global route needed no
overflow iterations at the layer reductions of the first pass (Metal2 36%, Metal3 31%,
Metal4 15%, Metal5 8% used) and took about 10 minutes against 30 in the first pass.

Detailed route took 20.5 minutes for its first iteration and 17.7 for its second, against
12 and 10 in the first pass.

Detailed route and the lost database
------------------------------------

Detailed route ran 57 iterations in 77.8 minutes (first pass: 50 minutes) and ended with
4,988,600 um of wire, 536,081 vias and one violation left. The check of the routed nets
then found 56 nets over the antenna ratio, and the stage's first antenna round stopped:

.. code-block:: text

   [INFO ANT-0002] Found 56 net violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   Diamond Move Failure:             85
   [ERROR DPL-0036] Detailed placement failed.

The fill cells had been placed before routing, so the 85 diodes found no free site. The
stage wrote no database, so the pass stopped there, with nothing routed to sign off.
route.tcl now writes the routed database before the antenna rounds, takes the fill cells
out for the rounds and puts them back afterwards. The removal, repair and refill were
tried on the first pass's routed database (below); the whole stage has not run again.

Not run in this pass: final database, GDS, sign-off, and the own checks on the final
netlist. The last sign-off figures are still those of the first pass (commit c5bb877).

On the first pass's routed database, the removal, repair and refill gave:

.. code-block:: text

   [INFO ANT-0002] Found 47 net violations.
   [INFO GRT-0015] Inserted 81 diodes.
   [INFO GRT-0302] Inserted 2 jumpers for 2 nets.
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO DPL-0001] Placed 110544 filler instances.

Reports at global route
-----------------------

The physical report ran on the global-route database (``make physical-report
REPORT_DB=build/flow/5_1_grt.odb``):

.. code-block:: text

   PASS  hold buffer share        3566 buffers, 58215 um2 of 1349081 um2 standard-cell area (4.32 %, under 8 %)
   FAIL  utilization              64.7 % (cells 1349081 um2, macros 779459 um2, core 3292047 um2), at most 57.5 %
   FAIL  clock func core          10332 flops, insertion 4.265 ns (3.920 at host_payload_address[2]_reg/CLK to 4.962 at requeue[8]_reg/CLK), skew 1.042 ns
   FAIL  clock func usb           669 flops, insertion 3.788 ns (3.434 at u_link_a.command_start_reg/CLK to 4.566 at sof_frame[4]_reg/CLK), skew 1.132 ns
   PASS  clock func spi           112 flops, insertion 1.718 ns, skew 0.456 ns, farthest 0.273 ns from the mean
   FAIL  capture arrival slow     core 4.265 ns, usb 4.023 ns, spi 3.351 ns

==================================  ============  ============
Figure                              First pass    Second pass
==================================  ============  ============
Core skew (slow, own report)        3.300 ns      1.042 ns
usb skew                            1.188 ns      1.132 ns
Utilization after tree and repair   67.3%         64.7%
Hold buffer share                   4.45%         4.32%
SPI capture arrival against core    0.98 ns       0.91 ns
==================================  ============  ============

The early balancing removed the shift phase counter's 2.6 ns lead. The late registers are
untouched and set the skew that is left. The SPI tree still reaches its registers 0.91 ns
ahead of core in capture (R10), because its root is not delayed in test mode.

The early run of sign-off on this pass's placement (``signoff run --early``) passed sdc (40
of 40), exceptions (3 of 3) and constrained, apart from the pending row of the crossing
bounds into SCD pins, which nothing failed any more and which was removed.

Layer reductions for a shorter route
------------------------------------

Detailed route took 78 minutes. Global route of this pass's tree database was tried again
with the reductions that have halved detailed routing on other IHP designs (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15). It went into overflow iterations and had not
converged after 20 minutes, when it was stopped (the stage's own reductions of 0.35, 0.25,
0.1 and 0.1 finish in about 10 minutes with no overflow). The reductions stay as they are.

.. ------------------------------------------------------------------
.. 2026-12-28_release_1_2_run.rst    Release 1.2: the release run
.. ------------------------------------------------------------------

Release 1.2: the release run
============================

1. Run
------

Release 1.2 is the whole design laid out from the RTL of the two sets of mends that
runs/2026-12-27_release_1_2.rst and runs/2026-12-28_release_1_2_second.rst describe. Its
release run is one clean clone with an empty build folder, made in two steps because the
sign-off configuration was corrected while the stages ran:

.. code-block:: text

   git clone ... && cd naxos_umb && git checkout 92a0e68
   make gds CPUS=0-7 THREADS=8                             10:53 to 12:52
   git checkout b97b7e7
   make signoff CPUS=0-11 THREADS=12 OWN_CPUS=12-14       14:14 to 16:01

Commit b97b7e7 differs from 92a0e68 only in the sign-off configuration's crossing list
(section 3), which no stage reads. Every stage input hashes the same at both commits, so
the second step rebuilt nothing and went straight to the sign-off command and the own
checks. ``git checkout b97b7e7`` and the two make lines above rebuild the run as judged.
The run failed DRC on the die's GatPoly density (section 4), so release 1.2 is not made.

The final netlist of the run equals, byte for byte, that of the build of 0a9ba98's content
in runs/2026-12-28_release_1_2_second.rst (section 6), which ran the stages up to global
route at 6 threads and the rest at 8. Synthesis gave the same netlist in both.

2. Stages
---------

The stage figures, from the flow's reports of the run (setup at slow, hold at fast, in ns;
global route has both corners loaded):

=======================  ==========================================================
Stage                    Result
=======================  ==========================================================
Synthesis                57,154 cells (sign-off counts 57,126 mapped, 12,051 flops)
Floorplan                58.8% utilization of the 1,814.40 um core
Placement                setup +0.071
Clock tree and hold      setup +0.038, hold +0.041
Global route             no overflow, setup -0.723 (TNS -6.096), hold +0.010
Detailed route           0 violations, 0 antenna violations
ECO, own estimates       setup -0.285 to +0.050 (TNS -1.119 to 0), hold +0.005 or
                         more (func and mbist at fast), 15 descriptor SRAM outputs
                         buffered
ECO route                0 violations, 0 antenna violations
Filled GDS               fill 180 s, Metal1 to TopMetal2, Activ and GatPoly
=======================  ==========================================================

The -0.723 ns of global route lies on the ULPI dir-to-data release paths alone. The ECO
times the flow's own extraction, and sign-off's figures below are those that count.

3. Crossing list
----------------

A sign-off run of the timing, layout and logic groups on the build of 0a9ba98's content
failed its crossings check (22 of 24 items) on two crossings with no entry, both from
release 1.2's RTL:

.. code-block:: text

   2 crossings with no [[crossing]] entry: spi_read_end_toggle_reg (spi_sclk) to
   u_registers.u_read_end_sync.stage[0]_reg (core_clk), u_host.uframe_sof_reg (usb_clk)
   to u_host.down_sof_reg (core_clk)

The read-end toggle goes through a two-flop synchronizer, and the SOF flag changes in the
same usb_clk cycle as the microframe number and its toggle, so it is taken in core_clk as
qualified data, as the microframe number is. Commit b97b7e7 lists both. The check run
again alone on the same build passed 25 of 25 items.

4. Sign-off
-----------

``signoff run signoff/naxos_umb.toml -j 12 --record`` took 1 h 45 min, bound by the DRC
deck's longest part (about 85 min on one thread). Its verdict:

.. code-block:: text

   SIGNOFF FAIL naxos_umb-1.2 (not signed off): 27 passed; failed: drc; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record

==============  ============================================================================
Check           Result
==============  ============================================================================
bench           17 of 17; the runs took 117 s, over the guide of 40 s
coverage        3 of 3
mutants         30 of 30 and 18 of 20 in control logic (one and two proved equivalent);
                survivors 94 (``u_host.slot_follows`` in the follower search) and 105
                (``u_link_b.cut_dir`` never reset), as in the landing check at 4510e63
gatesim         24 of 24, synthesized and final netlists
slack           72 of 72: setup +0.075 ns (func and mbist, slow), hold +0.035 ns (func and
                mbist, fast); capture +0.693 and +0.075, shift +2.226 and +0.062
electrical      37 of 37
clocks          35 of 35: clock slew 141 ps, port skew 0.359 ns
crossings       25 of 25
equiv, rtl      6 of 6, 7 of 7 (38 of 40,563 compare points on 20,000 random cycles)
lvs             25 of 25
drc             3 of 4: GFil.g, the die's GatPoly density, 14.85% against a minimum of 15%
routing         5 of 6: top layer open under its 'tool:' row (the 50 bond pad nets)
power, ir       126.99 mW on the workload at typical; static drop VDD 0.33%, VSS 0.24%
goals           4 of 4
==============  ============================================================================

The density deck read:

.. code-block:: text

   Activ      Density % = 37.28%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 14.85%  [Min = 15.00%]

The fill puts Activ and GatPoly only where no library cell stands, which is the ring between
the core and the pads, and that area is the same as in release 1.1, whose GDS received the
same 0.2667 mm2 of GatPoly fill and passed. The release 1.2 cells draw less GatPoly over the
same core, and the die fell 0.15% short, about 9,700 um2. The fill unit gives GatPoly a
larger share from df203bc on (section 6).

5. Own checks
-------------

The own checks ran beside sign-off on CPUs 12 to 14 against the final database and
netlist:

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
Scan shift with capture     SCAN PASS: eight chains, 12,049 scan flops (72 spare flops
                            aside), no pad or flop error; capture of all four groups
Scan bad cases              a cut chain, swapped flops and a wrong capture enable each
                            give SCAN FAIL on the expected chain or group
BIST on the final netlist   MBIST PASS, ``STATUS`` 0x000000cf, ``MBIST_RESULT`` 0
Physical report             PASS: shift groups 26.3, 26.3, 23.3 and 24.0% of the scan
                            flops; hold buffer share 4.39% (4,092 cells, 66,725 um2 of
                            1,520,193 um2); capture arrival at slow core 3.571, usb
                            3.654, spi 3.537 ns
Routing layers              PASS: none of 84,342 routed signal nets outside Metal1 to
                            Metal5, 50 signal nets at the 50 signal pads' TopMetal2
                            openings; the bad cases (a TopMetal1 wire, an unrouted
                            database) fail as they must
Shift IR                    VDD 0.515%, VSS 0.444% at 1.25 times the load (86.99 mW
                            core power in shift)
Four-state simulation       XCHECK PASS, 400 samples
==========================  ==============================================================

The current density check then passed every item on both loads (84 of 84), worst 51.7% of
the limit (shift, VSS Metal1 at a cell pin); the views and the result tables were written
from the run. The results and the spare table are not committed, because release 1.2 is
not made.

Area by cause, from placement to the final layout, in um2, with the growth since placement
and its share of the placed area (the own checks' table, in part):

================  ===========  ===========  =======
Cause             Final        Growth       Share
================  ===========  ===========  =======
placed netlist    1,200,879    0            0.0%
clock tree        128,352      128,352      9.9%
hold cells        66,725       66,725       5.2%
design repair     82,405       6,416        0.5%
spare cells       14,631       0            0.0%
total             1,520,193    228,578      17.7%
================  ===========  ===========  =======

6. Open
-------

Release 1.2 is not made, and the items below stay open.

* GatPoly density. Commit df203bc gives GatPoly 38% of the 5 um fill unit and Activ 32%
  (4.15 by 2.3 um and 4.5 by 1.8 um bars, 0.45 um apart, as before). On this run's
  unfilled GDS the new unit places 0.3228 mm2 of GatPoly fill and 0.2739 mm2 of Activ fill,
  against 0.2667 and 0.3348 mm2. From the densities above that gives about 15.7% GatPoly
  and 36.3% Activ. The kit's DRC script, run on that refilled GDS outside the flow, read the
  same: GatPoly 15.72% and Activ 36.33%, with no density violation (``--density_only``), and
  its GatPoly and Activ tables found no violation. Its filler rules (GFil, AFil) were not
  run there; the new bars are inside their widths and spaces (GatPoly 2.3 um wide and 0.85
  um apart, Activ 1.8 um wide). Sign-off has not judged the refilled GDS. On the same RTL
  a release run rebuilds only the filled GDS, then runs sign-off; the mend below changes
  the RTL, and with it the whole layout.
* High-bandwidth isochronous OUT. A group that the downstream FIFO splits makes the
  endpoint drop the last packet of every later microframe. The isochronous OUT cap
  (``iso_limit`` in the endpoint table's reservation test) counts the packet carried into
  the next microframe, and after a split the group's later packets reach the 4-entry
  downstream FIFO only as slots free, behind periodic entries of the other host with
  earlier deadlines. Neither cause is mended, and the bench has no case for it: a first
  case written for it did not reach a verdict. The cap cannot simply leave the carried
  packet out, because the periodic reserve bounds the store by each endpoint's cap.
* Throughput, start utilization (58.8%, in ``signoff/pending``), the IN answer time's
  12.8-cycle worst case, the D6 window and the known weaknesses stay as
  runs/2026-12-28_release_1_2_second.rst lists them.
* Hold at the fast corner is +0.035 ns in sign-off (func and mbist), positive but under the
  flow's 0.05 ns margin.
* The routing top-layer item stays under its 'tool:' row, tried again with signoff 1.6d on
  this run: the command still counts the 50 bond pad nets, and the routing-layer check
  passed on the final database (none of 84,342 routed signal nets outside Metal1 to
  Metal5).

.. ------------------------------------------------------------------
.. 2026-12-29_release_1_2_mends.rst    Release 1.2: the last mends
.. ------------------------------------------------------------------

Release 1.2: the last mends and their layout
============================================

1. Faults
---------

Two faults were found at the chip's pins on the RTL of 7bf6ad2, after release 1.2's
first release run (runs/2026-12-28_release_1_2_run.rst):

* A high-bandwidth isochronous OUT group that the downstream FIFO splits makes its endpoint
  lose packets in every later microframe. The endpoint's cap (three packets for three
  transactions a microframe) counted the packet carried into the next downstream
  microframe, so the host's third packet found the cap reached and was dropped without a
  count. After the merger's hold on the group ended, the group's packets entered the
  4-entry downstream FIFO only as entries freed, and the other host's periodic heads with
  earlier deadlines took them, so ``usb_host`` found no follower for the second packet and
  ended the sequence at two packets a microframe.
* A host or downstream reset replaced a data byte that the PHY had not taken with FFh in
  the reset's first cycle (ULPI 1.1 transmit). Only a TX CMD was held until ``nxt``.

2. Mends
--------

================  ==========================================================================
Commit            Change
================  ==========================================================================
2e8bfbd           first form of the abort mend: a data byte that the previous cycle's
                  ``nxt`` did not take is held until ``nxt``
b584365           isochronous OUT cap twice the transactions a microframe, periodic reserve
                  2 x (4 x over 512 bytes) the transactions a microframe for OUT as for IN;
                  the merger's claim: a released group takes every free FIFO entry, ahead
                  of the other host's periodic heads and of bulk, until it is queued
83fd46c           abort mend: the byte that the bus shows when the reset starts, at any
                  point of a usb_clk cycle, is held until ``nxt``; TX CMD and data alike
66ee342           the claim's blocked test registered, so only registers decide what a
                  claim withholds
================  ==========================================================================

The first claim ended as soon as the group's head could not go in the current downstream
microframe. In the schedule run this happened at every release, because the previous
group had used the endpoint's three transactions: the group then waited for the next SOF
without its claim, lost the FIFO race there as before, and its third packet expired at the
SOF after (IRQ bit 4 in the run's idle check). A blocked head now keeps its claim and
withholds nothing until it can go. The first abort mend decided from the ``nxt`` of the
cycle before the reset. When the reset arrives after the PHY has sampled a byte first
shown in that cycle, the previous cycle's ``nxt`` belongs to the byte before, so the link
took the shown byte as taken and drove FFh in its place. The link now keeps both
candidates for the byte on the bus and the registered ``nxt`` that picks one in its
chip-reset flops, as the pins use them.

3. Bench cases
--------------

Both cases were written from the specification and the fault reports, and each was run on
the RTL before its mend:

==========================  ===================================  ==========================
Case (run)                  RTL of 7bf6ad2                       RTL of 66ee342
==========================  ===================================  ==========================
split isochronous OUT       49, 50, 37 and 58 of 72 packets at   72 of 72 at all six phases,
groups (schedule), six      85/110, 70/100, 100/120 and 0/30 us  no group sent behind
phases of the host SOFs     (A/B), 72 of 72 at 25/60 and 110/5;  waiting packets
                            22 groups in a row sent behind
                            waiting packets
data byte held at a reset   fails at the first held cut: FFh     all 9 held cuts and both
(resets), host port A and   with stp low in place of byte B6h,   control cuts pass
downstream, 11 cuts         taken by the PHY as byte 101
==========================  ===================================  ==========================

On b584365 (the first abort mend) two cuts whose reset arrives after the PHY's sample
failed, which led to 83fd46c. With the cap alone and the merger unchanged, the split case
still received 57, 63 and 68 of 72 packets at the first three phases, so it needs both
halves of the mend.

4. Layout
---------

The first layout of the mended RTL (b584365, clean clone, ``make gds CPUS=0-7 THREADS=8``)
was stopped in its detailed route, because the abort mend had been superseded. Its global
route left 37 gcells over by one at the two mouths of the descriptor channel (x = 972 to
994 um and 1,519 to 1,555 um, y = 612 to 785 um), and read -5.606 ns of setup and -0.555
ns of hold before repair and -1.299 ns and -0.185 ns after it. The ULPI B port paths led
(dir to data release, -1.299 ns), and the merger's completion and selection paths read
down to -0.644 ns (``completion_entry[8]`` to ``done[47]``), through the claim's test on
the selection. Commit 66ee342 registers that test.

The release run is one clean clone with an empty build folder, in two steps because the
bench cases and records were committed while the stages ran:

.. code-block:: text

   git clone ... && cd naxos_umb && git checkout 66ee342
   make gds CPUS=0-7 THREADS=8                             00:45 to 02:14
   git checkout fcb69fd
   make signoff CPUS=0-11 THREADS=12 OWN_CPUS=12-14       02:15 to 03:53

The commits between 66ee342 and fcb69fd change the bench, the pending list and records,
which no stage reads, so the second step rebuilt nothing. 03:53 is the end of the sign-off
command, whose DRC deck took 94 minutes; the views followed. The stage figures, from the
flow's reports (setup at slow, hold at fast, in ns; global route has both corners
loaded):

=======================  ==========================================================
Stage                    Result
=======================  ==========================================================
Synthesis                57,287 cells, 12,134 flops (sign-off counts 57,337)
Floorplan                59.0% utilization of the 1,814.40 um core
Placement                setup +0.015
Clock tree and hold      setup +0.005, hold +0.031
Global route             no overflow; before repair setup -4.244 (TNS -3,441),
                         hold -0.612; after it setup -0.568 (TNS -4.311), hold +0.048
Detailed route           0 violations, 0 antenna violations after the antenna rounds
ECO, own estimates       setup -0.848 (TNS -10.07) to +0.073, 12 cells resized, 7
                         descriptor SRAM outputs buffered; hold +0.017 (shift, fast),
                         +0.025 (func and mbist, fast) or more
ECO route                0 violations, 0 antenna violations
Filled GDS               fill 138 s: GatPoly 0.3228 mm2, Activ 0.2739 mm2
=======================  ==========================================================

The paths under zero at global route are ULPI port paths, timed there with both corners
loaded, and three register paths from the FIFO level to the merger's endpoint use counts
and ``periodic_backlog`` (-0.034 ns at worst). The ECO times the flow's own extraction.

5. Sign-off
-----------

``signoff run signoff/naxos_umb.toml -j 12 --record`` gave:

.. code-block:: text

   SIGNOFF FAIL naxos_umb-1.2 (not signed off): 27 passed; failed: slack; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record

==============  ============================================================================
Check           Result
==============  ============================================================================
slack           70 of 72: setup -0.146 ns in func and mbist at slow, one endpoint of 25,812
                (``u_host.drop_planned_index[0]`` to ``u_host.expired``); hold +0.045 ns
                (shift, fast) and +0.050 ns (func and mbist, fast); capture setup +0.409
bench           17 of 17
coverage        3 of 3
mutants         29 of 30 and 18 of 20 in control logic; survivors 1 (``claim_taken``
                inverted in the merger's claim end), 94 and 105
gatesim         24 of 24, synthesized and final netlists
crossings       25 of 25
equiv, rtl      6 of 6, 7 of 7
lvs             25 of 25
electrical      37 of 37
clocks          35 of 35
drc             3 of 3: GatPoly 15.66% and Activ 36.41% on the die (minimum 15 and 35%)
routing         5 of 6: top layer open under its 'tool:' row (the 50 bond pad nets)
power, ir       126.88 mW on the workload at typical; ir 2 of 2
==============  ============================================================================

The failing path runs from ``u_host.drop_planned_index[0]`` through two hold delay cells
(``hold35935``, ``hold35936``, 0.68 ns each) and a chain of nine gates to
``u_host.expired``. The ECO's setup session read it at -0.848 ns before repair and at
+0.073 ns or more after it, with the nets that it changed estimated from placement. On the
routed result two weak drivers on rerouted nets take 1.14 ns (``_86265_``, o21ai_1 into
84 fF) and 1.34 ns (``_86307_``, nand4_1 into 70 fF), and sign-off reads -0.146 ns.

Two fixes were tried on copies of this build after the run, outside the release:

* A second setup pass on the ECO's routed layout (extraction, setup repair, route of the
  changed nets). Its extraction read the same path at -0.242 ns, but OpenROAD's setup
  repair crashed at its first resize on that database (segmentation fault in
  ``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), also with every route
  guide cleared first. The stage was not kept.
* A setup margin of 0.25 ns in the ECO's setup session (``make final`` from the routed
  database at 4 threads): its own estimate read +0.251 ns with 18 cells resized (12 in
  the run). Its route of the 667 nets that the ECO changed ended at 16 violations
  after the antenna rounds (the run's: 0), so the margin was not kept either.

6. Own checks
-------------

The own checks ran beside sign-off on CPUs 12 to 14 against the final database and
netlist:

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
Scan shift with capture     SCAN PASS: eight chains, 12,132 scan flops (68 spare flops
                            aside); capture of all four groups
Scan bad cases              a cut chain and a wrong capture enable give SCAN FAIL on the
                            expected chain or group; the swapped-flop netlist fails
                            chain 2 alone, but with 2 pad errors where the case expects
                            0, so the case (``make scan-shift-bad``) fails
BIST on the final netlist   MBIST PASS, ``STATUS`` 0x000000cf, ``MBIST_RESULT`` 0
Physical report             PASS: shift groups 26.4, 26.4, 23.3 and 23.9% of the scan
                            flops; hold buffer share 4.75% (4,497 cells, 73,365 um2 of
                            1,545,172 um2); capture arrival at slow core 3.742, usb
                            3.743, spi 3.831 ns
Routing layers              PASS: none of 85,398 routed signal nets outside Metal1 to
                            Metal5; 50 bond pad nets at TopMetal2; the bad case (a net
                            put on TopMetal1) fails as it must
Shift IR                    PASS: VDD 0.534%, VSS 0.451% at 1.25 times the load
Current density             PASS: 84 items at both loads, worst 50.5% of a limit
Four-state simulation       XCHECK PASS, 400 samples
Result tables               not written: ``scripts/results.py`` stops on sign-off's failing
                            slack line (``slack:setup/func/slow_1p08V_125C not parsed``)
==========================  ==============================================================

7. Not run or open
------------------

The setup path of section 5 is open, and with it release 1.2. The scan check's swapped-flop
case expects no pad error on chain 2, and the result table script stops on a failing slack
line; both ended ``make signoff`` in error and are open. Its fix must come from
the ECO on a full run, since the two tries above did not give a clean layout. The merger's
claim lets the first periodic head of its host after the group go ahead of the other
host's earlier deadline, in the cycle in which the claim ends; the periodic run's case for
mutant 1 (a88eb57, after this run) found it and does not check that descriptor. The port
throughput target stays unmet. Only the two faults' bench cases and the whole bench were
run on the mended RTL; the workload at more seeds than its own was not run on it.

.. ------------------------------------------------------------------
.. 2026-12-29_release_1_2_third.rst    Release 1.2: the release run
.. ------------------------------------------------------------------

Release 1.2: the setup round and the release run
================================================

1. The setup miss
-----------------

Release 1.2's second release run (run record "Release 1.2: the last mends and their
layout", section 5) failed sign-off on one path, ``u_host.drop_planned_index[0]`` to
``u_host.expired``, at -0.146 ns in func and mbist at slow. The ECO's setup session had
estimated it at +0.073 ns, with the nets that it changed taken from placement; their routes
read slower. The path runs through two hold delay cells (``hold35935`` and ``hold35936``)
and two weak drivers on long nets (``_86265_``, o21ai_1, and ``_86307_``, nand4_1), neither
of which has a larger size in the library.

2. The setup round
------------------

Commit a3e312b adds stage ``5_4_round`` after the ECO (flow/eco_round.tcl, the Makefile's
``round`` target). It extracts the ECO's routed layout with the flow's extraction, sizes
cells up on the paths that miss 0.1 ns at slow in func on those parasitics, and routes the
nets that it changed with the ECO's route script. The final stage reads its database.

OpenROAD's ``repair_timing`` was tried first, on a rebuild of the same stages (copy of the
build, 8 threads), and cannot repair the ECO's routed database:

* plain, it crashes at its first resize (segmentation fault in
  ``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster`` by the global
  router's database callback);
* with ``global_route -start_incremental`` opened first, it stops with RSZ-0074 ("Failed to
  build tree from global routes ... found route to 1 pins, expected 3") on a net that the
  ECO's route had taken again.

``dbInst::swapMaster`` with the timer alone works on that database, and the timer follows
each swap. So the round sizes cells itself: while an endpoint misses the margin, each cell
that drives a pin of its worst path is tried one size up in its family, and the size that
gives the endpoint the most slack is kept, as long as the design's worst setup slack falls
neither below where it was nor below the margin. Hold delay cells, clock cells, registers,
pads, macros, dont_touch cells and the ULPI input cone are left as they are. Commit
3abe2b9 lets the extraction, setup and route scripts take their input, output prefix and
report names from the environment (the setup script's incremental global route option is
the second try above and is not used by the flow).

Before the round, the flow's extraction read 10 endpoints under 0.15 ns, 7 under 0.1 ns and
3 under 0.05 ns, the worst the failing path at -0.242 ns (sign-off had read it at -0.146
ns). The round sized 8 cells and changed 19 nets:

=========================  ==========================  ======================================
Endpoint                   Slack, flow's extraction    Cell
=========================  ==========================  ======================================
``u_host.expired``         -0.242 to -0.103 ns         ``wire35311`` buf_4 to buf_8
``u_host.expired``         -0.103 to 0.000             ``_86308_`` nor4_1 to nor4_2
``u_host.expired``         0.000 to +0.040             ``place16796`` buf_1 to buf_2
``requeue[77]``            +0.015 to +0.176            ``fanout29191`` buf_4 to buf_8
``u_host.expired``         +0.040 to +0.079            ``_86311_`` and2_1 to and2_2
``u_host.tx_crc[0]``       +0.056 to +0.253            ``place19774`` buf_4 to buf_8
``u_host.expired``         +0.079 to +0.119            ``place19420`` buf_8 to buf_16
``fifo_entry[33]``         +0.081 to +0.475            ``place16830`` buf_1 to buf_2
=========================  ==========================  ======================================

Its own estimate after legalization was +0.106 ns. Its route ended with 0 violations and 0
antenna violations (one antenna round). On the copy of the build, the routed result
extracted again read setup +0.096 ns in func and in mbist at slow, and hold +0.028 ns (func,
fast) and +0.018 ns (shift, fast), the same hold as the ECO's layout in the same
extraction. The release run's round gave the same sizes and the same 19 nets.

3. Release run
--------------

One clean clone with an empty build folder, CPUs 0 to 7 for the stages:

.. code-block:: text

   git clone ... && cd naxos_umb                          (6ad7f3b, then 3abe2b9)
   make gds CPUS=0-7 THREADS=8                             14:42 to 16:40
   git pull                                                (a3e312b)
   make gds CPUS=0-7 THREADS=8 && \
   make signoff CPUS=0-11 THREADS=12 OWN_CPUS=12-14       16:56 to 18:53

3abe2b9 was pulled in the first minute, while synthesis ran, so every stage ran with its
scripts. a3e312b adds the round and changes the final stage's input, so the second step
rebuilt the round (16:56 to 17:12), the final database and the GDS (17:14), and then
signed off. Sign-off ended at 18:36 (its DRC deck takes the longest), the own checks ran
beside it, and the current density check, the views and the result tables followed.

The stages up to the ECO repeat the second release run's figures exactly (synthesis 57,287
cells and 12,134 flops; floorplan 59.0%; global route without overflow; route 0
violations; ECO estimate -0.848 to +0.073 ns, 12 cells resized and 7 descriptor SRAM
outputs buffered; ECO route 0 violations). The filled GDS: GatPoly fill 0.3228 mm2, Activ
0.2739 mm2.

4. Sign-off
-----------

``signoff run signoff/naxos_umb.toml -j 12 --record`` gave:

.. code-block:: text

   SIGNOFF OPEN naxos_umb-1.2 (not signed off): 28 passed; open: routing; not applicable:
   frozen, rebuilt, levels, faults, record

==============  ============================================================================
Check           Result
==============  ============================================================================
slack           72 of 72: setup +0.189 ns in func and mbist at slow (``u_host.drop_planned_
                index[0]`` to ``u_host.expired``), capture +0.408 (to ``ulpi_b_data[4]``),
                shift +2.315; hold
                +0.045 ns (shift, fast), +0.050 ns (func and mbist, fast)
bench           17 of 17; workload 90.1% at the lowest port, merger loop 4 cycles, payload
                word wait 2 cycles
coverage        lines 97.158%, branches 95.274%
mutants         30 of 30 and 18 of 20 in control logic (survivors 94 and 105)
gatesim         24 of 24, synthesized and final netlists
crossings       25 of 25
equiv, rtl      6 of 6, 7 of 7
lvs             25 of 25
drc             3 of 3, 0 violations
electrical      37 of 37
clocks          35 of 35 (clock slew 127.9 ps)
power, ir       126.87 mW on the workload at typical; ir 2 of 2
routing         5 of 6: top layer open under its 'tool:' row (the 50 bond pad nets), tried
                again on this run
==============  ============================================================================

The flow's extraction read the path 0.093 ns slower than sign-off here (+0.096 against
+0.189 ns), and 0.096 ns slower in the second release run (-0.242 against -0.146 ns).

5. Own checks
-------------

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
Scan shift with capture     SCAN PASS: eight chains, 12,132 scan flops (68 spare flops
                            aside); capture of all four groups
Scan bad cases              a cut chain, a wrong capture enable and two swapped flops give
                            SCAN FAIL on the expected chain or group; the swap shows as
                            23,518 flop errors and 2 pad errors on chain 2
BIST on the final netlist   MBIST PASS
Physical report             PASS: shift groups 26.4, 26.4, 23.3 and 23.9% of the scan
                            flops; hold buffer share 4.75% (4,497 cells, 73,365 um2 of
                            1,545,248 um2); capture arrival at slow core 3.742, usb 3.743,
                            spi 3.831 ns
Routing layers              PASS: none of 85,398 routed signal nets outside Metal1 to
                            Metal5; 50 bond pad nets at TopMetal2; the bad case (a net put
                            on TopMetal1) fails as it must
Shift IR                    PASS: VDD 0.534%, VSS 0.452% at 1.25 times the load
Current density             PASS: 84 items at both loads, worst 50.5% of a limit (Metal1
                            pin of a buf_16, shift)
Four-state simulation       XCHECK PASS, 400 samples
Result tables               doc/results.rst and its four drop maps, written from this run
==========================  ==============================================================

6. Not run or open
------------------

The round does not judge hold; sign-off does (+0.045 ns). The round's margin of 0.1 ns rests
on the two readings of section 4. The routing top-layer item stays open under its 'tool:'
row, so the verdict is SIGNOFF OPEN. Start utilization stays at 59.0% (pending), and the
port throughput target stays unmet (90.1% on the bench's own seed; other seeds not run on
this RTL).

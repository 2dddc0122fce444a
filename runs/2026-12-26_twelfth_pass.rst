.. ------------------------------------------------------------------
.. 2026-12-26_twelfth_pass.rst    Twelfth pass, the release run
.. ------------------------------------------------------------------

Twelfth pass, the release run
=============================

1. What changed and how it was run
----------------------------------

The eleventh pass failed three sign-off checks (clock slew, electrical, the spi run on
the final netlist) and the own physical report's capture arrival bar. The fixes for the
electrical miss (commit 6e355cc, the ECO's sizing step finds escaped register names) and
for the spi run (07ce3f5, the PHY model's turnaround check is off while test mode drives
the scan outputs) were committed after that pass. This pass adds, at 2423650:

- a second buf_8 at the registers' centroid for every port group that the tree stage's
  port balance re-drives from a source net more than the tree's buffer distance (200 um)
  away, with the source asked to arrive one buffer stage earlier where such a net exists;
- in the tree stage's slew loop, a buf_8 at a single far cluster of a buf_16 leaf;
- in the test-mode balance, a domain that arrives late in capture fed from the core_clk
  pad tree's net one buffer nearer the pad.

At 15a4f13 the pending list was cut to the routing 'tool:' row. A fresh clone of 15a4f13
with an empty build folder ran ``make signoff CPUS=0-9 THREADS=10 OWN_CPUS=10-11``. Every
flow stage ran with 10 threads, detailed routing with 8.

Stage times: synthesis 4 minutes, floorplan to placement 6, clock tree and port balance
8, the six hold sessions 9, global route 9, detailed route with its antenna rounds 58
(eleventh pass 92), extraction 1, ECO 35 (its route 26), final database, seal and fill
5. Global route ended without overflow.

2. Clock tree, port balance and capture arrival
-----------------------------------------------

The tree stage re-drove the same nine usb_clk groups and two core_clk groups as in the
eleventh pass, now each through two buf_8 (flow/reports/cts_ports.txt, slow corner):

.. code-block:: text

   clknet_leaf_4_clock_group_net_5_regs: 4 late, latest 4.200 ns, moved to clock_port_buffer_7
       from clock_group_net_5_regs (3.006 ns), 1209 um away, second buf_8 at the registers
   usb_clk round 1: 87 port registers, mean 3.602 ns, earliest 3.521 ns, latest 3.931 ns
   core_clk round 1: 12 port registers, mean 3.535 ns, earliest 3.467 ns, latest 3.629 ns

A one-off OpenROAD probe read the clock slew at the registers at typical with global-route
parasitics. On the eleventh pass's tree database it showed the seven u_link_d registers at
0.29 to 0.33 ns (177 ps in sign-off's extraction); on this pass's, after the test-mode
balance, no register was over 0.12 ns.
The slew loop found no far single cluster to buffer.

The test-mode balance moved the usb mux's test input from the core_clk pad tree's
second-level net to its first-level net (flow/reports/balance.txt, capture at slow):

.. code-block:: text

   round 0: core 3.670 ns (10327 flops), usb 3.946 ns (627 flops), usb test input one buffer up,
            spi 2.468 ns (112 flops), spi test input +10 stages
   round 1: core 3.749 ns (10327 flops), usb 3.750 ns (627 flops), spi 3.792 ns (112 flops)

The new branch on the first-level net made the whole core tree 0.08 ns later. At global
route the worst setup slack was -0.104 ns (eleventh pass -0.350 ns) and the worst hold
slack -0.002 ns, before the ECO on the extracted layout.

3. Hold and setup ECO on the extracted layout
---------------------------------------------

On the extracted routed layout the port sessions read (flow/reports/eco_ports_func.txt
and eco_ports_capture.txt, slow corner):

.. code-block:: text

   usb_clk round 0: 87 port registers, mean 3.100 ns, earliest 2.937 ns, latest 3.371 ns
   core_clk round 0: 12 port registers, mean 3.280 ns, earliest 3.206 ns, latest 3.480 ns
   core_clk round 0: 58 port registers, mean 3.292 ns, earliest 3.090 ns, latest 3.757 ns  (capture)
   core_clk round 1: 58 port registers, mean 3.285 ns, earliest 3.090 ns, latest 3.715 ns  (capture)

In func no register lay outside the window. In capture one core_clk register was
re-driven through two buf_8 from a net 624 um away. Two others, each alone on a leaf
behind a clock gate, found no earlier net with room and stay 0.43 ns after the mean,
inside sign-off's 0.6 ns bar.

The sessions' worst hold slack before and after, on the extracted routed layout
(flow/reports/eco_*_before.txt and eco_*_after.txt):

==================  ==========  ==========
Session             Before      After
==================  ==========  ==========
shift, fast         -0.138 ns   +0.050 ns
shift, slow         +0.124 ns   +0.124 ns
capture, fast       -0.081 ns   +0.051 ns
mbist, fast         -0.157 ns   +0.045 ns
func, fast          +0.045 ns   +0.045 ns
func, slow          +0.123 ns   +0.123 ns
==================  ==========  ==========

The setup session at slow in func found no setup violation (worst +0.184 ns on the
calibrated parasitics). It sized up ``done[22]_reg`` and ``done[23]_reg`` from
sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2 for their output capacitance, which the eleventh
pass had missed under the escaped name, and buffered six descriptor SRAM outputs. The ECO
route took 459 changed nets, made guides for 226 of them and ended with no violation.

4. Sign-off
-----------

``signoff run`` (1.6d, with ``--record``) ran from 06:53 to 08:35 and gave SIGNOFF OPEN:
28 checks pass, and only the routing check's top-layer item is open, under its 'tool:'
row. Its lines (build/signoff/naxos_umb):

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 620 s
   PASS  slack        72 of 72 items passed, 630 s
   OPEN  routing      5 of 6 items passed, 1031 s
   PASS  clocks       35 of 35 items passed, 1047 s
   PASS  gatesim      22 of 22 items passed, 1418 s
   PASS  power        5 of 5 items passed, 1484 s
   PASS  ir           2 of 2 items passed, 1696 s
   PASS  mutants      2 of 2 items passed, 2045 s
   PASS  rtl          7 of 7 items passed, 2430 s
   PASS  lvs          25 of 25 items passed, 3103 s
   PASS  drc          3 of 3 items passed, 6105 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN naxos_umb (not signed off): 28 passed; open: routing

The three checks that failed in the eleventh pass now pass. The worst clock slew is
139.35 ps at typical (``u_host.slot_entry[169]_reg``, bar 150 ps), against 177 ps at
the u_link_d registers before. The worst output capacitance of the core is inside its
limit, and the ULPI data pads are inside their tables at 8 pF. The spi run passes on the
final netlist from every start.

Worst slack by mode at each corner, from the recorded figures (ns), setup then hold:

=======  ================  ================  ================
Mode     Slow              Typical           Fast
=======  ================  ================  ================
func     +0.424 / +0.154   +2.752 / +0.096   +3.758 / +0.068
mbist    +0.424 / +0.154   +2.752 / +0.096   +3.758 / +0.068
capture  +1.204 / +0.154   +4.824 / +0.096   +6.702 / +0.068
shift    +4.473 / +0.155   +6.552 / +0.098   +7.680 / +0.063
=======  ================  ================  ================

The worst setup path in func runs from ``u_device_b.fetch_request_reg`` to
``u_store_b.u_bank[2].u_memory.pin_din[28]_reg``. Capture's worst is the output
``ulpi_b_data[0]`` from ``enqueue[39]_reg``. The worst hold ends at
``u_queue_b.u_descriptors.pin_address[3]_reg/SCD`` in shift at fast and at
``u_context_a.effect_target[8]_reg/D`` in the other modes at fast. The ULPI release window
(C3) is met by +2.321 ns at slow and +5.659 ns at fast (``ulpi_a_dir`` to
``ulpi_a_data[7]``). The port registers lie at most 0.292 ns from their mean for usb_clk
in func and mbist (bar 0.5 ns) and 0.350 ns for core_clk in capture (bar 0.6 ns). Power
in the workload window is 119.68 mW, and the static drop at that load is 3.68 mV on VDD
(0.307%) and 2.77 mV on VSS (0.231%), against 1.6%. The workload gives
``port_rate_pct`` 94.8, ``merger_cycles`` 4 and ``payload_wait_cycles`` 2. Coverage is
95.4% of lines and 93.3% of branches, mutants 27 of 30 and 18 of 20 in control logic.

After the sign-off run, ``make signoff`` wrote the 14 hand-off views from the judged build
into build/views and doc/results.rst with its four drop maps.

``signoff run --release`` then ran on the same build (CPUs 4 to 14, eight jobs, from
07:34, once the main run's register check had passed) and gave SIGNOFF FAIL: 29 passed,
routing failed. With the release bars nothing may be open, so the routing 'tool:' row
counts as a failure there. Every other check passed, the register check among them
(7 of 7 items in 2,345 s), which had failed in the eleventh pass's release run when it
shared the machine with the main run from the start.

5. Area by cause
----------------

``make area-causes`` on this pass's databases, in um2:

.. code-block:: text

   cause                     placement         tree         hold       groute        route        final       growth    share
   placed netlist              1082794      1082794      1082794      1082794      1082794      1082794            0     0.0%
   clock tree                        0       107839       107839       107839       107839       107839       107839     9.4%
   early register delay              0        11251        11251        11251        11251        11251        11251     1.0%
   port balance                      0          610          610          610          610          610          610     0.1%
   test clock delay                  0           91           91           91           91           91           91     0.0%
   hold cells                        0        13390        41134        45159        45159        48735        48735     4.3%
   antenna diodes                    0            0            0            0         2488         2504         2504     0.2%
   design repair                 61274        61686        61686        67909        67909        67909         6635     0.6%
   timing repair                     0            0            0          971          971          971          971     0.1%
   SRAM output buffers               0            0            0            0            0           73           73     0.0%
   sizing                            0           33           33         1194         1194         1198         1198     0.1%
   other                             0            0            0            0            0           47           47     0.0%
   total                       1144068      1277693      1305437      1317817      1320304      1324020       179952    15.7%

The 47 um2 under "other" are the two buf_8 of the ECO's port balance in capture, whose
name prefix the script did not list; it now counts them as port balance. The second
buf_8 of each re-driven group adds 195 um2 to the port balance against the eleventh pass.
Growth from placement is 15.7% and the final utilization 63.9%.

6. Own checks
-------------

The own checks ran inside ``make signoff`` beside the sign-off command, on its final
database and netlist:

================================  ==========================================================  ======
Check                             Figure                                                      Result
================================  ==========================================================  ======
scan shift, final netlist         8 chains, 11,064 flops, load, capture in every group,       pass
                                  unload (1,459 and 5,856 shifts of each group)
scan bad inputs                   cut link fails chain 5 alone, swapped flops chain 2 alone,  pass
                                  group 1's enables tied high fail its capture alone
MBIST, final netlist              all ten SRAMs, 5,124 core cycles, MBIST_RESULT 0            pass
shift static IR, 1.25 x load      VDD 5.69 mV (0.474%), VSS 4.77 mV (0.398%), limit 2%        pass
four-state simulation             400 samples                                                 pass
shift groups                      24.8, 25.8, 26.4, 23.0% of 11,064 scan flops                pass
hold buffer share                 2,743 buffers, 44,767 um2, 3.38% (under 8%)                 pass
capture arrival by domain, slow   core 3.529, usb 3.582, spi 3.559 ns                         pass
capture arrival, typical, fast    usb 0.066 and 0.074 ns after core                           pass
utilization, final                63.9% (started at 56%)                                      figure
================================  ==========================================================  ======

7. Not run or not judged
------------------------

The routing check's top-layer item stays open under its 'tool:' row, and the floorplan
check's routing-layer item stands in for it. Five mutants survive in this run's draw (10,
14, 22, 95 and 99). Bench checks for 14, 22 and 95 were added after the run (46c93fc,
3648e67, aa04762): the mutants check of CI at aa04762 catches them, leaving 10 and 99 (29
of 30, 19 of 20 in control logic). With those steps, ``signoff run --only
lock,design,bench,gatesim`` at a5dfc62 on this pass's build passed 22 of 22 gate-level
items (553 s). Mutant 99 is equivalent (the mutated state match is true whenever its only
user, the configuration write's completion, can occur). Mutant 10 delays the end of a host
reset's queue count by a few cycles, which no functional output shows unless a downstream
microframe begins inside those cycles, and no bench check is written for it. The bench
runs take 69 s together in this run against sign-off's guide of 40 s, which slows the
gate-level and mutant checks but fails nothing.

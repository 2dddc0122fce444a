=========================
Naxos-UMB Releases
=========================

.. sectnum::

Naxos-UMB is a dual-host USB 2.0 high-speed docking bridge on IHP SG13G2 in a 2,540.16 um
square die with 68 pads. Each release is built by ``make signoff`` from one clean checkout
of its commit, which runs the flow to the sealed, filled GDS, the sign-off command, the
project's own checks, the hand-off views and the result tables.

Release 1.0
===========

Contents
--------

Release 1.0 is the first hand-off. It is rebuilt by ``git checkout 15a4f13 && make signoff
CPUS=0-9 THREADS=10 OWN_CPUS=10-11`` in a clean checkout with an empty build folder, at
whose thread counts its figures repeat. The release holds the files below, all from that
one run.

==========================  ==============================================================
Item                        Content
==========================  ==============================================================
Source                      commit 15a4f13, the twelfth pass
Layout                      naxos_umb.gds, sealed and filled, as judged by DRC and LVS
Views                       the abstract, netlists, parasitics, timing models and
                            constraints that the integration notes list under hand-off
                            views
Results                     the result tables of the release run
Integration notes           pads, board, clocks, reset, test procedures and open items
==========================  ==============================================================

Run
---

The release run's figures are entered here from its sign-off report and the result tables.
Each row names the target of the specification that it answers.

==================================  ====================  ================================
Figure                              Target                Release run
==================================  ====================  ================================
Sign-off verdict                    SIGNOFF PASS          SIGNOFF OPEN, 28 checks pass,
                                                          routing top layer open
Setup, worst slack at slow          0 ns or more          +0.424 ns (func, mbist)
Hold, worst slack at every corner   0 ns or more          +0.063 ns (shift, fast)
Clock slew at the registers         150 ps                139 ps (typical)
Static drop, func, 1.25 x load      2% per rail           VDD 0.38%, VSS 0.29%
Static drop, shift, 1.25 x load     2% per rail           VDD 0.474%, VSS 0.397%
Hold buffer share                   under 8%              3.68%
Shift groups                        a quarter each, 10%   23.0 to 26.4%
Capture arrival by domain, slow     within 0.3 ns         usb 0.053 ns after core
Scan shift, final netlist           all eight chains      pass, with capture
MBIST, final netlist                all ten SRAMs         pass
Gate-level bench                    every run             22 of 22
DRC and LVS                         clean                 3 of 3, 25 of 25
Die area                            6.452 mm2 at most     6,452,413 um2
==================================  ====================  ================================

Known limits
------------

Every sign-off check and every own check passed in the release run except one item. The
routing check counts the 50 signal ports' bond pad openings on TopMetal2 as signal wires
above Metal5, so its top-layer item is open under a 'tool:' row. This item is not signed
off by the command. The routing-layer check stands in for it: on the final database every
wire and via of the 72,540 routed signal nets lies on Metal1 to Metal5, and the only signal
nets at TopMetal2 are the 50 signal ports' bond pad openings. The hold buffer share counts
every cell that hold repair added (2,986 cells, 48,735 um2 of 1,324,020 um2). Both figures
come from the final database rebuilt from release 1.1's commit, whose release 1.0 stages
rebuild release 1.0's layout (runs/2026-12-27_release_1_2.rst). Because of the open item
the main run's verdict is SIGNOFF OPEN and not
SIGNOFF PASS, and ``signoff run --release`` on the same build, under which nothing may be
open, gave SIGNOFF FAIL (29 passed; failed: routing).

The kit characterizes its SRAMs for the fast corner at -55 C while the standard cells and
pads are at -40 C there, as the specification's clock section describes.

The bench gained three checks after the release commit (46c93fc, 3648e67, aa04762) for
mutants that survived in the release run. CI judges them on the RTL, and sign-off's
gate-level check with them passed 22 of 22 items on the release run's synthesized and
final netlists (a run of that check alone).

Release 1.1
===========

Contents
--------

Release 1.1 is the first change after hand-off, made as an ECO on release 1.0's layout. It
adds the read-only ``REVISION`` register (0x06, reads 0x00000010), 34 clusters of spare
cells for metal-only changes, and the fix of R16: while a context that a SET_INTERFACE,
SET_CONFIGURATION or CLEAR_FEATURE flushed still has its fetch downstream, an IN of that
host gets no handshake, so the device keeps the packet. ``make signoff`` builds it from a
clean checkout: release 1.0's stages rebuild release 1.0's final database, whose RTL,
scripts and constraints are unchanged, and the ECO stages in build/eco change it.

Release 1.1 is commit 02bff19. It is rebuilt by ``git checkout 02bff19 && make signoff
CPUS=0-9 THREADS=10 OWN_CPUS=10-12`` in a clean checkout with an empty build folder, at
whose thread counts its figures repeat. The release holds the same kinds of files as
release 1.0 (layout, views, results, integration notes), all from that one run, and the
table of spare clusters and revision tie pairs in the integration notes.

Passes
------

The table lists the passes toward release 1.1. The run record "ECO passes toward release 1.1"
holds their figures.

==================  ===============================  ==========================================
Pass                Source and build                 Outcome
==================  ===============================  ==========================================
First ECO pass      RTL of 2da6e0c; clean clone,     setup -6.062 ns at slow on the extracted
                    release 1.0 rebuilt by make      layout (-2.045 after the setup session),
                                                     from the fix's first form; last route
                                                     stopped at 24 violations
Second ECO pass     RTL of 8fd72e4; working build    setup and hold met in every mode and
                                                     corner; electrical, one gate-level item
                                                     and the routing tool row fail; DRC had
                                                     not ended
Release run         commit 02bff19; clean clone,     SIGNOFF OPEN: 29 checks pass, routing
                                                     top layer open ('tool:' row); every own
                                                     check passes
                    ``make signoff``
==================  ===============================  ==========================================

Run
---

The release run's figures are entered here from its sign-off report, the ECO stage's
reports and the own checks. Each row names the target of the specification that it
answers; release 1.0's figures stand beside them.

==================================  ====================  =====================  =====================
Figure                              Target                Release 1.0            Release 1.1
==================================  ====================  =====================  =====================
Sign-off verdict                    SIGNOFF PASS          SIGNOFF OPEN           SIGNOFF OPEN
Setup, worst slack at slow          0 ns or more          +0.424 ns              +0.412 ns
Hold, worst slack at every corner   0 ns or more          +0.063 ns              +0.062 ns
Static drop, func, 1.25 x load      2% per rail           VDD 0.38%, VSS 0.29%   VDD 0.38%, VSS 0.29%
Static drop, shift, 1.25 x load     2% per rail           VDD 0.474%,            VDD 0.474%,
                                                          VSS 0.397%             VSS 0.398%
Current density, both loads         100% of the limit     41.7% (judged later)   41.7%, pass
Hold buffer share                   under 8%              3.68%                  3.65%
Shift groups                        a quarter each, 10%   23.0 to 26.4%          23.0 to 26.4%
Capture arrival by domain, slow     within 0.3 ns         usb 0.053 ns           usb 0.053 ns
                                                          after core             after core
Scan shift, final netlist           all eight chains      pass, with capture     pass, with capture
MBIST, final netlist                all ten SRAMs         pass                   pass
Gate-level bench                    every run             22 of 22               22 of 22
DRC and LVS                         clean                 3 of 3, 25 of 25       3 of 3, 25 of 25
Frozen to release 1.0               7 of 7                not applicable         7 of 7
Power, workload                     by group              119.68 mW              119.70 mW
==================================  ====================  =====================  =====================

Known limits
------------

The routing check's top-layer item is open under a 'tool:' row, as in release 1.0, and the
routing-layer check stands in: every wire and via of the 72,854 routed signal nets of the
final database lies on Metal1 to Metal5, and the only signal nets at TopMetal2 are the 50
signal ports' bond pad openings. The hold buffer share counts every cell that hold repair
added (2,997 cells, 48,914 um2 of 1,338,868 um2). Both figures come from the final database
rebuilt from commit ba9a564 (runs/2026-12-27_release_1_2.rst).

The revision code's flip moves a bit's last Via1 and Metal2 stretch from one tie cell of
its pair to the other, as the router drew it, so a metal-only revision changes two masks
there, not one. The fill stays fill cells alone, although the decap trial found the kit's
decap cells clean after routing, because the whole DRC deck has not been run on a
decap-filled die.

Release 1.2
===========

Contents
--------

Release 1.2 is a new layout of the whole design from the mended RTL, on the die, pad ring
and core of release 1.0. It mends the faults that simulations through the chip's pins
found after release 1.1, among them the control, bulk and isochronous transfer rules, the
pool reserve for admitted isochronous streams, the MDATA sequences of high-bandwidth
isochronous OUT and the ULPI transmit abort on a port reset, and removes the case analysis
on the BIST's mode bit, so that func and mbist are timed alike. ``REVISION`` reads
0x00000020 (base layer 2). The README's status section lists the mends.

Release 1.2 is commit a3e312b, recorded in the run record "Release 1.2: the setup round and
the release run". Its flow adds a second setup round after the ECO's route, which sizes
cells up on the paths that the routed layout's extraction reads under 0.1 ns. Built from a
clean clone (``git checkout a3e312b && make gds CPUS=0-7 THREADS=8 && make signoff
CPUS=0-11 THREADS=12 OWN_CPUS=12-14``), with no routing or antenna violation:

==================================  ====================  =====================
Figure                              Target                Release 1.2
==================================  ====================  =====================
Sign-off verdict                    SIGNOFF PASS          SIGNOFF OPEN (routing
                                                          top layer, 'tool:'
                                                          row); 28 checks pass
Setup, worst slack at slow          0 ns or more          +0.189 ns
Hold, worst slack at every corner   0 ns or more          +0.045 ns
DRC and LVS                         clean                 3 of 3, 25 of 25
Gate-level bench                    every run             24 of 24
Mutants                             26 of 30, 14 of 20    30 of 30, 18 of 20
Hold buffer share                   under 8%              4.75%
Static drop, shift, 1.25 x load     2% per rail           VDD 0.534%,
                                                          VSS 0.452%
Power, workload                     by group              126.87 mW
Start utilization                   56 +- 1.5%            59.0% (not met)
Port throughput                     90% in every window   not shown (90.1% in
                                                          the bench's window)
==================================  ====================  =====================

Two earlier release runs of release 1.2's RTL were not signed off: the first (b97b7e7)
failed DRC on the die's GatPoly density, which the fill now meets, and the second
(fcb69fd) failed setup on one path by 0.146 ns, which the setup round now repairs. Their
run records are "Release 1.2: the release run" and "Release 1.2: the last mends and their
layout".

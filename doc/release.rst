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
Hold buffer share                   under 8%              3.38%
Shift groups                        a quarter each, 10%   23.0 to 26.4%
Capture arrival by domain, slow     within 0.3 ns         usb 0.053 ns after core
Scan shift, final netlist           all eight chains      pass, with capture
MBIST, final netlist                all ten SRAMs         pass
Gate-level bench                    every run             22 of 22
DRC and LVS                         clean                 3 of 3, 25 of 25
Die area                            6,452,413 um2 at most 6,452,413 um2
==================================  ====================  ================================

Known limits
------------

Every sign-off check and every own check passed in the release run except one item. The
routing check counts the 50 signal ports' bond pad openings on TopMetal2 as signal wires
above Metal5, so its top-layer item is open under a 'tool:' row. This item is not signed
off by the command; the floorplan check's routing-layer item (no routed signal wire above
Metal5) stands in for it. Because of it the main run's verdict is SIGNOFF OPEN and not
SIGNOFF PASS, and ``signoff run --release`` on the same build, under which nothing may be
open, gave SIGNOFF FAIL (29 passed; failed: routing).

The kit characterizes its SRAMs for the fast corner at -55 C while the standard cells and
pads are at -40 C there, as the specification's clock section describes.

The bench gained three checks after the release commit (46c93fc, 3648e67, aa04762) for
mutants that survived in the release run. CI judges them on the RTL, and sign-off's
gate-level check with them passed 22 of 22 items on the release run's synthesized and
final netlists (a run of that check alone).

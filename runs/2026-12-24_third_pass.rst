.. ------------------------------------------------------------------
.. 2026-12-24_third_pass.rst    Routed second pass, capture fixes
.. ------------------------------------------------------------------

Routed second pass and capture fixes
====================================

1. Routed layout and sign-off
-----------------------------

The second pass's global-route database (commit 12bc5c0) was routed again with the flow of
commit a8a0b15, which saves the route and takes the fill cells out for the antenna rounds.
Detailed route ended with three violations, and the antenna rounds left none. The final
database, the sealed GDS with the new metal fill and a whole sign-off run followed
(``signoff run`` without ``--record``, 7 threads).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3.
   [INFO ANT-0002] Found 0 net violations.
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         11 of 11 items passed
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row naxos_umb:antenna: remove the row
   FAIL  drc          3 of 4 items passed, 7946 s
           fail pending/*: nothing fails under the pending row naxos_umb:drc: remove the row
   FAIL  lvs          24 of 25 items passed
           fail shorts: 1 shorts: VDD [_37401_/VDD (1316.64, 1287.09)] with net24314
   FAIL  slack        59 of 72 items passed
   SIGNOFF FAIL naxos_umb (not signed off)

The figures below compare the first routed pass with this one.

==================================  ==============  ==============
Figure                              First pass      This run
==================================  ==============  ==============
Setup, func at slow                 -3.278 ns       -0.734 ns
Hold, func at fast                  -0.157 ns       -0.023 ns
ULPI output hold, func at fast      -1.045 ns       -0.081 ns
Hold, shift at slow                 -0.333 ns       -0.496 ns
Hold, capture (ULPI inputs)         -0.472 ns       -3.767 ns
Antenna nets                        47              0
DRC markers (kit decks, filled)     main deck open  0
LVS                                 pass            1 short
==================================  ==============  ==============

The metal fill of commit 5703942 passed the density and fill decks on this GDS, and the main
deck, which had not finished on the first pass, passed too (868 markers lie inside black
boxes where the bond pads meet their pad cells, and are not counted). The short is the one
router violation left on Metal5, a VDD stripe against an SRAM data input net. The capture
hold misses are the R23 paths, which this flow leaves unrepaired. The remaining func setup
miss runs from the reset sequence register ``g_sequence[1].held_reg`` to ``fifo_entry[32]``.
Shift output setup misses by 2.276 ns on the ``ulpi_d_dir`` feedthrough to the downstream
data pads, which has a capture exception but none in shift. Clock slew at typical is 224 ps
at 74 registers against 150 ps, one tree buffer drives 16 sinks, and three SRAM data inputs
exceed their slew limit. The routing top-layer item still counts the 50 bond pad openings.
Only the workload run fails in gate-level simulation, for the R5 reason. The register check
(``rtl``) fails on 1,211 registers and was not studied.

2. Capture and test clock fixes
-------------------------------

Commits c764ec7 to c04d3ea address R10 and R23 in the design and the flow.

- A capture mux sits ahead of each of the 30 ULPI input registers and of the drive request's
  nxt input. Hold repair delays only its test branch.
- flow/balance.tcl balances the usb and spi roots to the core tree in capture. On the new
  tree it read core 4.409, usb 4.077 and spi 2.738 ns, added 3 and 14 buffers at the muxes'
  test inputs, and then read usb 4.424 and spi 4.608 ns.
- Hold stages keep the ULPI input cone dont_touch, place chains sized from slack, and run
  shift and capture at both corners.

A first version read capture.sdc inside the tree session. Its constraints stayed behind when
func.sdc was read again, and repair worked on paths that do not exist (irq at -6.145 ns). A
second version let repair_timing delay the round trip after the capture muxes
(``u_link_d.data_q[6]`` at -5.508 ns in func at slow). Both were replaced.

On the last flow (commit c04d3ea) the hold stages finished in 10 minutes. Global
route then went into overflow iterations and had not converged after more than two hours,
when it was stopped. The cause was not found. The delay chains are placed at the capture muxes
and clock muxes, near the pads, and are the first suspect. This flow therefore has no routed
layout, and its sign-off figures are not known.

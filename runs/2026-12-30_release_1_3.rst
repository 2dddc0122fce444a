.. ------------------------------------------------------------------
.. 2026-12-30_release_1_3.rst    Release 1.3: the layout of the head and its sign-off
.. ------------------------------------------------------------------

Release 1.3: the revision code, the ECO's SRAM output buffers and a failing sign-off
====================================================================================

This run lays out, as release 1.3's new base layer set, the RTL of the mends in the run
record "After release 1.2: the frame change, the claim's end, throughput and a stopped
layout" (isochronous IN across a host's first frame change after its SOF lock, and the
selection order after an isochronous OUT group). The layout was finished to the filled
GDS, but sign-off fails it, so release 1.3 is not made.

1. The revision code and the landing check
------------------------------------------

Commit 1ade9d4 sets ``REVISION`` to 0x30 (base layer revision 3, metal revision 0), as the
interface specification's section "REVISION" counts a new base layer set; the bench's
expected value, the interface and integration texts and the specification follow.

``.ci/run`` on a clean clone of 1ade9d4 (``THREADS=7``, CPUs 8 to 14, about 38 minutes)
ended with 16 passed and 0 failed, the floorplan open for start utilization only (59.1%
against 56 +- 1.5%, listed in signoff/pending). Its function run:

==============  ====================================================================
Check           Result
==============  ====================================================================
bench           12 runs of 12, 235 s of simulation in all
coverage        97.168% of lines, 95.297% of branches
mutants         30 of 30 (1 proved equivalent), 18 of 20 in control logic
                (survivors 94 and 105)
==============  ====================================================================

2. Throughput on the head's RTL
-------------------------------

The workload run's binary from that landing check (Verilator, functional RTL of 1ade9d4)
was run at bench seeds 1 to 12, seeds 1 to 7 and 12 at simulator seed 1 and seeds 8 to 11
at simulator seeds 2 to 5, as in the earlier record. A run stops at its first window under
90%.

==============  ==========================================================
Seed            Result
==============  ==========================================================
2 and 4         stop in window 2: downstream port 89.3%
7               stops in window 1: downstream port 89.7%
12              stops in window 4: downstream port 89.7%
1, 3, 5, 6,     all eight windows at 90% or more; lowest port 90.1% (seeds
8 to 11         1 and 8), 90.3 to 90.6% at the others
==============  ==========================================================

These are the windows that the earlier record traced to a 512-byte bulk OUT refused by the
end-of-microframe guard; the head's RTL reads them as release 1.2's did. The
target stays unmet.

3. The layout: the ECO's route and the SRAM output buffers
----------------------------------------------------------

``make gds CPUS=0-7 THREADS=8`` ran in the checkout with an empty build folder, from
1ade9d4. The stages up to the detailed route read:

==============================  ==============================================
Figure                          1ade9d4
==============================  ==============================================
Cells at synthesis              57,450 (12,154 flops)
Utilization at the floorplan    59.1%
Global route                    no overflow; setup -1.073 ns, TNS -6.432 ns,
                                on the dir to data release paths of port B
                                (``ulpi_b_dir`` to ``ulpi_b_data[0]``); one
                                core path at -0.215 ns
                                (``down_uframe[3]`` to ``fifo_deadline[5]``);
                                hold +0.015 ns
Detailed route                  0 violations, 0 antenna violations
Setup after route, slow         -0.954 ns (flow's extraction, func)
==============================  ==============================================

The ECO's hold sessions then ended with hold +0.050 ns (shift, capture, mbist and func at
fast), and its setup session with +0.015 ns at slow in func in its own estimate, having
sized 10 cells and buffered 16 descriptor SRAM outputs whose extracted load was over 90%
of the output's 64 fF limit (59.0 to 73.5 fF).

First stall. The ECO's route stood at 637 violations at its 12th iteration (552 shorts and
26 spacing items on Metal4, 27 shorts and 32 spacing items on Metal5) and fell by a few each
iteration; it was stopped. The setup session legalized its new cells without the limit that
the hold sessions have had since 7b1cf4b. Descriptor SRAM A stands upright with its pins on
its bottom edge (y 771.12 um), facing the full channel between the two descriptor SRAMs.
Five of its output buffers (``sram_output_buffer_0`` to ``_3`` and ``_7``) were legalized
above the SRAM, at y 903.42 to 910.98 um, up to 186.7 um from their places, with their
loads (``bist_rdata`` registers) in the channel below: their nets cross the SRAM, where
only Metal5 may run. Commit cb644c1 holds the setup session's legalization, and the setup
round's, to 40 um up or down and 480 um along the row, as the hold sessions'.

Second stall. With that limit the buffers stayed on their pins' side or beside the SRAM's
ends, and the ECO's route fell to 3 violations at its 3rd iteration and later to 1: a
Metal5 short between ``u_queue_b.u_descriptors.macro_dout[24]`` and VDD at (1,344.3,
622.1) um, over descriptor SRAM B, up to the 60th iteration, where the run was stopped.
SRAM B is mirrored, with its pins on its top edge; the pin of ``A_DOUT[24]`` lies at x 1,299.5 um and its buffer
(``sram_output_buffer_9``) had been legalized beside the SRAM's right edge at (1,630.6,
608.6) um. The net kept the guides of its first route, which led to its former load
(``bist_rdata[72]`` at x 1,489.9 um in the channel), so the router had no guide to the
buffer and went across the SRAM on Metal5 between the supply stripes. Commit aa77822 takes
the routed guides off each output that the setup session buffers, so that the ECO's route
guides it over the box of the pin and the buffer, as it guides a new net. The legalized
places are the same as in the second try.

Third try (aa77822): the ECO's route read 3,019, 714, 667, 45 and 0 violations in its
first five iterations and routed clean after one antenna round; the setup round sized 6
cells (func at slow, -0.454 ns before it to +0.101 ns on its extraction) and routed clean;
the final stage, the GDS and the fill followed (commit 6f31ba6, whose stage inputs are
the same). ``make signoff`` at 6f31ba6 on that layout failed electrical (25 of 37 items): 8
descriptor SRAM outputs over their 64 fF limit at slow, 4 at typical and 2 at fast, the
worst ``A_DOUT[15]`` of SRAM A at 85.32 fF (81.35 fF for ``A_DOUT[12]``). Setup (72 of 72),
crossings, clocks and the other timing checks had passed; the run was stopped in its DRC,
since the layout had to change.

The setup session's buffers had been legalized 178 to 335 um along the row from their
spots beside the pins, 2.4 to 37.8 um up or down, so each output drove that length of wire
to its buffer. The channel between the two descriptor SRAMs, which both face with their
pins, had no free site for a buf_4 near them. Of the 16 buffered outputs, the nearest free
site to the spot beside the pin (Manhattan distance, on the database before the buffers)
was 136 um away in the channel for ``A_DOUT[12]`` of SRAM A, and across the SRAM, 139 to
149 um away, for the other 15. Commit c5ccbf2 puts each buffer in the place of the hold delay cell nearest to its spot, on the pin's side of the SRAM and
at most 150 um away (the ULPI input cone's delay cells excepted), and legalizes that delay
cell instead; the guides of the delay cell's nets come off too. On the same database the
session then put the 16 buffers 7.8 to 56.4 um from their spots and moved the 16 delay
cells up to 328.0 um, with the same setup estimate (+0.015 ns). A delay cell that moves
drives a longer wire, which adds delay on the hold path that it was put on.

A build with c5ccbf2 ran the ECO again. Its setup session placed the buffers as on the
trial, but the 16 delay cells whose places they took were those on the descriptor SRAMs'
data inputs (``hold32098`` before ``A_DIN[17]`` of SRAM A, for one), and their
legalization put them beside the SRAMs' ends, up to 328 um from their loads. The ECO's
route read 3,262, 757, 678 and 52 violations in its first four iterations and 30, 28 and
28 (21 Metal4 shorts, 6 Metal4 spacing items, 1 Metal5 short) in the next three, and was
stopped. Commit e69cd52 reverts c5ccbf2, so that the head's flow builds the layout of
aa77822 again; the build's ECO outputs of aa77822 were still in place (the stopped ECO had
written only its sessions' databases), and make's record of the ECO's inputs was set back
to that content before sign-off.

4. Sign-off of the head's layout
--------------------------------

``make signoff CPUS=0-11 THREADS=12 OWN_CPUS=12-14`` at e69cd52, on the layout above
(stages up to the detailed route at 1ade9d4's content, the ECO and after at aa77822's, all
equal to e69cd52's), failed its electrical check. Its DRC (the kit's deck and the
extra decks) had not ended 80 minutes into the run, when this record was written, so the
run has no verdict line and wrote no report. Its checks as printed:

==================  ===============================================================
Check               Result
==================  ===============================================================
electrical          fails, 25 of 37: 8 descriptor SRAM outputs over their 64 fF
                    limit at slow (worst ``A_DOUT[15]`` of SRAM A 85.32 fF, then
                    ``A_DOUT[12]`` 81.35 fF), 4 at typical, 2 at fast, in every
                    mode
routing             open, 5 of 6: the top-layer item under its 'tool:' row (the
                    same 50 bond pad nets at TopMetal2); the routing-layer check
                    passed (0 of 85,369 routed signal nets outside Metal1 to
                    Metal5)
slack               72 of 72: setup +0.150 ns (func and mbist, slow), hold
                    +0.032 ns (shift, fast), +0.045 ns (func, fast)
drc                 not ended (one extra deck still running after 68
                    minutes)
lvs, gatesim        25 of 25, 24 of 24
bench, mutants      17 of 17; mutants pass (2 of 2 items): of the 31 drawn
                    from all logic 29 caught, mutant 15 hung the traffic run,
                    1 proved equivalent; 18 of 20 caught in control logic
                    (survivors 94 and 105, 2 more equivalent)
coverage            passes, 3 of 3 items (figures in the report, which was
                    not written)
crossings, clocks   25 of 25, 35 of 35
power, ir           pass, 5 of 5 and 2 of 2 items
==================  ===============================================================

The own checks passed: scan shift with capture on all eight chains and the three bad
cases, the BIST on the final netlist, the physical report (hold buffer share 4.75%, 4,498
cells; shift groups 23.3 to 26.3%; capture arrivals at slow core 3.664, usb 3.618 and spi
3.657 ns), the routing-layer check and its bad case, the shift IR (VDD 0.529%, VSS 0.447%
at 1.25 times the load), the four-state simulation (400 samples) and the area by cause
(final standard-cell area 1,542,980 um2, 18.9% over the placed netlist; the SRAM output
buffers 232 um2). The current density check, the views and the result tables come after
sign-off in ``make signoff`` and had not run.

The layout picture of this run is runs/routed_head.png.

5. What remains open
--------------------

The layout fails only on the descriptor SRAMs' output loads. The channel between the two
descriptor SRAMs, which both face with their pins, is full once the hold delay cells are
in, so that an ECO buffer cannot stand near an output pin there: legalized, it goes far
along the row and its input wire breaks the limit; put in a delay cell's place, the
displaced delay cells break the route. Room beside these pins has to come from an earlier
stage (placement or the hold stages), which reruns the whole layout; that was not done.
The first sign-off of the same layout (at 6f31ba6) read the same electrical items.

.. ------------------------------------------------------------------
.. 2026-12-30_release_1_3_mends.rst    Mends after release 1.2, layout stopped
.. ------------------------------------------------------------------

After release 1.2: the frame change, the claim's end, throughput and a stopped layout
=====================================================================================

1. Isochronous IN at the first frame change after a lock
--------------------------------------------------------

A host's first SOF that the dock sees may be any microframe of its frame, and the
microframe timer set ``{frame, microframe}`` to the SOF's frame number with microframe 0
whenever the number was not the one expected. The endpoint table took the stream windows
(``stream_uframe``, ``window_now``, ``packet_window``) and the merger its deadlines from
that same number. At the host's first frame change after a lock on microframe k the number
jumped by k + 1 microframes, or stepped back by eight where the free-running count had run
ahead of the host, so the packets fetched for the next window no longer matched it: the
tokens missed them (``packet_hit``) and the scan dropped them as stale.

Commit b6e61c1 gives each timer a count of microframe starts (``host_uframe``) beside the
frame number (``host_frame_number``, which ``FRAME_NUMBERS`` reads), and commit 8b6267f
lets the count equal the frame number until the timer's first lock after a reset (section
4). From the lock on, the count advances by exactly one at every microframe start and no
SOF sets it. Stream windows, the start of an
interval, the slot age, the control transfers' microframe tick and every periodic deadline
of both the endpoint table and the merger follow the count, so a correction of the number
moves none of them. The specification (sections 4.4 and 5.1) states the count.

The periodic run's new case (tb/frame_change_cases.svh, commit 67dd2c5) locks host A on a
first SOF at microframe 1915.2, and in a second case at 0.3 while the dock's own count reads
0.4, with SOFs exactly 7,500 usb_clk cycles apart. Three isochronous IN contexts of 100 bytes
at one, two and three transactions a microframe are read in every microframe across the
frame change. Every token after the stream's first microframe must get the next packet
fetched for its context under the PID of its place.

============================  =====================================================
RTL                           Frame change case
============================  =====================================================
2da6bef (release 1.2)         fails: every token of 1916.0 zero-length under its PID,
                              then packets 3, 6 and 9 where 2, 4 and 6 were due
b6e61c1                       passes: 36 of 42 and 30 of 36 tokens with data, the
                              rest in the stream's first microframe
8b6267f                       passes (periodic run, 0 check failures)
============================  =====================================================

The case covers one phase of the host's SOF (40 us after the downstream SOF) and first SOFs
at microframes 2 and 3. Its second case relies on the dock's count running free from the
host's reset, which it prints and does not check.

2. The order after an isochronous OUT group's claim
---------------------------------------------------

The merger ended a claim (``claim_end``) in the cycle in which the claiming host's first
head that is not an isochronous OUT was selected, while ``withheld`` still kept the other
host's head out of ``periodic_ready``. That head therefore won the selection without
meeting the other host's heads. Commit b6e61c1 masks it (``ending``) in that cycle. The
claim ends, and a cycle later the head goes by the selection order against the other host's.

A trace of the merger's selection in the periodic run's case (host SOFs 60 us after the
downstream SOF) showed host A's second isochronous OUT packet and host B's interrupt OUT
packets at the same remaining deadline (1 and 1), a tie, with the turn at host A. The fault's
description gave host A's packet a deadline one microframe earlier; by the specification's
deadline rules ("Isochronous transfers") both are due two microframes after the host
microframe in which they arrive, which is the same. Commit c511dc5 makes the case check host
A's packet ahead of both interrupt OUT packets.

============================  =====================================================
RTL                           OUT tokens by downstream microframe (device numbers)
============================  =====================================================
2da6bef (release 1.2)         38 54 54 | 54 54 55 38 56, the case fails
b6e61c1                       38 54 54 | 54 54 38 55 56, the case passes
============================  =====================================================

The expectation rests on the tie turn being host A's at that point, which the pins do not
show. An earlier tie in the run would move it. A case with the same stimulus at a SOF
phase of 65 us read the same order on both RTLs, with the tie there going to host B by the
turn, so it cannot tell the two apart and was not kept.

3. Port throughput
------------------

The workload run (devices answering 3 to 6 usb_clk cycles after each packet) was run at
twelve bench seeds on the RTL of 2da6bef: seeds 1 to 7 and 12 at simulator seed 1, and
seeds 8 to 11 at simulator seeds 2 to 5, eight windows each. Seeds 2 and 4 gave the same run.
Windows under 90%, always at the downstream port:

==============  ========  ==========  ==============================================
Seed            Window    Lowest      Idle before the SOF (usb_clk cycles)
==============  ========  ==========  ==============================================
2 (and 4)       2         89.3%       774 in a window of 7,656
7               1         89.7%       773 in 7,650
7               4         89.4%       748 in 7,716
12              4         89.7%       761 in 7,728
==============  ========  ==========  ==============================================

The other 88 windows read 90.1% or more. Window 0 reads 90.4 to 90.6% at every seed. On the
RTLs of b6e61c1 and 8b6267f seeds 2, 7 and 12 give the same four windows under 90% (89.3%,
89.7%, 89.4% and 89.7%).

In every failing window the head entry at the end of the microframe was a 512-byte bulk
OUT that the end-of-microframe guard refused (seed 7, window 4: the last transaction
started at core phase 11,837, the next was ready at 12,894, and the guard's limit was
12,783 = 14,361 - 426 - 2.25 x 512). The guard matches the specification's worst case to
EOF1 (USB 2.0 section 11.3) term for term. A bulk OUT takes about 551 byte times, so the
idle time before the SOF falls anywhere from about 280 to 830 byte times, by the phase at
which the streams started. A window of about 7,600 byte times that holds 800 of them
reads at most about 89.5%, with no other loss.

The other gaps are small. An ACK to the next OUT token took 10.4 usb_clk cycles on average
against the 5 that the bound counts, about 0.55% of a window. The FIFO never ran dry, and
windows without a SOF read 99.1 to 99.4%. A trial copy of the RTL with the guard's overhead
cut from 426 to 176 core cycles passed seeds 2, 4 and 7 in every window (lowest 91.5%), but
no longer covers the worst case to EOF1 and was not kept. The 84.9% window with no idle time
before a SOF, which the fault's description reports, was not seen in these 96 windows.

The target stays unmet. No mend inside the guard was found; the window's length against
the microframe end, or the choice of transaction at the end of a microframe, would have to
change, and neither is done.

4. The count after a host reset
-------------------------------

The landing check's bench on b6e61c1 failed the mbist run: "host B isochronous OUT sent
125112 ns after the microframe start waited for the next microframe". The case resets host
B and sends an isochronous OUT about 65 us into a microframe, before host B's timer has
locked again. The merger updates a host's offset against the downstream timer only while
the host is locked, so the offset from before the reset stood against a count that had run
from zero, and the packet's deadline converted one microframe late. Before b6e61c1 the
first SOF after the reset set the number, and so the offset's base, back to the host's
frame numbering. Commit 8b6267f makes the count follow the frame number until the timer's
first lock after a reset. All twelve bench runs then pass at ``EP_CONTEXTS`` = 16 (one
simulator seed each, functional RTL in Verilator), and the landing check below runs the
rest.

5. The layout of b6e61c1, stopped in the ECO's route
----------------------------------------------------

A clean clone of b6e61c1 (the RTL of sections 1 and 2, before section 4) was laid out with
``make gds CPUS=7-14 THREADS=8``. Its stages compare with release 1.2's as follows:

==============================  =======================  ========================
Figure                          Release 1.2 (a3e312b)    b6e61c1
==============================  =======================  ========================
Cells at synthesis              57,287                   57,374
Utilization at the floorplan    59.0%                    59.1%
Setup at global route           -0.555 ns                -0.788 ns
(worst endpoint)                ``ulpi_b_data[0]``       ``ulpi_b_data[0]``
Detailed route                  0 violations             0 violations
Setup after route, slow         \-                       +0.154 ns
(flow's extraction)
Hold after route, shift fast    \-                       -0.099 ns, repaired by
                                                         the ECO to +0.050 ns
ECO's route                     0 violations             stopped: 372 to 536
                                                         from the 3rd to the
                                                         21st iteration
==============================  =======================  ========================

The ECO's route stalled on Metal4 shorts to VDD and VSS (346 shorts, 51 spacing items on
Metal4, 8 shorts on Metal5 and 6 cut spacing items on Via4 at its 5th iteration). A
separate route of the same database, stopped after four iterations so that the router
wrote its report, put them at x 1,150 to 1,370 um and y 500 to 900 um, over the two
descriptor SRAMs (``u_queue_b`` at y 514 to 633 um, ``u_queue_a`` at y 771 to 890 um). The
nets there join a scan flop in the channel between the SRAMs to a shift-mode hold delay
cell that the hold session's legalization had put below or above an SRAM, up to 203 um
away: ``net35207`` from ``hold35208`` at y 499.6 um to ``requeue[71]_reg/SCD`` at y 693.6
um, for example. Their guides, kept from the net that the hold repair split, cover only
the flop's end. The SRAM blocks Metal1 to Metal4 over it and Metal5 runs across, so no
route stays inside those guides. A trial stage (1fa08e7, reverted in c66ac45) gave each
such pin a guide on Metal1 to Metal5 joining it to its net's nearest guide, 319 pins of
319 of the 528 changed nets: the route read 421 violations at its 5th iteration against
419 without it, since the column between the pins has no legal vertical layer either. The
run was stopped there.

The cause is the legalization of hold delay cells across a macro in the ECO's hold
sessions (flow/eco_hold.tcl), where the channel between the descriptor SRAMs has no free
site near the loads. Commit 7b1cf4b lets that legalization move a new cell at most 40 um
(ten rows) up or down and 480 um along its row. The ECO of the same database, every session
run again at 8 threads, then read:

==============================  ========================  ========================
Figure                          Without the limit         With the limit (7b1cf4b)
==============================  ========================  ========================
Largest move, shift fast        215.6 um                  309.6 um, along its row
Hold after the ECO              +0.050 ns (shift, fast)   +0.050 ns (shift, fast)
Setup after the ECO, slow       +0.154 ns                 +0.154 ns
ECO's route                     stopped, 372 to 536       0 at the 3rd iteration,
                                                          0 after the antenna round
Antenna pin violations          \-                        0
==============================  ========================  ========================

The setup figure is the flow's extraction with the changed nets estimated from placement;
the round after the ECO, the final stage, the GDS and sign-off were not run on it, because
the RTL of b6e61c1 fails the mbist run (section 4). The payload bank channels are held at
half the placement density by a soft blockage; the channel between the descriptor SRAMs
has none, and a longer run of the full flow at the head has not been made. Release 1.2's ECO legalized its cells up to 129.5 um
away and routed clean. Since section 4 changed the RTL after this layout, no layout holds
the RTL of the head.

6. Landing check
----------------

``.ci/run`` on a clean clone of c66ac45 (``THREADS=12``, CPUs 0 to 11) ended with 16
passed and 0 failed, the floorplan open for start utilization only (59.1% against 56 +-
1.5%, listed in signoff/pending). Its function run:

==============  ====================================================================
Check           Result
==============  ====================================================================
bench           17 of 17, 239 s of simulation in all
coverage        97.168% of lines, 95.297% of branches
mutants         29 of 30 (1 proved equivalent), 18 of 20 in control logic
==============  ====================================================================

Survivors 94 and 105 are release 1.2's. Survivor 1 is new: host B's ``claim_taken``
inverted in ``claim_end``. With it the claim outlasts its group by the 15-cycle wait, since
the head that ends it is masked meanwhile, or ends at a head that is not an isochronous OUT
before any of the group was taken. No bench case saw either.

Commit 60db15d adds a case to the periodic run for the second: host B's interrupt OUT
stands at the head of its ring when its group of two 76-byte packets is released, and
host A has three isochronous OUT packets due earlier. The next downstream microframe must
open with host B's interrupt OUT and its group as MDATA and DATA1. On the head's RTL the
tokens read ``58 38 38 38 | 58 57/f 57/b 38 38 38`` (38 host A, 57 host B's group, 58
host B's interrupt OUT); with the mutant the run stops on ``58 38 38 38 | 38 58 38 57/f
57/b 38``. The case adds 1.35 ms of simulated time. It passes only while the group's
closing packet is stored 8 to 61 ns before the merger starts the next microframe (swept
leads of 1.74 to 1.80 us); at 1.70 and 1.83 us the head's RTL lets host A's packets in
between, because the claim's 15-cycle wait also runs while host B's non-isochronous head
waits. That interleaving breaks the selection order's claim and is not mended.

``.ci/run`` on a clean clone of 60db15d (``THREADS=7``, CPUs 8 to 14) caught 30 of 30
mutants and 18 of 20 in control logic (survivors 94 and 105), with bench 17 of 17 and the
same coverage.

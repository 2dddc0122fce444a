# Naxos-UMB

Naxos-UMB is a dual-host USB 2.0 high-speed docking bridge on IHP SG13G2. Two upstream
hosts each see a high-speed device on their own ULPI PHY. Their transactions are queued
on chip, translated through per-host endpoint contexts, merged into one schedule and
issued to an external hub through a third ULPI port. A SPI port gives access to the
registers and runs the memory BIST. The chip is one flat level, `naxos_umb`, with ten
SRAMs in a 68-pad ring on a 2,540.16 um square die, at 115 MHz.

<img src="runs/routed.png" width="320" alt="naxos_umb, sealed and filled, release 1.2">
<img src="runs/eco_cells.png" width="320" alt="release 1.1's ECO cells on release 1.0's layout">

The first picture is release 1.2's sealed, filled layout (runs/2026-12-29_release_1_2_third.rst).
The second shows the cells that release 1.1's ECO placed on release 1.0's layout: the new
logic and its buffers (red), 34 spare clusters (blue) and the revision tie cells (green).
doc/release.rst lists the releases.

Release 1.2 is a new layout of the whole design from the mended RTL. Its release run ended
SIGNOFF OPEN, as releases 1.0 and 1.1 did: 28 checks pass, setup +0.189 ns and hold +0.045
ns among them, and the routing top-layer item is open under its 'tool:' row. The start
utilization (59.0%) and the port throughput target are not met (Status).

Release 1.2 (a3e312b) is the last signed-off layout. The head adds two RTL mends after it,
for isochronous IN data at a host's first frame change after its SOF lock and for the
selection order after an isochronous OUT group, and `REVISION` 0x30, which no signed-off
layout holds. The head's layout (built at e69cd52's stage content) is finished to the
filled GDS, and sign-off fails it on 8 descriptor SRAM outputs over their capacitance
limit (Status).

## Releases

Each release is built by `make signoff` from a clean checkout of its commit with an empty
build folder. Its figures repeat exactly only at the thread counts of its run, so the
command lines give them. `build/` may be a link to a folder elsewhere.

| Release | Commit | Build | Verdict | Run |
|---|---|---|---|---|
| 1.0 | 15a4f13 | `git checkout 15a4f13 && make signoff CPUS=0-9 THREADS=10 OWN_CPUS=10-11` | SIGNOFF OPEN: routing top layer ('tool:' row) | runs/2026-12-26_twelfth_pass.rst |
| 1.1 | 02bff19 | `git checkout 02bff19 && make signoff CPUS=0-9 THREADS=10 OWN_CPUS=10-12` | SIGNOFF OPEN: routing top layer ('tool:' row); 29 checks pass, every own check passes | runs/2026-12-26_release_1_1.rst |
| 1.2 | a3e312b | `git checkout a3e312b && make gds CPUS=0-7 THREADS=8 && make signoff CPUS=0-11 THREADS=12 OWN_CPUS=12-14` | SIGNOFF OPEN: routing top layer ('tool:' row); 28 checks pass, every own check passes | runs/2026-12-29_release_1_2_third.rst |

The commits after 2da6bef change the RTL and are not released: `make signoff` there builds
the head's RTL under the sign-off name naxos_umb-1.3. Its run on the layout
of e69cd52's stage content failed its electrical check; its DRC had not ended when the
record was written (runs/2026-12-30_release_1_3.rst).

Release 1.2's stages up to the ECO ran at 3abe2b9 and the rest at a3e312b, in one clone
(the stage inputs are the same at a3e312b, so its command line above rebuilds the run); the
commits after a3e312b change records and documents, which no stage reads.

From commit 16dc85e to commit ba9a564, `make signoff` builds release 1.1: it first rebuilds
release 1.0's final database by release 1.0's own stages, whose RTL, scripts and constraints
stay as they are, then runs the ECO in build/eco and signs off `signoff/naxos_umb_eco.toml`.
From commit 6176e26 on, `make signoff` lays out the whole design from rtl/ as release 1.2
(sign-off name naxos_umb-1.2); the ECO's scripts and patches stay in eco/, outside the
build and CI, and run at release 1.1's commits. A rebuild at ba9a564 (`make eco-gds
THREADS=10`, on 27 December) gave release 1.0's and release 1.1's final databases again, on
which the corrected own checks below were run. In release
1.1's release run that rebuild's final netlist equalled release 1.0's, and so did its DEF
but for the date line. The commits after 02bff19 change the records, the documents, the
ECO picture's script and the functional stage's report file, not the layout. At 02bff19
the views step of `make signoff` wrote no view (its inner make found no makefile where the
ECO runs) and make ended with an error after every check had passed; commit 53a7e22 mends
that, and `make eco-views` then wrote all 14 views from the same build. The release's
command line above rebuilds it as judged; at 53a7e22 or later one command also writes the
views, but the functional stage's script differs there in its report alone (its added cells
and places were compared equal to the run's in a trial), so that build has not been run
whole.

## Targets

Each figure comes from its release's release run: release 1.0's (twelfth pass, commit
15a4f13), release 1.1's (commit 02bff19) and release 1.2's (commit a3e312b), unless a row
names another run. For releases 1.0 and 1.1, the hold buffer share and the routing layers
come from the own checks as corrected after those releases, run on their final databases
rebuilt at ba9a564.

| Target | Required | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---| --- |
| Core clock, setup at slow 1.08 V 125 C | 8.695 ns in every mode | met, worst +0.424 ns (func, mbist) | met, worst +0.412 ns (func, mbist) | met, worst +0.189 ns (func, mbist) |
| Hold at every corner | no violation | met, worst +0.063 ns (shift, fast) | met, worst +0.062 ns (shift, fast) | met, worst +0.045 ns (shift, fast) |
| ULPI turnaround release (C3) | data pins at high impedance 9.67 ns after dir at its pin | met, +2.321 ns at slow, +5.659 ns at fast | met within the slack check (72 of 72 items) | met within the slack check (72 of 72 items) |
| Board load (C2) | 8 pF on every signal port, inside the pads' tables | met | met (electrical 37 of 37) | met (electrical 37 of 37) |
| Cells | about 50,000 after correction C4 | 49,683 synthesized, 11,066 flops | 49,654 synthesized, 11,066 flops | 57,287 synthesized, 12,134 flops |
| Core utilization | 56% at the start | 55.2% at the floorplan, 63.9% final | 64.3% final (spare cells 13,818 um2, 1.03% of the final standard-cell area) | not met: 59.0% at the floorplan (pending row) |
| Die | square, outline fixed at RTL freeze (at most 6,452,413 um2) | 2,540.16 um square | unchanged (frozen check) | unchanged |
| Workload throughput (R5, C1) | every port at least 90% of its own USB 2.0 bound in every window | not shown: 94.8% in the one window of the bench of its time | not shown: 94.8% in that window; the present bench's workload over 35 windows gave 90.5% at lowest on its RTL (Status) | not shown: 90.1% at the lowest port in the bench's one window (Status) |
| Merger loop | at most 8 core cycles without contention | 4 | 4 | 4 |
| Payload word wait | at most 7 core cycles | 2 | 2 | 2 |
| Coverage | 90% of lines and branches | 95.4% of lines, 93.3% of branches | 95.98% of lines, 93.75% of branches | 97.16% of lines, 95.27% of branches |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | 30 of 30, 19 of 20 | 30 of 30, 18 of 20 |
| Static IR drop, func | 2% per rail at 1.25 times the workload's load | VDD 0.38%, VSS 0.29% | VDD 0.38%, VSS 0.29% | VDD 0.419%, VSS 0.332% |
| Static IR drop, shift | 2% per rail at 1.25 times the load | VDD 0.474%, VSS 0.397% | VDD 0.474%, VSS 0.398% | VDD 0.534%, VSS 0.452% |
| Current density, VDD and VSS | the LEF's limit of every layer at 1.25 times each load | 41.7% of a limit at worst (judged on its layout after the release) | pass at both loads, worst 41.7% of a limit (Metal1 pin) | pass at both loads, worst 50.5% of a limit (Metal1 pin) |
| Port skew | port registers within 3% of the period of their mean | met in every mode and corner | met (clocks 35 of 35) | met (clocks 35 of 35) |
| Clock slew | 150 ps at the registers | 139 ps at typical | met (clocks 35 of 35) | met, 127.9 ps (clocks 35 of 35) |
| Capture arrival by domain (R10) | within 0.3 ns of core | usb 0.053 ns after core at slow | usb 0.053 ns after core at slow (core 3.529, usb 3.582, spi 3.559 ns) | usb 0.001 ns after core at slow (core 3.742, usb 3.743, spi 3.831 ns) |
| Shift groups | a quarter of the scan flops each, within 10% | 23.0 to 26.4% | 23.0 to 26.4% (the 68 spare flops stand outside the chains) | 23.3 to 26.4% |
| Hold buffers | under 8% of standard-cell area, every cell that hold repair adds | 3.68% (2,986 cells) | 3.65% (2,997 cells) | 4.75% (4,497 cells) |
| Signal routing layers | Metal1 to Metal5 | sign-off's item open ('tool:' row); routing-layer check: no wire or via of 72,540 signal nets outside Metal1 to Metal5 | the same, 72,854 signal nets | sign-off's item open ('tool:' row); routing-layer check: none of 85,398 signal nets outside Metal1 to Metal5 |
| Scan shift and BIST on the final netlist | pass | pass | pass: all eight chains with capture, all ten SRAMs | pass: all eight chains with capture, all ten SRAMs |
| Gate-level bench | every run on the synthesized and final netlists | 22 of 22 | 22 of 22 | 24 of 24 |
| DRC, LVS, antennas | clean | DRC 3 of 3, LVS 25 of 25, no antenna violation | DRC 3 of 3, LVS 25 of 25, no antenna violation | DRC 3 of 3, LVS 25 of 25, no antenna violation |
| ECO held to release 1.0 | placement, pins, outline and clock tree kept, every exception with its reason | not applicable | frozen 7 of 7: 217 cells removed and 68 spare flops added, as listed; equiv 6 of 6, rtl 7 of 7 | not applicable (new layout) |
| REVISION on the final netlist over SPI | 0x00000010 | no register (reads 0) | reads 0x00000010 in the spi run on the final netlist from every start (gatesim 22 of 22) | 0x00000020, read in the spi run on the final netlist (gatesim 24 of 24) |
| Power, workload at typical | for the board's supplies, by group | 119.68 mW | 119.70 mW (pads 73.41, clock 24.77, registers 18.02, logic 2.51, SRAMs 1.00, leakage 0.020) | 126.87 mW (pads 72.32, clock 30.23, registers 20.47, logic 2.87, SRAMs 0.99, leakage 0.024) |

## Status

RTL freeze is declared at commit df62738 (`EP_CONTEXTS` = 16, 49,633 cells and 11,066
flops at synthesis, core 1,814.40 um, die 2,540.16 um). Release 1.0's RTL, flow scripts
and constraints stay as they were at 15a4f13. Release 1.1's changes stood as two patches
in eco/ (RTL and bench), which its `make` applied to a copy; from commit 13d33e4 they are
folded into rtl/ and tb/.

Release 1.1 changes, against release 1.0:

- `REVISION` at 0x06 reads 0x00000010 (base layer 1, metal 0) from eight tie pairs.
- R16: an IN of a context that a SET_INTERFACE, SET_CONFIGURATION or CLEAR_FEATURE flushed
  while its fetch was still downstream gets no handshake, so the device keeps the packet.
- 34 spare clusters (986 cells, 13,818 um2, 1.03% of the final standard-cell area) at a
  pitch of at most 351 um, the reach of the weakest spare output.

Release 1.2 changes, against release 1.1:

- RTL mends of faults seen at the pins: control-type and busy refusals flagged and leaving
  the context unchanged; NYET; retries ACKed before the buffer test and giving back their
  reservation; the status OUT of a control read needing no buffer and held until the
  downstream status stage succeeds; no slot overwrite behind a SETUP; high-bandwidth
  isochronous OUT stored in full and sent with MDATA sequences; a pool reserve for admitted
  isochronous streams; IN fetches once for each NAK, the reserved copy confirmed after the
  host's ACK; interrupt retries and fetches with fresh deadlines; periodic expiry anywhere
  in the FIFO and from arrival in the slot; the other host's device toggles cleared by
  SET_CONFIGURATION and the like; one control transfer at a time on a device; nothing of a
  struck-out transfer after its halt is cleared; a cut SPI read frame without effect;
  faster IN answers; the ULPI transmit abort on reset; the response wait after a flushed
  token; the first SOF before any transaction; a host microframe timer that a lost SOF does
  not move. The specification and interface specification state the rules.
- RTL mends found after the first builds: the device port counts each store grant as the
  access that it asked for a cycle before, so the first IN word's grant no longer pops its
  empty write queue and writes stale words into the store (found by sign-off's gate-level
  runs from random starts); the other host's bulk and interrupt descriptors take the
  context's toggle at the token, and no downstream transaction starts from a
  toggle-resetting request's status ACK until both hosts' sweeps end (design review D6);
  a word 1 write that takes a context holding buffers across 512 bytes is refused (D3).
  The specification states D5's behaviour.
- RTL mends of a second set of faults seen at the pins (runs/2026-12-28_release_1_2_second.rst):
  a host or downstream reset holds a TX CMD on the bus until the PHY takes it before the
  transmit abort, and the chip reset releases the bus; a PHY register command waits while
  an answer to the host may be due, so software may use `PHY_ACCESS` on a running host
  port; a control transfer ended by a context write or the idle limit sends nothing more
  downstream and is answered STALL until its next SETUP (D4); cross-host notices leave from
  the decoded request, wait in a queue and are swept one at a time, matched to the
  request's downstream device (D7); isochronous packets and fetches take the top of the
  pool, and a context write that would raise the reserve over buffers held by other
  traffic is refused (D1, D2); an MDATA goes only with its follower started next, and an
  isochronous head that waits for the next microframe no longer holds the entries behind
  it (D8 in part); the end-of-microframe guard covers the worst case to EOF1 (USB 2.0
  section 11.3).
- Constraints: no case analysis on the BIST's mode bit or `A_BIST_EN`, which change in
  operation; func and mbist are timed alike.
- Flow: the floorplan holds the core at RTL freeze's side and keeps each payload bank
  channel at half the placement density between its mouths (a soft blockage); each
  register that an SRAM output drives goes beside its pin after global placement; the incremental global routes
  after repair allow congestion as the first route does; the placement stage puts the
  revision tie pairs side by side and the spare clusters in, as release 1.1's ECO did; no
  hold delay cell goes on a data pad's output enable, which dir releases; the setup ECO's
  SRAM output buffers go beside their pins on the macro edge that carries them;
  `register_file` moves to shift group 3 and `spi_target` to group 2; setup repair's
  chains of rebuffer cells are removed at global route and in the setup ECO; a second
  setup round after the ECO's route extracts the routed layout, sizes cells up on the
  paths under 0.1 ns (OpenROAD's repair_timing cannot work on that database, see
  flow/eco_round.tcl) and routes the nets that it changed;
  `REVISION` reads 0x00000020 (base layer 2).
- Own checks: the routing-layer check judges the final layout in `make signoff` and fails
  on a TopMetal1 wire (it had never judged a wire before), and the hold share counts the
  hold stages' delay cells too.
- RTL mends of a third set of faults seen at the pins (runs/2026-12-29_release_1_2_mends.rst):
  an isochronous OUT endpoint holds twice its transactions a microframe, with the periodic
  reserve to match, and a released group takes every free downstream FIFO entry until it
  is queued, so a split group no longer costs the endpoint its later packets; the TX CMD
  or data byte that the bus shows when a host or downstream reset starts, at any point of
  a cycle, stays there until the PHY takes it with `nxt`, and the abort follows.
- Bench: a case for each RTL item above (each seen to fail on the RTL before its mend) and
  for mutant 24. The workload window closes at the first NAK to an endpoint that holds fewer
  than two stored packets, counted at the pins.

Changes after release 1.2, which no signed-off layout holds (commits b6e61c1 to e69cd52,
runs/2026-12-30_release_1_3_mends.rst and runs/2026-12-30_release_1_3.rst):

- RTL: each host timer keeps a microframe count beside its frame number. The count equals
  the number until the timer's first lock after a reset, and from then on advances by one
  at every microframe start, set by no SOF. Stream intervals and periodic deadlines follow
  it, so the number's correction at a host's first frame change after its SOF lock no
  longer costs an isochronous IN stream a microframe of data.
- RTL: the head that ends an isochronous OUT group's claim is selected only after the claim
  has ended, against the other host's heads by the selection order.
- Bench: the periodic run reads three isochronous IN streams across a host's first frame
  change after its lock (first SOF at microframe 1915.2, and at 0.3 with the dock's count
  ahead), and its case of the order after host B's group checks host A's packet ahead of
  both interrupt OUT packets. Both fail on release 1.2's RTL.
- Flow: the ECO's hold sessions, its setup session and the setup round legalize a new or
  sized cell at most 40 um up or down and 480 um along its row, so that a cell stays on its
  side of an SRAM; an SRAM output that the setup session buffers loses its routed guides,
  so that the ECO's route guides it over the pin and the buffer.
- `REVISION` reads 0x00000030 (base layer 3).

Open:

- No signed-off layout holds the head's RTL. The head's layout routes clean, with setup
  +0.150 ns and hold +0.032 ns at sign-off, but sign-off's electrical check fails it: 8
  descriptor SRAM outputs drive more than their 64 fF limit at slow (up to 85.32 fF,
  `A_DOUT[15]` of SRAM A). The ECO's setup session buffers each such output, but the
  channel between the two descriptor SRAMs, which both face with their pins, has no free
  site near them once the hold delay cells are in, so the buffers are legalized 180 to
  335 um along the row. A trial that put each buffer in the place of the nearest hold
  delay cell (c5ccbf2, reverted in e69cd52) left the ECO's route at 28 violations. Room
  beside these pins has to come from placement or the hold stages, which means a new
  layout; it is not done. Release 1.3 is therefore not made, and the sign-off name
  naxos_umb-1.3 is kept for it. The layout's picture is runs/routed_head.png.
- Start utilization: the head's RTL (57,450 cells and 12,154 flops at synthesis) fills
  59.1% of the fixed core at the floorplan, over the floorplan check's 56 +- 1.5% (in
  `signoff/pending`).
- Throughput: not met. The bench's workload run (devices answering 3 to 6 usb_clk cycles
  after each packet) at twelve seeds on the head's RTL stops at a window under 90% in four
  runs, each at the downstream port (89.3% at seeds 2 and 4, 89.7% at seeds 7 and 12); the
  other eight pass all eight windows, lowest 90.1%. Release 1.2's RTL reads the same
  windows. In each, a 512-byte bulk OUT that the end-of-microframe guard refused left 748
  to 774 usb_clk cycles idle before the SOF in a window of about 7,700. The guard covers
  the worst case to EOF1 (USB 2.0 section 11.3) and stays; no mend inside it was found
  (runs/2026-12-30_release_1_3_mends.rst, section 3). The bench's own seed reads 90.1% at
  lowest.
- IN answer time: measured 10 to 11 usb_clk cycles for data and at most 9 for handshakes,
  but the stage table's worst case is 12.8 cycles for data and 10.7 for an IN NAK, inside
  ULPI's 14. A one-cycle context lookup would restore the specification's earlier 11.2
  and 9.1; it is not done.
- D6's mend leaves one window: a device that clears its toggles on the SETUP rather than on
  the status stage can meet the other host's transactions with the old toggle before the
  status stage.
- Back-to-back control transfers of host A to one device go before host B's.
- The setup round does not judge hold; sign-off does. Its 0.1 ns margin rests on two
  readings: the flow's extraction read the path that it was made for 0.093 and 0.096 ns
  slower than sign-off did.

Open, in `signoff/pending` where sign-off judges it:

- routing top layer, for every release: sign-off counts the 50 signal ports' bond pad
  openings on TopMetal2 as signal wires above Metal5 ('tool:' rows; tried again with
  signoff 1.6d on release 1.2's run). The routing-layer check stands in: no wire or via
  of any signal net outside Metal1 to Metal5, and no net at TopMetal2 but the 50 bond pad
  nets, named in the rows. The command does not sign the item off, so each release's
  verdict is SIGNOFF OPEN, not SIGNOFF PASS.

Known weaknesses: in release 1.2's sign-off, the function checks caught 30 of 30 mutants
and 18 of 20 in control logic (one and two more proved equivalent), with 97.16% of lines
and 95.27% of branches covered. Survivors 94 and 105 change nothing at the pins (reasons
in runs/2026-12-28_release_1_2_second.rst). The bench runs take about 280 s of simulation
in sign-off, over its guide of 40 s; the split-group case alone adds about 45 s. That case
runs at six fixed phases of the host SOFs, chosen on the RTL of 7bf6ad2, and its limit of
two groups in a row sent behind waiting packets is the bench's own; run alone, outside the
schedule run, it has read `MERGER_LOOP_MAX` at 2, under the loop's 4 cycles, which is not
explained. The held-byte case places each reset by fixed core_clk edge counts from its
trigger. After isochronous expiries during a downstream port reset the RTL shortens one
downstream microframe to 7,497 clocks, which the specification does not list as a reason;
the mutant 24 case allows it. The write queue case relies on the device port writing the
bytes of an oversize OUT past its limit into the buffer's second word. The revision code's
flip moves the bit's last Via1 and Metal2 stretch from one tie cell to the other, as the
router drew it, so a metal-only revision changes two masks there, not one. The fill stays
fill cells alone: the decap trial found the kit's decap cells clean after routing in the
rule tables that it ran, but no whole-deck DRC of a decap-filled die was run. `signoff run
--release` was not run on releases 1.1 and 1.2. A toggle-resetting request is matched to
its downstream device, so where one host-side address leads to several downstream devices,
the contexts on the others keep their host-side toggles although the host resets its own
for every endpoint of that address (USB 2.0 section 9.1.1.5). When a host's reset starts
within about 4 cycles of the engine starting that host's downstream OUT, the token can go
out without its data packet; the device's timeout ends it. flow/eco_setup.tcl keeps an
option to open an incremental global route around its repair, which stops with RSZ-0074
on the ECO's routed layout; the flow does not use it. At the head (1ade9d4), the landing
check's function run caught 30 of 30 mutants (1 more proved equivalent) and 18 of 20 in
control logic (survivors 94 and 105), with 97.168% of lines and 95.297% of branches
covered. The periodic run's case of a group released behind host B's own interrupt OUT
head passes only while the group's closing packet is stored within a window of about 90
ns before the merger starts the next downstream microframe (its fixed lead of 1.78 us
leaves about 40 ns each side); the mutant that it catches (host B's `claim_taken` inverted
in the claim's end) costs 16 idle core cycles there, which show at no pin. Outside that window the RTL lets the
other host's packets in between such a group's (the claim's 15-cycle wait also counts
while the non-isochronous head waits at the release), which the selection order does not
allow; it is not mended. At the head, a stream started before its host's timer has first locked after a reset can still lose a microframe at the
host's first frame change, because the count follows the frame number until the lock; the
frame change case starts its streams after the lock, at one SOF phase (40 us after the
downstream SOF), with first SOFs at microframes 2 and 3 only. The case of the order after
host B's group rests on the merger's tie turn being host A's at that point, which the pins
do not show; the same stimulus at a SOF phase of 65 us gives a tie that goes to host B by
the turn on either RTL, so it tells the two RTLs apart only at 60 us.

The kit characterizes its SRAMs for the fast corner at 1.32 V and -55 C, while the fast
corner of the standard cells and pads is -40 C. Hold on paths that an SRAM launches is
therefore pessimistic there, and hold at the SRAM inputs slightly optimistic by an amount
the kit does not give (the SRAMs' input hold requirement falls as they get colder); the
specification's clock section says more.

## Use

The project needs these installed tools: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, z3 (release 1.1's ECO netlist proofs),
Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. `rumur` (Debian package) is needed for
`make model` only.

| Command | What it does |
|---|---|
| `make check` | the test command: lock, the bench, coverage and mutants by `signoff`, the four-state simulation, the flow through placement, the floorplan and scan check, `signoff run --early`, and the bad-input cases of the own checks |
| `make final` | every stage into build/flow, up to the routed final database |
| `make signoff` | from a clean checkout: the final GDS, then `signoff run signoff/naxos_umb.toml --record` and, beside it on other CPUs, the own checks (scan shift with capture, BIST, physical report, routing layers, shift IR, four-state simulation, area by cause), then the current density check, the views and the result tables |
| `make routing-layers` | every wire and via of each signal net of a database (`LAYER_DB`, default the final one) on Metal1 to Metal5, and the bond pad nets by name |
| `make current-density` | the grid's current density per layer against the technology LEF, from sign-off's and the shift IR's currents |
| `make decap-trial` | the kit's decap cells in the free sites of a final database, with the kit's DRC on it and on the layout without them |
| `make views` | the hand-off views of the build (doc/integration.rst lists them) |
| `make results` | doc/results.rst and its drop maps from the run's reports |
| `make area-causes` | standard-cell area by cause from placement to the final layout |
| `make model` | the Murphi models (outside CI) |

Documents are in doc/ (specification, interface, design review, integration notes,
results, releases). Runs are recorded in runs/.

# Naxos-UMB

Naxos-UMB is a dual-host USB 2.0 high-speed docking bridge on IHP SG13G2. Two upstream
hosts each see a high-speed device on their own ULPI PHY. Their transactions are queued
on chip, translated through per-host endpoint contexts, merged into one schedule and
issued to an external hub through a third ULPI port. A SPI port gives access to the
registers and runs the memory BIST. The chip is one flat level, `naxos_umb`, with ten
SRAMs in a 68-pad ring on a 2,540.16 um square die, at 115 MHz.

<img src="runs/routed.png" width="320" alt="naxos_umb, sealed and filled, release 1.0">

The picture is release 1.0's sealed, filled layout from its release run (twelfth pass,
runs/2026-12-26_twelfth_pass.rst). Release 1.1 is an ECO on that layout: a read-only
`REVISION` register from metal-programmable tie pairs, 34 clusters of spare cells for
metal-only changes, and the fix of a fault that a new bench check found (R16). Release 1.1
is not released yet (below); runs/2026-12-26_release_1_1.rst records its passes and
doc/release.rst lists the releases.

## Releases

Each release is built by `make signoff` from a clean checkout of its commit with an empty
build folder. Its figures repeat exactly only at the thread counts of its run, so the
command lines give them. `build/` may be a link to a folder elsewhere.

| Release | Commit | Build | Verdict | Run |
|---|---|---|---|---|
| 1.0 | 15a4f13 | `git checkout 15a4f13 && make signoff CPUS=0-9 THREADS=10 OWN_CPUS=10-11` | SIGNOFF OPEN: routing top layer ('tool:' row) | runs/2026-12-26_twelfth_pass.rst |
| 1.1 | not released | `make signoff CPUS=0-9 THREADS=10 OWN_CPUS=10-12` at the release commit | second ECO pass: not finished: 30 checks pass; electrical, one gate-level item and the routing tool row fail; DRC had not ended | runs/2026-12-26_release_1_1.rst |

From commit 16dc85e on, `make signoff` builds release 1.1: it first rebuilds release 1.0's
final database by release 1.0's own stages, whose RTL, scripts and constraints stay as they
are, then runs the ECO in build/eco and signs off `signoff/naxos_umb_eco.toml`. A clean
clone's rebuild of that database equalled release 1.0's (the DEF, date aside, and the
netlist). Release 1.1 is not released: the first ECO pass missed setup at slow, and the
second, with the R16 fix in the form that met it, was run in the working build and left
the items below open.

## Targets

The table gives each target of the requirements against release 1.0's release run (twelfth
pass, commit 15a4f13) and release 1.1's second ECO pass (RTL of 8fd72e4, working build),
unless a row names another run.

| Target | Required | Release 1.0 | Release 1.1, second ECO pass |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.695 ns in every mode | met, worst +0.424 ns (func, mbist) | met in every mode and corner (slack 72 of 72); func at slow +0.173 ns on the ECO's extracted layout |
| Hold at every corner | no violation | met, worst +0.063 ns (shift, fast) | met in every mode and corner (slack 72 of 72); +0.047 ns at fast on the ECO's extracted layout |
| ULPI turnaround release (C3) | data pins at high impedance 9.67 ns after dir at its pin | met, +2.321 ns at slow, +5.659 ns at fast | timed within the slack check (72 of 72 items pass) |
| Board load (C2) | 8 pF on every signal port, inside the pads' tables | met | fails electrical on fanout and slew of the new cones (below); no pad item among the misses |
| Cells | about 50,000 after correction C4 | 49,683 synthesized, 11,066 flops | size check 2 of 2 on the new RTL's netlist |
| Core utilization | 56% at the start | 55.2% at the floorplan, 63.9% final | 64.3% final (spare cells 1.04% of the standard-cell area) |
| Die | square, outline fixed at RTL freeze (at most 6,452,413 um2) | 2,540.16 um square | unchanged (frozen check) |
| Workload throughput (R5, C1) | every port at least 90% of its own USB 2.0 bound | lowest port 94.8% | lowest port 94.8% |
| Merger loop | at most 8 core cycles without contention | 4 | 4 |
| Payload word wait | at most 7 core cycles | 2 | 2 |
| Coverage | 90% of lines and branches | 95.4% of lines, 93.3% of branches | 95.98% of lines, 93.75% of branches |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | 30 of 30, 19 of 20 |
| Static IR drop, func | 2% per rail at 1.25 times the workload's load | VDD 0.38%, VSS 0.29% | ir 2 of 2 pass |
| Static IR drop, shift | 2% per rail at 1.25 times the load | VDD 0.474%, VSS 0.397% | VDD 0.474%, VSS 0.398% |
| Current density, VDD and VSS | the LEF's limit of every layer at 1.25 times each load | not judged in the release run; 41.7% of a limit at worst on its layout, judged later | not judged: the check reads sign-off's report, which the unfinished run had not written |
| Port skew | port registers within 3% of the period of their mean | met in every mode and corner | met (clocks 35 of 35) |
| Clock slew | 150 ps at the registers | 139 ps at typical | met (clocks 35 of 35) |
| Capture arrival by domain (R10) | within 0.3 ns of core | usb 0.053 ns after core at slow | usb 0.053 ns after core at slow (core 3.529, usb 3.582, spi 3.559 ns) |
| Shift groups | a quarter of the scan flops each, within 10% | 23.0 to 26.4% | 23.0 to 26.4% (the 68 spare flops stand outside the chains) |
| Hold buffers | under 8% of standard-cell area | 3.38% | 3.36% |
| Scan shift and BIST on the final netlist | pass | pass | pass: all eight chains with capture, all ten SRAMs |
| Gate-level bench | every run on the synthesized and final netlists | 22 of 22 | 21 of 22: the spi run fails on the final netlist from one random start |
| DRC, LVS, antennas | clean | DRC 3 of 3, LVS 25 of 25, no antenna violation | LVS 25 of 25, no antenna violation; DRC had not finished |
| ECO held to release 1.0 | placement, pins, outline and clock tree kept, every exception with its reason | not applicable | frozen 7 of 7: 217 cells removed and 68 spare flops added, as listed |
| REVISION on the final netlist over SPI | 0x00000010 | no register (reads 0) | reads 0x00000010 in the spi run on the synthesized netlist from every start and on the final netlist from three of four (gate-level row) |

## Status

RTL freeze is declared at commit df62738 (`EP_CONTEXTS` = 16, 49,633 cells and 11,066
flops at synthesis, core 1,814.40 um, die 2,540.16 um). Release 1.0's RTL, flow scripts
and constraints stay as they were at 15a4f13. Release 1.1's changes stand as two patches
in eco/ (RTL and bench), which `make` applies to a copy in build/eco/src.

Release 1.1 changes, against release 1.0:

- `REVISION` at 0x06 reads 0x00000010 (base layer 1, metal 0) from eight tie pairs; the
  interface specification gives the fields.
- R16: an IN of a context that a SET_INTERFACE, SET_CONFIGURATION or CLEAR_FEATURE flushed
  while its fetch was still downstream now gets no handshake, so the device keeps the
  packet. In release 1.0 that packet was acknowledged and dropped, and the toggles no
  longer matched. The new SET_INTERFACE check of the bench found it.
- 34 spare clusters (986 cells, 1.04% of the standard-cell area) at a pitch of at most
  351 um, the reach of the weakest spare output; the integration notes list them.
- The bench catches mutant 10 (a host reset's queue count ending late) and checks R16.

Open, in `signoff/pending` where sign-off judges it:

- release 1.1's release run: a whole `make signoff` from a clean checkout at a commit whose
  functional stage holds the fanout and drive repair (74fb251), not yet run;
- electrical: nine reused drivers over the fanout limit of 8 and one new net over the slew
  limit in the second ECO pass; the repair is committed and untried in a whole pass;
- gate-level spi run on the final netlist from random start 2 (PHY B register write ended
  without stp), cause not found;
- DRC of an ECO layout: the second pass's run had not ended;
- current density of an ECO layout: not judged (release 1.0's layout passes at both loads,
  worst 41.7% of a limit);
- routing top layer ('tool:' rows for both releases).

Known weaknesses: mutant 101 (release 1.0's 99, a case match of the periodic load in the
endpoint table) survives as before. The bench runs take about 74 s together, over
sign-off's guide of 40 s. The revision code's flip moves the bit's last Via1 and Metal2
stretch from one tie cell to the other, as the router drew it, so a metal-only revision
changes two masks there, not one.

The kit characterizes its SRAMs for the fast corner at 1.32 V and -55 C, while the fast
corner of the standard cells and pads is -40 C. Hold on paths that an SRAM launches is
therefore pessimistic there, and hold at the SRAM inputs slightly optimistic by an amount
the kit does not give (the SRAMs' input hold requirement falls as they get colder); the
specification's clock section says more.

## Use

The project needs these installed tools: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, z3 (the ECO's netlist proofs),
Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. `rumur` (Debian package) is needed for
`make model` only.

| Command | What it does |
|---|---|
| `make check` | the test command: lock, release 1.1's bench, coverage and mutants by `signoff`, the four-state simulation, the flow through placement, the floorplan and scan check, `signoff run --early`, and the bad-input cases of the own checks |
| `make final` | release 1.0's stages into build/flow, up to its routed final database |
| `make eco-gds` | release 1.1: its sources, synthesis, netlist patch, the functional stage, route, extraction, ECO sessions, final database and GDS in build/eco |
| `make signoff` | release 1.1 from a clean checkout: the above, then `signoff run signoff/naxos_umb_eco.toml --record` and, beside it on other CPUs, the own checks (scan shift with capture, BIST, physical report, shift IR, four-state simulation, area by cause), then the current density check, the views, the result tables and the spare cell table |
| `make current-density` | the grid's current density per layer against the technology LEF, from sign-off's and the shift IR's currents |
| `make decap-trial` | the kit's decap cells in the free sites of a final database, with the kit's DRC on it and on the layout without them |
| `make views` | the hand-off views of release 1.0's build; `make eco-views` those of release 1.1 (doc/integration.rst lists them) |
| `make results` | doc/results.rst and its drop maps from the run's reports |
| `make area-causes` | standard-cell area by cause from placement to the final layout |
| `make model` | the Murphi models (outside CI) |

Documents are in doc/ (specification, interface, design review, integration notes,
results, releases). Runs are recorded in runs/.

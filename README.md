# Naxos-UMB

Naxos-UMB is a dual-host USB 2.0 high-speed docking bridge on IHP SG13G2. Two upstream
hosts each see a high-speed device on their own ULPI PHY. Their transactions are queued
on chip, translated through per-host endpoint contexts, merged into one schedule and
issued to an external hub through a third ULPI port. A SPI port gives access to the
registers and runs the memory BIST. The chip is one flat level, `naxos_umb`, with ten
SRAMs in a 68-pad ring on a 2,540.16 um square die, at 115 MHz.

<img src="runs/routed.png" width="320" alt="naxos_umb, sealed and filled, twelfth pass">

The picture is the sealed, filled layout of the twelfth pass, the release run of release
1.0 at commit 15a4f13, built by `make signoff` from a clean checkout with an empty build
and recorded in runs/2026-12-26_twelfth_pass.rst. runs/congestion.png is its congestion
map before detailed routing, and doc/results.rst holds its result tables.

**Release 1.0 (commit 15a4f13): SIGNOFF OPEN.** The release run passes 28 sign-off checks,
DRC and LVS among them, and every own check. One item is open: the routing check's top
layer, which counts the bond pad openings of the signal ports as wires above Metal5
('tool:' row, below). That item is **not signed off by the command**, so the release is
not SIGNOFF PASS. `signoff run --release` on the same build gave SIGNOFF FAIL for the
same item alone (29 passed; failed: routing), since nothing may be open under the release
bars. doc/release.rst lists the release and its limits.

## Targets

The table gives each target of the requirements against the release run's figures
(twelfth pass, commit 15a4f13), unless the row names another run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.695 ns in every mode | met in every mode, worst +0.424 ns in func and mbist (u_store_b.u_bank[2].u_memory.pin_din[28]_reg); outputs in capture +1.204 ns (ulpi_b_data[0]) | sign-off |
| Hold at every corner | no violation | met in every mode and corner, worst +0.063 ns (shift at fast, u_queue_b.u_descriptors.pin_address[3]_reg) | sign-off |
| ULPI turnaround release (C3) | data pins at high impedance 9.67 ns after dir at its pin | met in func and mbist, worst +2.321 ns at slow and +5.659 ns at fast | sign-off |
| Board load (C2) | 8 pF on every signal port, inside the pads' tables | met; every pin inside its capacitance limit | sign-off |
| Cells | about 50,000 after correction C4 | 49,683 synthesized, 11,066 flops (EP_CONTEXTS = 16) | sign-off |
| Core utilization | 56% at the start | 55.2% at the floorplan; 63.9% in the final layout, growth by cause in the run record | floorplan check, physical report |
| Die | square, outline fixed at RTL freeze (at most 6,452,413 um2) | 2,540.16 um square, 6,452,413 um2 | sign-off |
| Workload throughput (R5, C1) | every port at least 90% of its own USB 2.0 bound | lowest port 94.8% | bench, sign-off |
| Merger loop | at most 8 core cycles without contention | 4 | bench, sign-off |
| Payload word wait | at most 7 core cycles | 2 | bench, sign-off |
| Coverage | 90% of lines and branches | 95.4% of lines, 93.3% of branches; 95.9% and 93.7% with the bench at aa04762 (CI) | sign-off, CI |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20; 29 of 30 and 19 of 20 with the bench at aa04762 (CI) | sign-off, CI |
| Static IR drop, func | 2% per rail at 1.25 times the workload's load | VDD 0.38%, VSS 0.29% (0.31% and 0.23% at the load) | sign-off ir |
| Static IR drop, shift | 2% per rail at 1.25 times the load | VDD 0.474%, VSS 0.397% from the chain-shift activity | own script in make signoff |
| Port skew | port registers within 3% of the period of their mean | met in every mode and corner (usb 0.292 ns of 0.5 in func, core 0.350 ns of 0.6 in capture) | sign-off |
| Clock slew | 150 ps at the registers | 139 ps at typical | sign-off |
| Capture arrival by domain (R10) | within 0.3 ns of core | slow: core 3.529, usb 3.582, spi 3.559 ns; typical and fast met | physical report |
| Shift groups | a quarter of the scan flops each, within 10% | 24.8, 25.8, 26.4, 23.0% of 11,064 | physical report |
| Hold buffers | under 8% of standard-cell area | 3.38% (2,743 buffers) | physical report |
| Scan shift and BIST on the final netlist | pass | pass: all eight chains with the capture of every group, all ten SRAMs | make signoff |
| Gate-level bench | every run on the synthesized and final netlists | 22 of 22 | sign-off |
| DRC, LVS, antennas | clean | DRC passes 3 of 3 items; LVS 25 of 25; no antenna violation | sign-off |

## Status

RTL freeze is declared at commit df62738 (`EP_CONTEXTS` = 16, 49,633 cells and 11,066
flops at synthesis, core 1,814.40 um, die 2,540.16 um). Since then the RTL changed for R23
(a capture mux at each ULPI input register) and R25 (commit 41baf10, test mode holds the
downstream data pads as inputs and the stp pads at 1).

Closed by the release run: the workload run against each port's USB 2.0 bound (C1),
coverage and mutants, power and static IR in func from sign-off and in shift from the own
script, the 8 pF board load (C2), the 9.67 ns ULPI turnaround release window (C3) timed in
func and mbist at every corner, port skew and clock slew in every mode, setup and hold in
every mode and corner, electrical limits, the gate-level bench on both netlists, DRC, LVS,
antennas, crossings, equivalence and the register check against the RTL. The own physical
report, scan shift with capture, MBIST, shift IR and four-state checks pass.

Open, in `signoff/pending` with its figure:

- routing top layer ('tool:' row): the routing check counts the 50 signal ports' bond pad
  openings on TopMetal2 as signal wires above Metal5 (signoff 1.6d, sixth to twelfth
  passes). This item is **not signed off by the command**. The floorplan check's
  routing-layer item (no routed signal wire above Metal5) stands in for it.

Known weaknesses: mutant 10 (a host reset's queue count ends a few cycles late) survives
the bench, and mutant 99 is equivalent. The bench checks that catch mutants 14, 22 and 95
came after the release commit (aa04762); `signoff run --only lock,design,bench,gatesim`
with them on the release run's build passed 22 of 22 gate-level items. The bench runs
take about 65 s together, over sign-off's guide of 40 s.

The kit characterizes its SRAMs for the fast corner at 1.32 V and -55 C, while the fast
corner of the standard cells and pads is -40 C. Hold on paths that an SRAM launches is
therefore pessimistic there, and hold at the SRAM inputs slightly optimistic by an amount
the kit does not give (the SRAMs' input hold requirement falls as they get colder); the
specification's clock section says more.

## Use

The project needs these installed tools: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2
kit in `$PDK_ROOT`. `rumur` (Debian package) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make check` | the test command: lock, bench, coverage and mutants by `signoff`, the four-state simulation, the flow through placement, the floorplan and scan check, `signoff run --early`, and the bad-input cases of the own checks |
| `make final` | every stage into build/flow, up to the routed final database after the ECO |
| `make eco` | port balance, hold and setup repair on the extracted routed layout and a route of the changed nets, into build/flow/5_3_eco.odb |
| `make gds` | seal ring, stream-out and fill: build/flow/6_final.gds |
| `make signoff` | the whole flow, then `signoff run` with `--record` and, beside it on other CPUs, the own checks (scan shift with capture, BIST, physical report, shift IR, four-state simulation, area by cause), then the views and the result tables |
| `make views` | the hand-off views of the judged build into build/views (doc/integration.rst lists them) |
| `make results` | doc/results.rst and its drop maps from the run's reports |
| `make area-causes` | standard-cell area by cause from placement to the final layout |
| `make model` | the Murphi models (outside CI) |

Documents are in doc/ (specification, interface, design review, integration notes,
results, release). Runs are recorded in runs/.

# Naxos-UMB

Naxos-UMB is a dual-host USB 2.0 high-speed docking bridge on IHP SG13G2. Two upstream
hosts each see a high-speed device on their own ULPI PHY. Their transactions are queued
on chip, translated through per-host endpoint contexts, merged into one schedule and
issued to an external hub through a third ULPI port. A SPI port gives access to the
registers and runs the memory BIST. The chip is one flat level, `naxos_umb`, with ten
SRAMs in a 68-pad ring, at 115 MHz.

<img src="runs/routed.png" width="320" alt="naxos_umb after detailed route">

The picture shows the sealed, filled layout of the sixth pass (flow of commit 68af354),
recorded in runs/2026-12-24_fifth_pass.rst: the two payload bank columns, the descriptor
SRAMs in the lower centre and the pad ring. Detailed routing ended with no violation, and
one antenna net was left after the two diode rounds. runs/congestion.png is its congestion
map before detailed routing. The second pass (commit 12bc5c0) was signed off as a whole
run (runs/2026-12-24_third_pass.rst), and its figures stand in the table below until the
sixth pass's sign-off run is recorded.

The design is **not signed off**. The misses of the last sign-off run are listed in
`signoff/pending` and in the run records. RTL freeze is declared at commit df62738 (section
Status).

## Targets

The table gives each target of the requirements against the latest measured figure, with
the run that made it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.695 ns in every mode | sign-off, extracted: func and mbist -2.793 ns (122 endpoints, from the descriptor BIST enable through drive-1 cells on long wires to functional clock gate enables); capture and shift met, output setup met in every mode | sixth pass, 68af354 flow |
| Hold at every corner | no violation | sign-off: -0.854 ns at slow, requeue[6] to head[54] (60 endpoints); ULPI output enables -0.152 ns at fast (13 of 28 ports) | sixth pass, 68af354 flow |
| Cells | about 31,000 | 49,842 synthesized, 11,066 flops (EP_CONTEXTS = 16) | sixth pass, b18bed9 |
| Core utilization | 56% | 55.3% at the floorplan, 65.0% in the final layout | sixth pass, physical report |
| Die | square, small | 2,540.16 um (core 1,814.40 um) | sixth pass |
| Clock skew within a domain | within 0.3 ns of the mean (own target) | at slow, core_clk 0.620 ns and usb_clk 0.655 ns from the mean, spi_sclk 0.237 ns; sign-off's clock items (typical slew within 150 ps, port skew) pass | sixth pass, physical report and sign-off |
| Capture arrival by domain (R10) | within 0.3 ns of core | slow: core 3.620, usb 3.667, spi 3.580 ns; typical and fast also within 0.3 ns | sixth pass, physical report |
| Merger loop | at most 8 core cycles | 7 in the merger model; the workload gives no uncontended loop, the errors run checks 4 to 8 | bench, 52a2aaf |
| Payload word wait | at most 7 core cycles | not printed: the workload run stops at its throughput check | bench, 52a2aaf |
| Throughput a port (R5) | 57 MB/s | 56.28 MB/s host A in the window; 53.87 MB/s is the USB 2.0 bound of the downstream port with this mix | bench, df62738 |
| Static IR drop, func | 2% at 1.25 times the load | not measured by sign-off (its workload run fails on the 57 MB/s bar); 0.78% VDD at 1.25 times a default activity, estimate | first pass, c5bb877 |
| Static IR drop, shift | 2% at 1.25 times the load | 0.495% VDD, 0.416% VSS from the chain-shift activity | sixth pass, shift IR |
| Shift groups | a quarter of the scan flops each, within 10% | 24.8, 25.8, 26.4, 23.0% of 11,064 | sixth pass, physical report |
| Hold buffers | under 8% of standard-cell area | 3.55% (2,960 buffers) in the final layout | sixth pass, physical report |
| Scan shift and BIST of ten SRAMs on the final netlist | pass | pass, all eight chains and all ten SRAMs | sixth pass, 68af354 flow |
| Register check against the RTL | pass | pass, 38 of 37,554 points on random runs | sixth pass, sign-off |
| Crossings | every crossing listed | pass, 24 of 24 items | sixth pass, sign-off |
| DRC, LVS, antennas, density | clean | detailed route ended with no violation; LVS passes 25 of 25 items; one antenna net (u_device_b.packet_count[5], ratio 524 on Metal2); DRC of the sixth pass had not finished when its run was stopped (the second pass was DRC clean) | sixth pass, sign-off |

## Status

RTL freeze is declared at commit df62738: `EP_CONTEXTS` = 16, 49,789 cells and 11,113 flops
at synthesis (ten SRAMs, 68 pads), core 1,814.40 um and die 2,540.16 um. From here an RTL
change needs a reason from a report, a review finding or a failing test. One change has
followed, for R23: a capture mux ahead of each of the 30 ULPI input registers, so that
capture hold from the pin edge is repaired off the functional round trip.

Closed: the specification, interface and review documents, the two Murphi models, the
full RTL, the mode constraints, the crossing list, and a flow of the project's own from
synthesis to a sealed, filled GDS (synthesis with clock gates, scan, floorplan, grid,
placement, clock tree with balancing of early registers, hold repair per mode and per
corner, global and detailed route with antenna rounds, fill cells, seal ring, metal
fill). Ten of the eleven bench runs pass, and the four-state simulation passes.

Open: every item of `signoff/pending`. The workload run fails R5's 57 MB/s a port, which
USB 2.0 framing does not allow (a microframe carries at most about 53.9 MB/s of payload
with this traffic, and no mix that keeps periodic traffic within 80% of the microframe
reaches 57). While that run fails, sign-off judges neither coverage nor mutants, and
neither power nor IR, because its activity comes from that run. The bar needs a decision.

One sign-off item cannot serve this design as the command stands: its routing check counts
the 50 signal ports' bond pad openings on TopMetal2 as signal wires above Metal5 (seen
again with signoff 1.6d). It is listed in `signoff/pending` with a reason starting with
'tool:', and the floorplan check's routing-layer item (no routed signal wire above Metal5)
stands in for it.

## Use

The project needs these installed tools: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2
kit in `$PDK_ROOT`. `rumur` (Debian package) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make check` | the test command: lock, bench, coverage and mutants by `signoff`, the four-state simulation, the flow through placement, the floorplan and scan check, `signoff run --early`, and the bad-input cases of the own checks |
| `make final` | every stage into build/flow, up to the routed final database |
| `make gds` | seal ring, stream-out and fill: build/flow/6_final.gds |
| `make signoff` | the whole flow, then `signoff run` with `--record` and, beside it on other CPUs, the own checks (scan shift, BIST, physical report, shift IR, four-state simulation) |
| `make model` | the Murphi models (outside CI) |

Documents are in doc/ (specification, interface, design review, integration notes).
Runs are recorded in runs/.

# Naxos-UMB

Naxos-UMB is a dual-host USB 2.0 high-speed docking bridge on IHP SG13G2. Two upstream
hosts each see a high-speed device on their own ULPI PHY. Their transactions are queued
on chip, translated through per-host endpoint contexts, merged into one schedule and
issued to an external hub through a third ULPI port. A SPI port gives access to the
registers and runs the memory BIST. The chip is one flat level, `naxos_umb`, with ten
SRAMs in a 68-pad ring, at 115 MHz.

<img src="runs/routed.png" width="320" alt="naxos_umb after detailed route">

The picture shows the sealed, filled layout of the tenth pass, built by `make signoff` from
a clean checkout (flow of commit 1f04b13, RTL of commit 41baf10) and recorded in
runs/2026-12-25_tenth_pass.rst: the two payload bank columns, the descriptor SRAMs in the
lower centre and the pad ring. runs/congestion.png is its congestion map before detailed
routing. Its whole sign-off run is the last row set of runs/signoff.csv. Its verdict is
SIGNOFF OPEN: 19 checks pass, setup and hold among them in every mode and corner, DRC and
LVS; none fails; ten stay open under rows of `signoff/pending`: the capture port skew, the
ULPI pads' load and two other electrical pins, the routing check's 'tool:' row, and the
items that wait on R5.

The design is **not signed off**. The misses of the last sign-off run are listed in
`signoff/pending` and in the run records. RTL freeze is declared at commit df62738 (section
Status).

## Targets

The table gives each target of the requirements against the latest measured figure, with
the run that made it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.695 ns in every mode | sign-off, extracted: met in every mode, worst +0.352 ns in func and mbist (u_link_d.data_taken_q[1]_reg, a crossing bounded to one core period); output setup met in every mode (capture at slow +0.887 ns) | tenth pass, 1f04b13 flow |
| Hold at every corner | no violation | sign-off: met in every mode and corner, worst +0.055 ns (shift at fast), outputs +0.074 ns (func at fast, ulpi_b_data[6]) | tenth pass, 1f04b13 flow |
| Cells | about 31,000 | 49,633 synthesized by the own unit count (sign-off counts 49,683), 11,066 flops (EP_CONTEXTS = 16) | tenth pass, 41baf10 |
| Core utilization | 56% | 55.3% at the floorplan, 65.3% in the final layout | tenth pass, physical report |
| Die | square, small | 2,540.16 um (core 1,814.40 um) | sixth pass |
| Clock skew within a domain | within 0.3 ns of the mean (own target) | at slow, core_clk 0.605 ns and usb_clk 0.635 ns from the mean, spi_sclk 0.214 ns; sign-off's clock items 34 of 35: port skew passes for usb_clk in func and mbist, and misses for core_clk in capture (0.681 ns, at most 0.6) | tenth pass, physical report and sign-off |
| Capture arrival by domain (R10) | within 0.3 ns of core | slow: core 3.492, usb 3.752, spi 3.519 ns; typical and fast also within 0.3 ns | tenth pass, physical report |
| Merger loop | at most 8 core cycles | 7 in the merger model; the workload gives no uncontended loop, the errors run checks 4 to 8 | bench, 52a2aaf |
| Payload word wait | at most 7 core cycles | not printed: the workload run stops at its throughput check | bench, 52a2aaf |
| Throughput a port (R5) | 57 MB/s | 56.28 MB/s host A in the window; 53.87 MB/s is the USB 2.0 bound of the downstream port with this mix | bench, df62738 |
| Static IR drop, func | 2% at 1.25 times the load | not measured by sign-off (its workload run fails on the 57 MB/s bar); 0.78% VDD at 1.25 times a default activity, estimate | first pass, c5bb877 |
| Static IR drop, shift | 2% at 1.25 times the load | 0.495% VDD, 0.418% VSS from the chain-shift activity | tenth pass; the check of a43897a run by hand on its final layout, since the one inside `make signoff` stopped in OpenSTA's VCD reader |
| Shift groups | a quarter of the scan flops each, within 10% | 24.8, 25.8, 26.4, 23.0% of 11,064 | tenth pass, physical report |
| Hold buffers | under 8% of standard-cell area | 3.36% (2,818 buffers) in the final layout | tenth pass, physical report |
| Scan shift and BIST of ten SRAMs on the final netlist | pass | pass, all eight chains and all ten SRAMs | tenth pass |
| Register check against the RTL | pass | pass, 7 of 7 items (1,532 s) | tenth pass, sign-off |
| Crossings | every crossing listed | pass, 24 of 24 items | tenth pass, sign-off |
| DRC, LVS, antennas, density | clean | DRC passes 3 of 3 items (5,560 s; 868 markers inside the kit's pad cells, where a bond pad meets its I/O cell, not counted); LVS passes 25 of 25 items; antenna passes (no antenna net) | tenth pass, sign-off |

## Status

RTL freeze is declared at commit df62738: `EP_CONTEXTS` = 16, 49,789 cells and 11,113 flops
at synthesis (ten SRAMs, 68 pads), core 1,814.40 um and die 2,540.16 um. From here an RTL
change needs a reason from a report, a review finding or a failing test. Two changes have
followed: for R23, a capture mux ahead of each of the 30 ULPI input registers, so that
capture hold from the pin edge is repaired off the functional round trip; for R25 (commit
41baf10), test mode holds the downstream data pads as inputs and the three stp pads at 1,
so that capture times no output path that carries the forwarded clocks' hold delay.

Closed: the specification, interface and review documents, the two Murphi models, the
full RTL, the mode constraints, the crossing list, and a flow of the project's own from
synthesis to a sealed, filled GDS (synthesis with clock gates, scan, floorplan, grid,
placement, clock tree with balancing of early registers and of each clock's port
registers, hold repair per mode and per corner, global and detailed route with antenna
rounds, hold and setup ECO on the extracted layout, fill cells, seal ring, metal fill), run
by `make signoff` from a clean checkout. Ten of the eleven bench runs pass, and the
four-state simulation passes.

The flow's stage `make eco` repairs hold on the extracted routed layout: the layout is
extracted as sign-off extracts it (flow/eco_extract.tcl), hold is repaired in one session
a mode and corner with only new cells, among the routed cells held in place
(flow/eco_hold.tcl), then setup at slow in func by sizing up and buffering, a buffer
beside each SRAM output whose extracted load is over 90% of its Liberty limit, and a size
up for each driver of a pin over its slew or capacitance limit (pads aside; commit
c33968c, tried on the tenth pass's routed database and not yet in a whole pass), with the
resized and new cells legalized among the locked routed cells (flow/eco_setup.tcl), and the
nets that changed are routed again with every other wire kept (flow/eco_route.tcl); new
nets get route guides of their own, and the stage stops if any net is left without a wire. The final database is taken from it. Its trial on the
seventh pass's routed layout is recorded in runs/2026-12-25_hold_eco.rst.

Capture output setup at slow had missed at the ULPI d data pads and ulpi_b_stp in the eighth
pass (R25): their paths carry the hold delay that the forwarded clocks need in func, and
capture times them from the core_clk pin. Since commit 41baf10 test mode holds those pads
(the d data pads as inputs, the stp pads at 1); in the ninth pass capture output setup at
slow is met by +0.890 ns.

The ninth pass's clock tree put one leaf branch of the usb tree late: the u_link_d port
registers arrived 0.52 ns after the mean of the usb_clk port registers at slow, over
sign-off's port-skew bar (0.5 ns in func and mbist, 0.6 ns in capture, where they read 0.73
ns). Since commit 1f04b13 the clock tree stage brings each clock's port registers near
their mean (flow/port_balance.tcl): a port register is one on a timed path from an input or
to an output; late ones move to a buf_8 fed from an earlier net of their own branch
(through buffers only, so that no clock gate is passed, and within the fanout limit), and
early ones behind buf_2 chains, to within 0.15 ns of the others' mean at slow on the
placement estimate. In the tenth pass, the first with it, the usb_clk port registers meet
the bar in func and mbist; capture still misses (0.681 ns against 0.6): in sign-off's
extraction the re-driven u_link_d branches came up to 0.4 ns later than the placement
estimate put them, since their routed wires load the tap net they hang on to 0.5 pF, and
in capture the whole usb tree runs 0.26 ns after the core tree. The next step puts each
new buffer beside its source net's driver and judges the balance again on the extracted
layout, ahead of the hold ECO, in capture as well as func.

Open: every item of `signoff/pending`. The workload run fails R5's 57 MB/s a port, which
USB 2.0 framing does not allow (a microframe carries at most about 53.9 MB/s of payload
with this traffic, and no mix that keeps periodic traffic within 80% of the microframe
reaches 57). While that run fails, sign-off judges neither coverage nor mutants, and
neither power nor IR, because its activity comes from that run. The bar needs a decision.

One sign-off item cannot serve this design as the command stands: its routing check counts
the 50 signal ports' bond pad openings on TopMetal2 as signal wires above Metal5 (seen
again with signoff 1.6d on the seventh to tenth passes). It is listed in
`signoff/pending` with a reason starting with 'tool:', and the floorplan check's routing-layer item (no routed signal wire above Metal5)
stands in for it.

## Use

The project needs these installed tools: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2
kit in `$PDK_ROOT`. `rumur` (Debian package) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make check` | the test command: lock, bench, coverage and mutants by `signoff`, the four-state simulation, the flow through placement, the floorplan and scan check, `signoff run --early`, and the bad-input cases of the own checks |
| `make final` | every stage into build/flow, up to the routed final database after the ECO |
| `make eco` | hold and then setup repair on the extracted routed layout and a route of the changed nets, into build/flow/5_3_eco.odb |
| `make gds` | seal ring, stream-out and fill: build/flow/6_final.gds |
| `make signoff` | the whole flow, then `signoff run` with `--record` and, beside it on other CPUs, the own checks (scan shift, BIST, physical report, shift IR, four-state simulation) |
| `make model` | the Murphi models (outside CI) |

Documents are in doc/ (specification, interface, design review, integration notes).
Runs are recorded in runs/.

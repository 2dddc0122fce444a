==============================
Naxos-UMB Integration Notes
==============================

.. sectnum::

Pad ring
========

Naxos-UMB is a square die of about 2,400 um (estimate until the outline is fixed at RTL
freeze) with 68 pads, 17 a side. Each PHY sits on its own edge: host A's ULPI on the west,
host B's on the east and the downstream ULPI on the south. Clocks, reset, SPI, GPIO and the
test pins are on the north edge. Each ULPI group should be routed on the board as one bus
of matched length to its PHY, because its budgets are taken against the forwarded clock at
the pad.

Supplies
========

The core runs from VDD at 1.20 V nominal (1.08 V to 1.32 V across the signed-off corners),
the pad ring from IOVDD at 3.3 V. Each side has one VDD and VSS pair and one IOVDD and IOVSS
pair. The fifth VDD and VSS pair is on the edge chosen by the pad assignment in the
specification (section 10.2), and the final pin list names its slot. Every supply pad must
be bonded.

Clocks
======

The board supplies two clocks.

===========  ==========  ==========================================================
Pad          Frequency   Source
===========  ==========  ==========================================================
core_clk     115 MHz     free-running oscillator, asynchronous to usb_clk
usb_clk      60 MHz      oscillator within +-100 ppm, the only USB reference
===========  ==========  ==========================================================

The three PHYs run in clock-input mode. Each takes its 60 MHz clock from its
``ulpi_x_clk`` pad, so no PHY may drive a clock of its own. spi_sclk runs only inside a
frame, at up to 10 MHz.

Reset and first access
======================

``rst_n`` is held low for at least 16 core_clk and 8 usb_clk cycles with both clocks
running. The first SPI frame may start 64 core_clk cycles (557 ns) after ``rst_n`` rises.
A first read of ``ID`` (0x4E584D42) confirms the port.

After reset both hosts run with no valid context and the downstream port is held in
reset. Software then:

1. sets ``CONTROL`` bit 5 to power the downstream port and waits for the hub,
2. sets ``CONTROL`` bit 2 to start SOF on the downstream port,
3. sets up the endpoint contexts of each host through ``CONTEXT_SELECT`` and
   ``CONTEXT_DATA``,
4. enables the interrupts it uses in ``IRQ_ENABLE``.

A host that loses VBUS, or is soft reset, comes back with no valid context. Software sets
its contexts up again after IRQ bit 0 or 1.

Test
====

In test mode (``test_mode`` high) the tester drives the test clock on the core_clk pad.
Scan chain k enters on ``ulpi_a_data[k]`` and leaves on ``ulpi_b_data[k]``. The
``ulpi_d_data`` pads are inputs and the three stp pads stay at 1, so the board's PHYs see no
activity from them during test. With ``scan_en``
high the first clock edge belongs to shift group 0, and each group shifts on every fourth
edge. The memory BIST is run over SPI as the specification describes (section 8).

Hand-off views
==============

The hand-off holds the views below. ``make gds`` builds the GDS in build/flow, and
``make views`` builds the others in build/views from the final database.

=====================  ==========================  ==============================================
View                   File                        Content
=====================  ==========================  ==============================================
GDS                    6_final.gds                 full chip with pad ring, seal ring and fill
LEF                    naxos_umb.lef               abstract with the bond pads as pins
Liberty                naxos_umb_slow.lib,         timing model in the functional mode, one
                       naxos_umb_fast.lib          file for each signed-off corner
Netlist                naxos_umb.v                 final Verilog netlist without filler cells
SPEF                   naxos_umb.spef              parasitics extracted from the routed layout
SDC                    naxos_umb_MODE.sdc          constraints of func, mbist, capture and shift
=====================  ==========================  ==============================================

The LEF blocks every metal layer from the bond pads inwards. Each signal pin is its 70 um
bond pad on TopMetal2. VDD and VSS carry the core grid's TopMetal1 and TopMetal2 stripes as
pin shapes besides their pads, because the grid is defined with pins on those layers. The
supplies are bonded at the pads only.

The Liberty models are written from the extracted parasitics, with the clock pads driven at
the board's 2 ns transition. The ULPI data pins are inouts that carry both their setup and
hold checks and their output arcs. The forwarded clocks (``ulpi_a_clk``, ``ulpi_b_clk``,
``ulpi_d_clk``) are outputs timed from usb_clk, so the board defines them as
generated clocks of its own. The kit's extraction rules hold one process corner, so the
same SPEF serves both corners.

Figures that rest on an abstract or typical-only SRAM model are marked as estimates in the
run records.

=====================================
Naxos-UMB Ports and Registers
=====================================

.. sectnum::

Pads
====

Signal pads
-----------

Naxos-UMB has 50 signal pads. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA`` and the ULPI data ``sg13g2_IOPadInOut16mA``. The signal pads are
these.

==========================  =====  =========  =====  ===========================================================
Port                        Pads   Direction  Side   Function
==========================  =====  =========  =====  ===========================================================
``ulpi_a_clk``              1      out        west   usb_clk forwarded to host A's PHY
``ulpi_a_data[7:0]``        8      inout      west   host A ULPI data, scan in of chain k on bit k in test mode
``ulpi_a_dir``              1      in         west   host A PHY owns the bus
``ulpi_a_nxt``              1      in         west   host A PHY throttle
``ulpi_a_stp``              1      out        west   host A stop
``ulpi_b_clk``              1      out        east   usb_clk forwarded to host B's PHY
``ulpi_b_data[7:0]``        8      inout      east   host B ULPI data, scan out of chain k on bit k in test mode
``ulpi_b_dir``              1      in         east   host B PHY owns the bus
``ulpi_b_nxt``              1      in         east   host B PHY throttle
``ulpi_b_stp``              1      out        east   host B stop
``ulpi_d_clk``              1      out        south  usb_clk forwarded to the downstream PHY
``ulpi_d_data[7:0]``        8      inout      south  downstream ULPI data
``ulpi_d_dir``              1      in         south  downstream PHY owns the bus
``ulpi_d_nxt``              1      in         south  downstream PHY throttle
``ulpi_d_stp``              1      out        south  downstream stop
``core_clk``                1      in         north  115 MHz core clock, test clock in test mode
``usb_clk``                 1      in         north  60 MHz board oscillator
``rst_n``                   1      in         north  chip reset, active low, asynchronous
``spi_sclk``                1      in         north  SPI clock, 10 MHz, only inside a frame
``spi_cs_n``                1      in         north  SPI chip select, active low
``spi_mosi``                1      in         north  SPI data in
``spi_miso``                1      out        north  SPI data out
``vbus_a``, ``vbus_b``      2      in         north  host VBUS detect, asynchronous
``overcurrent_n``           1      in         north  downstream port overcurrent, active low, asynchronous
``port_power``              1      out        north  downstream port power enable
``irq``                     1      out        north  interrupt, active high
``test_mode``               1      in         north  test mode select
``scan_en``                 1      in         north  scan shift enable
Total                       50
==========================  =====  =========  =====  ===========================================================

Supply pads
-----------

The 18 supply pads are kept instances. Each side has one VDD and VSS pair mid-edge and one
IOVDD and IOVSS pair. The fifth VDD and VSS pair takes the slot on the west, east or south
edge that the specification's pad assignment selects.

=====================  =====  =====================  ===========================================
Pad cell               Count  Side                   Supply
=====================  =====  =====================  ===========================================
``sg13g2_IOPadVdd``    5      one a side, one more   core VDD
``sg13g2_IOPadVss``    5      one a side, one more   core VSS
``sg13g2_IOPadIOVdd``  4      one a side             pad ring IOVDD
``sg13g2_IOPadIOVss``  4      one a side             pad ring IOVSS
=====================  =====  =====================  ===========================================

Port budgets
------------

The budgets are these. Every output is loaded with 8 pF of board (a PHY input and a short
trace), which with the bond pad's 0.3 pF keeps the bidirectional pads inside their
characterized 10 pF. Every input has a board transition of 2 ns.

===================  ==============  ====================  =====================  ============================================
Ports                Modes           Input max, min (ns)   Output max, min (ns)   Against
===================  ==============  ====================  =====================  ============================================
``ulpi_*``           func, mbist     9, 2                  7.5, 0                 the port's forwarded clock at its pad
``spi_*``            func, mbist     40, 0                 45, 0                  spi_sclk rising
every data pad       shift           16, 0                 18, 0                  the group clock of the flop it meets
every data pad       capture         8, 0                  9, 0                   core_clk at 20 ns
===================  ==============  ====================  =====================  ============================================

``vbus_a``, ``vbus_b``, ``overcurrent_n``, ``rst_n`` and ``test_mode`` are asynchronous and
synchronized inside. ``port_power`` and ``irq`` are registered and bounded by a maximum
delay.

Pin behaviour
-------------

The ULPI data output enable is the registered drive request gated directly by ``dir``. It
is re-enabled only from the registered ``dir``, so the dock never drives the bus in a
turnaround cycle. The data pads are at high impedance within 9.67 ns of ``dir`` rising at
its pin (specification section 6.3). In reset the pads behave as follows.

==========================  ============================================================
Port                        Value in reset
==========================  ============================================================
``ulpi_x_clk``              running (usb_clk forwarded in every state)
``ulpi_x_data[7:0]``        released
``ulpi_x_stp``              1
``spi_miso``                0
``port_power``, ``irq``     0
==========================  ============================================================

A packet that a port is sending when a host or downstream reset starts is first ended
with a ULPI transmit abort, then the bus is released. The TX CMD or data byte on the bus
when the reset starts stays there until the PHY takes it with ``nxt``, and FFh with ``stp``
follows in the next cycle. A reset that starts before a TX CMD is driven sends
nothing. The chip reset releases the bus at once.

In test mode the ``ulpi_a_data`` enables are forced off and the ``ulpi_b_data`` enables
forced on. The ``ulpi_d_data`` enables are forced off and the three ``ulpi_x_stp`` outputs
held at 1, as in reset, since none of them carries scan data (review finding R25). The
core_clk pad carries the test clock.

SPI port
========

Frame
-----

The SPI port is a target in mode 0, most significant bit first. A frame is ``spi_cs_n`` low
for 48 rising SCLK edges, numbered 1 to 48:

* edges 1 to 8 sample the command byte, bit 7 read (1) or write (0), bits 6:0 the address,
* edges 9 to 16 sample a turnaround byte, which is ignored,
* edges 17 to 48 sample the write data, bit 31 first.

``spi_miso`` is 0 until edge 16. Read data bit 31 is launched on edge 16 and bit i on edge
47 - i, and the master samples each bit on the rising edge after its launch. The register
is fetched during the turnaround byte. A write takes effect within 8 core_clk cycles after
edge 48. A frame ended by ``spi_cs_n`` before edge 48 has no effect.

Timing
------

The frame timing is this.

=================================================  ======  ======  ====
Parameter                                          Min     Max     Unit
=================================================  ======  ======  ====
SCLK period                                        100             ns
SCLK high, SCLK low                                45              ns
``spi_cs_n`` fall to edge 1                        50              ns
``spi_mosi`` change after an SCLK rise                     40      ns
``spi_mosi`` hold after an SCLK rise               0               ns
``spi_miso`` valid after its launching SCLK rise           55      ns
Edge 48 to ``spi_cs_n`` rise                       50              ns
``spi_cs_n`` high between frames                   100             ns
``rst_n`` rise to the first ``spi_cs_n`` fall      557             ns
=================================================  ======  ======  ====

The last limit is 64 core_clk cycles. ``spi_cs_n`` high between frames also covers 8
core_clk cycles.

Registers
=========

Register map
------------

This section is the normative register map. Addresses are 7 bits, registers 32 bits.
Unlisted addresses read 0 and ignore writes. Reserved bits read 0.

=======  ====================  ===========  ===========  ====================================================
Address  Name                  Access       Reset        Function
=======  ====================  ===========  ===========  ====================================================
0x00     ``ID``                R            0x4E584D42   "NXMB"
0x01     ``CONTROL``           RW           0x00000000   resets, modes, port power
0x02     ``STATUS``            R            inputs       state of resets, inputs, BIST and timers
0x03     ``IRQ_STATUS``        R/W1C        0x00000000   interrupt events
0x04     ``IRQ_ENABLE``        RW           0x00000000   ``irq`` = OR of (``IRQ_STATUS`` and ``IRQ_ENABLE``)
0x05     ``MBIST_RESULT``      R            0x00000000   fail bit per SRAM
0x06     ``REVISION``          R            0x00000030   mask set revision (from release 1.1)
0x08     ``CONTEXT_SELECT``    RW           0x00000000   context, host and word for ``CONTEXT_DATA``
0x09     ``CONTEXT_DATA``      RW           0x00000008   selected context word
0x0A     ``PAYLOAD_ADDRESS``   RW           0x00000000   payload word address and host
0x0B     ``PAYLOAD_DATA``      RW           none         payload word
0x0C     ``PHY_ACCESS``        RW           0x00000000   ULPI PHY register access
0x0D     ``PHY_READ``          R            0x00000000   last PHY read data
0x10     ``MERGER_LOOP_MAX``   R, write     0x00000000   longest merger loop
                               clears
0x11     ``PAYLOAD_WAIT_MAX``  R, write     0x00000000   longest payload grant wait
                               clears
0x12     ``FRAME_NUMBERS``     R            0x00000000   host microframes
0x13     ``DOWN_FRAME``        R            0x00000000   downstream microframe
0x14     ``COUNT_A``           R            0x00000000   host A transactions and expiries
0x15     ``COUNT_B``           R            0x00000000   host B transactions and expiries
=======  ====================  ===========  ===========  ====================================================

CONTROL
-------

The ``CONTROL`` fields are these.

=====  ==========================  ==============================================================
Bits   Field                       Function
=====  ==========================  ==============================================================
0      host A soft reset           1 holds host A in reset (specification section 7)
1      host B soft reset           1 holds host B in reset
2      downstream run              0 holds the downstream port in reset, 1 runs it and sends SOF.
                                   A reset aborts the transaction on the bus, which is sent
                                   again from its token after the release. Queued bulk
                                   descriptors wait. While the port is in reset, a periodic
                                   descriptor is retired as expired in the first microframe
                                   of its host after its deadline. After the release the
                                   first SOF goes out 64 usb_clk cycles after the downstream
                                   timer starts, and no transaction goes out before it.
3      mbist mode                  1 only while both hosts and the downstream port are in
                                   reset and the write keeps bits 0 and 1 at 1 and bit 2 at
                                   0. A write that clears bit 0 or 1, or sets bit 2, clears
                                   it.
4      mbist start                 1 starts the BIST in mbist mode, clears itself. A write
                                   that sets bits 3 and 4 together enters mbist mode and
                                   starts the BIST.
5      port power                  drives ``port_power``
6      downstream port reset       1 drives USB reset (SE0) on the downstream port while the
                                   bit is 1, which software holds for at least 10 ms. No
                                   transaction starts and no SOF is sent. The link writes
                                   Function Control 50h at the start and 40h at the end.
                                   Queued descriptors wait, and periodic ones expire at their
                                   deadlines. The high-speed chirp handshake is not driven.
                                   After the bit is cleared, the first SOF goes out at the
                                   next boundary of the running downstream microframe, within
                                   7,500 usb_clk cycles, and transactions wait for it. No
                                   transaction starts in a microframe that began without SOF.
31:7   reserved
=====  ==========================  ==============================================================

STATUS
------

The ``STATUS`` fields are these.

=====  ==========================  ==============================================================
Bits   Field                       Function
=====  ==========================  ==============================================================
0      host A in reset             soft reset or ``vbus_a`` low, until the release
1      host B in reset
2      vbus_a                      synchronized input
3      vbus_b
4      overcurrent                 synchronized, 1 while ``overcurrent_n`` is low
5      mbist busy
6      mbist done                  cleared by the next start
7      mbist pass                  valid with bit 6
8      host A SOF locked           host A's microframe timer follows its SOF
9      host B SOF locked
10     context refused             last context write was refused, cleared by the next
                                   ``CONTEXT_DATA`` write
31:11  reserved
=====  ==========================  ==============================================================

IRQ_STATUS and IRQ_ENABLE
-------------------------

Each ``IRQ_STATUS`` bit is set by its event and cleared by writing 1. ``IRQ_ENABLE`` has the
same layout.

=====  ==========================  ==============================================================
Bit    Event                       Set when
=====  ==========================  ==============================================================
0      host A reset done           host A leaves reset
1      host B reset done           host B leaves reset
2      mbist done                  the BIST ends
3      overcurrent                 ``overcurrent_n`` falls
4      periodic expired            a periodic descriptor of either host expires
5      context miss                a host token names no valid context. The token gets no
                                   answer.
6      transaction error           three strikes on a downstream transaction, or one failed
                                   isochronous transaction
7      STALL from device           a device answers STALL
8      context refused             a context write is refused
=====  ==========================  ==============================================================

REVISION
--------

``REVISION`` tells software which mask set it runs on. Its code is drawn in the layout, each
bit by a tie-high and a tie-low cell side by side of which the bit's wire reaches one. A later
revision that changes only metal moves the wires of the bits it changes to the other cell.
Release 1.0 has no such register, so address 0x06 reads 0 there, as every unlisted address
does. Writes are ignored.

=====  ==========================  ==============================================================
Bits   Field                       Function
=====  ==========================  ==============================================================
3:0    metal revision              0 in release 1.3, counted up by each metal-only revision
7:4    base layer revision         3 in release 1.3, counted up by each new base layer set
31:8   reserved                    read 0
=====  ==========================  ==============================================================

Other registers
---------------

The remaining fields are these.

=========================  ======  ============================================================
Register                   Bits    Field
=========================  ======  ============================================================
``MBIST_RESULT``           9:0     fail per SRAM: 0 queue A, 1 queue B, 5:2 store A banks 0 to
                                   3, 9:6 store B banks 0 to 3
``CONTEXT_SELECT``         5:0     context. An index at or above ``EP_CONTEXTS`` reads the last
                                   context's words and ignores writes.
                           6       host (0 A, 1 B)
                           7       word (0 or 1)
``PAYLOAD_ADDRESS``        10:0    word address, incremented after every ``PAYLOAD_DATA``
                                   access, wraps at 2,047
                           11      host (0 A, 1 B)
``PHY_ACCESS``             7:0     write data
                           13:8    PHY register address. 2Fh, the ULPI extended-register
                                   escape, is not supported and must not be used.
                           14      write (1) or read (0)
                           16:15   port (0 A, 1 B, 2 downstream)
                           31      go, reads 1 while busy
``PHY_READ``               7:0     data of the last PHY read
``MERGER_LOOP_MAX``        4:0     longest merger loop in core cycles
``PAYLOAD_WAIT_MAX``       3:0     store A, longest grant wait in core cycles
                           7:4     store B
``FRAME_NUMBERS``          13:0    host A {frame, microframe}
                           29:16   host B {frame, microframe}. Before a host's first SOF its
                                   timer runs free at about one microframe every 125 us.
``DOWN_FRAME``             13:0    downstream {frame, microframe}
``COUNT_A``, ``COUNT_B``   15:0    downstream transactions of that host that ended with ACK,
                                   NYET or data taken
                           31:16   periodic descriptors of that host expired. Both fields
                                   saturate and both are cleared by the host's reset.
=========================  ======  ============================================================

A ``PHY_ACCESS`` write with go set, to a port in reset, is ignored. The register command
waits while the answer to a received packet may be due, from the end of that packet until
the TX CMD of a packet is driven or 14 usb_clk cycles have passed. Software may therefore
use ``PHY_ACCESS`` on a running host port at any time, and no answer to the host is
delayed by it.
``CONTEXT_DATA`` and ``PAYLOAD_DATA`` of a host in reset read 0 and ignore writes.

Endpoint contexts
-----------------

Each host has ``EP_CONTEXTS`` contexts (16) of two words. Contexts 0 to 3 are the only ones
that may be of control type, because they own the four SETUP slots. After a reset of its
host every context reads 0x00000008 in word 0 (not valid, bulk type) and 0 in word 1. Word 0
is this.

=====  ==========================  ==============================================================
Bits   Field                       Values
=====  ==========================  ==============================================================
0      valid
1      direction                   0 OUT, 1 IN
3:2    type                        0 control, 1 isochronous, 2 bulk, 3 interrupt
10:4   host-side device address
14:11  host-side endpoint
21:15  downstream device address
25:22  downstream endpoint
28:26  interval exponent           periodic every 2^n microframes
30:29  transactions a microframe   1 to 3, periodic only
31     reserved
=====  ==========================  ==============================================================

Word 1 is this.

=====  ==========================  ======  =======================================================
Bits   Field                       Access  Values
=====  ==========================  ======  =======================================================
10:0   maximum packet size         RW
11     host-side toggle            RW
12     device-side toggle          RW
13     halted                      RW      set by a STALL or three strikes, and on a control
                                           context when a context write or the idle limit
                                           closes its transfer. Writing 0 clears.
15:14  buffers held                R       0 for an isochronous IN context, 3 for three or
                                           more. Falls when the completion reaches the
                                           context, some hundreds of usb_clk cycles after the
                                           downstream handshake or expiry, with no fixed
                                           latency.
16     ready IN data present       R       0 for an isochronous IN context
24:17  interface number            RW      matched against SET_INTERFACE
31:25  reserved
=====  ==========================  ======  =======================================================

A word 0 write that sets valid is refused, with valid left 0, ``STATUS`` bit 10 and IRQ
bit 8 set, in these cases: a control type outside contexts 0 to 3, a periodic type
whose charge (specification section 4.4) would take its host's periodic load over 40 us a
microframe, or an isochronous type that would raise its host's periodic reserve
(specification section 4.5) while a pool buffer that the raise adds is held by bulk,
control or interrupt traffic. When such traffic takes one of these buffers while the write
is being applied, the order is free. Either the write is refused, or the buffer is already
closed to that traffic.
A word 0 write to a valid context that holds buffers or has a descriptor
outstanding is refused, whatever its value, a write of valid 0 included. ``STATUS`` bit 10
and IRQ bit 8 are set, and both words of the context are left exactly as they were.

A word 1 write whose maximum packet size lies on the other side of 512 bytes from the
context's present size is refused while the context holds buffers (word 1 bits 15:14 not
0). ``STATUS`` bit 10 and IRQ bit 8 are set, and both words of the context are left
exactly as they were. Any other word 1 write is taken whatever the context holds. When its
maximum packet size would
take the periodic load of a valid periodic context's host over 40 us a microframe, or
would raise the periodic reserve of a valid isochronous context's host while a pool buffer
that the raise adds is held by bulk, control or interrupt traffic, the context is then
made not valid and flushed, with ``STATUS`` bit 10 and IRQ bit 8 set.
Software therefore changes the maximum packet size of a periodic context only while the
context is not valid.

Where requests meet
===================

The outcome wherever two requests can meet on one address or resource is this.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - A W1C write and a new event on the same ``IRQ_STATUS`` bit in one cycle
     - the event wins, the bit stays 1
   * - An SPI write to the toggles or halted bit of context word 1 and a hardware update of them in the same cycle
     - the hardware update wins
   * - ``mbist start`` written while the BIST runs
     - ignored
   * - Two or three ports on one payload bank
     - the urgent first word of an IN response first, then round-robin among the device, downstream and SPI ports, with every port's word within 7 cycles
   * - The BIST and a port on a payload bank
     - cannot meet, because the BIST runs only with every port in reset
   * - Periodic descriptors of both hosts in the merger
     - oldest deadline first, and equal deadlines host A first, then alternating
   * - Bulk descriptors of both hosts in the merger
     - round-robin between the hosts, in order within a host
   * - A host reset and traffic of that host in the merger, the downstream FIFO or on the bus
     - that host's entries are dropped from every stage and the FIFO, its in-flight packet is aborted, and the other host is not affected
   * - The soft reset bit and ``vbus_x`` low
     - either holds the host in reset
   * - A ``CONTROL`` write that releases a host reset while the BIST runs
     - the write clears bit 3 and abandons the BIST (``STATUS`` bit 5 falls, bits 6 and 7 stay 0, no IRQ bit 2), then the host leaves reset after its minimum length
   * - A counter or ``*_MAX`` update and an SPI read of it in the same cycle
     - order free: the read returns the value before or after the update
   * - A ``*_MAX`` update and a clearing write in the same cycle
     - the clear wins and the update is lost
   * - A fetch that finds no pool buffer open to it and another endpoint's copy in the reserved IN buffer
     - a copy that waits unsent is evicted and the fetch takes the buffer, but a copy sent to the host or awaiting its confirming fetch is not
   * - A new SETUP and an unfinished control transfer of that context
     - the SETUP replaces the request and frees its data
   * - SETUPs of both hosts to one downstream device
     - one control transfer at a time, so a SETUP waits while the other host's transfer to that device is in progress, and host A's goes first when both wait
   * - A taken context write, or 127 idle host microframes, during a control transfer, and later tokens of its host on that context
     - the transfer is closed and its context flushed and halted, every token other than a SETUP is answered STALL until that SETUP, and nothing of the transfer goes downstream
   * - Toggle-resetting requests whose sweeps meet in one host
     - sweeps run one at a time to their end, the own host's first, then the other host's in their order of arrival
   * - A CLEAR_FEATURE(ENDPOINT_HALT), SET_INTERFACE or SET_CONFIGURATION of one host and the other host's contexts on that downstream device
     - the other host's device-side toggles are cleared, and its host-side toggles and data are kept; its descriptors already queued go with the cleared toggle
   * - A word 0 write and a host token that reserves a buffer of that context
     - order free: a write applied after the reservation is refused and changes nothing
   * - A context write that raises the periodic reserve and a host token or fetch that takes a pool buffer that the raise adds
     - order free: the write is refused, or the buffer is already closed to that traffic
   * - A word 1 write across 512 bytes and a host token that reserves a buffer of that context
     - order free: a write applied after the reservation is refused and changes nothing
   * - A PHY register access and SOF on the downstream link
     - SOF first
   * - ``CONTROL`` bit 6 set while a downstream transaction is on the bus
     - the transaction ends with its own handshake or timeout, then SE0 starts

===============================================
Naxos-UMB Dual-Host USB 2.0 Docking Bridge
===============================================

.. sectnum::

Design
======

Naxos-UMB lets two USB 2.0 high-speed hosts (A and B) share the devices behind one
external hub. Each host sees the dock as a high-speed device on its own ULPI PHY. The
dock stores every host transaction in on-chip queues, translates it through the host's
endpoint contexts, merges both hosts' traffic into one schedule and issues it as a
high-speed host on a third ULPI PHY. A SPI port gives access to the registers, the
contexts and the payload memory, and starts the memory BIST.

The chip is one flat level, ``naxos_umb``, on IHP SG13G2 at 115 MHz. It holds about
31,000 cells (estimate until synthesis) and ten SRAMs inside a ring of 68 pads. Ports and
registers are specified in the interface specification.

Units
=====

The core consists of the units below. Cell counts are planned figures and are estimates
until the first synthesis. Flip-flop counts follow the register count per unit and set the
cell area.

=================================  =====  ==================  ======  =====  =============================================================
Unit                               Count  Domain              Cells   Flops  Function
=================================  =====  ==================  ======  =====  =============================================================
``ulpi_link``                      3      usb_clk, core_clk   1,800   750    ULPI bus, RX CMD, TX CMD, PHY registers, async FIFOs
``usb_device``                     2      core_clk            5,000   1,100  packet decode, CRC5, CRC16, handshakes, host microframe timer
``endpoint_table``                 2      core_clk            6,600   2,600  ``EP_CONTEXTS`` contexts a host (32)
``transaction_queue``              2      core_clk            3,600   600    descriptor SRAM, staged heads, free list
``payload_store``                  2      core_clk            3,000   800    four banks, bank arbiter, read registers
``schedule_merger``                1      core_clk            4,000   450    deadline conversion, selection, retry
``usb_host``                       1      core_clk, usb_clk   3,900   500    downstream FIFO, tokens, retries, SOF timer
``spi_target``, ``register_file``  1      spi_sclk, core_clk  1,200   250    SPI frames, register access
``mbist_controller``               1      core_clk            1,200   150    March C- over all ten SRAMs
``clock_reset``, ``gpio_sync``     1      all                 700     50     clock gates, test muxes, shift phases, synchronizers
Total                                                         31,000  7,250
=================================  =====  ==================  ======  =====  =============================================================

``EP_CONTEXTS`` is set after the first synthesis, within 16 to 48, to bring the cell count
nearest 31,000. The flop count (7,000 to 7,500) sets the cell area of section 10.1.

The first synthesis gave 52,852 cells at the lowest ``EP_CONTEXTS`` (16), with every unit
and SRAM at its planned size, so the planned size is corrected to about 50,000 cells
(correction C4 of the design review) and ``EP_CONTEXTS`` is 16. At the RTL of the release
run the synthesis report counts 49,633 cells and 11,066 flops, by unit as below (all
instances of a unit together, SRAM wrappers with their pin registers).

=================================  ======  ======
Unit                               Cells   Flops
=================================  ======  ======
``endpoint_table``                 20,354  4,658
``ulpi_link``                      6,284   1,101
``usb_device``                     5,311   1,758
``payload_store``                  4,404   315
``usb_host``                       3,705   804
``schedule_merger``                3,240   543
``transaction_queue``              1,763   394
``register_file``                  1,489   220
SRAM wrappers                      925     871
``sync_bit``                       886     184
``mbist_controller``               655     61
clocks, resets, test muxes, GPIO   372     47
``spi_target``                     233     110
top level                          10      0
=================================  ======  ======

Memories
========

The ten SRAMs are the kit's single-port macros with BIST ports. Each takes one access a
cycle. ``A_DLY`` is tied high, and ``A_CLK`` and ``A_BIST_CLK`` share one clock.

===================================================  ================================  ===============  ===========================
Instance                                             Macro                             Size (um)        Use
===================================================  ================================  ===============  ===========================
``u_queue_a/u_descriptors``, ``u_queue_b/...``       RM_IHPSG13_1P_256x48_c2_bm_bist   596.48 x 118.78  descriptors of one host
``u_store_a/u_bank[0..3]``, ``u_store_b/...``        RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  8 KB payload of one host
===================================================  ================================  ===============  ===========================

A store holds 16 buffers of 512 bytes (buffer index ``[10:7]`` of the word address).
Payload words are interleaved over the banks by address bits ``[1:0]``. Buffers 14 and 15
together form the reserved 1,024-byte IN buffer. Buffers 0 to 13 form the general pool.
Each control context owns one 8-byte SETUP slot in registers outside the pool (contexts 0
to 3).

Every SRAM input is driven from a register and every output is registered at the pins
with no logic in between. The SRAM clock is taken from a tap ahead of the pin registers
(section 6.3).

Protocol policy
===============

This section states how the dock answers each host and what it issues downstream. A
packet with a bad CRC or a bit-stuff error is ignored, as USB 2.0 requires, and is not
repeated here. The Murphi models of section 12 check these rules.

Each context keeps two data toggles, one towards its host and one towards the device. The
dock never forwards a host's toggle downstream.

OUT transfers
-------------

An OUT data packet is answered as follows. The rows are taken in order.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Condition at the end of the packet
     - Answer to the host
   * - Endpoint halted (context word 1 bit 13)
     - STALL
   * - Toggle differs from the host-side toggle (a retry)
     - ACK, data discarded, and a buffer reserved for it given back
   * - A PING reservation held, or the endpoint below its cap with a pool buffer free
     - stored, then ACK if one more buffer could be taken, else NYET (bulk and control).
       An interrupt OUT is answered ACK, as USB 2.0 section 8.5.1 keeps NYET and PING to
       bulk and control.
   * - No buffer
     - NAK

The cap of a bulk, control or interrupt OUT endpoint is two buffers, or one aligned pair
for packets of more than 512 bytes. One buffer holds the descriptor downstream and one
holds the packet waiting in the context's slot. No buffer is reserved while a packet waits
in the slot. One more buffer can be taken when the endpoint has no descriptor downstream,
its packets fit in 512 bytes, and a further pool buffer is free below the periodic reserve
(section 4.5). After a NYET the host sends PING, which is answered as below.

A PING is answered with STALL on a halted endpoint, with ACK when the endpoint already
holds a PING reservation, with ACK and a new reservation when the endpoint is below its
cap and a pool buffer is free, and with NAK otherwise. A reservation counts towards the
cap and is used by the next OUT of that endpoint. Apart from a retry, it is released only
by a flush of the endpoint or by the host's reset.

An isochronous OUT has no handshake. It is stored when the endpoint is below its cap and a
buffer is free, and dropped otherwise. Its cap is twice its transactions a microframe
(context word 0 bits 30:29) in packets, so that packets carried into the next downstream
microframe (section 4.4) leave room for those of the next host microframe. Every stored packet becomes its own descriptor, without waiting for the endpoint's
earlier descriptors to complete.

A stored OUT becomes one descriptor. Downstream it is issued with the device-side toggle,
or an isochronous OUT with the PID of section 4.4.
The downstream answers are handled as follows.

==========================  =================================================================
Downstream answer           Action
==========================  =================================================================
ACK                         buffer freed, device toggle flipped
NYET                        as ACK, and the next OUT of the endpoint starts with PING
NAK                         retried, starting with PING (bulk and control), or at the next
                            interval under a new deadline (interrupt, section 4.4)
PING answered ACK           the OUT follows in the same FIFO entry
STALL                       halted bit set, every buffer of the endpoint flushed, IRQ bit 7
Timeout or bad handshake    retried with the same toggle, and after three strikes of one
                            descriptor (counted until it completes, so a NAK between them
                            does not reset the count) halted bit set, buffers flushed, IRQ
                            bit 6. An isochronous transaction is not retried. A timeout or
                            damaged answer to it sets IRQ bit 6 and does not halt the
                            context.
==========================  =================================================================

A halted endpoint answers every token of its host with STALL until a
CLEAR_FEATURE(ENDPOINT_HALT) for it completes. A control context's halt also ends at its
next SETUP, as USB 2.0 section 8.5.3.4 requires.

Control transfers
-----------------

A SETUP with a good CRC is always ACKed into its context's slot, even with the store full
(R1). A new SETUP replaces the slot's previous request and frees its control data. The
dock forwards the SETUP, then runs the data stage and the status stage downstream as the
host asks for them.

The host's status stage is NAKed until the downstream status stage has succeeded. The
host's status IN of a write or no-data request starts the downstream status IN. The host's
first status OUT of a read, or a PING in that stage, starts the downstream status OUT, a
zero-length DATA1. The status OUT of a read takes no payload buffer and is not stored.
After success a repeated status stage is answered again (ACK for a status OUT, a
zero-length DATA1 for a status IN) until the next SETUP, because the host repeats it when
its handshake is lost. A STALL or three strikes on the downstream status stage halt the
context as on any transaction (section 4.1), so the host's status stage is then answered
STALL until the next SETUP.

One control transfer at a time runs on a downstream device's endpoint 0. A host's SETUP is
ACKed into its slot as usual, but is not sent downstream while a control transfer of the
other host to the same downstream device address is in progress. Meanwhile the host's INs
on that context are NAKed, and so are its OUT data packets once one waits in the context's
slot. When SETUPs of both hosts wait for one device, host A's goes first. A transfer is in
progress from the queuing of its SETUP until one of the following:

* its status stage completes downstream,
* it halts (STALL or three strikes),
* its host sends a new SETUP on that context,
* software writes the context and the write is taken,
* 127 host microframes (about 16 ms) pass without a completion or a token of its host on that
  context.

The waiting host's request therefore takes as long as the other host's transfer, which USB
2.0 section 9.2.6.4 allows up to 5 s when its data stage goes to the device. As the waiting
host sees it, a request without a data stage can take longer than the 50 ms of that
section.

The other host's SETUP also waits until no descriptor of an ended transfer is left
downstream. The data and status stages of a control context are queued only while its
transfer is in progress, so nothing of an ended transfer reaches the device after that. A transfer ended by a context
write or by the idle limit is closed: its context is flushed and halted (word 1 bit 13 reads
1), and every token of its host on that context other than a SETUP is answered STALL until
the next SETUP clears the halt. The host therefore never receives data of another request.

Three standard requests are decoded in the slot, because they reset data toggles in the
device:

====================================  ===========================================================
Request                               Contexts flushed and toggles cleared to DATA0
====================================  ===========================================================
CLEAR_FEATURE(ENDPOINT_HALT)          the context whose downstream endpoint and direction match
                                      ``wIndex``, halted bit cleared
SET_INTERFACE                         every context of the request's downstream device whose
                                      interface field (context word 1 bits 24:17) matches ``wIndex``
SET_CONFIGURATION                     every non-control context of the request's downstream device
====================================  ===========================================================

Contexts of the requesting host on other downstream devices are not changed, even where
they share its host-side device address.

The flush and the clearing of both toggles happen when the downstream status stage
succeeds and before the host is given its own status stage, so the host's next data packet
always meets matching toggles on both sides.

The three requests also reach the other host's contexts on the same downstream device.
Those contexts are not flushed. Their device-side toggle is cleared to DATA0, and their
host-side toggle and data are kept. This applies to every non-control context of that
downstream device address for SET_CONFIGURATION, to every such context whose interface
field matches ``wIndex`` for SET_INTERFACE, and to the context whose downstream endpoint
and direction match ``wIndex`` for CLEAR_FEATURE(ENDPOINT_HALT). The request is passed to
the other host when its downstream status stage succeeds, whether or not the requesting
host has a context of the named endpoint. Each host queues the requests passed to it, one
for each SETUP slot of the other host, and visits its contexts for one request at a time,
its own request first. A visit that has started is never restarted or cut short.

A bulk or interrupt descriptor is sent with the device-side toggle that its context holds
when its token goes out, not the one that it was queued with. A descriptor of a flushed
context keeps its own toggle. From the dock's ACK of the downstream status data of one of
these requests, no downstream transaction of either host starts until the requesting
host's flush has visited every context and the other host's clearing has passed every
context. A descriptor of the other host that was queued, in the downstream FIFO or
requeued after a NAK therefore meets the cleared toggle, and the device takes its first
packet as new data. A device that clears its toggles on the SETUP rather than on the status
stage can still meet the other host's transactions with the old toggle between the two.

A descriptor of a flushed context can still be queued or on the downstream bus, for
example an IN fetch that the device keeps NAKing, and it carries the toggle from before
the flush. While a context of a host is in that state, every IN data packet of that host
gets no handshake, and its descriptor completes as flushed. The device then keeps the
packet and its toggle, and the context's next fetch takes the packet. Another context's
IN in that window is fetched again in the same way, which costs bus time but loses no
data. The window ends when the flushed context's descriptor completes (R16).

The data stage of a control read is fetched in the same way as a bulk IN (section 4.3).

Bulk and interrupt IN
---------------------

A bulk or interrupt IN is NAKed to the host until data of that endpoint has been fetched
downstream. The NAK marks the endpoint as wanted, and the next IN of the host gets the
data. One fetch follows each such NAK. A NAK that finds the endpoint halted, holding data
or with a fetch downstream marks nothing.

The endpoint stops being wanted when its fetch ends. A fetch ends with data, which the
endpoint then holds until an IN of the host takes it, or with a STALL, three strikes or a
flush. A bulk or control fetch also ends with a NAK of the device. Its buffer goes back,
and the host's next IN, which is NAKed, marks the endpoint again. An interrupt fetch that
the device NAKs is retried at the next interval. After the host has taken the data, the
endpoint is fetched again only when the host's next IN is NAKed, so no buffer is held for
an endpoint that the host does not read.

The fetch goes into a free payload buffer and is acknowledged downstream at once.
When no payload buffer is free it goes into the reserved IN buffer instead, so OUT data
can never block the IN transfer that would free it (R7).

A fetch into the reserved buffer is not acknowledged downstream. The device keeps the
packet and its toggle, so the copy in the reserved buffer can be dropped without loss. The
reserved buffer moves through these states.

==========  ====================================================  ======================
State       Meaning                                               Left by
==========  ====================================================  ======================
empty       free                                                  a fetch
copy        unacknowledged packet held for the host               host IN (to sent), or
                                                                  eviction (to empty)
sent        DATA given to the host, handshake pending             host ACK (to confirm),
                                                                  next token or handshake
                                                                  timeout (to copy)
confirm     host has the packet, device not yet acknowledged      confirming fetch
control     control read data or status stage, confirmed at once  host ACK, new SETUP
==========  ====================================================  ======================

After the host's ACK the dock issues a confirming fetch without waiting for another
token. The device sends the same packet again, the dock ACKs it, flips the device toggle
and discards the copy. A packet that arrives with the other toggle is a repeat of a packet
already confirmed, and is ACKed and discarded.

Control read data and status stages fetched into the reserved buffer are confirmed at
once, before the host is given them, because the host's status stage waits for the
downstream one.

A copy that waits unsent is evicted when a fetch of another context of the same host (a
control read or another endpoint) finds no pool buffer open to it and the reserved buffer
taken. The fetch then takes the reserved buffer. A copy in the sent or confirm state is
never evicted. This keeps the buffer from being held by a read that the host has cancelled
(R17).

Isochronous transfers
---------------------

An isochronous IN has no handshake, so every token is answered at once from data fetched
one interval earlier (R2). The first token of an endpoint starts its stream and is
answered with a zero-length packet. From then on the endpoint table issues the fetches of
every interval on its own, as many as the endpoint's transactions a microframe (context
word 0 bits 30:29), and the merger schedules them as periodic descriptors. Intervals are
aligned to multiples of 2^n in the host's microframe count (section 5.1), where n is the
interval exponent. The
fetches for an interval are issued when the interval before it starts, and the first
token's fetches at once. Their deadline is the first microframe of the interval that they
serve.

The k-th token of a host microframe is answered with the k-th packet fetched for the
current interval, under the PID that the endpoint's transactions a microframe give
(DATA2, DATA1, DATA0 for three, DATA1, DATA0 for two). A token whose packet has not
arrived, or was lost downstream, gets a zero-length packet with the same PID. A packet
that is not taken in its interval is dropped when the next interval starts, so the host
never receives data older than one interval.

Stream packets are held in pool buffers, a packet of more than 512 bytes in an aligned
pair. An endpoint therefore holds at most two intervals, the one being answered and the
one being fetched. A stream stops when an interval passes without a token, and its
remaining packets expire as above. A write or flush of its context stops it and drops its
packets at once. The next token starts it again. The buffers-held and ready fields of
context word 1 read 0 for an isochronous IN context.

The packets of an isochronous OUT endpoint go downstream in the PID sequence of USB 2.0
section 5.9.2, counted in each downstream microframe. Every packet of the endpoint in a
downstream microframe but the last goes as MDATA, and the last goes as DATA0, DATA1 or
DATA2 when one, two or three packets went in that microframe. The host's own PIDs are not
forwarded. A packet goes as MDATA only when the endpoint is below its transactions a
microframe, its next packet is the next isochronous OUT packet of its host in the
downstream FIFO, and that packet fits in the microframe right after it. That next packet
is then the next transaction that ``usb_host`` starts, ahead of any entry queued between
the two, and it is sent in the same microframe, even after its deadline. When fewer
packets are available, because the host sent fewer, one was dropped or expired, or the
rest does not fit before the end of the microframe, the sequence ends early with the PID
of the number actually sent. The endpoint's remaining packets then wait in the downstream
FIFO for the next downstream microframe, where the count starts again. Meanwhile
``usb_host`` starts the entries queued behind them, except isochronous OUT packets of a
host that has ended a sequence in that microframe, which keep their place.

A host ends its sequence of a microframe with a PID other than MDATA. From an isochronous
OUT packet with MDATA until the host's next isochronous OUT packet with another PID has
been stored, or until its next SOF, the merger holds that host's isochronous OUT
descriptors, so that the packets of one host microframe go downstream together.

A periodic descriptor carries its deadline microframe, one microframe later than its
interval requires. A stored isochronous OUT packet takes its deadline from the host
microframe of its arrival, also while it waits in its context's slot. An interrupt OUT
packet is due two microframes after it is queued, also when it has waited in the slot
behind its endpoint's retry. An interrupt IN fetch is due one interval and one microframe
after it is made, and an interrupt retry one interval and one microframe after the
device's NAK. For the longest interval (128 microframes) both are due after 127.

The merger converts a deadline into downstream time with the host's current offset
(section 5.3). A descriptor whose deadline has passed is never sent, except the packet
that completes an isochronous OUT sequence begun with MDATA in the same downstream
microframe. It is retired as expired where it is found (staged head, or any entry of the
downstream FIFO), counted in ``COUNT_A`` or ``COUNT_B`` and flagged by IRQ bit 4.

Each host's periodic load is limited to 40 us a microframe when a context is made valid
(R3). A periodic transaction is charged (maximum packet size + 50) x 8 bit times at
480 Mb/s. A context whose charge would take its host over 40 us is refused, as the
interface specification states for context word 0. The charge admits two 1,024-byte transactions a microframe on each host (35.8 us). Both
hosts together then need at most 71.6 us, or 83.4 us with worst-case bit stuffing, within
the 100 us that USB 2.0 allows.

At a phase crossing one downstream microframe meets two of a host's microframes. The
merger then issues no periodic endpoint more often than its declared transactions a
microframe (context word 0 bits 30:29). A descriptor that is still in the downstream FIFO
when a downstream microframe starts counts towards that microframe, because it will be
sent in it. The interval that does not fit is carried into the next downstream microframe
by its slack. While such a backlog exists, ``usb_host`` shortens
the downstream microframe to 7,497 usb_clk cycles, 50 ns short, within the 62.5 ns that
USB 2.0 allows, so the downstream frame gains on the host's frame until the backlog clears.
This holds for a host whose microframe is 7,497 usb_clk cycles or longer. Against a host
more than 400 ppm fast the backlog does not clear.

Periodic reserve
----------------

Each valid isochronous context keeps pool buffers back from other traffic, so that bulk
endpoints within their caps cannot starve an admitted stream. The amounts are these.

========================================  =========================================
Context                                   Buffers kept back
========================================  =========================================
isochronous OUT, packets up to 512 bytes  2 x transactions a microframe
isochronous OUT, packets over 512 bytes   4 x transactions a microframe
isochronous IN, packets up to 512 bytes   2 x transactions a microframe
isochronous IN, packets over 512 bytes    4 x transactions a microframe
========================================  =========================================

The reserve of a host is the sum over its valid isochronous contexts, rounded up to an
even number and at most 12. It is updated with the charge whenever a context word is
written. The top buffers of the pool, as many as the reserve, are kept for isochronous OUT
packets and isochronous IN fetches. Bulk, control and interrupt OUT data and IN fetches
take the lowest free buffer or aligned pair below the reserve, so at least two stay open
to them. A fetch that finds no room there goes into the reserved IN buffer, as when the
pool is full.

An isochronous packet or fetch takes the highest free aligned pair, or the highest free
buffer. A single buffer is taken first beside a buffer of the reserve that is in use, so
that single buffers leave whole pairs to packets of more than 512 bytes. A buffer below
the reserve is taken only when the reserve has no room.

A context write that would raise the reserve is refused while any pool buffer that the
raise adds to it is held by bulk, control or interrupt traffic, as the interface
specification states for the context words. Other traffic therefore never holds a buffer
of the reserve, and an admitted stream is served also while bulk endpoints within their
caps hold every buffer below it. A stream that is refused while bulk OUT data fills the
store can be made valid once that data has been delivered.

A 1,024-byte OUT or IN stream keeps 4 buffers, and two 1,024-byte transactions a
microframe keep 8. Contexts with more than six transactions of
small packets between them can fit the charge and still need more than 12. They then share
the 12.

Host reset
----------

A host reset (section 7) drops every descriptor of that host in the merger's stages, the
staged heads and the downstream FIFO. ``usb_host`` ends an in-flight packet of that host
with a ULPI abort and reports the completion as flushed, which the merger discards. The
other host's traffic is not affected. The host's contexts are cleared, and software sets
them up again after IRQ bit 0 or 1.

Pipelines and cycle budgets
===========================

Device response path
--------------------

ULPI gives the link 1 to 14 usb_clk cycles (233 ns) from the end of a received packet
(DIR falling, or an RX CMD with RxActive low) to the TX CMD of the response. The device
answers an IN token on the path below, which crosses into the core and back. A
synchronizer stage is counted with one cycle of alignment, so the figures are worst case.

===  =========================================================  ========  =========  =====
No.  Stage                                                      Domain    Cycles     ns
===  =========================================================  ========  =========  =====
1    RX CMD with RxActive low captured at the pad register      usb       1          16.7
2    end of packet into the RX FIFO, pointer registered         usb       1          16.7
3    write pointer synchronized (two flops plus alignment)      core      3          26.1
4    last token byte read and decoded, lookup requested         core      1          8.7
5    context lookup (compare, wait, read, result registered)    core      4          34.8
6    NAK or STALL chosen from the result, PID into the TX FIFO  core      1          8.7
7    write pointer synchronized (two flops plus alignment)      usb       3          50.0
8    TX CMD ``0x40 | PID`` driven                               usb       1          16.7
     Total                                                      both      6 + 9      178.3
===  =========================================================  ========  =========  =====

The lookup takes one cycle more when the endpoint table is in the middle of another
operation. A NAK or STALL to an IN token thus starts 178.3 ns (10.7 usb_clk cycles) after
the end of receive in the worst case, which leaves 55 ns (3.3 cycles) of the 233 ns. A
handshake after OUT data needs no lookup. Its last byte is read, the answer chosen and
its PID written in three core cycles, which gives 152.3 ns (9.1 cycles) and leaves 81 ns.

For IN data the first payload word is requested as urgent in the cycle of the lookup
result and arrives four core cycles later. Its first byte goes into the TX FIFO straight
from the read data, and the link drives the TX CMD once the PID and that byte are in the
TX FIFO. The second word is urgent as well, and the bytes of both words follow at one a
core cycle, faster than the bus takes them, so the PHY never waits. The TX CMD of a data
packet thus comes 13 core cycles and 6 usb_clk cycles after the end of receive in the
worst case (213 ns, 12.8 usb_clk cycles), 20 ns inside the limit. The packet then needs
one word every 7.7 core cycles. The response needs no descriptor read, because each
context holds its ready buffer pointer. The testbench times every answer to a host from
the end of the host's packet to the TX CMD, and holds data packets to 11 usb_clk cycles
and handshakes to 9, the most that it sees.

Stage 1 is the register that every ULPI input (``dir``, ``nxt`` and the data bits) meets at
its pad with no logic ahead of it but a capture mux, because the round trip leaves less
than 1 ns after the input pad. The capture mux passes the pad straight through in the
functional and MBIST modes, and through a second branch in test mode, on which the flow
places the hold delay that capture needs (section 9, R23). The link decodes RX CMDs,
received bytes, register read data and the turnaround from these registers, one cycle after
the pins. It still answers ``nxt`` in the next cycle, as ULPI requires. The next byte and
``stp`` are prepared in registers for both values of ``nxt``, and the registered ``nxt``
selects between them behind the registers. Apart from its two pad registers (one of them
cleared by the chip reset alone, for the transmit abort), the raw ``nxt`` reaches only the
drive request register, through one gate. When the PHY takes the bus, the
raw ``dir`` turns the data output enable off at once, and the drive request falls at the
second edge after ``dir`` rises. This relies on the PHY holding ``dir`` high for at least
two cycles (the turnaround and one byte).

Downstream, SOF is counted in usb_clk. ``usb_host`` sends SOF exactly every 7,500 usb_clk
cycles, or 7,497 while a periodic backlog exists (section 4.4), so no crossing moves it.

Upstream, each host's microframe timer counts core cycles at the SOF interval that it has
measured, and starts the next microframe when its SOF is due, so a lost or damaged SOF
moves neither the microframe nor its number. A SOF that comes up to 64 core cycles after
such a start belongs to the microframe already started and only realigns the phase. A SOF
whose frame number is not the one expected sets the frame number, with microframe 0.

Beside the frame number, each timer keeps a microframe count. Until the timer's first
lock after a reset the count equals the frame number. From the lock on it advances by
exactly one at every microframe start, and no SOF sets it. Stream intervals and periodic
deadlines follow the count. A host's first SOF that the dock sees is microframe 0 to 7 of
its frame, so the frame number may be corrected at the host's next frame change, in
mid-stream, and the count keeps every interval and every fetched packet in place across it.
``FRAME_NUMBERS`` shows the frame number.

Merger loop
-----------

The merger loop runs from a completion registered in the core domain to the next
descriptor written into the downstream FIFO. It is at most 8 core cycles without
contention. The merger keeps each ring's head staged in registers, so the loop holds only
the retire or retry, the selection and the FIFO write.

===  ========================================================================  =====
No.  Stage                                                                     Cycle
===  ========================================================================  =====
0    completion registered (host, descriptor, status)                          0
1    retire (ACK, STALL, expired, error, flushed, NAK of a bulk or control     1
     fetch) or retry (other NAK, NYET, timeout below three strikes),
     ``done_*`` forwarded to the host
2    retry written to the ring tail, or straight into an empty staged head     2
3    selection among the staged heads, winner registered, head taken           3
4    FIFO write                                                                4
5    refill of a taken head from the ring (read, SRAM, pin register)           +3
===  ========================================================================  =====

The FIFO write comes in cycle 4 when the next descriptor is staged or the retry bypasses
into an empty staged head. It comes in cycle 7 at most when the next descriptor must first
be refilled from the SRAM. The merger model's worst case is a retry that lands behind a
descriptor enqueued one cycle earlier, which is refilled in three cycles. The merger
exposes its longest measured loop in ``MERGER_LOOP_MAX``. A measurement starts only
when the next descriptor is already queued or is the retry itself, and is discarded when
the FIFO is full, a host reset occurs or an isochronous OUT group's claim (section 5.3)
holds the selection.

The stalls and bypasses of the merger are only these:

* A retry into a ring that is empty and whose staged head is empty bypasses the SRAM and
  loads the staged head directly.
* Each descriptor SRAM takes one access a cycle. A retry write goes first, then a refill
  read, then an enqueue from the host side, which waits.
* A taken head is invalid for the three refill cycles, and nothing is selected from that
  ring meanwhile.
* No periodic head is selected in the first four core cycles of a downstream microframe
  (section 5.3).
* The selection runs only while the FIFO has a free entry after the current cycle's
  write, so the FIFO is never written while full.
* While a host's isochronous OUT group holds its claim, only that host's periodic head is
  selected.
* A host reset clears that host's entries from every stage register, the staged heads and
  the FIFO in the cycle it is asserted.
* Completions are at least 16 core cycles apart (the shortest downstream transaction), so
  stage 0 is never overwritten and needs no back pressure.

The downstream FIFO holds four entries.

Selection order
---------------

Due periodic descriptors of both hosts go first, oldest deadline first. Equal deadlines go
to host A first and then alternate. A periodic endpoint that has had its declared
transactions in the current downstream microframe is skipped. A descriptor that expires
unsent does not count towards its endpoint's transactions in that microframe. The rest of
the microframe is filled with bulk and control, round-robin between the hosts. Within a
host, the bulk ring is served in order.

When the merger's hold on a host's isochronous OUT descriptors ends (section 4.4), that
host's periodic head takes every free FIFO entry until its group is in the FIFO, and no
other head is selected meanwhile, because ``usb_host`` sends a packet as MDATA only when
the next one is already queued. The claim ends at a head of the host that is not an
isochronous OUT, at one that cannot go in the current microframe, or when the host's
periodic ring stays empty for 15 core cycles. The head that ends the claim is not
selected before the claim has ended, so it then goes by the order above against the other
host's heads. If both hosts hold a claim, host A's goes first.

The conversion of a deadline uses the host's offset against the downstream timer. When
the offset moves by one microframe at a phase crossing, the converted deadlines of that
host's staged periodic heads are updated in the same cycle. No periodic head is selected
or expired in the first four core cycles of a downstream microframe, while its deadline
conversion settles.

``usb_host`` starts the entries of the downstream FIFO in the order in which they were
selected, with two exceptions for isochronous OUT sequences (section 4.4). The packet
that follows an MDATA goes next, and the entries behind a packet that waits for the next
downstream microframe go ahead of it. Neither changes the order of a host's bulk and
control descriptors or of an endpoint's packets.

Payload store arbitration
-------------------------

Each bank takes one 32-bit word a cycle. Three ports at full rate need one word a port
every 7.7 cycles (60 MB/s against 115 MHz). The first word of an IN response (urgent) is
granted in the next cycle. Otherwise the device, downstream and SPI ports are served
round-robin, and each gets its word within 7 cycles. Read data is valid 2 cycles after the
grant. ``PAYLOAD_WAIT_MAX`` holds the longest measured wait. The BIST uses the banks only
while every port is in reset.

Port throughput
---------------

The workload run streams isochronous and bulk OUT from both hosts into empty stores. Each
host sends one 1,024-byte isochronous OUT a microframe and 512-byte bulk OUT to 11
endpoints as fast as it can. The devices answer 3 to 6 usb_clk cycles after each packet,
with a delay drawn for each endpoint in each window. A window opens when every port has
moved 2,000 bytes since the streams started. It closes at the first NAK that either host
receives for an OUT or PING of an endpoint that holds fewer than two stored packets, which
means that the host's store has no buffer free to that endpoint. A NAK to an endpoint that
holds its two packets comes from the endpoint's own cap and does not close the window. All
three ports stream throughout the window.

The run repeats the window eight times, each from empty stores and at a different phase
of the microframe, since every window after the first starts at a random offset of 0 to
124 us. The first window is also the window of the functional power load (R5).

A port's rate is the number of bytes that cross its ULPI data bus in the window (PID,
payload and CRC, SOF included) per microsecond. Every port must reach 90% of the USB 2.0
bound of its own traffic in every window. The bound is the same bytes divided by the
shortest time that their packets and the gaps between them take on the line at 480 Mb/s,
without bit stuffing. The line times of the parts of a packet and of the gaps are listed
below.

=================================================  =========  =============
Part                                               Bit times  Counted bytes
=================================================  =========  =============
SYNC                                               32         0
PID                                                8          1
Token or SOF fields with CRC5                      16         2
Payload byte                                       8          1
CRC16                                              16         2
EOP                                                8          0
EOP of an SOF                                      40         0
Gap ahead of a packet that follows a received one  8          0
Gap between two packets that the host sends        88         0
=================================================  =========  =============

The packets of the workload therefore take the line times below, in byte times of
16.7 ns.

===================================  ==========  =============
Packet                               Line time   Counted bytes
===================================  ==========  =============
SOF                                  12          3
Token (OUT, IN, SETUP, PING)         8           3
Handshake                            6           1
Data packet of n bytes               n + 8       n + 3
===================================  ==========  =============

A microframe of the workload's mix holds an SOF, two 1,024-byte isochronous OUT and nine
512-byte bulk OUT transactions. With its gaps it takes 7,070 byte times (117.8 us) and
carries 6,734 counted bytes, a bound of 57.2 MB/s and a bar of 51.4 MB/s. A tenth bulk
transaction (547 byte times) does not fit in the 7,500 byte times of the microframe, so
the line itself carries at most 53.9 MB/s of this mix. The bound leaves out this unused
end of the microframe, which makes the bar stricter than the line. Note that the PHY
models of the testbench carry no SYNC or EOP and leave shorter gaps than the line, so a
port can exceed 100% of its bound.

The downstream port starts a transaction only when its worst case ends 560 bit times
(EOF1) ahead of the next SOF, because a hub cuts an upstream packet at EOF1 (USB 2.0
section 11.3). The worst case has a bit stuffed after every six bits and an answer that
starts at the end of the response timeout of 768 bit times. A transaction with n data
bytes and a handshake then takes the byte times below from its start in the core.

=============================================================  ===============
Part                                                           Byte times
=============================================================  ===============
Start to the token's TX CMD, at most the link's transmit gap   15
Token with stuffing and the link's 15 cycles to the data       24.5
Data packet framing (SYNC, PID, CRC16 with stuffing, EOP)      8.5
Payload with stuffing                                          7n/6
Answer delay, at most the response timeout and synchronizer   98
Handshake with stuffing                                        6.2
EOF1                                                           70
Total                                                          222.2 + 7n/6
=============================================================  ===============

An IN transaction, whose handshake is the dock's own ACK, needs at most the same. At 1.917
core cycles a byte time the fixed part is 426 cycles and a payload byte 2.25 cycles,
rounded up from 2.236. A transaction may start while the phase of the downstream
microframe is below 14,361 cycles less its worst case. The 14 cycles short of the 14,375
in a microframe cover the short microframe (6 cycles), the synchronizer of the microframe
start (3 cycles) and 200 ppm between the clocks (3 cycles). A PING entry is budgeted
together with the OUT that follows its ACK, which adds 127.7 byte times for the PING, its
answer, the ACK and the start of the OUT (671 cycles in all).

A 512-byte bulk OUT may thus start up to phase 12,783, and its worst case then ends about
9 cycles ahead of EOF1 (7 from the rounding per byte, 2 from the limit), with EOF1 keeping
a further 70 byte times before the SOF. Without stuffing it takes 547 byte times on the
line. In the workload's mix the ninth bulk transaction of a microframe starts near phase
12,580. A microframe that carries bulk alone, as when the streams start, can end with up
to 830 byte times in which no transaction may start, and a window that holds this end
counts it as lost.

The run prints the figures below, and the bounds of its first window as
``window_start_ns`` and ``window_end_ns``.

=======================  ============================================  ===========
Figure                   Measurement                                   Bound
=======================  ============================================  ===========
``port_rate_pct``        lowest port rate in percent of its own bound  at least 90
                         over all windows
``payload_wait_cycles``  ``PAYLOAD_WAIT_MAX``, highest over the        at most 7
                         windows
``merger_cycles``        ``MERGER_LOOP_MAX`` at the end of the run     at most 8
=======================  ============================================  ===========

A loop is measured only when the downstream FIFO has room at the completion, which the
streaming window does not leave. After the last window has drained, each host therefore
sends one bulk OUT to each of two endpoints that the device NAKs twice, one at a time, each
after the previous one has completed, so that every retry is an uncontended loop. A grant
waits at least one cycle and a measured loop lasts at least one, so a register that reads
zero has measured nothing and fails the run. Each store must show a wait of 1 to 7 cycles
in every window, and ``MERGER_LOOP_MAX`` must read 4 to 8 after the retries.

Clocks and modes
================

Clock table
-----------

Four timing modes are signed off. The clocks are these.

=========================================  ==================  ============  ==========  ===================================
Clock                                      Source              func, mbist   capture     shift
=========================================  ==================  ============  ==========  ===================================
``core_clk``                               pad core_clk        8.695 ns      20 ns       (pad carries ``shift_clk``)
``shift_clk``                              pad core_clk                                  10 ns
``shift_group0..3``                        group clock gates                             40 ns, rising at 0, 10, 20, 30 ns
``usb_clk``                                pad usb_clk         16.666 ns     core_clk    shift_clk
``ulpi_x_clk`` (a, b, d)                   usb_clk root        usb_clk       core_clk    shift_clk
``spi_sclk``                               pad spi_sclk        100 ns        core_clk    shift_clk
=========================================  ==================  ============  ==========  ===================================

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns on every clock, with 5% OCV.

Timing is signed off at three corners: slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). The kit characterizes its SRAMs at 1.32 V and -55 C for the fast corner,
and no -40 C view exists, so the fast corner times the SRAMs 15 C colder than the standard
cells. A colder SRAM has a shorter clock-to-output delay, which makes hold on the paths
that an SRAM launches pessimistic. Its input hold requirement is also shorter when colder
(on the address pins 0.34 ns at -55 C against 0.52 ns in the typical view), so hold at the
SRAM inputs at the fast corner is slightly optimistic by an amount that the kit does not
give. The hold repair keeps 0.05 ns over the hold uncertainty at these pins as everywhere,
and the SRAM taps clock each SRAM ahead of its pin registers (R11), which adds hold margin
at its inputs.
usb_clk and spi_sclk are asynchronous to core_clk. All three PHYs run in clock-input mode
on the forwarded usb_clk, so the three links share one domain.

Modes
-----

Functional mode is the default. mbist mode is entered by ``CONTROL`` bit 3 (section 8).
The two are timed with the same constraints, because the BIST's mode bit and ``A_BIST_EN``
change in operation and no case analysis holds them.
Test mode is selected by the ``test_mode`` pad. Every domain is then clocked from the
core_clk pad through its clock mux, and the usb and spi roots are balanced to the core
tree's insertion delay at every corner (R10). Capture runs at 50 MHz. Shift is selected by
``scan_en`` (section 9).

Clock advances
--------------

Two trees are deliberately ahead of their registers. The figures are budgets for the clock
tree, checked after CTS.

==============================  ======================  ===========================================
Tap                             Advance                 Reason
==============================  ======================  ===========================================
SRAM ``A_CLK``                  at least 0.85 ns slow,  SRAM input hold (about 0.9 ns slow, 0.35 ns
                                0.35 ns fast            fast) met without delay cells (R11)
ULPI forwarded clocks           at least 1 ns slow      input setup margin at the dock, output hold
                                                        margin at the PHY (R13)
==============================  ======================  ===========================================

With a 0.85 ns advance the SRAM read path has 8.695 + 0.85 - 6.4 (access) - 0.3 = 2.8 ns
before setup and OCV at the slow corner (estimate from the datasheet access time).

The ULPI data output enable is gated directly by ``ulpi_x_dir`` and re-enabled only from
the registered ``dir`` (R19). The PHY raises ``dir`` up to 9 ns after a forwarded clock edge
(the input delay) and drives the data bus no earlier than 2 ns after the next edge. The data
pads must therefore be at high impedance within 16.666 - 9 + 2 = 9.67 ns of ``dir`` at its
pin, at every corner, in the functional and MBIST modes. The release path runs from the
``dir`` pin through the input pad, the enable gate and the data pads' three-state disable
arcs to the data pins. Its max-delay exception holds this window from pin to pin, with no
clock latency, input delay or output delay folded into it.

Clock tree
----------

The tree is built from the placed scan netlist with ``sg13g2_buf_4`` and ``sg13g2_buf_8``
under an ``sg13g2_buf_16`` root, with a buffer at most every 200 um of trunk. Each group gate
(``sg13g2_slgcp_1``, the kit's only gate cell) drives one ``sg13g2_buf_16`` next to it, which
takes the group's whole tree. Leaf clusters hold at most eight sinks, because the kit's
fanout limit of 8 binds the clock nets too. Functional clock gates lie inside their group's
tree. Each functional gate drives an ``sg13g2_buf_8`` beside it, and the small tree of 6 to
32 sinks behind it starts with ``sg13g2_buf_8`` too, because a ``sg13g2_buf_16`` at the top
of each of these trees would add about 40,000 um2 of clock buffers for no gain in latency.

Port registers, those on a timed path from an input or to an output, are brought within
0.15 ns of their clock's mean arrival at the slow corner after the tree is built, because
sign-off holds them within 3% of the period of their mean (0.5 ns for ``usb_clk`` in func
and mbist, 0.6 ns for ``core_clk`` in capture). Late ones are re-driven by an
``sg13g2_buf_8`` placed beside the driver of an earlier net of their own branch, and early
ones move behind ``sg13g2_buf_2`` chains. The balance is judged again on the extracted
routed layout, ahead of the hold ECO.

The tree builder balances gated branches against free sinks only coarsely. After the tree is
built, every register clocked more than 0.35 ns ahead of its domain's mean arrival at the
slow corner is moved behind a chain of ``sg13g2_buf_2`` on its own leaf net, sized to the
shortfall. This lifts the shift phase counter, a free sink at the root, and the early
ULPI port registers to their domain's window.

Each SRAM takes its ``A_CLK`` and ``A_BIST_CLK`` from its own ``sg13g2_buf_8`` next to its
pins. The taps of one group gate hang, five at most, on ``sg13g2_buf_16`` trunks beside the
gate, ahead of the buffer that feeds the group's registers. The SRAM is then clocked the
tree's insertion delay earlier than its pin registers, which gives the advance of section
6.3 (R11). The forwarded ULPI clocks leave from the usb_clk root ahead of every group gate
(R13).

The forwarded clock's output pad (``sg13g2_IOPadOut16mA`` into 8 pF) is slower than the
data pads' output enable path, so the data output enables need hold delay at the pad side.
Functional hold is therefore repaired in two sessions of their own, one at the slow corner
and one at the fast corner, where the forwarded clocks take that corner's latency. The test
modes are repaired at the fast corner, each in its own session.

Crossings
---------

core_clk, usb_clk and spi_sclk meet only through the structures in the table below. A
synchronizer is a ``sync_bit`` of two flops whose first stage takes the output of one
register or input pad, with no logic in between.

==============  ===========================================  ===========================================
Kind            Signals                                      Rule
==============  ===========================================  ===========================================
synchronizer    ``vbus_a``, ``vbus_b``, ``overcurrent_n``,   one register or pad into the first stage
                Gray-coded FIFO pointers and packet counts
                of the links, the link, SPI and microframe
                toggles, run, backlog and bus reset
reset           ``rst_n``, host and downstream reset         asserted at once, released through a
                sequences                                    synchronizer in the receiving domain
qualified       link FIFO words, PHY register fields and     held unchanged while the pointer or toggle
                read data, downstream microframe number,     that announces them passes its synchronizer
                SPI request fields and read data
static          ``test_mode``, ``scan_en``                   held by the tester for a test session
static          chip reset into the SPI frame and request    released only while spi_sclk is stopped
                registers
==============  ===========================================  ===========================================

The qualified words are held long enough for their synchronizer. The SPI request fields
stay unchanged for at least eight SCLK periods after the request toggle, the PHY register
fields from the request toggle until the answer returns, and the downstream microframe
number for a whole microframe around its toggle.

The chip reset reaches the SPI registers without a synchronizer in spi_sclk. SCLK runs only
inside a frame, and the first frame may start 64 core_clk cycles after ``rst_n`` rises, so
that reset is always released while spi_sclk is stopped. The two flops of the shift phase
counter are reset straight from ``rst_n``. Outside shift their input is held at their reset
value and their outputs reach no live logic, so the release of ``rst_n`` changes nothing. In
capture and shift the tester holds ``rst_n`` high.

Resets
======

Reset domains
-------------

Every reset is asserted asynchronously and released synchronously in its own domain. The
chip has the resets below. Minimum lengths count cycles of every clock that the reset must
clear, with that clock running.

==============  ==================================  =====================================  ====================================
Reset           Asserted by                         Clears                                 Minimum length
==============  ==================================  =====================================  ====================================
chip            ``rst_n`` low                       every domain                           16 core_clk and 8 usb_clk cycles
                                                                                           (139 ns)
host A or B     ``CONTROL`` bit 0 or 1, or          that host's ``ulpi_link`` (usb),       3,000 core_clk cycles (26.1 us,
                ``vbus_a``/``vbus_b`` low           ``usb_device``, ``endpoint_table``,    1,566 usb_clk cycles), then until
                                                    ``transaction_queue``,                 ``usb_host`` and the merger hold
                                                    ``payload_store`` (core)               nothing of that host
downstream      ``CONTROL`` bit 2 low               ``usb_host`` (core and usb parts),     3,000 core_clk cycles, as host
                                                    downstream ``ulpi_link``
SPI frame       ``spi_cs_n`` high or core reset     ``spi_target`` frame logic             one spi_sclk period (100 ns) and
                                                                                           8 core_clk cycles between frames
==============  ==================================  =====================================  ====================================

A host or downstream reset is long enough for one 1,024-byte transaction and its
timeout: 1,024 bytes with worst-case bit stuffing take 20.2 us at 480 Mb/s, and the
response timeout adds 92 usb_clk cycles (1.5 us). A host reset by ``vbus_x`` lasts while the
input is low plus that minimum. A soft reset lasts while its bit is 1 plus that minimum.
IRQ bit 0 or 1 is set at the release.

What each side sees
-------------------

During a reset every port in front of the logic that is reset refuses transfers. The
other side of each crossing sees the following.

==========================  ===============================================================
Reset                       What the other side sees
==========================  ===============================================================
host (ULPI side)            link ends a packet that it is sending with a ULPI transmit
                            abort, then drives ``stp`` high and releases the data bus, so
                            every host packet goes unanswered
host (merger, usb_host)     the host's heads invalid, entries dropped, in-flight packet
                            aborted on ULPI, its completion discarded
host (SPI)                  ``CONTEXT_DATA`` and ``PAYLOAD_DATA`` of that host read 0 and
                            ignore writes, ``STATUS`` bit 0 or 1 set
downstream (merger)         ``fifo_full`` high and nothing is issued, periodic descriptors
                            expire at their deadlines and bulk waits
downstream (hub)            no SOF, so the hub and its devices see the bus idle
SPI frame (core)            no request, and a frame cut by ``spi_cs_n`` rising has no effect
chip                        every output pad at its reset value, ``ulpi_*_data`` released
==========================  ===============================================================

A host reset does not disturb the other host, the downstream port or the SPI port. The
asynchronous FIFOs of a ``ulpi_link`` are reset in both domains together by the host's
reset, so neither side sees a half-reset pointer.

A packet that a port is sending when a host or downstream reset starts is ended with a
ULPI transmit abort (``stp`` high while the data bus reads FFh). The far end receives a
damaged packet, which USB 2.0 treats as no response. The TX CMD or data byte that is on
the bus when the reset starts, at any point of a usb_clk cycle, stays there until the PHY
takes it with ``nxt``, as ULPI 1.1 requires of every byte, and the abort follows in the next
cycle. If the PHY raises ``dir`` instead, the byte is dropped. A reset that starts before a
TX CMD is driven sends nothing, and one that starts in the ``stp`` cycle of a packet leaves
that packet ended normally. An abort can occur only from the start of the reset until
the end of its minimum length or of its hold, whichever is later. The chip reset clears
the links' state as at power-up, so it releases every data bus at once with ``stp`` high
and sends no abort.
The minimum is 3,000 core_clk cycles, and the reset starts at the fall of ``vbus_x`` or at
the 48th SCLK edge of the ``CONTROL`` write that sets bit 0 or 1 or clears bit 2. Outside
these spans every packet ends normally, and a reset of one host never cuts a packet of
the other host.

First SPI frame
---------------

The SPI frame logic is cleared while ``spi_cs_n`` is high or the core is in reset, and is
released by the fall of ``spi_cs_n``, because spi_sclk runs only inside a frame (R8). The
first frame may start (``spi_cs_n`` falling) 64 core_clk cycles (557 ns) after ``rst_n``
rises. A frame that starts earlier may be lost.

MBIST
=====

The BIST runs March C- on all ten SRAMs in parallel through their BIST ports at core_clk,
over 512 addresses (the descriptor SRAMs are deselected above 255). It takes about 5,200
core cycles (45 us, estimate until the RTL is written).

Entry and exit follow these steps (R9):

1. Software sets ``CONTROL`` bits 0 and 1 (both hosts in reset) and clears bit 2
   (downstream in reset).
2. Software sets bit 3 (mbist mode). The write is refused, and bit 3 stays 0, while any
   of those resets is not asserted.
3. Software sets bit 4 (start). The controller holds ``A_MEN`` and ``A_BIST_MEN`` low for
   one cycle, raises ``A_BIST_EN`` from its own register, and waits one more cycle before
   the first access.
4. At the end it holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle, lowers
   ``A_BIST_EN``, and waits one more cycle. Then ``STATUS`` bits 5 to 7 and
   ``MBIST_RESULT`` are updated and IRQ bit 2 is set.
5. Software clears bit 3 and then releases the resets. The queues restart empty.

Test
====

Scan plan
---------

There are eight scan chains, two in each shift group. Group g holds chains 2g and 2g+1. No
chain crosses groups, so shift has no path between phases. Chain k takes its input from
``ulpi_a_data[k]`` and drives ``ulpi_b_data[k]`` in test mode. The groups are formed by unit
so that each holds a quarter of the scan flops within 10%. The units of each group are
these.

=====  ===============================================================================
Group  Units
=====  ===============================================================================
0      ``ulpi_link`` and ``endpoint_table`` of host A
1      ``ulpi_link`` and ``endpoint_table`` of host B
2      ``transaction_queue`` and ``payload_store`` of both hosts, SRAM pin registers,
       ``schedule_merger``, ``mbist_controller``, ``spi_target``
3      both ``usb_device`` units, ``usb_host``, downstream ``ulpi_link``, ``gpio_sync``,
       ``clock_reset``, ``register_file``
=====  ===============================================================================

Scan is inserted after synthesis. Every flop except the two of the shift phase counter is
replaced by its scan twin (``sg13g2_sdfrbpq_1``), and every functional clock gate takes the
scan enable on its test pin, so that gated registers shift with their group. The scan
enable is ``test_mode`` AND ``scan_en``, so ``scan_en`` alone never disturbs the functional
mode. The chains are stitched after global placement. Each group is cut at the median
height of its flops into two chains, and each chain runs from the west edge to the east
edge in columns 60 um wide, up one column and down the next. A chain never ends on the
first stage of a synchronizer. The last flop of chain k reaches ``ulpi_b_data[k]``
through a multiplexer that ``test_mode`` switches from the pad's functional output.

In shift, a two-bit phase counter on ``shift_clk`` opens the gate of group k on every fourth
cycle, at phase k, so each group shifts at 25 MHz. The counter is held at phase 0 while
``scan_en`` is low. The first ``shift_clk`` edge after ``scan_en`` rises is therefore group 0's,
the next group 1's, and so on, whatever the capture before it did (R20). The counter's two
flops are the only non-scan flops.

The shift simulation shifts a pattern through every chain on the final netlist and
checks every chain's output at the pads.

The tester holds ``rst_n`` high in shift and capture. It times ``ulpi_a_data[k]`` and
``ulpi_b_data[k]`` against the group clock of chain k, and every other pad against the
group whose registers it meets. In capture, the data inputs count from the ``core_clk``
edge at the pin, while their pad registers are clocked the tree's insertion delay later
(about 4 ns at slow). The hold delay that this needs at the ULPI inputs sits on the
test-mode branch of each capture mux, so the functional round trip does not carry it. In
capture and shift the downstream data pads are inputs and the three stp pads are held at
1 (R25), so no register or input reaches them there.

Shift activity
--------------

The shift load for static IR comes from the chain-shift simulation with a pattern that
toggles every flop on every shift of its group (alternating ones and zeros in every
chain). This is the worst-case switching pattern of contribution 5 of "Research on Power
Integrity Issues in Deep Sub-micron Chip Design" applied to the scan chains.

Floorplan and margins
=====================

Die and core
------------

The core is sized for 56% utilization (standard cells and macros over the core area). The
figures are estimates until the first synthesis and are fixed at RTL freeze (R14).

=======================================  ===============  ==================================
Quantity                                 Value            Derivation
=======================================  ===============  ==================================
Descriptor SRAMs                         0.142 mm2        2 x 596.48 x 118.78 um
Payload SRAMs                            0.638 mm2        8 x 416.64 x 191.34 um
Standard cells after CTS and repair      0.85 mm2         0.72 mm2 at synthesis (estimate)
Core area at 56%                         2.91 mm2         (0.779 + 0.85) / 0.56
Core side                                1,706 um         square root
Die side                                 2,400 um         core + 2 x 320 um ring + core ring
Pads a side                              17 of 80 um      1,360 um of the 2,040 um between
                                                          corners
=======================================  ===============  ==================================

A 1,570 um core would run at 66%, so the core is not made smaller.

RTL freeze is declared at commit df62738 with ``EP_CONTEXTS`` = 16. Synthesis gives 49,789
cells and 11,113 flops, 0.88 mm2. The floorplan sizes the core from the cell area with
the scan twins' area at 56% (55.4% on the row grid), which fixes the core at 1,814.40 um and the die at
2,540.16 um. The tree and repair then take the utilization to about 65%, against the 0.85 mm2
estimate above. An RTL change from here needs a reason from a report, a review finding or a
failing test. Two changes have followed the freeze: the capture muxes at the 30 ULPI input
registers, for R23, and, for R25 (commit 41baf10), test mode holding the downstream data
pads' enables off and the three stp pads at 1.

Supply pads
-----------

The ring has four IOVDD, four IOVSS, five VDD and five VSS pads. One VDD and VSS pair sits
mid-edge on each side, next to one IOVDD and IOVSS pair. The fifth VDD and VSS pair is
placed in the candidate slot that gives the lowest worst static drop over both modes. The
candidates are the free slots of the west, east and south edges nearest the payload bank
columns and ``usb_host``. Each candidate is evaluated with the full grid at 1.25 times the
heaviest load of each mode. This is the pad assignment for a given pad count of
contribution 3 of "Research on Power Integrity Issues in Deep Sub-micron Chip Design".

Power grid
----------

The core grid and the SRAM grids are drawn as in the following table. Every pitch is that
of one net, and VDD and VSS alternate at half of it.

=========  ====================  =========  =========  ======================================
Layer      Use                   Width      Pitch      Direction
=========  ====================  =========  =========  ======================================
TopMetal1  core ring, straps     10 / 4 um  60 um      north to south
TopMetal2  core ring, straps     10 / 4 um  60 um      east to west
Metal1     standard-cell rails   0.44 um    row        east to west
Metal5     SRAM grid             2 um       30 um      east to west, over each SRAM only
=========  ====================  =========  =========  ======================================

An SRAM's supply pins run north to south on Metal4, and the Metal5 stripes join them to
TopMetal1. Metal5 is the only routing layer over an SRAM, so the stripes there are kept
15 um apart. At 6 um apart they left global routing no capacity over the SRAMs.

Current density
---------------

Every segment of the VDD and VSS grid carries at most the average current density that
the technology LEF gives for its layer (DCCURRENTDENSITY AVERAGE), at 1.25 times the
heaviest load of each mode as for static drop. The limits are these.

==========================  ==========================  ==========================
Layer                       Limit                       Unit
==========================  ==========================  ==========================
Metal1                      1                           mA per um of width
Metal2 to Metal5            2                           mA per um of width
TopMetal1, TopMetal2        15, 16                      mA per um of width
Via1 to Via4                0.4                         mA per cut
TopVia1, TopVia2            1.4, 10                     mA per cut
==========================  ==========================  ==========================

The cut limits are read per cut. They grow with the cut's size (0.19, 0.42 and 0.9 um for
Via1, TopVia1 and TopVia2), as a limit per cut does. The own check ``make
current-density`` takes the segment currents of sign-off's static drop run (the workload,
scaled to 1.25 times) and of the shift IR script, finds the strap, rail, pin or via array
under each segment in the final database, and divides by its width or cut count.

Fill and decap
--------------

The free sites of the core hold fill cells. The kit's decap cells (sg13g2_decap_8 and
sg13g2_decap_4) were taken to break rule M1.b, and a trial shows otherwise. With decaps in
80% of the free sites of release 1.0's routed layout (0.84 mm2), the kit's DRC deck found
no item in its Metal1, Cont, Activ, GatPoly, NWell, pSD and latch-up rules over the whole
die, and no item in the whole deck with its extra rules in five 200 um windows of the core,
as in the layout without decaps (run record "Decap cells in the free sites of the release
1.0 layout"). Decap cells placed after routing are therefore allowed where the placer puts
them. Release 1.1 still fills with fill cells alone, because the whole deck has not been
run on a decap-filled layout of the whole die.

IR budget
---------

Static drop is signed off at 2% per rail at 1.25 times the heaviest load. Static drop is
linear in current, so this is 1.6% at the workload's own load (19.2 mV at 1.20 V). The chip
is one level, so the whole budget belongs to the core grid. The functional load is the
workload's first measured window, with all three ports streaming (R5). The shift load is
the activity of section 9.2.

Revisions
=========

Revision code
-------------

Release 1.1 adds the read-only ``REVISION`` register at 0x06 (interface specification,
section "REVISION"). Its eight bits come from eight pairs of tie cells, a tie-high and a
tie-low side by side, of which the bit's net reaches one. Synthesis keeps both cells of every
pair and cannot see their values, so the read multiplexer keeps a gate for each bit and a
later metal-only revision can move a bit's wire to the other cell of its pair. The
placement stage puts the two cells of each pair two sites apart in one row, at the free gap
nearest the bit's load. Release 1.1 reads 0x10 (base layer revision 1, metal revision 0),
release 1.2 reads 0x20 (base layer revision 2, metal revision 0) and release 1.3 reads
0x30 (base layer revision 3, metal revision 0).

Spare cells
-----------

Clusters of spare cells stand over the core for metal-only changes. A cluster holds the
cells that such fixes usually need, with every input tied low by a tie cell (at most eight
inputs a tie cell, the Liberty fanout limit) and every output open.

==================  =====  ==============================================
Cell                Count  Use
==================  =====  ==============================================
sg13g2_inv_2        4      inversion, a changed polarity
sg13g2_nand2_2      3      a new condition
sg13g2_nor2_2       3      a new condition
sg13g2_a21o_2       1      AND-OR, a condition with an override
sg13g2_a21oi_2      2      AND-OR-invert
sg13g2_o21ai_1      2      OR-AND-invert
sg13g2_mux2_2       2      a select between two sources
sg13g2_buf_2        2      a new long net
sg13g2_buf_4        1      a new long net with several loads
sg13g2_sdfrbpq_1    2      a missing register stage, with scan and reset
sg13g2_tielo        7      input ties
==================  =====  ==============================================

The cluster pitch follows from the reach of the weakest spare output, the wire length that
it drives within the flow's slew target without a repeater. The target is half of the
Liberty transition limit at the slow corner (1.254 ns), the load is the wire at the
calibrated estimate of 0.225 fF/um (the platform's 0.173 fF/um times 1.3, as the global
route repair uses) and one input of the same cell, and the input slew is 0.5 ns. The
sg13g2_o21ai_1 output reaches 351 um and every other spare output at least 838 um.
Clusters are placed on a grid of at most 351 um, so that no place in the core is more than
one pitch (Manhattan) from a grid point. A grid point inside an SRAM or its halo gets no
cluster, and a logic cell that is then beyond the reach of every cluster gets one of its
own beside it. The amount follows from the pitch and the cluster's cells, about 1% of the
standard-cell area. The placement stage adds the clusters after setup repair, each cell in
the free gap nearest its grid point with a free site on either side, and keeps them from
later repair. The integration notes list every cluster with its place.

ECO procedure
-------------

A change after release can be made on the released layout, as release 1.1 was. Release
1.0's final database is rebuilt by its own stages, which stay as they are. The new RTL is the release's RTL with
the patch in ``eco/``, and is synthesized by the same script. The layout's netlist and the
new netlist are compared by the value of every register, macro and pad input over 4,096
random assignments of the register outputs, with ``test_mode`` and ``scan_en`` held at 0.
Each input whose value differs gets the new netlist's fan-in cone, in which every signal
that the layout already has is taken from the layout. The cells that drove only the old
inputs are removed. New cells go into free sites among the locked released cells, the
changed nets are routed with every other wire kept, and the release's ECO sessions (port
balance, hold and setup on the extracted layout) run again.

Protocol models
===============

Two Murphi models check the rules above before the merger's RTL exists. ``make model``
runs them with rumur (outputs in ``build/model``).

The transaction model holds two hosts, the dock's host side for each, the merger and
``usb_host`` as one downstream transaction at a time, and one device. Host A has the bulk
OUT and IN endpoints of an echo function, which NAKs OUT until its echo is read (R7), and a
control endpoint with CLEAR_FEATURE(ENDPOINT_HALT), SET_CONFIGURATION and a control read.
Host B sends isochronous OUT samples that may expire. Each store has two pool buffers (the
OUT cap) and the reserved IN buffer. One lost packet or handshake, one device STALL and
one host reset (R6) may happen anywhere. A message that a state does not expect is an
error. The model checks buffer ownership (no buffer live twice, held count exact),
ordered delivery without loss or repetition except after a flush, and that every transfer
can still finish from every state.

The merger model runs the merger cycle by cycle with its tables: the context busy bits and
deadline windows, the two rings and staged heads of each host, the stage registers, a
two-entry downstream FIFO and the transaction on the bus. Host A has a periodic and two bulk
endpoints, host B a periodic and one bulk endpoint. Completions, SOF, phase crossings,
enqueues and one host reset arrive in any cycle. The model checks that each descriptor is
in exactly one place, that no entry of a host in reset reaches the FIFO or the bus, that no
periodic endpoint is issued twice in one downstream microframe, the loop budget, and that
every queue can drain. The longest loop it finds is 7 cycles, since a bound of 6 fails and
a bound of 7 holds.

The runs and their results are these.

==========================  ============================  ===========  ============  ======
Run                         Faults                        States       Rules fired   Time
==========================  ============================  ===========  ============  ======
transactions_safety         loss, STALL, reset            15,032,160   59,983,821    89 s
transactions_live_reset     STALL, reset, liveness        2,051,129    7,822,993     37 s
transactions_live_faults    loss, liveness                948,433      3,130,982     15 s
merger                      reset, liveness               1,378,729    11,780,748    145 s
==========================  ============================  ===========  ============  ======

Each run uses four threads. All four report no error, and ``make model`` takes 5 min 19 s.

The models leave out the following. Liveness with every fault at once passed five minutes
and is proved on the two halves of the fault set. Descriptor contents, lengths, CRCs,
payload bytes beyond a sequence number, the bit timing of the buses, the payload bank
arbiter, the SPI port and the microframe length are not modelled. Deadlines are abstracted
to a window of early, open, last and expired. Three strikes are not reached with one
fault. Isochronous IN is not in the transaction model. Its expiry and the per-endpoint
limit are checked in the merger model.

The models found the cases below, and each was fixed in the rules above.

===  ============================================================  ===================================
No.  Counterexample                                                Rule
===  ============================================================  ===================================
M1   the dock's ACK to a status OUT is lost, the host repeats it,  a done slot answers a repeated
     and the dock no longer expects a status stage                 status stage until the next SETUP
M2   the host's handshake to the last IN packet is lost and the    handshake timeout returns the copy
     host reads no more, so the reserved buffer stays taken        to the evictable state
M3   a confirming fetch waited for another IN token that never     confirming fetch issued on the
     came                                                          host's ACK alone
M4   a descriptor held in the selection register when its host's   every stage register of that host
     reset is asserted is written into the FIFO after the flush    cleared at the reset
M5   loop measured across a descriptor enqueued after the event    measurement starts only with the
     (9 cycles)                                                    next descriptor already known
===  ============================================================  ===================================

M4 comes from the merger model run with the flush that the plan states, which clears only
the staged heads and the FIFO. It fails after 310 states.

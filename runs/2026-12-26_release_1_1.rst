.. ------------------------------------------------------------------
.. 2026-12-26_release_1_1.rst    Release 1.1: ECO passes and release run
.. ------------------------------------------------------------------

Release 1.1: ECO passes and release run
=======================================

1. What changed
---------------

Release 1.1 is made as an ECO on release 1.0's final database, not as a new run of the
flow. The RTL and bench changes stand as two patches in ``eco/`` against release 1.0's
files, which stay as they are, so that ``make`` still rebuilds release 1.0's database.

* ``REVISION`` (0x06, read-only) reads 0x00000010. Its eight bits come from
  ``rtl/revision_code.sv``, a tie-high and a tie-low cell a bit, of which the bit's net
  reaches one.
* R16: the new SET_INTERFACE check of the ``control`` run failed on the release 1.1 RTL
  before the fix. Host B's interface 1 IN endpoint was NAKed for 30 tries after
  SET_INTERFACE(1):

  .. code-block:: text

     check: IN of host B endpoint 2 after SET_INTERFACE ended with 1 after 30 tries, data expected

  A fetch of that endpoint was still being NAKed downstream when the flush came. Its
  descriptor kept the toggle from before the flush, the dock acknowledged the device's next
  packet and the context dropped it, so context 2 read toggles 0 and 0 while the device
  stood at DATA1. The fix withholds the handshake of such an IN and completes it as
  flushed, so the device keeps the packet. With it all 16 bench items pass.
* Mutant 10 of release 1.0's sign-off (``host_flush[1]`` stuck at 0 in the merger's queue
  count) is caught by a new step of the ``mbist`` run: a host B reset timed one core cycle
  ahead of a downstream microframe, after which an isochronous OUT of host B must go out in
  that same microframe. With the mutant it waits for the next one (``check: host B
  isochronous OUT sent 125112 ns after the microframe start waited for the next
  microframe``).
* The ``spi`` run reads 0x06, writes it and reads it again, and checks 0x07.

Two passes were made before the release run. The first (RTL of commit 2da6e0c, a clean
clone) missed setup and was stopped in its last route. The second (RTL of commit 8fd72e4,
the working build) met setup and hold in every mode and corner and was signed off but for
the checks listed in section 5. Its two faults, electrical and one gate-level run, were
mended in the functional stage and the bench (sections 5 and 9), and the release run
(section 9) is a whole ``make signoff`` from a clean clone at commit 02bff19.

On the second pass's RTL, sign-off's function checks in a rehearsal of the landing check
gave bench 16 of 16, coverage 95.98% of lines and 93.75% of branches, and mutants 30 of 30
and 19 of 20 in control logic, with mutant 10 caught by the ``mbist`` run. The survivor is
mutant 100 (release 1.0's 99, a case match of the periodic load that no output shows).

2. Netlist change
-----------------

``eco/netlist_patch.py`` compares the released layout's netlist with the new RTL's
synthesized netlist at every register, macro and pad input. Each input is first compared
over 4,096 random assignments of the register outputs, with ``test_mode`` and ``scan_en``
at 0. Random values do not reach every condition (a 16-bit CRC match, say), so every
input whose leaves or logic differ between the two is then proved by z3, and a layout
signal of the same random values serves the new cone only once z3 proves it equal.

.. code-block:: text

   register u_context_a.contexts[2]_reg is named context_discard[0]_reg in the new netlist
   u_host.state[0]_reg/D: same values, other leaves or new logic, z3 sat
   layout signals checked for reuse by z3: 184, 152 equal, 32 not
   roots changed: 15
   cells added: 319

z3 proved 6,173 inputs equal and found five ``u_host`` inputs changed whose random values
matched. Two earlier patches show why both proofs are needed. Without the proofs of the
inputs, the patch had 10 changed inputs; with them but with layout signals taken by their
random values alone, 34 of the 190 signals so taken differed in a rare condition. Sign-off's
equivalence check failed the same seven ``u_host`` registers on both. The patch of this pass
passed it (6 of 6 items) on the functional stage's database, as did the frozen check (7 of
7) and the structure check (6 of 6).

The 15 changed inputs are the low byte of the SPI read data and seven registers of the
downstream engine. The 32 context discard bits kept their layout registers: synthesis named
each after the port that it now drives, and the tool paired it with the one release register
behind the same clock gate.

3. First pass: functional stage, route and ECO sessions
-------------------------------------------------------

A fresh clone rebuilt release 1.0's final database with ``make final CPUS=5-14 THREADS=10``
at 71dd195, whose stage inputs equal 15a4f13's. Its DEF (date aside) and netlist equal
release 1.0's. ``make eco-gds CPUS=0-11 THREADS=10`` then ran the ECO at 2da6e0c.

``eco/functional.tcl`` applies the patch to release 1.0's final database with the fill cells
out and the global router in incremental mode, so that the changed and new nets get guides
from their new pins. Without those guides the first trial's route stood at 78 to 109
Metal4 violations after twelve iterations. The stage removes the 204 cells that drove only
the old inputs, legalizes the new logic among the locked released cells, places each
revision bit's tie pair side by side at the free gap nearest its load, and adds the spare
clusters (34 clusters, 986 cells, 13,818 um2, 1.04% of the standard-cell area, no logic
cell more than 333.4 um from a cluster against a reach of 351 um).

The route of the 885 changed nets ended without violation (5,354, 3,010, 3,244, 62, 3, 0),
and two antenna rounds left no antenna violation. The release's ECO sessions then ran on
the extracted layout. The port sessions moved nothing. The hold sessions read, before and
after (worst hold slack, ns):

==================  ==========  ==========
Session             Before      After
==================  ==========  ==========
shift, fast         +0.036      +0.050
shift, slow         +0.157      +0.157
capture, fast       +0.048      +0.052
mbist, fast         +0.052      +0.052
func, fast          +0.052      +0.052
func, slow          +0.122      +0.122
==================  ==========  ==========

Setup at slow in func read -6.062 ns (TNS -45.4 ns) on the extracted layout, on paths from
``u_host.active[0]_reg`` to ``u_host.state[0]_reg`` and six more registers of the engine:

.. code-block:: text

   1.246    5.024 ^ u_host.active[0]_reg/Q (sg13g2_sdfrbpq_1)
   1.932    6.956 v _72796_/Y (sg13g2_inv_1)
   1.792    9.870 v eco_cell_188/Y (sg13g2_a22oi_1)
   2.293   13.054 ^ eco_cell_179/Y (sg13g2_o21ai_1)
   2.422   15.476 v eco_cell_178/Y (sg13g2_nand4_1)
           17.314   data arrival time
          -6.062   slack (VIOLATED)

The fix's first form selected the discard bit of the active descriptor's context, a
64-to-1 multiplexer whose select comes from the engine and whose data are registers of both
endpoint tables, on the west and east of the die. Its path crosses the die and back through
drive-1 gates. The setup session resized 65 cells and inserted 10 buffers and ended at
-2.045 ns (TNS -13.7 ns), 7 endpoints.

The ECO route after the sessions took the 166 nets that they changed and stood at 24
violations from its 7th to its 11th iteration (849, 154, 137, 32, 31, 31, 24, 24, 24, 24,
24). It was stopped there, because the second form below had replaced the pass's RTL.

4. Second pass: the fix's second form
-------------------------------------

Each endpoint table now gives one bit, the OR of its contexts' discard bits, and the
engine withholds the handshake of every IN of that host while it is set (commit 8fd72e4).
The path then holds only a local OR tree in each table and one wire to the engine. Another
context's IN in that short window is fetched again and loses no data. All 16 bench items
pass with it, and the four-state check passes.

The pass ran in the working build, whose release 1.0 stages are copies of the release run's
and equal to it: the sources to the functional route with 4 threads on five cores, the rest
with 10 (``make eco-gds``), then ``make signoff CPUS=0-9 THREADS=10 OWN_CPUS=10-13`` at
8fd72e4 with the frozen table of 3bf3701. It is not a clean run.

.. code-block:: text

   layout signals checked for reuse by z3: 172, 146 equal, 26 not
   roots changed: 15
   cells added: 278
   cells removed: 217, nets changed: 834

z3 proved 6,010 inputs equal. No register was renamed. On the placement estimate the
functional stage read +0.263 ns of setup at slow. The functional route ended without
violation (4,194, 2,730, 2,956, 81, 0) and the antenna rounds left none. On the extracted
layout the sessions read:

==================  ===========  ==========  ==========
Session             Hold before  Hold after  Setup
==================  ===========  ==========  ==========
shift, fast         +0.034       +0.050      +7.566
shift, slow         +0.159       +0.159      +4.246
capture, fast       +0.049       +0.052      +6.677
mbist, fast         +0.047       +0.047      +3.744
func, fast          +0.047       +0.047      +3.744
func, slow          +0.121       +0.121      +0.173
==================  ===========  ==========  ==========

The setup session found nothing to repair. The last route took 21 nets to no violation and
no antenna violation.

5. Sign-off of the second pass
------------------------------

``signoff run signoff/naxos_umb_eco.toml`` (1.6d, with ``--record``) judged the pass's final
database, netlist and GDS. Its lines:

.. code-block:: text

   PASS  lock, design, size, structure, antenna, placement, equiv, grid, bench
   PASS  parasitics, crossings, slack (72 of 72), corners, frozen (7 of 7), macros
   PASS  exceptions, clocks (35 of 35), constrained, sdc, coverage, power, ir
   PASS  mutants, rtl (7 of 7), lvs (25 of 25)
   FAIL  electrical   21 of 37 items passed
   FAIL  routing      5 of 6 items passed (top_layer, the bond pad openings)
   FAIL  gatesim      21 of 22 items passed

The frozen check held the layout to release 1.0's final database: ports, pins, pin order,
outline, placement and clock tree are unchanged but for the listed exceptions.

The exceptions allowed 217 removed cells and 68 added spare flops; no start cell moved.

Setup and hold are met in every mode and corner. On the ECO's extracted layout, ahead of sign-off, func at slow read +0.173 ns of setup and the sessions' worst hold was +0.047 ns at fast.

The electrical check failed on nine drivers whose nets the new cones reuse, now over the
Liberty fanout limit of 8 (``_73708_/Y`` with 13 loads, ``_73901_/Y`` with 12), and on one
new net at 2.885 ns of slew at slow against 2.507 ns (``eco_cell_210/Y`` to
``eco_cell_204/A1``). The functional stage of commit 74fb251 moves the new loads of such a
net to a buffer and sizes up or buffers a new gate on a net longer than 200 um. Applied to
this pass's patch, it buffered the same nine nets and resized or buffered 13 new gates; it
has not had a whole pass.

The gate-level check failed one item: the spi run on the final netlist from random start 2
stops at 926,771 ns with ``PHY B: register write to 00 ended without stp``. The same run
passes on the synthesized netlist from every start and on the final netlist from the other
three. A traced run of the same binary showed the cause: the item reads PHY B's register
from host A in test mode (``phy_read_captured``), and test mode puts the scan chain outputs
on host B's data pads. At 926,715 ns the pads read 0x80 with stp high; the PHY B model,
which did not look at stp in its idle state, took that byte as a register write to address
00, and failed when test mode ended and stp fell. The bench, not the netlist, was wrong:
the chain output that sits on ``ulpi_b_data[7]`` comes from a register whose value depends
on the random start. The bench now tells the host B PHY model to take no link command while
test mode is on, in both test-mode items of the spi run (commit 041b155). On this pass's
final netlist the spi run then passed from starts 1, 2 and 3 and from all-ones.

The routing check's top-layer item counts the 50 bond pad openings, as for release 1.0
('tool:' row).

6. Current density, second pass
-------------------------------

The check reads sign-off's report.json for the workload's core power, so it could not judge
the second pass, whose run had not ended (``current_density: FAIL, missing or empty:
build/signoff/naxos_umb-1.1/report.json``). On release 1.0's layout it passes at both
loads at 1.25 times: the worst figure is 41.7% of a limit (Metal1 cell pin), 34.8% on the
grid's own metal (a Metal1 rail in shift), and every via layer is under 5%.

7. Area by cause, second pass
-----------------------------

``make area-causes`` on release 1.0's stages and the pass's functional and final databases,
in um2 (excerpt):

.. code-block:: text

   cause                     placement      release       change    eco_final       growth    share
   placed netlist              1082794      1082794      1081041      1081041        -1753    -0.2%
   hold cells                        0        48735        48735        48914        48914     4.3%
   functional change                 0            0         2208         2208         2208     0.2%
   revision ties                     0            0          116          116          116     0.0%
   spare cells                       0            0        13818        13818        13818     1.2%
   total                       1144068      1324020      1338399      1338628       194560    17.0%

The netlist change removed 1,753 um2 of release 1.0's cells and added 2,208 um2 of new logic
and 116 um2 of revision ties. The spare cells take 13,818 um2, 1.04% of the standard-cell
area.

8. Own checks, second pass
--------------------------

The own checks ran on the pass's final database and netlist.

================================  ===========================================================  ======
Check                             Figure                                                       Result
================================  ===========================================================  ======
Scan shift with capture           all eight chains, 11,064 flops, 68 spare flops aside         pass
MBIST on the final netlist        all ten SRAMs, MBIST_RESULT 0                                pass
Physical report                   groups 24.8, 25.8, 26.4, 23.0%; hold buffers 3.36%           pass
                                  capture arrival: usb 0.053 ns after core at slow
Shift IR, 1.25 x load             VDD 0.474%, VSS 0.398%                                       pass
Four-state simulation             400 samples, no control output unknown after reset           pass
Current density                   not judged, sign-off's report missing (run not ended)                                                 open
================================  ===========================================================  ======

The scan shift check and the physical report first failed on the 68 spare flops, which
belong to no chain, and now count them aside (commits 26a0755, 55b4fe1); their bad-input
cases fail as before. The scan shift check was run again after that change.

9. Release run
--------------

Before the release run, the second pass's two faults were mended:

* Electrical. The functional stage moves the new loads of a reused net over the fanout
  limit to a buffer (74fb251). On three released nets with 8 loads and one new load that
  still left the driver at 9, so the released loads nearest to the new ones now move as
  well, a buffer takes at most 8 loads, and the stage stops if a net of the new logic is
  still over the limit (02bff19). ``signoff run --only electrical`` on the working build's
  ECO with that stage passed 37 of 37 items; ``--only frozen,equiv`` passed both.
* Gate level. The bench fault of section 5 (041b155).

The release run is commit 02bff19 in a fresh clone with an empty build folder::

   git clone ... && cd naxos_umb && make signoff CPUS=0-9 THREADS=10 OWN_CPUS=10-12

It started at 20:18 and ended at 01:49 with an error of make in the hand-off views
(section 9.5); every check had run by then. Release 1.0's stages took 2 h 10 min; their final
netlist equals release 1.0's, and so does their DEF but for its date line. The ECO to the
filled GDS took 61 min, sign-off 2 h 26 min, of which DRC took 2 h 26 min alongside the rest (8,738 s).

9.1 Netlist change
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   inputs proved equal by z3: 6,010
   layout signals checked for reuse by z3: 172, 146 equal, 26 not
   roots changed: 15 (spi_response_rdata[0..7], u_host: finish_status[0..2],
                      pending_status[0], state[0..1], unanswered)
   cells added: 278 (262 new logic cells, 16 revision tie cells)
   cells removed: 217
   pins moved: 15
   buffers for fanout and drive: 12 (9 for fanout, 3 for drive), 10 gates sized up
   spare cells: 986 in 34 clusters
   nets changed: 846

The functional stage's report file reads ``pins moved: 3`` and lists three of the fanout
repair's loads under it: the repair reused the list's name. Its log line gives the 15 and
the patch lists them; the report was mended in 9d28b7a, which changes nothing else.

The fanout repair, from the stage's report:

.. code-block:: text

   fanout  _33655_: 13 loads, 8 new and 0 released ones to eco_fanout_1, 6 left
   fanout  _33561_: 9 loads, 2 new and 0 released ones to eco_fanout_2, 8 left
   fanout  _33640_: 9 loads, 1 new and 1 released ones to eco_fanout_3, 8 left
   fanout  _33653_: 9 loads, 1 new and 1 released ones to eco_fanout_4, 8 left
   fanout  _33832_: 12 loads, 6 new and 0 released ones to eco_fanout_5, 7 left
   fanout  spi_payload_address\[7\]: 9 loads, 1 new and 1 released ones to eco_fanout_6, 8 left
   fanout  _30966_: 10 loads, 4 new and 0 released ones to eco_fanout_7, 7 left
   fanout  u_host.pid_code\[2\]: 9 loads, 3 new and 0 released ones to eco_fanout_8, 7 left
   fanout  _30958_: 9 loads, 3 new and 0 released ones to eco_fanout_9, 7 left

On the placement estimate the stage read +0.263 ns of setup at slow, and no slew or
capacitance violation but the pads' Liberty limits, which sign-off replaces by the board
load's. The functional route ended without violation (4,215, 2,734, 3,068, 94, 4, 1, 1, 0;
three antenna violations, then 219, 15, 12, 0 after the diodes). The last route took the
sessions' 21 changed nets to no violation (19, 14, 13, 2, 2, 0).

9.2 Setup and hold, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ns over the three corners, from release 1.0's sign-off (its release run)
and release 1.1's, with the ECO sessions' figures on the extracted layout between:

=======  =============  ============  ==============  ==============  =============  ============
Mode     Setup, 1.0     Hold, 1.0     Setup, session  Hold, session   Setup, 1.1     Hold, 1.1
                                      before/after    before/after
=======  =============  ============  ==============  ==============  =============  ============
func     +0.424         +0.068        +0.177/+0.177   +0.047/+0.047   +0.412         +0.068
mbist    +0.424         +0.068        +3.744/+3.744   +0.047/+0.047   +0.412         +0.068
capture  +1.204         +0.068        +6.677/+6.677   +0.049/+0.051   +1.205         +0.069
shift    +4.473         +0.063        +4.248/+4.248   +0.033/+0.050   +4.439         +0.062
=======  =============  ============  ==============  ==============  =============  ============

The sessions' setup column is at slow and their hold column at fast; func's hold session
at slow read +0.119 both times, and shift's +0.157. The port sessions took out no buffer,
the hold sessions inserted 10 buffers in shift at fast and 1 in capture at fast, and the
setup session found nothing to repair (0 cells resized, 0 moved). The sessions' worst func
path at slow, +0.177 ns, runs from ``u_device_b.fetch_request_reg`` to an input register of
a store B SRAM, which the ECO did not change; the sessions time the flow's own extraction,
and the columns of 1.0 and 1.1 are sign-off's.

9.3 Sign-off
~~~~~~~~~~~~

``signoff run signoff/naxos_umb_eco.toml`` (1.6d, ``-j 10`` on CPUs 0 to 9, with
``--record``) judged the run's final database, netlist and GDS:

.. code-block:: text

   PASS  lock, design, size, structure, antenna, placement, equiv (6 of 6), bench (16 of 16)
   PASS  crossings, parasitics, electrical (37 of 37), slack (72 of 72), corners, frozen (7 of 7)
   PASS  coverage, grid, exceptions, clocks (35 of 35), constrained, sdc, macros, power
   PASS  gatesim (22 of 22), ir, mutants, rtl (7 of 7), lvs (25 of 25), drc (3 of 3), goals (4 of 4)
   N/A   rebuilt, levels, faults, record
   open  routing      top_layer: 50 nets above Metal5: core_clk on TopMetal2 at 696.000 2435.000 um, ...
   SIGNOFF OPEN naxos_umb-1.1 (not signed off): 29 passed; open: routing

The frozen check's items: ports, pins, pin order, outline, placement and clock tree 0
changes each, and no ``except`` name that matches no change. Its figures: 1,279 cells
added, 217 removed, 0 resized, 0 moved, 1,933 nets rerouted. The stage's own reports give
278 cells of the patch, 12 repair buffers, 986 spare cells and 11 hold buffers of the
sessions, 1,287 in all; the command counts 8 fewer, a difference that this record does not
explain. The except
list allowed the 217 removed cells and the 68 spare flops on the clock tree.

Electrical passed all 37 items, with the nine fanout repairs and the three drive repairs
in; the gate-level check passed 22 of 22, the spi run on the final netlist from every start
among them, which reads ``REVISION`` as 0x00000010 over SPI. Mutants: 30 of 30 and 19 of 20
in control logic; the survivor is mutant 100, release 1.0's 99 (the case match for
``if (config_write_done)`` stuck at 1 in ``u_context_a.periodic_load``).

Static drop at the workload's load: VDD 0.307%, VSS 0.233% (0.38% and 0.29% at 1.25 times).
Power of the workload at typical: 119.70 mW, of which pads 73.41, clock network 24.77,
registers 18.02, logic 2.51, SRAMs 1.00 and leakage 0.020 mW (release 1.0: 119.68 mW).

The routing check's top-layer item counts the 50 bond pad openings, as for release 1.0
('tool:' row, tried again in this run).

9.4 Own checks, current density and area
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===========================================================  ======
Check                             Figure                                                       Result
================================  ===========================================================  ======
Scan shift with capture           all eight chains, 11,064 flops, 68 spare flops aside         pass
Scan shift bad inputs             a cut link and swapped chains                                fail, as they must
MBIST on the final netlist        all ten SRAMs, MBIST_RESULT 0                                pass
Physical report                   groups 24.8, 25.8, 26.4, 23.0%; hold buffers 3.36%;          pass
                                  capture arrival: usb 0.053 ns after core at slow
Shift IR, 1.25 x load             VDD 0.474%, VSS 0.398%                                       pass
Four-state simulation             400 samples, no control output unknown after reset           pass
Current density                   both loads, 1.25 x, all layers; worst 41.7% of a limit               pass
================================  ===========================================================  ======

``make current-density`` judged every segment of VDD and VSS in sign-off's currents of the
workload (its ir folder) and in the shift IR's currents, each at 1.25 times, against the
technology LEF's DCCURRENTDENSITY: ``current_density: PASS, 0 misses``. The worst figure
of each layer, in % of its limit, over both loads and both nets:

.. code-block:: text

   layer       grid metal and vias     cell and pad pins
   Metal1      34.8 (shift, VSS rail)  41.7 (shift, VSS)
   Via1         3.5                    -
   Metal2       2.6                     0.9
   Via2         3.5                    -
   Metal3       0.8                    10.3
   Via3         3.5                    -
   Metal4       0.2                    10.3
   Via4         3.5                    -
   Metal5       6.3                    10.3
   TopVia1      4.5                    -
   TopMetal1    2.5                     5.9
   TopVia2      2.5                    -
   TopMetal2    3.9                     1.8

The figures equal release 1.0's to the first decimal at the worst layer, as the ECO added
little current and no supply shape.

``make area-causes`` from placement to the ECO's final layout, in um2 (excerpt):

.. code-block:: text

   cause                     placement      release       change    eco_final       growth    share
   placed netlist              1082794      1082794      1081041      1081041        -1753    -0.2%
   hold cells                        0        48735        48735        48914        48914     4.3%
   functional change                 0            0         2459         2459         2459     0.2%
   revision ties                     0            0          116          116          116     0.0%
   spare cells                       0            0        13818        13818        13818     1.2%
   total                       1144068      1324020      1338650      1338868       194799    17.0%

The netlist change removed 1,753 um2 of release 1.0's cells and added 2,459 um2 of new logic
with its repair buffers and larger drives, and 116 um2 of revision ties; the ECO sessions'
hold buffers added 179 um2. The spare cells take 13,818 um2, 1.03% of the final
standard-cell area (1.05% of the 1,322,327 um2 before them, as the integration notes'
table gives it).

9.5 Hand-off views
~~~~~~~~~~~~~~~~~~

The run's last steps are the current density check, the views, the result tables and the
spare table. The views step wrote no view: its inner make looked for a makefile in
build/eco/src, where the ECO's layout makefile runs, found none (``No rule to make target
'view-files'``), and the step listed all 14 views as not written, so ``make signoff``
ended with an error although every check had passed. Commit 53a7e22 has the inner make read
the makefile that it was read from; ``make eco-views CPUS=10-14 THREADS=5`` in the same
build then wrote all 14 views (abstract, netlists, three SPEF, three Liberty models, four
SDC) in 9 minutes, each taken only because sign-off's report holds the same SHA-256 for
the GDS and the database. No stage of the layout reads the views' makefile.

10. What is open
----------------

* Routing top layer, 'tool:' row as for release 1.0: sign-off counts the 50 bond pad
  openings on TopMetal2 as signal wires above Metal5. The verdict is therefore SIGNOFF OPEN,
  not SIGNOFF PASS. ``signoff run --release`` was not run on release 1.1.
* The frozen check's count of added cells (1,279) is 8 lower than the stage reports' sum
  (1,287); not explained.
* The release run's ``make signoff`` ended with an error in the hand-off views, mended after
  the run (section 9.5).
* The revision code's flip changes Via1 and Metal2 at the tie pair, two masks, not one.
* Mutant 100 (release 1.0's 99) survives, as before.

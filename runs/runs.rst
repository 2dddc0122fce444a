.. ------------------------------------------------------------------
.. runs.rst    Table of implementation runs
.. ------------------------------------------------------------------

Runs
====

Each row is one run that decided something. Slack figures are at slow 1.08 V 125 C in
func mode. A dash marks a figure that the stage does not produce.

==========  ========  ======================  ===========  ========  ========  ==========  ========  =========  ====================================
Date        Commit    Stage reached           WNS (ns)     TNS (ns)  Hold      Overflow    DRC       Area mm2   Record
==========  ========  ======================  ===========  ========  ========  ==========  ========  =========  ====================================
2026-12-23  \-        Murphi models           \-           \-        \-        \-          \-        \-         2026-12-23_protocol_models.rst
2026-12-23  67a1a53   synthesis, 32 contexts  \-           \-        \-        \-          \-        1.088      2026-12-23_first_synthesis.rst
2026-12-23  67a1a53   placement, 16 contexts  +0.170       0.000     \-        \-          \-        0.852      2026-12-23_first_placement.rst
2026-12-23  2750dae   bench, 8 of 11 pass     \-           \-        \-        \-          \-        \-         2026-12-23_bench_integration.rst
2026-12-23  8b9a3d4   supply pad slots        \-           \-        \-        \-          \-        \-         2026-12-23_fifth_pad_slot.rst
2026-12-23  c5bb877   placement, scan         +0.208       0.000     \-        \-          \-        0.987      2026-12-23_scan_to_route.rst
2026-12-23  c5bb877   global route            -1.734       -436.1    -0.023    0           \-        1.221      2026-12-23_scan_to_route.rst
2026-12-23  c5bb877   detailed route, GDS     -3.278       \-        -1.045    0           0         1.221      2026-12-23_scan_to_route.rst
2026-12-24  c5bb877   clock tree trials       -3.022       \-        \-        \-          \-        \-         2026-12-24_second_pass.rst
2026-12-24  12bc5c0   placement, scan         +0.043       0.000     \-        \-          \-        1.149      2026-12-24_second_pass.rst
2026-12-24  12bc5c0   global route            -0.291       -2.427    -0.007    0           \-        1.349      2026-12-24_second_pass.rst
2026-12-24  12bc5c0   detailed route, lost    \-           \-        \-        0           1         \-         2026-12-24_second_pass.rst
2026-12-24  a8a0b15   detailed route, GDS     -0.734       \-        -3.767    0           0         1.350      2026-12-24_third_pass.rst
2026-12-24  c04d3ea   global route, stopped   \-           \-        \-        open        \-        \-         2026-12-24_third_pass.rst
2026-12-24  b5f8c47   global route, stopped   -0.798       \-        +0.016    114         \-        \-         2026-12-24_fifth_pass.rst
2026-12-24  68af354   placement, tree, hold   +0.047       \-        +0.008    \-          \-        \-         2026-12-24_fifth_pass.rst
2026-12-24  68af354   global route            -0.716       -11.13    -0.109    0           \-        \-         2026-12-24_fifth_pass.rst
2026-12-24  68af354   detailed route, GDS     -2.793       \-        -0.854    0           0         1.362      2026-12-24_fifth_pass.rst
2026-12-24  3554890   tree, hold stages       +0.079       \-        +0.007    \-          \-        \-         2026-12-25_seventh_pass.rst
2026-12-24  3554890   global route            -0.134       -6.439    +0.049    0           \-        \-         2026-12-25_seventh_pass.rst
2026-12-25  3554890   detailed route, GDS     met          \-        -0.441    0           0         1.377      2026-12-25_seventh_pass.rst
2026-12-25  cb4a00c   ECO stage, not kept     -1.141       -26.58    -0.003    0           \-        \-         2026-12-25_seventh_pass.rst
2026-12-25  7fa36ac   hold ECO trial          +0.164       \-        +0.046    \-          0         \-         2026-12-25_hold_eco.rst
2026-12-25  51a9e15   global route, clean     -0.761       -7.645    +0.049    0           \-        \-         2026-12-25_eighth_pass.rst
2026-12-25  7fa36ac   route, ECO, GDS         +0.191       \-        +0.062    0           3 of 3    1.382      2026-12-25_eighth_pass.rst
2026-12-25  c5addc3   ECO route mended        +0.193       \-        +0.061    \-          0         1.382      2026-12-25_eighth_pass.rst
2026-12-25  41baf10   global route, clean     -0.386       -3.0      +0.050    0           \-        \-         2026-12-25_ninth_pass.rst
2026-12-25  b6614c4   route, ECO, GDS         -0.076       \-        +0.067    0           3 of 3    1.368      2026-12-25_ninth_pass.rst
2026-12-25  4f89874   ECO setup session       +0.285       \-        +0.067    \-          0         1.368      2026-12-25_ninth_pass.rst
2026-12-25  1f04b13   global route, clean     -0.632       -5.6      +0.022    0           \-        \-         2026-12-25_tenth_pass.rst
2026-12-25  1f04b13   route, ECO, GDS         +0.352       \-        +0.055    0           3 of 3    1.369      2026-12-25_tenth_pass.rst
2026-12-26  a324b9b   global route            -0.350       -1.797    +0.036    0           \-        \-         2026-12-26_eleventh_pass.rst
2026-12-26  59ac5e8   route, ECO, sign-off    +0.344       \-        +0.057    0           3 of 3    1.325      2026-12-26_eleventh_pass.rst
2026-12-26  15a4f13   global route            -0.104       -0.166    -0.002    0           \-        1.318      2026-12-26_twelfth_pass.rst
2026-12-26  15a4f13   route, ECO, sign-off    +0.424       \-        +0.063    0           3 of 3    1.324      2026-12-26_twelfth_pass.rst
2026-12-27  02bff19   ECO 1.1, sign-off       +0.412       \-        +0.062    \-          3 of 3    1.339      2026-12-26_release_1_1.rst
2026-12-27  ba9a564   rebuild 1.0 and 1.1     \-           \-        \-        \-          \-        1.339      2026-12-27_release_1_2.rst
2026-12-27  c0197e2   global route            -1.000       -8.218    +0.049    0           \-        1.470      2026-12-27_release_1_2.rst
2026-12-27  c0197e2   ECO route, stopped      +0.025       0.000     +0.050    \-          37        \-         2026-12-27_release_1_2.rst
2026-12-27  9cb9ca3   global route, stopped   -4.956       -4966.3   -0.454    11          \-        \-         2026-12-27_release_1_2.rst
2026-12-27  9cb9ca3   global route, trial     -5.062       -4644.8   -0.426    3           \-        \-         2026-12-27_release_1_2.rst
2026-12-27  9cb9ca3   channel density trial   -2.394       -18.94    +0.040    0           \-        1.471      2026-12-27_release_1_2.rst
2026-12-27  19b5797   global route            -0.902       -6.558    -0.098    0           \-        1.470      2026-12-27_release_1_2.rst
2026-12-27  19b5797   ECO route, stopped      +0.048       0.000     +0.050    \-          749       \-         2026-12-27_release_1_2.rst
2026-12-28  7269308   global route            -2.327       -12.13    +0.029    0           \-        1.462      2026-12-28_release_1_2_second.rst
2026-12-28  7b47bb1   global route, trial     -0.741       -6.642    -0.017    0           \-        1.461      2026-12-28_release_1_2_second.rst
2026-12-28  7269308   ECO route, stopped      -1.270       -11.24    +0.032    \-          625       \-         2026-12-28_release_1_2_second.rst
2026-12-28  4f25c9d   global route            -2.766       -265.1    -0.406    994         \-        1.555      2026-12-28_release_1_2_second.rst
2026-12-28  0a9ba98   global route            -0.723       -6.096    +0.010    0           \-        1.510      2026-12-28_release_1_2_second.rst
2026-12-28  0a9ba98   route, ECO              +0.050       0.000     +0.005    \-          0         \-         2026-12-28_release_1_2_second.rst
2026-12-28  b97b7e7   release run, sign-off   +0.075       \-        +0.035    0           3 of 4    1.520      2026-12-28_release_1_2_run.rst
2026-12-29  b584365   global route, stopped   -1.299       -20.13    -0.185    37          \-        1.523      2026-12-29_release_1_2_mends.rst
2026-12-29  66ee342   global route            -0.568       -4.311    +0.048    0           \-        1.536      2026-12-29_release_1_2_mends.rst
2026-12-29  66ee342   route, ECO              +0.073       0.000     +0.017    \-          0         \-         2026-12-29_release_1_2_mends.rst
2026-12-29  fcb69fd   release run, sign-off   -0.146       \-        +0.045    0           3 of 3    1.545      2026-12-29_release_1_2_mends.rst
2026-12-29  a3e312b   setup round (copy)      +0.096       0.000     +0.018    \-          0         \-         2026-12-29_release_1_2_third.rst
2026-12-29  a3e312b   release run, sign-off   +0.189       \-        +0.045    0           3 of 3    1.545      2026-12-29_release_1_2_third.rst
2026-12-30  b6e61c1   global route            -0.788       -6.670    +0.040    0           \-        \-         2026-12-30_release_1_3_mends.rst
2026-12-30  b6e61c1   ECO route, stopped      +0.154       0.000     +0.050    \-          372+      \-         2026-12-30_release_1_3_mends.rst
2026-12-30  7b1cf4b   ECO, routed             +0.154       0.000     +0.050    \-          0         \-         2026-12-30_release_1_3_mends.rst
2026-12-30  1ade9d4   global route            -1.073       -6.432    +0.015    0           \-        1.535      2026-12-30_release_1_3.rst
2026-12-30  1ade9d4   ECO route, stopped      +0.015       0.000     +0.050    \-          637       \-         2026-12-30_release_1_3.rst
2026-12-30  cb644c1   ECO route, stopped      +0.015       0.000     +0.050    \-          1         \-         2026-12-30_release_1_3.rst
2026-12-30  6f31ba6   sign-off, stopped       +0.150       \-        +0.032    0           \-        \-         2026-12-30_release_1_3.rst
2026-12-30  c5ccbf2   ECO route, stopped      +0.015       0.000     +0.050    \-          28        \-         2026-12-30_release_1_3.rst
2026-12-30  e69cd52   sign-off, fails         +0.150       \-        +0.032    0           \-         1.543      2026-12-30_release_1_3.rst
==========  ========  ======================  ===========  ========  ========  ==========  ========  =========  ====================================

Area is the standard-cell area at that stage, without the ten SRAMs (0.779 mm2) and pads. The
placement row has ideal clocks, the global-route row OpenROAD's estimate, and the last row is
sign-off's, with extracted parasitics; its hold figure is the ULPI output hold and its DRC
figure the router's own check. The clock tree trials ran on the first pass's placement and
stopped before repair. The second pass's global-route WNS is a ULPI input in a two-corner
session, where its forwarded clock takes the slow latency at the fast corner; its lost
detailed route left one violation.

The a8a0b15 row is sign-off's whole run on the second pass's placement and tree, routed again
with the saved antenna rounds: WNS is func at slow, hold the worst of every mode (capture
at slow), and DRC the kit's decks on the filled GDS. The c04d3ea row's global route did not
converge and was stopped.

The 3554890 rows are the seventh pass. Its global-route row reads the estimate calibrated to
extraction; its WNS is the worst core_clk path (ULPI inputs at fast read -0.619 ns there, a
two-corner artefact). Its last row is sign-off's recorded run (runs/signoff.csv): setup met
in every mode but one capture output (ulpi_b_stp, -0.115 ns), the hold figure the ULPI d
output hold, DRC the kit's decks on the filled GDS (3 of 3 items). The cb4a00c row is the
ECO stage on that routed database, extracted after its new route; it was not streamed out.
The 7fa36ac row is the hold ECO on the seventh pass's routed database, judged by sign-off's
slack check: hold met in every mode and corner, DRC the router's count; capture output
setup at slow -0.730 ns.
The 51a9e15 and 7fa36ac rows are the eighth pass, built by ``make signoff`` from a clean
checkout; the global-route row reads the calibrated estimate (worst core_clk path). The
7fa36ac row is sign-off's recorded run, whose layout had 102 nets open from the hold ECO;
the c5addc3 row is the mended ECO route on the same database, judged by sign-off's slack
check, DRC the router's count.

The 41baf10 and b6614c4 rows are the ninth pass, built by ``make signoff`` from a clean
checkout (the clone moved from 41baf10 to b6614c4 during the detailed route); the b6614c4 row
is sign-off's recorded run, and the 4f89874 row the ECO's setup session on the same routed
database, judged by sign-off's slack check, DRC the router's count.

The 1f04b13 rows are the tenth pass, built by ``make signoff`` from a clean checkout
(synthesis to placement at 0c1ae7e, whose inputs to those stages are the same). The
global-route row reads the calibrated estimate with two corners loaded, whose worst path
is a ULPI output enable (the forwarded clocks' latency is wrong there); the second row is
sign-off's recorded run: setup and hold met in every mode and corner.

The a324b9b and 59ac5e8 rows are the eleventh pass, the release run (floorplan to route at
a324b9b, whose stage inputs are those of 59ac5e8, ECO and sign-off at 59ac5e8). The second
row is sign-off's recorded run: setup and hold met in every mode and corner, area the
final standard-cell area.

The 15a4f13 rows are the twelfth pass, the release run of release 1.0, from one clean
checkout. Its second row is sign-off's recorded run (SIGNOFF OPEN, the routing 'tool:'
row alone open): setup and hold met in every mode and corner, area the final
standard-cell area.

Release 1.1's two ECO passes are recorded in runs/2026-12-26_release_1_1.rst. The first
(RTL of 2da6e0c) read -6.062 ns of setup at slow on the ECO's extracted layout and was
stopped in its last route at 24 violations. The second (RTL of 8fd72e4, working build) met
setup (+0.173 ns at slow before sign-off) and hold in every mode and corner; its sign-off
run failed electrical and one gate-level item, and its DRC had not ended when recorded.

The 02bff19 row is release 1.1's release run, a clean checkout's ``make signoff``: the ECO
on release 1.0's rebuilt final database, signed off as SIGNOFF OPEN with the routing 'tool:'
row alone open; setup and hold from sign-off, area the final standard-cell area.

The ba9a564 row is a rebuild of both releases from a clean clone (``make eco-gds``), whose
final databases the corrected own checks judged; area is release 1.1's final standard-cell
area. The c0197e2 rows are the first build of the mended RTL, at a die that the floorplan
had then sized from the new synthesis (2,570.40 um, over the outline): global route after
repair, and the setup ECO on the extracted layout, after which the ECO's route stopped in
detailed routing at 37 violations. Area there is the standard-cell area at global route.
The 9cb9ca3 row is the build at the fixed core: its global route stage stopped on GRT-0232
after design repair; the figures are those before repair, with the first route's overflow.
The trial row is the same stage with smaller Metal3 and Metal5 adjustments, not committed,
which stopped in the same way.

The channel density trial row is the fixed-core build run again from its power grid
database, with partial blockages over the bank channels added by hand, through the global
route stage; it had no overflow, and its worst paths ran through hold delay cells on host
A's data pad output enables. The 19b5797 rows are the rehearsal of release
1.2's layout from a clean clone, whose RTL lacks the write queue mend: global route's
two-corner estimate (the forwarded clock's latency is mixed there), and the ECO's own
estimates on the extracted layout before its detailed route, which was stopped at 749
violations in its best attempt (with the setup ECO of cc14e7f).

The 2026-12-28 rows: the 7269308 rows are the build with the SRAM output registers at their
pins, from the floorplan in a clone of 7269308 (global route after repair, and the setup
ECO's estimate on the extracted layout before its route, which was stopped at 625
violations). The trial row is that global route run again from the same clock tree
database with the rebuffer chains removed. The 4f25c9d row is the second mends' RTL less
the sweep match of de39abc, with every SRAM's output registers moved; its overflow is the
first route's. The 0a9ba98 rows have the payload banks' registers moved alone: global route after repair,
and the ECO's own estimates on the extracted layout with its route's final violation count.

The b97b7e7 row is release 1.2's release run, whose stages ran at 92a0e68 (the same stage
inputs): setup and hold from sign-off, DRC the items passed (GFil.g, the die's GatPoly
density, failed), area the final standard-cell area.

The fcb69fd row is release 1.2's second release run, whose stages ran at 66ee342 (the same
stage inputs): setup and hold from sign-off (setup on one path, in func and mbist at slow),
area the final standard-cell area. The b584365 row's global route was stopped in its
detailed route when the abort mend was superseded.

The a3e312b rows are release 1.2's release run (stages up to the ECO with 3abe2b9's
scripts, the same stage inputs) and, before it, the setup round on a copy of the same
build: the round's row is the flow's extraction of its routed result (setup at slow in
func, hold at fast in shift); the release run's is sign-off's.

The b6e61c1 rows are a layout of the head's first RTL mends in a clean clone: global route
with both corners loaded, and the ECO's route stopped at 372 to 536 violations (its
setup from the flow's extraction after the detailed route, its hold after the ECO's hold
sessions). No later stage ran. The 7b1cf4b row is the ECO of the same database again,
with the hold sessions' legalization limited to 40 um up or down.

The 1ade9d4 to 6f31ba6 rows are release 1.3's build in one checkout with an empty build
folder: the global route with both corners loaded; the ECO's route stopped at its 12th
iteration with the setup session's legalization unlimited, and with it limited (cb644c1)
still had one Metal5 short when stopped at its 60th iteration (setup from the setup session's estimate,
hold after the hold sessions); sign-off of the layout of aa77822 (the same stage inputs as
6f31ba6), stopped after its electrical check failed on 8 descriptor SRAM outputs over
their capacitance limit (setup and hold from sign-off's timing). The e69cd52 row is the
sign-off of the same layout at the head's flow (e69cd52 reverts c5ccbf2, whose ECO route was
stopped at 28 violations), failing on the same SRAM outputs, with its DRC not ended when the row was written; area the final standard-cell
area from the physical report.

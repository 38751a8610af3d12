================================================================
R15 Top routed, streamed and signed off for the first time
================================================================

Runs: ``make LEVEL=phv_top route`` and ``gds`` at 8 threads on the clock
tree database of R14 (commit 6b3e100, the same sources as R14), then
``signoff run signoff/phv_top.toml --record -j 8`` and the own checks
(``make -k layout-checks scan-shift reset-four-state``); the GDS was
streamed again after commit 0b6f2b9. The tile is that of R12; its
sign-off was run again on the same database
(``signoff run signoff/phv_stage.toml --record -j 3``).

Detailed route
==============

The global route repeated R14's (6 overflows, ``Total ... 2 / 0 / 6``,
1,049,078 um). The detailed router then ran all 64 of its iterations at
8 threads in 2 h 32 min, peaking at 24.1 GB. It counted 22,679
violations after the first pass, 6,495, 5,315 and 1,342 after the next
three, 73 after the tenth, 45 after the twelfth and thirteenth, 22
after the fourteenth, 10 after the forty-third and 9 from the
fifty-eighth to the end (``build/phv_top/logs/route.log``). The nine
left (``build/phv_top/reports/route_drc.rpt``)::

    Metal Spacing  inst:u_stage0 net:line_data_0[0]  (96.1200, 56.6400) - (96.1810, 56.6640) on M4
    ... the same for tiles 1 to 7, each at its own line_data_k[0] pin
    Metal Spacing  net:VSS net:net7662  (1060.5600, 76.1090) - (1060.5780, 76.1230) on M3

Eight are one fault repeated in every tile: the wire to the tile's
``line_data[0]`` pin on M4 lies too close to the tile's abstract
obstruction beside that pin. The ninth is a signal wire against a
supply wire in the egress column.

A second run of the same route with its iterations capped at 16 was
started beside this one as a fall-back, and stopped when the first
reached its last, short iterations.

Timing of the final stage
=========================

The final stage's extraction and timing (``build/phv_top/reports/final.txt``,
the flow's own view, both corners loaded):

============================== ================ ================
Figure                         Global route     Final (routed)
============================== ================ ================
Setup WNS, SS                  -83.8 ps         -68.2 ps
Setup TNS, SS                  -687.5 ps        -145.7 ps
Hold WNS, SS                   -20.8 ps         -34.7 ps
Hold WNS, FF                   -30.1 ps         -37.8 ps
Hold TNS                       -7,697 ps        -10,978 ps
Setup WNS, FF                  +191.5 ps        +209.1 ps
============================== ================ ================

The configuration decoder's path into the scheduler, the worst at
global route, is no longer among the failing paths once routed. The
three setup misses are all in line 1's BIST compare,
``u_line1.expected_q`` to ``u_line1.fail_q[0..2]`` (-68.2, -40.0 and
-37.5 ps): an INVx1 drives the register's long net (122.8 ps) and two
BUFx2 stages follow. No repair runs after routing at the top (the ECO
stage's detailed route is not usable yet, see below).

Cells 42,958 with taps and fill, cell area 5,382.4 um2, 13.2% of the
rows, SLVT 3.0% of all instances (the final report) and 3.8% of the
34,102 logic cells (``layout-figures``).

GDS
===

The first sign-off run failed ``lvs`` with ``gds/cells: 1 cells differ
between the GDS and the database: phv_stage is not drawn as in its
library``. Reading both GDS files with KLayout showed the cause: the
flow's def2stream merges cells of one name, so in the top's GDS every
standard cell inside the tile was drawn twice (BUFx24_ASAP7_75t_R: 584
shapes against 292) and the tile's via ``VIA_VIA45_1_2_58_58``
(-240,-92;240,92 in 0.25 nm units) took on the top's via of that name
(-240,-192;240,192). ``flow/gds_merge.py`` (commit 0b6f2b9) prefixes
the top's DEF vias with the design name and reads the tile's GDS with
clashing cells renamed, putting back the 76 standard cells whose shapes
equal the kit's. In the new top GDS the tile cell has the same 87
subcells, bounding boxes, shape counts (439,579) and instances
(628,370) as ``build/phv_stage/final.gds``, and the top's own cells are
drawn once. The first sign-off run was stopped after its lvs item and
run again on the new GDS.

Sign-off of the top
===================

``signoff run signoff/phv_top.toml --record -j 8`` on the new GDS
Its items, condensed from its output::

    PASS  lock, design, bench (13), coverage (3), size, structure, equiv (6), rtl (6),
          gatesim (18), mutants, placement, grid (7), lvs (7 of 7), crossings (13),
          parasitics, corners (17), power (4), exceptions, constrained (33)
    OPEN  macros       10 of 11 items passed (the tool: row on the notch SRAMs)
    FAIL  electrical   12 of 25 items passed
          slew/func/SS: 301 pins over; worst u_clocks.g_pair[0].u_mux_pair.u_mux/A2 0.8758 ns (at most 0.32)
    FAIL  slack        64 of 84 items passed
          setup/func/SS: -0.068249 ns, u_line1.expected_q to u_line1.fail_q[2]; 3 of 21420 endpoints miss, by 0.1457 ns in all
          hold/func/SS: -0.035022 ns, scan_in[33] to u_line2.config_flag_q[17]/SI; 245 of 21416 endpoints miss, by 1.423 ns in all
          hold/func/TT: -0.035726 ns; 286 endpoints miss, by 6.501 ns in all
          hold/func/FF: -0.039669 ns, ingress_data[35] to u_ingress.data_q[35]; 603 endpoints miss, by 10.67 ns in all
          output_hold/func/SS: -0.016354 ns, u_stage2/scan_out[0] to scan_out[8]; 64 of 1865 endpoints miss
    FAIL  drc          3 of 4 items passed
          rule/V6.S.1-2-3: 82661 of 'Min. spacing between V6 : 45nm' at (498.95, 14.58) in phv_top ...
    FAIL  clocks       24 of 38 items passed
          tree/func: clk: drives 2 registers with no tree between
          port_skew/func/SS/core_clk: 0.69251 ns (at most 0.04715), u_clocks.phase_q1/CLK at 0.01235, mean 0.7049
          slew/func/TT: 107.55 ps (at most 60), pair_release_q0/CLK; 14 of 6296 pins over
    FAIL  sdc          37 of 39 items passed
          output_delay/func: shift_phase[0], shift_phase[1]: [0.7049, 0.9879] ns against the mean clock arrival at SS
    FAIL  ir           0 of 2 items passed
          drop/VDD: 4.9509 % (at most 1.8), 34.7 mV at u_line3.u_sram1.u_macro (505.786, 40.416)
          drop/VSS: 4.9211 % (at most 1.8), 34.4 mV at u_line7.u_sram1.u_macro (1021.88, 40.416)

Per mode and corner (worst over the mode's paths):

=========== ============== ============== ============== ==============
Mode        Setup SS       Setup FF       Hold SS        Hold FF
=========== ============== ============== ============== ==============
func        -68.2 ps       +209.1 ps      -35.0 ps       -39.7 ps
bist        -68.2 ps       +209.1 ps      -35.0 ps       -39.7 ps
shift       +299.5 ps      +545.9 ps      -33.5 ps       -39.3 ps
capture     +299.5 ps      +545.9 ps      -33.5 ps       -39.3 ps
=========== ============== ============== ============== ==============

In func and bist, setup TNS at SS is -145.7 ps over 3 of 21,420
endpoints, and hold TNS is -1,423 ps at SS (245 endpoints), -6,501 ps
at TT (286) and -10,670 ps at FF (603). The shift and capture figures
are the worst paths of the run's reports
(``build/signoff/phv_top/timing/MODE/CORNER``).

The DRC markers are all in the top's power grid: its M2 to M7
connection stacks V6 cuts 34 nm apart, where the deck wants 45, since
that ``add_pdn_connect`` has no ``-cut_pitch`` (the tile and SRAM
grids' M6 to M7 connections have one). The fix rebuilds the top from
its power grid. The workload's IR drop is worst at the notch SRAMs; its
cause is not analysed yet.

The run took 127 min 55 s at 8 cores (DRC finished 67 min in, the
routing check last, at 128 min) and ended in SIGNOFF FAIL:
20 checks passed; routing (the router's same 9 markers), ir, drc,
slack, clocks, electrical and sdc failed, and macros and levels
(the tile's run says OPEN) stayed open. The misses were entered in
``signoff/pending`` after the run. It wrote 17 figures to
``runs/signoff.csv``.

Sign-off of the tile, run again
===============================

``signoff run signoff/phv_stage.toml --record -j 3`` on the final
database of R12 took 98 min 55 s and ended in SIGNOFF OPEN, since its
two misses now stand in ``signoff/pending``: 24 checks passed, slack and
electrical open. Its figures equal R12's (``runs/signoff.csv`` did not
change): setup -60.5 ps at SS and +78.2 ps at TT in func and bist,
+925.0 ps at SS in shift and capture; hold -0.46 ps at FF and +3.5 ps
at SS in every mode; DRC 0, LVS pass, IR 0.545%.

Own checks on the final netlists
================================

``make -k layout-checks scan-shift reset-four-state`` after the route
(``build/checks``). Flat timing read the parasitics that the first
sign-off run had extracted from the same final database.

================================ ======== =========================================================
Check                            Verdict  Figures
================================ ======== =========================================================
``scan-shift``                   PASS     tile 4 chains; chip 36 chains through the divider, 0 errors
``reset-four-state``             PASS     no control output unknown after reset; 16 vectors after it
``scan-enable-settle``           PASS     tile 857.0 ps, top 3,298.5 ps (10 ns allowed), 44,678 SE pins
``layout-figures``, tile         PASS     49.2% of the rows, SLVT 1.1%, chains 4 x 1,203
``layout-figures``, top          PASS     13.2% of the rows, SLVT 3.8%, chains 1,545 to 1,546
``ir-shift``, tile               PASS     0.050% VDD, 0.054% VSS (limit 0.6%)
``ir-shift``, top                PASS     1.263% VDD, 1.686% VSS at 94.6 mW (limit 1.8%)
``clock-trees``, tile            PASS     as R12
``clock-trees``, top             FAIL     domain means 110.1 ps apart at SS, 63.2 ps at FF
``flat-timing``                  FAIL     hold in every mode, setup -68.2 ps in func and bist
================================ ======== =========================================================

The top's hold buffers (3,186, all from the clock tree stage) by class,
as ``layout-figures`` counts them::

    class          func     area um2        %    shift     area um2        %
    sram            201        14.65     0.29      201        14.65     0.29
    channel        1719       125.32     2.45        0         0.00     0.00
    scan              0         0.00     0.00      464        33.83     0.66
    other           802        58.47     1.14        3         0.22     0.00

Flat timing (``build/checks/layout/flat_timing/summary.txt``)::

    mode     corner  setup WNS    setup TNS  paths   hold WNS     hold TNS  paths
    func     slow        -68.2       -257.3     18      -77.7     -13039.3    375
    func     fast        204.5          0.0      0      -57.0     -40462.8   1706
    shift    slow        299.5          0.0      0      -53.9      -6403.0    269
    shift    fast        545.9          0.0      0      -37.7     -19921.6   1668
    (bist as func, capture as shift)

The worst flat hold endpoints are scan and ingress inputs
(``scan_in[34]`` into ``u_line6.bus_data_q[61]``, -77.7 ps), whose
budgets flat timing averages over both levels' registers.

The clock trees after routing
=============================

``make clock-trees`` on the final netlists (functional mode,
``build/checks/layout/phv_top_func_*_clock_trees.txt``)::

    tree    clock          sinks    min ps    max ps   mean ps   skew ps
    top     core_clk        6184     710.3     780.6     755.7      70.3    (slow)
    pair0   core_clk        9625     678.7     731.4     703.4      52.7
    pair1   core_clk        9625     624.9     713.2     645.6      88.2
    pair2   core_clk        9625     698.4     761.5     722.9      63.2
    pair3   core_clk        9625     689.0     754.1     712.8      65.1
    FAIL  domain tree means 755.7 703.4 645.6 722.9 712.8 ps, spread 110.1 ps, at most 30.0 ps
    FAIL  SRAM clocks 40.9 to 98.6 ps ahead of their write registers, within 60 +- 36 ps
    (fast) means 457.3 455.9 394.1 435.1 443.0 ps, spread 63.2 ps; SRAM leads 1.0 to 63.1 ps

The clock tree stage had balanced these means within 24 ps at SS on
estimated wires (R14). On the routed wires the top's own registers
arrive 38.7 ps later than the 717.0 ps planned and pair 1 (tiles 2 and
3) about 67 ps earlier than the other pairs, and the SRAM leads spread from 41
to 99 ps. This spread, not the data paths, is behind most of the hold
misses: the balance is set on estimated wire parasitics
(``set_wire_rc`` for the clock on M5) while the router put the trunks
on M4 to M7, and the stage does not measure it again after routing.

The ECO stage
=============

``flow/eco.tcl`` now removes the wires of every net whose pins changed
(their cells, places or orientations), so that the detailed router
routes them anew; before, the router found the old wires cut off from
moved pins and crashed in ``checkConnectivity``. Tried on the tile's
routed database of R12 (3 threads, an experiment outside ``build/``):
the repair on extracted wires took setup from -71.9 to +27.7 ps with 49
Vt swaps and hold from -1.37 to +5.0 ps with 119 buffers, and 303 nets
lost their wires; but the detailed router's first pass then counted
802,592 violations at 30% and 1,284,847 at 60%, and the run was
stopped. Why the router saw so many violations was not found.
Removing every signal wire and routing again from the global route's
guides, which ``signoff help closing`` reports to have worked on a
routed block, was not tried. The stage is not used
by either level (``FINAL_SOURCE = route``).

Make signoff from a clean checkout
==================================

A clean clone of 6b3e100 ran ``make signoff NUM_THREADS=6`` with an
empty environment from 23:35, beside this run's detailed route. It
rebuilt the tile to GDS and views in 1 h 45 min (synthesis 0.6 min,
floorplan 0.4, power grid 1.0, placement 11.1, clock trees 4.0,
route 82.2 on a shared machine, final 0.7 with its extraction 0.8 more,
views 4.0, GDS 0.3), bit for bit: the same SHA-256 as ``build/`` for
``synth.v``, the floorplan, power grid, placement, clock tree, route
and final databases, ``final.v``, the LEF and the slow and fast views;
``final.spef`` differs only in its ``*DATE`` line and the GDS in its
time stamps. It was stopped at 01:28, eight minutes into the tile's
sign-off run, when the top's detailed route (24.5 GB) and the two
sign-off runs had used 43 of the machine's 47 GB.

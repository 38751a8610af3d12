===================================================
R23 and R24 Top clocks balanced on extracted wires
===================================================

Runs: on R22's routed top (``build/phv_top/route.odb``, unchanged) and
R22's tile, ``make LEVEL=phv_top eco NUM_THREADS=8`` (R23) and
``NUM_THREADS=6`` (R24), each followed by ``make LEVEL=phv_top final gds
NUM_THREADS=12``, ``signoff run signoff/phv_top.toml --record`` and the
own checks (``make -k scan-shift reset-four-state bist-netlist
layout-checks SIM_THREADS=2 CHECK_JOBS=2``). Before them, the full
sign-off run that R22 left out, on R22's ECO'd top.

R22's ECO'd top, full sign-off
==============================

``signoff run signoff/phv_top.toml --record -j 6`` on R22's ECO'd top
(93 min, beside R23's ECO)::

    OPEN  electrical   24 of 25 items passed, 1715 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: clk [open: ...]
    PASS  slack        84 of 84 items passed, 1716 s
    PASS  ir           2 of 2 items passed, 1950 s
    PASS  lvs          7 of 7 items passed, 2256 s
    PASS  drc          3 of 3 items passed, 3518 s
    OPEN  macros       10 of 11 items passed, 3685 s
    OPEN  clocks       32 of 38 items passed, 5350 s
          fail port_skew/func/SS/core_clk: 0.049179 ns (at most 0.04715),
               u_egress.egress_data_q[162]$_SDFF_PP0_/CLK at 0.569, mean 0.5198; 233 of 525 port registers over
          fail slew/func/TT: 101.2 ps (at most 60), pair_release_q1$_DFF_P_/CLK; 2 of 6294 pins over
    PASS  routing      6 of 6 items passed
    SIGNOFF OPEN phv_top (not signed off): 26 passed; open: macros, clocks, electrical; ...

Every miss stood under its pending row. Setup +34.5 ps at SS (worst
path ``pair_release_q3`` into ``u_stage7/rst_n``), hold +5.0 ps at FF
in func and +4.9 ps in shift, IR drop 1.248% VDD and 1.335% VSS, power
453.5 mW.

Causes
======

The own clock-tree check on R22 (routed, flat) and the sign-off run
above left five clock misses, all from the tree stage's balance on
estimated wires:

- The top's own registers spread over 107 ps at SS: measured on the
  ECO's extraction, the unit taps' means ran from 515.7 ps (ingress) to
  618.6 ps (egress band 2). The tree stage had added its delay buffers
  at the driver of a whole trunk segment, so one buffer moved a tap by
  40 to 50 ps at the estimate and by 124 ps once routed (egress band 2,
  its buffer driving a 71 ps segment).
- The pair trees were balanced against the tile view's longest clock
  path (224.4 ps), where the tile's registers lie 218.2 ps behind the
  tile's pin on average in place: the four pair means came 21.9 ps
  under what the tree stage aimed for.
- Each pair reset register's string of 15 to 17 delay buffers stood at
  its multiplexer, and the last buffer drove 120 um of wire: 101 ps of
  clock slew at TT.
- ``clk`` met the five multiplexers and the divider's clock gate with no
  buffer.
- Flat timing's setup miss into tile 7's reset (R22, -66.4 ps): one
  BUFx24 fed tiles 6 and 7 over 340 um, and the slow edge took the
  tile's own rst_n buffer 418 ps.

Fix
===

``flow/eco_clocks.tcl``, a session of the top's ECO stage after the
first repair session (``ECO_CLOCKS = 1``), on that session's extraction:

- ``clk_port_buffer`` (BUFx12f) between the ``clk`` pin and its six
  loads.
- The pair reset strings spread along the way from the multiplexer to
  the register (16 to 18 buffers over 52 to 121 um).
- A BUFx6f at each tile's ``rst_n`` pin (``rst_buffer_u_stageN``).
- Every unit tap (at the unit's first trunk repeater) and every pair
  trunk delayed by BUFx4 cells to the latest group's mean at SS, a
  pair's mean counted as its tile pins plus 218.2 ps
  (``ECO_TILE_CLOCK_MEAN_PS``, from R22's flat check); a latest group
  that leads the next by more than 10 ps first gives up the tree stage's
  delay buffers inside its own chain. The pair reset registers go to
  the same target.
- Each line's SRAM root takes 0 to 3 delay buffers and each SRAM's
  clock buffer one of four sizes, chosen together for the lead at SS
  and FF on the line's write-bus registers.

The session's own figures (R23 and R24 alike)::

    mean arrivals before (SS/FF ps): u_scheduler 564.3/341.0, ... u_ingress 515.7/320.4,
      u_egress_1 585.5/368.9, u_egress_2 618.6/396.4, ... pair0 531.5/334.0, pair1 537.8/342.8,
      pair2 519.2/326.6, pair3 532.3/336.3, pair0_reset 510.0/295.1, ...
    u_egress_2: 618.6 ps, 33.1 ps after the next; clkdelay_130 removed, now 494.4 ps
    target 585.5 ps at SS, tolerance 10.0 ps
    mean arrivals after (SS/FF ps): u_scheduler 588.4/352.6, ... u_ingress 592.7/364.7,
      u_egress_1 576.9/363.7, u_egress_2 590.7/367.8, ... pair0 602.3/375.4, pair1 583.9/369.9,
      pair2 590.8/368.5, pair3 602.8/377.6, pair0_reset 599.8/347.8, ...

The balance put 34 delay buffers on the taps and pair trunks (1 to 4 a
group), more on the four reset strings, and 4 before SRAM roots.

R23
===

ECO (41 min at 8 threads): first session as R22's; the clock session
above; hold in func at FF alone -18.8 ps (TNS -10.5 ns) before, 3,040
buffers, +5.0 ps after, almost all on ``action_*`` and ``scan_in``
port paths into the tiles, whose clocks the balance moved 50 to 75 ps
later; shift at FF alone -1.0 ps before, 615 buffers; 0 router
violations after 29 iterations (34 min). Final: 50,064 cells,
5,947.5 um2, 15.3% of the rows.

Sign-off (``--record -j 10``, 90 min beside the own checks and R24's
ECO)::

    OPEN  electrical   13 of 25 items passed, 1734 s
          fail slew/func/SS: 2 pins over; worst rst_buffer_u_stage7/A 0.4279 ns (at most 0.32),
               rst_buffer_u_stage6/A 0.3505 ns (at most 0.32)
    FAIL  slack        80 of 84 items passed, 1734 s
          fail hold/func/FF: -0.000985 ns (at least 0), u_egress.copy_data_q[610]$_DFF_P_/QN to
               u_egress.copy_data_q[866]$_DFF_P_/D; 9 of 21414 endpoints miss, by 0.004918 ns in all
    PASS  ir           2 of 2 items passed
    FAIL  clocks       38 of 39 items passed, 5188 s
          fail pending/*: nothing fails under the pending row phv_top:clocks: remove the row
    SIGNOFF FAIL phv_top (not signed off): 25 passed; failed: slack, clocks; open: macros, electrical

The clock check passes every item: port skew and the pair reset slew
are gone, and ``port_buffers`` passes with the ``clk`` buffer. Setup
+37.0 ps at SS, hold +19.4 ps at SS and -1.0 ps at FF (9 endpoints of
the egress copy, between bands 1 and 2). Two new misses, each from the
clock session: the reset wire to tiles 6 and 7 now ends at the new
buffers' inputs, which no repair saw (the net had lost its extracted
value), and the hold margin of 5 ps was 6 ps short of what the reroute
of every wire took.

Own checks on R23:

================================= ==================================================
Check                             Result
================================= ==================================================
``clock-trees``, top, SS          domain means 603.8 (top), 614.8, 588.7, 594.8,
                                  608.3 ps, spread 26.1 ps: PASS (R22: 47.2); every
                                  port group within 47.2 ps; SRAM leads 44.9 to
                                  100.7 ps: FAIL (u_line5 100.7, u_line3 96.6)
``clock-trees``, top, FF          spread 13.9 ps, SRAM leads 29.5 to 46.8 ps: PASS
``flat-timing``                   func and bist setup +37.0 ps at SS (R22: -66.4),
                                  hold -1.0 ps at FF (9); shift and capture hold
                                  -9.1 ps at FF over 923 endpoints (R22: -23.6 over
                                  990); 4 of 8 runs fail
``layout-figures``, top           15.3% of the rows, SLVT 3.1%, hold buffers 7.14%
                                  of cell area in func and 0.61% in shift, chains
                                  1,545 to 1,546
``scan-shift``, ``reset-four-``   PASS
``state``, ``bist-netlist``,
``scan-enable-settle``,
``ir-shift``
================================= ==================================================

R24
===

Two changes (commit 417e5ca): a reset net whose loads lie beyond 150 um
of its driver gets a BUFx12f halfway to them (``net12407: 2 loads beyond
150 um from wire12412, repeater at (737.4, 20.2)``), and the ECO's hold
margin is 8 ps. A first start, with a second slew repair on the global
route's estimate instead of the repeater, stopped with ``[ERROR
RSZ-0074] Failed to build tree from global routes for pin
'load_slew7848/Y'`` and was dropped.

ECO (47 min at 6 threads): the clock session as R23's; hold in func at
FF alone -18.8 ps before, 3,719 buffers, stopped at the buffer limit
(``RSZ-0060 Max buffer count reached``) at +4.9 ps; shift at FF alone
+0.8 ps before, 602 buffers, +8.0 ps after; 4 more at FF under the
flow's constraints; 0 router violations after 31 iterations (39 min).
Final: 50,767 cells, 5,998.9 um2, 15.5% of the rows; the flow's report
(both corners in one session) reads setup +37.1 ps at SS and hold
-1.7 ps at FF.

Sign-off (``signoff run signoff/phv_top.toml --record -j 12``, 91 min
beside the own checks)::

    PASS  lvs          7 of 7 items passed, 1204 s
    PASS  electrical   25 of 25 items passed, 1528 s
    PASS  slack        84 of 84 items passed, 1529 s
    OPEN  macros       10 of 11 items passed, 1588 s
    PASS  drc          3 of 3 items passed, 1663 s
    PASS  clocks       38 of 38 items passed, 4678 s
    PASS  sdc          39 of 39 items passed, 4684 s
    PASS  power        4 of 4 items passed, 4775 s
    PASS  ir           2 of 2 items passed, 5180 s
    SIGNOFF OPEN phv_top (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

The only open item is the macro overlap under its ``tool:`` row (the 32
bounding-box overlaps again). Routing: 0 opens of 50,295 signal nets, 0
shorts, 0 rule violations. IR drop 1.248% VDD (8.74 mV) and 1.335% VSS
(9.35 mV), power 454.7 mW at TT. The pending rows of clocks and
electrical were taken out before this run, since R23's sign-off passed
every clock item and ``port_buffers``.

Worst slack of sign-off's endpoint tables (``timing/MODE/CORNER/sta.tsv``;
bist equals func, capture equals shift), TNS 0 everywhere:

==================== ========== ========== ========== ========== ==========
Mode                 Setup SS   Setup FF   Hold SS    Hold TT    Hold FF
==================== ========== ========== ========== ========== ==========
func, bist           +37.1 ps   +298.2 ps  +25.5 ps   +10.3 ps   +2.6 ps
shift, capture       +330.5 ps  +575.9 ps  +25.5 ps   +10.3 ps   +2.6 ps
==================== ========== ========== ========== ========== ==========

Own checks on R24 (``make -k scan-shift reset-four-state bist-netlist
layout-checks SIM_THREADS=2 CHECK_JOBS=2``, 43 min beside the sign-off):

================================= ==================================================
Check                             Result
================================= ==================================================
``scan-shift``                    PASS, tile 4 chains and 4,812 flops, chip 36 chains
                                  and 44,678 flops in their described order
``reset-four-state``              PASS
``bist-netlist``                  PASS: the clean march passes and SRAM 22 alone
                                  fails with the fault
``layout-figures``, top           FAIL on one item: hold buffers 7.92% of cell area
                                  in func and 0.65% in shift (each PASS), 8.31%
                                  summed over the modes (FAIL, 8% allowed); 15.5%
                                  of the rows, SLVT 3.1%, chains 1,545 to 1,546
``clock-trees``, top, SS          domain means 604.2 (top), 614.9, 589.8, 598.5,
                                  609.0 ps, spread 25.2 ps: PASS; every port group
                                  within 37.7 ps of its tree's mean; SRAM leads
                                  45.5 to 105.4 ps: FAIL (u_line5 105.4, u_line3
                                  98.5)
``clock-trees``, top, FF          spread 11.2 ps, SRAM leads 30.1 to 48.5 ps: PASS
``flat-timing``                   func and bist PASS at SS and FF (setup +37.1 ps,
                                  hold +2.6 ps at FF); shift and capture hold
                                  -6.5 ps at FF over 715 endpoints (TNS -1.65 ns),
                                  every one a top port into a tile's port
                                  register (``action_data[2009]`` to
                                  ``u_stage7/action_data_q[217]`` first): 2 of 8
                                  runs fail
``scan-enable-settle``            PASS, top 3,472.0 ps against 10 ns
``ir-shift``                      PASS, top 0.446% VDD and 0.467% VSS
================================= ==================================================

The hold round in func took 679 buffers more than R23's at the 8 ps
margin, which put the share summed over the modes over 8%. The flat
hold misses in shift are the tile views' known weakness (scalar values
at an ideal input transition); sign-off, which times the tiles by those
views, passes the same paths.

Not run or not checked
======================

- ``make signoff`` was not run as one command from a clean checkout.
- The tile was not rebuilt: its views are R22's, written at an ideal
  input transition (see the README's known weaknesses).
- ``flow/eco_clocks.tcl`` edits the trees once, on the ECO's first
  extraction; the figures after the reroute come only from sign-off
  and the own checks.

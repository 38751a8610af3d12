===============================================================================
R36 Pair reset strings of SLVT delay buffers, top again from its tree stage
===============================================================================

Cause
=====

R34 and R35 failed the own layout-figures check on the hold-buffer share
over all modes: 462.43 um2, 8.03% of the cell area (func 7.52%, shift
0.56%), where R31 read 7.59%. A listing of R35's final database (one
line per hold buffer: the driver its input reaches back through buffers,
the pins its output reaches, the class the check gives it; an OpenROAD
script run by hand on a copy of ``scripts/layout_figures.tcl``, not in
the tree) gives the buffers by origin::

    origin -> reached pins                 buffers   area um2
    action_data ports -> tile pins            3511     303.16
    ingress_data ports -> top registers       1052      76.69
    action_enable ports -> tile pins           445      38.36
    top cells -> scan inputs                   329      25.06
    top cells -> other                         160      11.93
    scan_in, action_valid, block_id, ...        95       7.23

and, by the repair that named them (the names count up through the
stages, and the counts match the logs)::

    repair                       buffers  area um2  on the pairs' inputs
    tree stage, flow SDC            1806    131.66    555
    tree stage, func session         149     10.86      0
    tree stage, shift session       1494    108.91   1494
    route and ECO, flow SDC          233     16.99    105
    ECO, func session                897     91.55    850
    ECO, shift session              1004    102.47   1004

The two shift sessions, which the check counts in func because their
buffers reach the tiles' data pins, put 2,498 buffers (211 um2) on the
pairs' inputs. In shift, each pair's port budgets count from its pair
reset register (``at_mean_arrival shift_clkN``: the register is the only
top register on that clock). Its clock is a string of 19 LVT
BUFx4 delay buffers from the pair's multiplexer, balanced to the top's
mean at SS; since R34 the register stands beside its multiplexer (commit
211ab44), so that this string is its whole clock path. R31's arrivals
were not measured (its databases are gone), so how far this step
explains the difference from R31 is not known. The kit's Liberty gives an LVT BUFx4 stage 0.51 of its
SS delay at FF (30.79 and 15.60 ps in a chain at 1 fF a stage, OpenSTA),
where the pair trunks and the tile trees take about 0.6. R34's ECO clock
session read the four registers 17.8 to 46.4 ps ahead of their pairs'
tile registers at FF with both on target at SS::

    mean arrivals after (SS/FF ps): pair0 575.1/360.4, pair1 594.9/374.4, pair2 572.9/359.7,
      pair3 569.6/362.1, pair0_reset 591.4/341.8, pair1_reset 567.6/328.0,
      pair2_reset 591.3/341.9, pair3_reset 566.7/327.4

The worst path of R34's tree-stage shift session shows it: the budget
of ``action_data[1376]`` counts from ``pair_release_q2`` at 258.2 ps at
FF, after 19 delay buffers, where ``u_stage5``'s clock pin is at
164.6 ps and the view's hold value 98.6 ps. On R35's final database and
the flow's extraction at FF, hold at the pairs' ``action_data`` pins was
3.2 to 27.6 ps in shift and 14.0 to 63.0 ps in func: the shift
budgets, not func, decided the delay on every stage but 0 and 1.

Change
======

Commit 4550832: the pair reset strings are ``CTS_RESET_BUFFER``,
BUFx4_ASAP7_75t_SL, in the tree stage and in the ECO's clock session.
An SLVT BUFx4 stage takes 0.56 of its SS delay at FF (25.40 and 14.17
ps), so a string of the same SS delay arrives about 30 ps later at FF.
The tree stage reports each register's FF arrival beside its pair's
tile registers. The register's SS target is unchanged, and with it
setup from the register into the tiles' ``rst_n``, on which R35's worst
path at SS lies (+44.3 ps into ``u_stage0``). Nothing else changed: the run restarted from the tree stage
on R34's placement.

Run
===

In a clone of 4550832 with R35's build folder, ``make LEVEL=phv_top gds
NUM_THREADS=12`` found the tree stage's inputs changed and ran from it
(15:02 to 17:53 UTC, CI running beside it for 40 minutes): tree stage
16 min, route 76 min (0 overflow, 0 violations), ECO 79 min (its
detailed route 54 min, 0 violations), final stage with the SRAM trim
and GDS 6 min.

Tree stage, reset strings of 21 SLVT buffers::

    pair0_reset: register 74.1 ps, 530.7 ps after 21 delay buffers (target 530.6)
    pair0_reset at FF: register 334.7 ps, pair 0 tile registers 338.2 ps
    (pairs 1 to 3 alike: 530.2 to 530.7 ps at SS, 334.7 to 334.9 ps against 336.8 to 337.8 ps at FF)

ECO clock session, after its balance::

    pair0 571.4/358.6, pair1 586.5/372.9, pair2 573.9/362.5, pair3 585.3/370.3,
    pair0_reset 568.0/356.7, pair1_reset 568.5/357.0, pair2_reset 583.0/365.3, pair3_reset 582.3/364.9

so the registers lie -2.8 to +15.9 ps ahead of their pairs at FF (R34:
17.8 to 46.4 ps). Hold repair, buffers::

    repair                       R34     R36
    tree stage, flow SDC         1806    1845
    tree stage, func session      149     149
    tree stage, shift session    1494       0   (before: -2.2 ps in R34, +10.0 ps in R36)
    global route                   23     172
    ECO, flow SDC                 210     318
    ECO, func session             897    2549   (before: -4.5 ps in R34, -48.0 ps in R36)
    ECO, shift session           1004       0   (before: -15.9 ps in R34, +8.1 ps in R36)
    all                          5583    5033

Func now sets the delay on the pairs' inputs (its session read -16.3 ps
on them before repair), and takes HB4xp67 delay cells in the ECO.

Result
======

``make layout-figures-phv_top`` on the final top::

    PASS  SLVT 3.6% of cells (1457 of 40820), at most 32.0%
    PASS  own chains 1546 to 1547 flops, spread 0.1% of the longest, at most 10.0%
    PASS  hold buffers of the func mode 412.02 um2, 7.18% of cell area, under 8.0%
    PASS  hold buffers of the shift mode 31.64 um2, 0.55% of cell area, under 8.0%
    PASS  hold buffers of all modes 441.23 um2, 7.69% of cell area, under 8.0%

(R35: 462.43 um2, 8.03%, over; cell area 5739.4 um2 against 5756.0).

The flow's final report::

    cells 49383; cell area 5989.1 um2; utilization 15.4%; SL cells 3.0%
    setup WNS slow +20.3 ps; hold WNS slow -5.2 ps; setup WNS fast +258.3 ps; hold WNS fast -5.5 ps
    setup TNS 0.0 ps; hold TNS -7.5 ps

``signoff run signoff/phv_top.toml --only slack -j 6 --out
build/signoff_slack`` (48 min, signoff 1.6d) agrees::

    FAIL  slack        72 of 84 items passed, 2886 s
      fail hold/func/FF: -0.005484 ns (at least 0), u_egress.copy_data_q[411]$_DFF_P_/QN to
           u_egress.copy_data_q[1907]$_DFF_P_/SI; 3 of 21424 endpoints miss, by 0.007454 ns in all
      (the same path misses in every mode: -5.5 ps at FF, -4.0 ps at TT, -5.2 ps at SS)
    figures: period_ns=0.943 setup_slack_ns=0.020269 hold_slack_ns=-0.005484

The three misses are scan links from egress band 2 into band 1, a
flop's QN straight into the next flop's SI (0.8 ps of wire). In the flow's final report at FF the
launch flop's clock arrives at 320.3 ps and the capture flop's at
372.0 ps. The ECO's clock session left band 2's mean 16.0 ps after
band 1's at FF (379.1 and 363.1 ps; R34: 367.6 and 364.7 ps), the ECO's
hold sessions repaired to +8.1 ps on the extraction before the reroute
of every wire, and the routed top lost 13.6 ps on these links. The same
weakness gave -11.6 ps on the egress copy in R25. Setup at SS fell
from +44.3 ps (R35) to +20.3 ps, the ECO's setup margin.

Own checks on R36's final netlists and sign-off's parasitics::

    reset-four-state    PASS
    bist-netlist        PASS  clean march passes and SRAM 22 alone fails with the fault
    scan-shift          PASS  36 chains, 44,683 flops in their described order
    clock-trees top     PASS  SS: domain means spread 14.8 ps, SRAM leads 63.4 to 86.4 ps;
                              FF: spread 14.2 ps, SRAM leads 29.5 to 60.9 ps
    layout-figures top  PASS  as above
    scan-enable-settle  PASS  tile 835.1 ps, top 3,618.7 ps (10 ns allowed)
    ir-shift            PASS  tile 0.053% VDD, 0.048% VSS; top 0.446% VDD, 0.466% VSS
    flat-timing         FAIL  8 of 8 runs, on the same hold misses:
        mode     corner  setup WNS    setup TNS  paths   hold WNS     hold TNS  paths
        func     slow         20.1          0.0      0       -5.2         -5.2      1
        func     fast        257.8          0.0      0       -5.5         -7.5      3
        shift    slow        332.2          0.0      0       -5.2         -5.2      1
        shift    fast        578.7          0.0      0       -5.5         -7.5      3
        (bist as func, capture as shift)

``make scan-chains-doc RUN=R36`` wrote the chain description from R36's
final netlists (the chains are R34's: the run kept R34's placement and
stitch).

Sign-off's other checks, run beside it (``--only`` with every check
but slack and the four timing audits): lock, design, size, structure,
equiv, lvs (7 of 7), grid, crossings, placement, parasitics,
electrical (25 of 25), corners, power (453.9 mW), drc (3 of 3), ir
(workload 1.243% VDD, 1.321% VSS) and routing passed, and macros stayed
open on its ``tool:`` row (the same 32 bounding-box overlaps): SIGNOFF
PARTIAL, 16 passed, 1 h 37 min at ``-j 5``. The four timing audits
(clocks, exceptions, constrained, sdc) and the function checks (bench,
coverage, mutants, gatesim, rtl) were not run on R36; the RTL is R34's.

Verdict
=======

The cause of the hold-buffer share is mended: the share over all
modes passes at 7.69%. R36 is not a layout to deliver: it misses hold
by 5.5 ps at FF on three scan links in the egress, which R34 and R35
met (+3.2 ps). The miss comes from the ECO's reroute after its hold
sessions, not from the reset strings; a hold repair on the routed,
extracted top (an ECO round after the reroute) is the next step. No
whole sign-off ran on R36.

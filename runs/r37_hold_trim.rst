===============================================================================
R37 Hold trim by threshold swaps on the routed top
===============================================================================

Cause
=====

R36 passed the hold-buffer share over all modes (7.69%) but missed hold
by 5.5 ps at FF, 5.2 ps at SS and 4.0 ps at TT in every mode, on three
scan links from egress band 2 into band 1 (``u_egress.copy_data_q[411]``
QN straight into ``copy_data_q[1907]`` SI, 0.8 ps of wire). The ECO's
hold sessions repaired these links to +8.1 ps on the extraction made
before the ECO, and its detailed route then routed every wire again,
which took 13.6 ps from them. Any repair before that reroute reads
wires that the reroute replaces; only a change that keeps every wire
keeps a measure made on the routed database true.

Change
======

Commit 1f2f78b: the final stage runs ``flow/hold_trim.tcl`` after the
SRAM trim (``FINAL_HOLD_TRIM = 1`` at the top). It extracts the routed
database as the final stage does, and each endpoint under
``FINAL_HOLD_TRIM_PS`` (4 ps) of hold slack, worst first, takes a slower
threshold flavour on its path's cells: the launching register first,
then the data path's cells, L to R and SL to L to R. A swap stands only
if it raises that endpoint's slack and keeps the worst setup slack at
``FINAL_HOLD_TRIM_SETUP_PS`` (15 ps) or where it was. The flavours of a
cell share their layout apart from the threshold implant, so no wire
moves; the swaps go onto a fresh read of the database
(``eco_hold_trim``), which the final stage reads. The flow's constraints
with the slow and fast corners loaded time the paths; the swaps only
slow cells, so hold on the same paths under the other modes' clocks
rises too. The shared procedures of the two trims moved to
``flow/trim_procs.tcl``. (The message of 1f2f78b counts 31 registers
and 4 buffers among the 35 swaps; the trim's report counts 24 registers
and 11 input buffers, as below.)

Run
===

In a clone of 1f2f78b with R36's build folder, ``make LEVEL=phv_top gds
NUM_THREADS=12`` found the final stage's inputs changed and ran the SRAM
trim (the same 9 leaves as R36), the hold trim, the final stage and the
GDS (20:54 to 21:07 UTC, 13 min). Everything before the final stage is
R36's: placement R34's, tree stage, route and ECO R36's.

Hold trim, from ``build/phv_top/reports/hold_trim.txt``::

    hold margin 4.0 ps; worst setup slack kept at 15.0 ps or more
    u_egress.copy_data_q[1907]/SI   copy_data_q[411]   SDFHx1 L -> R   -5.5 > 3.0
    u_egress.copy_data_q[964]/D     copy_data_q[708]   SDFHx1 L -> R   -1.0 > 5.7
    u_egress.copy_data_q[1727]/D    copy_data_q[1471]  SDFHx1 L -> R   -0.9 > 5.9
    ... 21 more egress registers (19 copy, 2 data), SDFHx1 L -> R
    u_ingress.data_q[107]/D         input10192         BUFx2 L -> R     2.9 > 4.7
    ... 10 more ingress_data input buffers, BUFx2 L -> R
    35 endpoints under the margin before, 1 after; 35 cells swapped
    (24 registers, 11 input buffers)
    worst setup slack 20.3 ps before, 20.3 ps after; worst hold slack -5.5 ps before, 3.0 ps after

``copy_data_q[411]`` is an RVT register now, the slowest flavour, and
its only path cell, so its link keeps +3.0 ps, under the trim's margin
but met.

The flow's final report (flow constraints, final extraction)::

    cells 49383; cell area 5989.1 um2; utilization 15.4%; SL cells 3.0%
    setup WNS slow +20.3 ps; hold WNS slow +20.9 ps; setup WNS fast +258.3 ps; hold WNS fast +3.0 ps
    setup TNS 0.0 ps; hold TNS 0.0 ps

(R36: hold -5.2 ps at SS and -5.5 ps at FF, TNS -7.5 ps.)

Result
======

``make layout-figures-phv_top`` on the final top (no cell added, so the
hold-buffer figures are R36's)::

    PASS  SLVT 3.6% of cells (1457 of 40820), at most 32.0%
    PASS  own chains 1546 to 1547 flops, spread 0.1% of the longest, at most 10.0%
    PASS  hold buffers of the func mode 412.02 um2, 7.18% of cell area, under 8.0%
    PASS  hold buffers of the shift mode 31.64 um2, 0.55% of cell area, under 8.0%
    PASS  hold buffers of all modes 441.23 um2, 7.69% of cell area, under 8.0%

Own checks on R37's final netlists and sign-off's parasitics (``make -k
scan-shift reset-four-state bist-netlist SIM_THREADS=3`` beside the
sign-off, then ``make -k layout-checks CHECK_JOBS=3``)::

    reset-four-state    PASS
    bist-netlist        PASS  clean march passes and SRAM 22 alone fails with the fault
    scan-shift          PASS  tile 4 chains, 4,812 flops; chip 36 chains, 44,683 flops in their described order
    clock-trees top     PASS  SS: domain means spread 14.8 ps, SRAM leads 63.4 to 86.4 ps;
                              FF: spread 14.2 ps, SRAM leads 29.5 to 60.9 ps
    layout-figures      PASS  as above; tile hold buffers 6.16% over all modes
    scan-enable-settle  PASS  tile 835.1 ps, top 3,618.5 ps (10 ns allowed)
    ir-shift            PASS  tile 0.053% VDD, 0.048% VSS; top 0.446% VDD, 0.466% VSS
    flat-timing         PASS  8 of 8 runs:
        mode     corner  setup WNS    setup TNS  paths   hold WNS     hold TNS  paths
        func     slow         20.1          0.0      0       20.9          0.0      0
        func     fast        257.4          0.0      0        3.0          0.0      0
        shift    slow        332.2          0.0      0       20.9          0.0      0
        shift    fast        578.7          0.0      0        3.0          0.0      0
        (bist as func, capture as shift)

``make scan-chains-doc RUN=R37`` wrote the chain description from R37's
final netlists (the chains are R34's).

Sign-off
========

``signoff run signoff/phv_top.toml --record -j 12`` (signoff 1.6d, 21:09
to 00:58 UTC, 3 h 45 min with the own checks and CI beside it)::

    PASS  lock, design, bench (16), coverage (3), size, structure, equiv (6), rtl (6),
          gatesim (24), mutants (2), placement (4), lvs (7), drc (3), crossings (13),
          grid (7), power (4), parasitics (3), electrical (25), slack (84 of 84),
          corners (17), ir (2), exceptions (3), clocks (38), constrained (33),
          sdc (39), routing (6), goals (2)
    OPEN  macros       10 of 11 items passed (the same 32 bounding-box overlaps, tool: row)
    FAIL  levels       0 of 1 items passed
          fail phv_stage: no run of its own has judged this GDS
    figures: cell_area_um2=5739.4 wire_length_um=8.76e+05 power_mw=294.29 period_ns=0.943
             setup_slack_ns=0.020269 hold_slack_ns=0.002998 timed_endpoints=93298
    SIGNOFF FAIL phv_top (not signed off): 27 passed; failed: levels; open: macros

The slack check's worst paths by mode (SS / TT / FF)::

    func, bist       setup +20.3 / +188.6 / +257.4 ps   hold +20.9 / +10.9 / +3.0 ps
    shift, capture   setup +332.2 / +487.5 / +578.7 ps  hold +20.9 / +10.9 / +3.0 ps

``levels`` failed because the clone that built R37 held R36's flow
folders but not the tile's own sign-off folder (``build/signoff/phv_stage``),
which R36's clone had taken from R35's. The tile's views and GDS are
R34's, whose own run gave SIGNOFF PASS. With that folder copied in,
``signoff run signoff/phv_top.toml --only levels --out
build/signoff_levels`` passed (1 of 1, 40 s). The same missing folder
made the whole run count each tile's power from its Liberty alone
("the power of fakeregfile_64x64, phv_stage is only what Liberty and
power.macro_mw state"), where R36's run counted each tile with the
19.96 mW of its own run: R37's 294.3 mW and workload IR drop of 1.216%
VDD and 1.298% VSS leave the tiles' own power out (R36: 453.9 mW,
1.243% and 1.321%). Eight tiles at 19.96 mW are 159.7 mW, and R36's
453.9 mW less that is 294.2 mW, R37's figure to within 0.1 mW. A run of
``power`` and ``ir`` alone with the folder in place (``--only power,ir
--out build/signoff_power -j 12``, 01:00 to 01:30 UTC) passed both,
with each tile counted at the 19.96 mW of its own run: power 453.94 mW,
workload IR drop 1.24% VDD and 1.32% VSS in the IR tool's logs (R36:
453.9 mW, 1.243% and 1.321%).

Whole sign-off with the tile's sign-off in place
-------------------------------------------------

The same command ran again on the same top (head c700eb5, whose changes
since 1f2f78b are documents and the pending list), in the same clone
with the tile's sign-off folder of R34 in ``build/signoff/phv_stage``,
as ``make signoff`` has it (02:26 to 05:59 UTC, 3 h 32 min, CI beside it
for its first 30 minutes)::

    PASS  lock, design, bench (16), coverage (3), size, structure, equiv (6), rtl (6),
          gatesim (24), mutants (2), placement (4), lvs (7), drc (3), grid (7),
          crossings (13), power (4), ir (2), parasitics (3), electrical (25),
          corners (17), slack (84 of 84), clocks (38), exceptions (3),
          constrained (33), sdc (39), routing (6), levels (1), goals (2)
    OPEN  macros       10 of 11 items passed (the same 32 bounding-box overlaps, tool: row)
    figures: cell_area_um2=5739.4 wire_length_um=8.76e+05 power_mw=453.94 period_ns=0.943
             setup_slack_ns=0.020269 hold_slack_ns=0.002998 timed_endpoints=93298
    SIGNOFF OPEN phv_top (not signed off): 28 passed; open: macros

Against the first run, each check has the same verdict and item count
but ``levels``, which found the tile's own run and passed, and the
figures differ only in ``power_mw``: ``power`` counted each tile at the
19.96 mW of that run ("each phv_stage counts with the 19.96 mW of its
own run"), 453.94 mW in all, and ``ir`` read a workload drop of 1.243%
VDD and 1.321% VSS (worst drop 8.70 mV and 9.24 mV in the IR tool's
logs).

``make signoff-summary RUN="phv_stage=R34 phv_top=R37"`` wrote the
sign-off summary from this run, and ``runs/signoff.csv`` holds its
figures.

Verdict
=======

The hold-buffer share over all modes passes (7.69%) on the top that the
head's flow builds, and so does every other figure that R34 met: setup
and hold in every mode and corner, the SRAM clock lead, the clock trees,
port budgets, IR drop, DRC and LVS, utilization, SLVT share and chain
balance, in sign-off and in the own checks. The whole sign-off with the
tile's sign-off in place gives SIGNOFF OPEN, with ``macros`` alone open
on its ``tool:`` row (the first whole run failed ``levels`` for want of
that folder).

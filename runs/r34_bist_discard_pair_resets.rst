=====================================================================
R34 BIST discard and status change, tile again and top from synthesis
=====================================================================

Change
======

Port-level tests against the specification found two faults in the
frozen RTL (efc3cc7):

- A BIST start discarded the delay lines' entries only through the flag
  clear that travels down the write bus, which is loaded into line k at
  the (k + 2)th edge after the start, while the tiles' reset and the
  egress mask ended one or two edges after a stop. A TAP reset within
  about 17 cycles of the start let vectors in flight leave the egress
  (the last of them twice, from the SRAM's held read data) and let
  profile writes in flight load into the tiles.
- ``busy`` and ``done`` crossed to the TCK domain on two synchronizers,
  and ``done`` was reported one TCK after ``busy`` fell, so one status
  capture at the end of every march read both clear.

Commit a3a1bea holds each tile pair in reset from the start until the
clear has passed the pair's second line (``pair_flush_q``, then line
2j+1's BIST bit), has the egress clear its copy flags and mask its send
from the start until the clear has passed line 7 (``flush_q``, then line
7's BIST bit, registered), and sends busy-or-done (``status_active``)
and done to the TAP, which reports busy as active and not done. The
edges at which the ingress closes and the keys and the egress go idle
are those of efc3cc7. The tile's RTL is unchanged.

Tests
=====

Two bench runs were written from the specification for the two faults,
and both fail on efc3cc7 and pass on a3a1bea, at ``PROFILES`` 8, 2 and
4 (``tb/run.sh --rtl`` on each RTL)::

    bist_stop    FAIL  (efc3cc7)  ERROR cycle 1008: egress_valid set, no vector expected ...
    bist_status  FAIL  (efc3cc7)  ERROR TAP sequence 4: status captured at core edge 5091 shows neither busy nor done
                                  ERROR cycle 10836 stage 1: key_valid set, no key expected ...

``bist_stop`` runs a data vector at every edge with every boundary
match-dependent and stops BIST by ``trst_n`` 1 to 18 cycles after the
core sees ``run``; no vector accepted before the ingress closes may
leave the egress, and the first ones after it reopens must. On
efc3cc7 stops 1 to 17 let old vectors out, the last of them twice.
``bist_status`` captures the status at every TCK cycle from six before
to five after the end of a march (six marches, the capture phase
shifted by one TCK each), then writes a profile at every edge into
seven starts stopped 2 to 8 cycles later, and expects no key until the
profiles are written again. The model keeps a transfer in flight at a
start discarded after an early stop.

Sign-off's function checks on 4aeb4a7, the merge of the change and the
runs (``signoff run signoff/phv_top.toml --only
lock,design,bench,coverage,mutants``)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed     (lines 443 of 443, branches 203 of 203)
    PASS  mutants      2 of 2 items passed     (30 of 30 caught; control 19 of 20)

The control draw took four mutants from the new lines (``flush_q``,
``line_bist_q``, ``status_active``), and the bench caught each. CI on
4aeb4a7 passed (``ci: 9 passed, 0 failed``).

Run
===

The machine is a new one: 15 cores of an AMD EPYC (family 23, model 1)
under KVM with 48 GB, read from ``lscpu``, and an empty build folder.
In a clone of efc3cc7, ``make LEVEL=phv_stage abstract gds
NUM_THREADS=14`` built the tile from nothing in 1 h 13 min (22:56 to
00:09 UTC): place and repair 12 min, route 26 min, ECO 23 min. The
BIST change leaves the tile's RTL and every input of its stages alone,
so after the clone was moved on to 4aeb4a7 the same command found every
tile stage up to date by its manifest. ``signoff run
signoff/phv_stage.toml --record -j 3`` then ran beside the top's flow
(53 min)::

    PASS  slack        60 of 60 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS phv_stage: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure is R28's: setup +41.9 ps at SS and +261.2 ps at FF in func
and bist, +932.3 and +1,061.4 ps in shift and capture; hold +21.5 ps at
SS and +0.4 ps at FF; IR 0.403%; 20.0 mW. The lock was compared this
time, since the clone could reach the locked limits.

Top, first attempt
==================

``make LEVEL=phv_top gds NUM_THREADS=12`` on 4aeb4a7 synthesized 21,561
cells (R31: 21,505). The tree stage's balance report read the four pair
reset registers very differently::

    pair0_reset: register 249.9 ps, 531.0 ps after 11 delay buffers (target 530.6)
    pair1_reset: register 105.1 ps, 539.3 ps after 17 delay buffers (target 530.6)
    pair2_reset: register 213.8 ps, 520.4 ps after 12 delay buffers (target 530.6)
    pair3_reset: register 605.1 ps, 605.1 ps after 0 delay buffers (target 530.6)

and its hold session in shift at FF stopped at its buffer limit::

    cts shift fast: hold WNS -119.7 ps, TNS -76683.9 ps before; 3670 buffers; WNS -92.9 ps, TNS -43931.1 ps after

The worst paths ran from ``action_data`` of tiles 6 and 7 into the
tiles' pins. The pair's port budgets in shift take the pair's only top
register, ``pair_release_q3``, as reference (``at_mean_arrival
shift_clk3``), and that register's clock arrived at 140.0 ps from the
multiplexer, 23.8 ps ahead of the tiles' clock pins (163.8 ps), where
pair 1's stood 94.8 ps behind them. With line 7's BIST bit as a new
input the placer had put the register at x = 941 um, 440 um east of
the multiplexers at x = 500 um (pair 1's at 441 um). Its clock branch
starts at the multiplexer, the balance timed the branch before repair
buffered its long wire, read it late and added no delay, and once
buffered the branch was early. The run was stopped in its routing
stage.

Fix
===

``flow/place_top.tcl`` places the four pair reset registers beside
their multiplexers, four rows above them, before the detailed
placement (commit 211ab44). The top was run again from placement::

    pair0_reset: register 79.1 ps, 538.8 ps after 18 delay buffers (target 530.6)
    pair1_reset: register 79.2 ps, 538.8 ps after 18 delay buffers (target 530.6)
    pair2_reset: register 78.8 ps, 538.4 ps after 18 delay buffers (target 530.6)
    pair3_reset: register 78.5 ps, 538.1 ps after 18 delay buffers (target 530.6)
    cts func fast: hold WNS 4.0 ps, TNS 0.0 ps before; 149 buffers; WNS 10.0 ps, TNS 0.0 ps after
    cts shift fast: hold WNS -2.2 ps, TNS -142.3 ps before; 1494 buffers; WNS 10.0 ps, TNS 0.0 ps after

Its routing stage ended at 0 violations after 10 passes of the
detailed router (01:10 to 02:04 UTC, with global route at +4.3 ps setup
at SS and +0.4 ps hold at FF, 0 overflow).

ECO clock session
=================

The ECO's clock session then stopped::

    [ERROR FLW-0165] The chain clktrunk_top has 2 heads.

The tree stage's slew repair had put ``load_slew12405`` between
``clktrunk_top_66`` and ``clktrunk_top_67``, so the second read as fed
from outside its chain. ``chain_head`` in ``flow/eco_clocks.tcl`` now
looks upstream through buffers named as repair names them (commit
dc5048f), and the ECO ran again from its start: the func and shift
hold sessions at FF added 897 and 1,004 buffers (R33: 2,561 in func),
and its detailed route ended at 0 violations after 9 passes (02:35 to
03:19 UTC). The clock session sized the SRAM clock buffers for leads of
70.7 to 80.6 ps at SS and 33.3 to 51.9 ps at FF on its extraction.

Result
======

The flow's final report (one extraction for both corners)::

    cells 49881; cell area 6005.6 um2; utilization 15.5%; SL cells 2.7%
    setup WNS slow +44.3 ps; hold WNS slow +18.8 ps; setup WNS fast +290.6 ps; hold WNS fast +4.6 ps
    setup TNS 0.0 ps; hold TNS 0.0 ps

R33 read -1.6 ps setup at SS with the ECO's setup margin of 10 ps; R34
ran with 20 ps (commit 81fc442), and the setup repair of the ECO's
clock session left +44.8 ps at SS on its extraction. GDS written
03:23 UTC.

Checks on the final databases
=============================

Run in the build folder of the run, from 03:22 UTC, beside each other:

- ``make bist-netlist reset-four-state SIM_THREADS=3`` on both levels'
  final netlists::

      clean   15048001     0    1    0 00000000      2    3600.0 ns   1 s  pass
      faulty  15048001     0    1    1 00400000      2    3600.0 ns   1 s  pass
              first read: busy 1 done 0; failing: line 5 quarter 2 (SRAM 22)
      bist netlist: PASS, clean march passes and SRAM 22 alone fails with the fault
      reset four-state: PASS

- ``make clock-trees-phv_top`` on the top's final parasitics and the
  tile's sign-off parasitics: 25 of 26 items pass at SS and 26 of 26 at
  FF. The SRAM lead misses at SS on u_line5::

      line      srams     clock ps   writers ps    lead ps
      u_line1       4 496.7..499.7 577.0..580.1 79.1..83.3
      u_line5       4 509.9..510.7 603.9..607.8 93.3..97.4
      u_line3       4 532.0..534.1 599.5..606.5 65.4..73.9
      u_line7       4 518.8..519.9 598.2..602.4 79.4..83.4
      u_line4       4 542.0..544.1 613.2..616.6 69.6..72.4
      u_line6       4 528.3..529.9 604.9..608.4 75.4..79.3
      u_line0       4 523.7..524.5 598.1..599.1 73.7..75.2
      u_line2       4 524.5..526.4 597.0..600.0 71.7..75.3
      FAIL  SRAM clocks 65.4 to 97.4 ps ahead of their write registers, within 60 +- 36 ps
      PASS  domain tree means 600.9 583.6 603.3 582.1 574.9 ps, spread 28.4 ps, at most 30.0 ps

  At FF the leads are 39.9 to 52.5 ps and the domain means lie within
  14.6 ps. The ECO's clock session had read u_line5 at 78.0 to 79.0 ps
  at SS; the routed top gives it 15 to 18 ps more, as in R33 (95.0 ps
  there), while the other lines move by -7 to +3 ps. That step, between the
  session's extraction and the final one, was not measured net by net.
  The domain means, 6.7 ps apart in R31, lie 28.4 ps apart at SS, 1.6 ps
  inside their limit.

- ``make layout-figures-phv_top``::

      PASS  utilization with taps 15.5% of the rows, from 0.0% to 100.0%
      PASS  SLVT 3.3% of cells (1345 of 41318), at most 32.0%
      PASS  own chains 1546 to 1547 flops, spread 0.1% of the longest, at most 10.0%
      PASS  hold buffers of the func mode 432.71 um2, 7.52% of cell area, under 8.0%
      PASS  hold buffers of the shift mode 32.19 um2, 0.56% of cell area, under 8.0%
      FAIL  hold buffers of all modes 462.43 um2, 8.03% of cell area, under 8.0%

- ``signoff run signoff/phv_top.toml --only slack -j 8`` on the final
  database and the tile's views (39 min, signoff 1.6d)::

      PASS  slack        84 of 84 items passed, 2334 s
      figures: period_ns=0.943 setup_slack_ns=0.044311 hold_slack_ns=0.003157
      SIGNOFF PARTIAL phv_top (not signed off): 1 passed

  Setup +44.3 ps at SS and +290.8 ps at FF in func and bist, +209.9 ps
  and +517.7 ps in shift and capture; hold +18.8 ps at SS in every mode,
  +4.3 ps at FF in func and bist and +3.2 ps in shift and capture, TNS
  0 everywhere.

Before and after
================

Top, func and bist at SS unless named::

    figure                          R33 (efc3cc7)    R34 (head)
    cells after synthesis           21,505 (R31)     21,561
    setup WNS, sign-off             -1.6 ps          +44.3 ps
    hold WNS at FF, sign-off        +4.5 ps          +3.2 ps
    tree stage, shift hold session  -                -2.2 ps, 1,494 buffers
    ECO func hold buffers           2,561            897
    cells, final                    50,886           49,881
    cell area, final                6,094.7 um2      6,005.6 um2
    SRAM leads at SS                55.4 to 95.0     65.4 to 97.4 ps (fail)
    SRAM leads at FF                37.9 to 52.1     39.9 to 52.5 ps
    domain means spread, SS / FF    21.6 / 16.7      28.4 / 14.6 ps

Whole sign-off and own checks (second session)
==============================================

In the same build folder, on the same machine, the next session ran
``signoff run signoff/phv_top.toml --record -j 12`` (04:57 to 08:18 UTC,
3 h 21 min; the four timing audits ran one after another for about
30 min each) beside the scan shift simulation and, once sign-off's
parasitics were written, ``make -k layout-checks CHECK_JOBS=4`` on both
levels. Sign-off's log, excerpt (every other check passed too)::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  macros       10 of 11 items passed
            fail overlap: 32 overlaps: u_line0.u_sram0.u_macro and u_stage0 at (31.104, 27.648), ...
    PASS  power        4 of 4 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       38 of 38 items passed
    PASS  sdc          39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    figures: ... power_mw=454.04 period_ns=0.943 setup_slack_ns=0.044311 hold_slack_ns=0.003157 ...
    SIGNOFF OPEN phv_top (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

The macro overlap is the ``tool:`` row, tried again here with the same
32 overlaps. Setup and hold are the slack check's of the first session;
IR in the workload 1.243% VDD and 1.321% VSS (limit 1.8%); power
454.0 mW at TT. ``doc/signoff_summary.rst`` and ``runs/signoff.csv``
were written from this run (``make signoff-summary RUN=R34``).

Own checks::

    scan-shift           PASS  tile 4 chains of 4,812 flops; chip 36 chains, 44,683 flops in their order
    flat-timing          PASS  8 of 8 runs: setup +44.0 ps SS func and bist, +209.9 ps shift and capture;
                               hold +4.3 ps FF func and bist, +6.0 ps FF shift and capture
    scan-enable-settle   PASS  tile 835.1 ps, top 3,701.8 ps (10 ns allowed)
    ir-shift             PASS  tile 0.053% VDD, 0.048% VSS; top 0.446% VDD, 0.467% VSS
    layout-figures tile  PASS  53.0% of rows, SLVT 1.1%, 4 chains of 1,203, hold buffers 2.99/3.25/6.16%
    clock-trees tile     PASS  225.4 to 262.3 ps (skew 36.9) at SS, 129.6 to 161.8 ps (skew 32.2) at FF
    layout-figures top   FAIL  hold buffers of all modes 8.03% (func 7.52%, shift 0.56% pass)
    clock-trees top      FAIL  at SS on sign-off's parasitics: SRAM leads 65.4 to 97.4 ps (u_line5 over 96);
                               FF passes (39.9 to 52.5 ps); domain spread 28.4 / 14.6 ps

The SRAM lead is taken up in R35. ``make handoff`` was not run on R34.


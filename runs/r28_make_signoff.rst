=====================================================================
R28 and R29 make signoff from a clean checkout; hold delay cells
=====================================================================

R28
===

Run: ``make signoff`` in a clean clone of commit d392d18, on a new
machine with an empty build folder (15 cores, 47 GB), started
14:10:09 UTC. The flow of that commit is R27's, so R28 is R27 built
again from the RTL: the tile as in R22, the top from synthesis to GDS
at 12 threads. Both levels' netlists and final figures came out the
same as before (tile: setup +41.9 ps at SS, hold +0.35 ps at FF in
sign-off, as R20 and R22; top: 53,579 cells, 6,205.8 um2, setup +0.9 ps
at SS and hold +8.0 ps at FF in the flow's final report, as R27).

Stage times
-----------

From ``build/signoff_times.txt`` and the logs' times::

    14:10:09  start
    14:48:15  phv_stage views and GDS done         38 min (8 threads)
              synth 0:14, floorplan and pdn 0:31, place 4:17, cts 1:05,
              route 14:00, eco 15:25, final 0:57, abstract 1:32, gds 0:06
    15:14:44  phv_stage sign-off done              26 min (3 jobs, beside the top)
    16:33:26  phv_top GDS done                     1 h 45 min (12 threads)
              synth 0:14, floorplan 0:13, pdn 2:31, place 3:33,
              cts 4:47, route 46:43, eco 43:33, final 2:15, gds 1:19
    16:53:50  own simulations done                 20 min (3 threads, beside the top's sign-off)
    18:22:53  phv_top sign-off done                1 h 49 min (12 jobs)
    18:45:25  own layout checks done               23 min (8 jobs)
    make signoff: real 275m16.8s (4 h 35 min), exit status 1 (own checks failed, below)

``make handoff`` afterwards in the same checkout: 6 min 29 s, with the
tile's views already built by ``make LEVEL=phv_stage handoff`` (3 min
41 s) while the top's sign-off ran, so about 10 min for both levels.

The top's routing stage converged in 41 optimization iterations of the
detailed router (38 min) with 0 violations, its ECO in 25 (35 min),
with 0 left. R29's ECO ran beside R28's ECO and sign-off (8 threads,
then a sign-off run at 4 jobs), so R28's top ECO and sign-off times
include that load.

Sign-off
--------

The tile (``signoff run signoff/phv_stage.toml --record -j 3``)::

    figures: synth_cells=24296 die_area_um2=10044 cell_area_um2=4171.6 power_mw=19.956
             setup_slack_ns=0.041879 hold_slack_ns=0.000352
    SIGNOFF PASS phv_stage: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The top (``signoff run signoff/phv_top.toml --record -j 12``)::

    PASS  lvs          7 of 7 items passed, 723 s
    PASS  drc          3 of 3 items passed, 1239 s
    OPEN  macros       10 of 11 items passed, 1788 s   (the tool: row)
    PASS  electrical   25 of 25 items passed, 2045 s
    PASS  slack        84 of 84 items passed, 2046 s
    PASS  clocks       38 of 38 items passed, 6127 s
    PASS  ir           2 of 2 items passed, 6377 s
    PASS  routing      6 of 6 items passed, 6561 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=21505 die_area_um2=1.2548e+05 cell_area_um2=5956.1 power_mw=455.65
             setup_slack_ns=0.000908 hold_slack_ns=0.004856
    SIGNOFF OPEN phv_top (not signed off): 27 passed; open: macros; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` reads not applicable in a clone outside the project's folder,
where no locked limits lie beside it. Per mode (``doc/signoff_summary.rst``,
written from this run): setup +0.9 ps at SS in func and bist, +343.8 ps
in shift and capture; hold +8.0 ps at FF in func and bist and +4.9 ps
in shift and capture, TNS 0 everywhere; IR in the workload 1.248% VDD
and 1.335% VSS.

Own checks
----------

``make -k scan-shift reset-four-state bist-netlist SIM_THREADS=3``
beside the top's sign-off: all pass (scan shift through the tile's 4
chains, 4,812 flops, and the top's 36 chains, 44,678 flops, in their
described order; four-state reset; BIST on the final netlists, clean
march passing and SRAM 22 alone failing with the fault).

``make -k layout-checks CHECK_JOBS=8``::

    phv_stage: layout-figures 9 of 9, clock-trees 21 of 21 at SS and FF,
               scan-enable-settle 835.1 ps, ir-shift 0.053% VDD 0.048% VSS: pass
    phv_top layout-figures:
      PASS  utilization with taps 16.0% of the rows
      PASS  SLVT 2.9% of cells (1298 of 45016), at most 32.0%
      PASS  own chains 1545 to 1546 flops, spread 0.1% of the longest, at most 10.0%
      FAIL  hold buffers of the func mode 656.46 um2, 11.02% of cell area, under 8.0%
      PASS  hold buffers of the shift mode 25.81 um2, 0.43% of cell area, under 8.0%
      FAIL  hold buffers of all modes 681.03 um2, 11.43% of cell area, under 8.0%
    phv_top clock-trees, SS / FF:
      PASS  domain tree means 616.5 617.3 633.7 616.6 631.6 ps, spread 17.2 ps, at most 30.0 ps
      FAIL  SRAM clocks 50.6 to 102.4 ps ahead of their write registers, within 60 +- 36 ps
      PASS  domain tree means 381.1 386.8 398.0 383.1 394.2 ps, spread 16.8 ps, at most 30.0 ps
      FAIL  SRAM clocks 20.6 to 49.1 ps ahead of their write registers, within 60 +- 36 ps
    flat-timing (both levels' netlists and sign-off's SPEF, the top's resolved constraints):
      mode     corner  setup WNS    setup TNS  paths   hold WNS     hold TNS  paths
      func     slow         -5.8        -36.4     12       24.4          0.0      0  FAIL
      func     fast        287.0          0.0      0        8.0          0.0      0  PASS
      bist     slow         -5.8        -36.4     12       24.4          0.0      0  FAIL
      bist     fast        287.0          0.0      0        8.0          0.0      0  PASS
      shift    slow        343.8          0.0      0       24.4          0.0      0  PASS
      shift    fast        578.8          0.0      0        7.6          0.0      0  PASS
      capture  slow        343.8          0.0      0       24.4          0.0      0  PASS
      capture  fast        578.8          0.0      0        7.6          0.0      0  PASS
    PASS  scan_enable settling of phv_top at slow: 3456.7 ps against 10000 ps
    PASS  static IR drop in shift at most 1.8 % per rail (0.446% VDD, 0.467% VSS)

Flat timing's hold now passes in shift at FF (+7.6 ps; R24: -6.5 ps
over 715 port paths), which the views of R25 were written for. Its
setup misses at SS are the top's ``pair_release_q0`` through
``rst_buffer_u_stage0`` (BUFx6f, 80 ps) into tile 0's synchronous reset
logic: flat, the tile's first buffer behind ``rst_n`` takes 57 ps
behind the slow reset edge, where the view's setup value was taken at
an ideal edge on the data pins; the top's sign-off reads +0.9 ps there.
The SRAM leads are the third attempt's figures on this clock design
(record R23). The hold-buffer share is the cause of R29.

R29
===

Run: R28's routed top (``route.odb``, copied into a second clone of
the same commit with this change) through the ECO with
``ECO_HOLD_DELAY_CELLS=1``: ``make LEVEL=phv_top gds NUM_THREADS=8
ECO_HOLD_DELAY_CELLS=1``, 51 min beside R28's ECO and sign-off.

Cause. R28's ECO repaired hold in func at FF on 2,410 endpoints (-33.8
ps worst, TNS -43.2 ns) with 6,900 BUFx2, about three a path. Most of
them lie on the top's input ports into the tiles' pins (R26: 7,642 of
9,429 hold buffers on paths to tile pins): those ports hold 0 ps of
minimum delay at the mean arrival of ``core_clk``, and the tile's view
asks about 100 ps of hold at FF behind its pins (``action_data[251]``:
99.6 ps, record R25). The own ``layout-figures`` read R27's (and so R28's) hold
buffers at 11.0% of cell area in func. The platform bars every ``*xp*``
cell, and with it the kit's delay cells: HB4xp67 gives about 35 ps at
FF for 0.102 um2, BUFx2 12 ps for 0.073 um2.

Fix (this commit, off by default). ``ECO_HOLD_DELAY_CELLS = 1`` runs the
ECO's hold sessions after its first with a dont-use list that bars
every buffer and every ``*xp*`` cell but HB4xp67 (LVT and RVT), so that
OpenROAD's hold repair takes the delay cell. On the tile's tree-stage
database, with its 3,291 hold buffers taken out first, the same repair
took 2,248 HB4xp67 (229.4 um2) where BUFx2 took 2,924 (213.2 um2),
each stopping at the tile's buffer limit with -8.8 and -6.6 ps left:
the tile's hold misses are a few ps each, about one cell a path either
way, so the change is for the top alone.

The flow's lines::

    eco_repair func fast: hold WNS -33.8 ps, TNS -43223.7 ps before; 2411 buffers; WNS 8.0 ps, TNS 0.0 ps after
    eco_repair shift fast: hold WNS 6.1 ps, TNS 0.0 ps before; 1 buffers; WNS 8.1 ps, TNS 0.0 ps after
    [INFO FLW-0081] ECO detailed route left 0 violations.   (6 optimization iterations, 39 min; R28: 25, 35 min)

    final (R28 / R29): cells 53,579 / 48,930; cell area 6,205.8 / 5,937.3 um2;
    setup WNS slow +0.9 / +10.3 ps; hold WNS fast +8.0 / +8.1 ps; TNS 0 / 0

The own ``layout-figures`` on R29's final database::

    hold buffers (names matching ^hold\d+$): 4693, masters BUFx2_ASAP7_75t_R 2281 HB4xp67_ASAP7_75t_R 2412
    class          func     area um2        %    shift     area um2        %
    sram              1         0.07     0.00        1         0.07     0.00
    channel        3024       288.07     5.06        0         0.00     0.00
    scan              0         0.00     0.00      285        21.86     0.38
    other          1383       102.45     1.80       16         1.20     0.02
    PASS  hold buffers of the func mode 390.60 um2, 6.87% of cell area, under 8.0%
    PASS  hold buffers of the shift mode 23.12 um2, 0.41% of cell area, under 8.0%
    PASS  hold buffers of all modes 412.45 um2, 7.25% of cell area, under 8.0%

Sign-off on R29 (``signoff run signoff/phv_top.toml --only`` every
check but bench, coverage, rtl and mutants, whose RTL is R28's, ``-j
4``)::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   21 of 25 items passed
          fail slew/func/SS: 1 pins over; worst _30539_/A 0.3204 ns (at most 0.32)
          (the same pin in bist, shift and capture)
    PASS  slack        84 of 84 items passed
    PASS  clocks       38 of 38 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    OPEN  macros       10 of 11 items passed   (the tool: row, as in R28)
    FAIL  levels       fail phv_stage: no run of its own has judged this GDS
    ERROR goals        this run measured no figure bench_vectors_per_cycle
    figures: cell_area_um2=5687.6 power_mw=294.19 setup_slack_ns=0.010295 hold_slack_ns=0.007269
    SIGNOFF FAIL phv_top (not signed off): 20 passed; failed: electrical, levels, goals; open: macros

``levels`` and ``goals`` fail because the run was partial: the second
clone held no sign-off run of the tile, and the bench was left out.
Setup is met by 10.3 ps at SS (R28: 0.9) and hold by 7.3 ps at FF (R28:
4.9); design, size, structure, equiv, placement, gatesim, grid, power,
crossings, parasitics, corners, exceptions, constrained and sdc pass as
well. Sign-off's power reads 294.2 mW against R28's 455.7 mW at its
workload; the cause was not analysed.

The slew miss is on net ``_02970_``: ``u_ingress.data_q[24]``'s QN
(SDFHx1) drives the scan input of ``u_ingress.data_q[7]`` beside it and
``_30539_`` (INVx1) 77 um away. The three cells stand at the same places
in R28, whose sign-off passed slew; the net's route changed with the
reroute of every wire after the ECO, and the ECO's slew repair (20%
margin) reads the first session's extraction, from before that reroute.
The own simulations on R29's final netlists passed (scan shift through
all 36 chains, 44,678 flops in their described order; four-state
reset; BIST netlist, SRAM 22 alone failing with the fault). R29 is
therefore not the release: the change stays off by default until a run
with it passes sign-off, and the hold-buffer share stays a listed miss
of R28.

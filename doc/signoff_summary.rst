.. Written by scripts/signoff_summary.py from the sign-off reports in build/signoff/LEVEL
   and the own checks in build/checks/layout. It is regenerated, not edited, with
   make signoff-summary RUN="phv_stage=R34 phv_top=R37"

=====================================
Quarry-PHV Sign-off Summary
=====================================

This summary gives the timing, hold buffers, static IR drop and power of the tile (``phv_stage``) and the top (``phv_top``) from their final databases. It is written by ``scripts/signoff_summary.py`` from the sign-off reports (``report.json`` and the timing tables of every mode and corner) and the project's own layout and IR checks. Every figure names the run that produced it.

1 Verdicts
==========

The sign-off verdict of each level is given below.

============= === ================ ================
Level         Run Sign-off verdict Sign-off version
============= === ================ ================
``phv_stage`` R34 PASS             1.6d
``phv_top``   R37 OPEN             1.6d
============= === ================ ================

The reports qualify their figures as follows. Figures that rest on these views are estimates.

- phv_top: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
- phv_top: timed by the project's Liberty views as given, not flat: phv_stage
- phv_top: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

2 Timing
========

Setup figures cover every register data and recovery pin and every output port, and hold figures every register data pin and output port, on sign-off's extracted parasitics with 5% OCV. TNS is the sum of the negative slacks, and Misses counts the endpoints with negative slack.

2.1 ``phv_stage``
-----------------

The timing of ``phv_stage`` in each mode is given below (run R34).

======= ====== ============== ============== ============ ============= ============= =========== ===
Mode    Corner Setup WNS (ps) Setup TNS (ps) Setup misses Hold WNS (ps) Hold TNS (ps) Hold misses Run
======= ====== ============== ============== ============ ============= ============= =========== ===
func    SS     +41.9          0              0 of 10,120  +21.5         0             0 of 10,120 R34
func    FF     +261.2         0              0 of 10,120  +0.4          0             0 of 10,120 R34
bist    SS     +41.9          0              0 of 10,120  +21.5         0             0 of 10,120 R34
bist    FF     +261.2         0              0 of 10,120  +0.4          0             0 of 10,120 R34
shift   SS     +932.3         0              0 of 10,120  +21.5         0             0 of 10,120 R34
shift   FF     +1,061.4       0              0 of 10,120  +0.4          0             0 of 10,120 R34
capture SS     +932.3         0              0 of 10,120  +21.5         0             0 of 10,120 R34
capture FF     +1,061.4       0              0 of 10,120  +0.4          0             0 of 10,120 R34
======= ====== ============== ============== ============ ============= ============= =========== ===

2.2 ``phv_top``
---------------

The timing of ``phv_top`` in each mode is given below (run R37).

======= ====== ============== ============== ============ ============= ============= =========== ===
Mode    Corner Setup WNS (ps) Setup TNS (ps) Setup misses Hold WNS (ps) Hold TNS (ps) Hold misses Run
======= ====== ============== ============== ============ ============= ============= =========== ===
func    SS     +20.3          0              0 of 23,361  +20.9         0             0 of 23,287 R37
func    FF     +257.4         0              0 of 23,361  +3.0          0             0 of 23,287 R37
bist    SS     +20.3          0              0 of 23,361  +20.9         0             0 of 23,287 R37
bist    FF     +257.4         0              0 of 23,361  +3.0          0             0 of 23,287 R37
shift   SS     +332.2         0              0 of 23,374  +20.9         0             0 of 23,279 R37
shift   FF     +578.7         0              0 of 23,374  +3.0          0             0 of 23,279 R37
capture SS     +332.2         0              0 of 23,374  +20.9         0             0 of 23,279 R37
capture FF     +578.7         0              0 of 23,374  +3.0          0             0 of 23,279 R37
======= ====== ============== ============== ============ ============= ============= =========== ===

3 Hold Buffers
==============

Hold buffers are counted by the layout check, which assigns each buffer to the functional mode or to shift by the pins it reaches. The functional count holds the paths that ``func``, ``bist`` and ``capture`` time, and the shift count those of ``shift``. SRAM inputs count in both. The counts and their shares of each level's cell area are given below.

============= =================== ======= ========== ========= ========= ===== ===
Level         Modes               Buffers Area (um2) Share (%) Limit (%) Check Run
============= =================== ======= ========== ========= ========= ===== ===
``phv_stage`` func, bist, capture 1709    124.59     2.99      8.0       PASS  R34
``phv_stage`` shift               1860    135.59     3.25      8.0       PASS  R34
``phv_top``   func, bist, capture 4659    412.02     7.18      8.0       PASS  R37
``phv_top``   shift               406     31.64      0.55      8.0       PASS  R37
============= =================== ======= ========== ========= ========= ===== ===

The total of hold buffers is 3,525 in ``phv_stage`` and 5,033 in ``phv_top``.

4 Static IR Drop
================

The static drop of each rail is given below for the workload (sign-off's power run at its corner) and for scan shift (the own check, with clock gates open and every scan flop toggling half the time). The tile's drop is measured from its own supply pins and the top's from the bumps, against each level's share of the 3% limit.

============= ======== ==== ========= ======== ========= ===
Level         Activity Rail Drop (mV) Drop (%) Limit (%) Run
============= ======== ==== ========= ======== ========= ===
``phv_stage`` workload VDD  2.82      0.403    0.6       R34
``phv_stage`` workload VSS  2.71      0.388    0.6       R34
``phv_stage`` shift    VDD  0.37      0.053    0.6       R34
``phv_stage`` shift    VSS  0.34      0.048    0.6       R34
``phv_top``   workload VDD  8.70      1.243    1.8       R37
``phv_top``   workload VSS  9.24      1.321    1.8       R37
``phv_top``   shift    VDD  3.12      0.446    1.8       R37
``phv_top``   shift    VSS  3.26      0.466    1.8       R37
============= ======== ==== ========= ======== ========= ===

The worst workload drop lies at the instances below.

============= ==== ============================
Level         Rail Instance
============= ==== ============================
``phv_stage`` VDD  ``input10328``
``phv_stage`` VSS  ``clkbuf_leaf_366_clk_regs``
``phv_top``   VDD  ``u_line6.u_sram2.u_macro``
``phv_top``   VSS  ``u_line7.u_sram2.u_macro``
============= ==== ============================

5 Power
=======

The power behind the IR figures is given below. The workload figure is sign-off's, from the testbench's sustained workload, and the shift figure is the own check's.

============= =================================== ====== ========== ===
Level         Activity                            Corner Power (mW) Run
============= =================================== ====== ========== ===
``phv_stage`` workload (test=workload, mode func) TT     19.96      R34
``phv_stage`` scan shift                          TT     3.49       R34
``phv_top``   workload (test=workload, mode func) TT     453.94     R37
``phv_top``   scan shift                          TT     93.22      R37
============= =================================== ====== ========== ===

=====================================================================
R25 and R26 Top rebuilt on tile views with the tile's own variation
=====================================================================

Runs: the tile's views written again from R22's tile (``make
LEVEL=phv_stage abstract``; the tile's GDS, netlist and sign-off are
R22's, unchanged), then the top from its floorplan to GDS on them
(``make LEVEL=phv_top gds NUM_THREADS=12``, R25), and the top's ECO run
again from R25's routed database with a higher limit on hold buffers
(R26). Sign-off on each as listed below.

Cause
=====

R24's own flat timing (both levels' netlists with sign-off's SPEF,
against the top's constraints) read hold -6.5 ps at FF in shift and
capture on 715 port paths into the tiles' port registers, where the
top's sign-off, which times each tile by its Liberty view, passed. On
the worst path (``action_data[1019]`` into
``u_stage3/action_data_q[251]``) the tile alone, at the fast corner,
shows where the view and the flat netlist part:

- The view writer (OpenSTA's ``write_timing_model``) leaves
  ``set_timing_derate`` out. A view of the fast corner written with the
  tile's derates (0.95 and 1.05), with none, and with 0.90 and 1.10
  holds the same value at every pin (``action_data[251]`` fall hold
  85.68 ps each time). The flat netlist derates the tile's clock tree
  late and its data path early, as it does every other register: the
  view lacked about 0.05 of the tile's 150 ps of clock tree and 60 ps
  of data path, some 10 ps of hold.
- The views were written at an ideal edge on ``clk``. R24's routed top,
  on sign-off's parasitics, drives the tiles' clock pins with 18.1 to
  20.1 ps of slew at FF and 24.0 to 28.2 ps at SS, which slows the
  tile's first clock buffer by about 3 ps at FF.

Fix (commit ae239c0)
====================

``flow/abstract.tcl``, in each corner's own session:

- ``clk`` is given the transition of ``ABSTRACT_CLOCK_TRANSITION``
  (22 ps at FF, 25 at TT, 30 at SS, a small margin above R24's figures).
  Data pins stay at an ideal edge, the shortest delay inside the tile,
  which is the side that hold at the top reads.
- After the view is written, every setup and hold value moves by what
  the derates take from its pin's worst slack: the pin's slack is read
  with the derates and without, with every data pin at a fixed arrival
  (the budgets' input delays hang on the tile's own clock pins, whose
  arrival the derates move too) and paths to output ports left out.
  The view's checks moved by 1.0 to 22.7 ps at FF (median 9.3), 1.3 to
  27.4 ps at TT (11.7) and 1.8 to 38.5 ps at SS (16.1), on 3,384 values
  each. ``action_data[251]``'s fall hold at FF went from 85.68 to
  99.57 ps, against about 101 ps that the flat netlist needs there.
- The fold stops on a view whose checked pin has no slack, a check
  type it does not know, a move outside -0.5 to 60 ps, or a count of
  moved values other than the view's. It was seen to stop once, on a
  copy of the fast view with one pin renamed (``[ERROR FLW-0176] ...
  no slack found for the checked pin action_data_x[251]``).

R24's routed top timed on the new views at FF with sign-off's SPEF (a
session of its own per mode): hold -3.35 ps in func over 125 endpoints
(flat: +2.6 ps) and -9.57 ps in shift over 1,176 endpoints (flat: -6.5
ps over 715). The views now read a few ps more than the flat netlist,
from the margin on the clock pin's slew and the ideal edges at the data
pins.

A second fault came up on the first start of R25: the make stopped
after the floorplan, since the top's floorplan came out the same byte
for byte and no later stage hashed the tile's views. Every OpenROAD
stage now hashes the macros' views among its inputs (commit 33d9376).

R25
===

``make LEVEL=phv_top gds NUM_THREADS=12`` from the floorplan, 2 h 08 min
(04:23 to 06:31): power grid 3 min, placement 4 min, clock trees and
their hold rounds 7 min, routing 57 min (global 3.8 min, detailed
46.6 min, of which 20 min went to two stubborn-tile iterations on one
violation), ECO 54 min (its detailed route 46.7 min: one violation left
from the 11th iteration to the 64th), final and GDS 3 min.

Hold rounds at FF: the tree stage 455 buffers in func and 621 in
shift; routing 269; the ECO's first session 66; the ECO's mode rounds
3,725 in func, stopped at the tree stage's limit of 8% of the
instances (``RSZ-0060``) with -14.3 ps and -10.5 ns left (-34.0 ps and
-44.2 ns before), then 2,944 in shift; 304 more under the flow's
constraints. The clock session put the pair trunks 5 to 24 ps behind
its target of 601.8 ps at SS (pairs 606.8 to 625.8 ps, the top's units
590.3 to 617.8 ps), since one delay buffer more than the target asked
went onto pairs 1 and 3.

Final: 53,492 cells, 6,199.4 um2 (R24: 5,998.9), 16.0% of the rows.
The flow's report (both corners in one session) reads setup +3.7 ps at
SS and hold -11.6 ps at FF on 10 endpoints of the egress copy from
band 1 into band 2. The ECO's router left one M3 spacing violation
between ``u_stage1`` and net ``line_data_1[31]`` at (216.25, 27.64).

Sign-off's slack and electrical checks on R25 (``signoff run
signoff/phv_top.toml --only slack,electrical -j 3 --out
build/signoff_r25``, 25 min)::

    PASS  electrical   25 of 25 items passed, 1495 s
    FAIL  slack        76 of 84 items passed, 1496 s
          fail hold/func/FF: -0.01164 ns (at least 0), u_egress.copy_data_q[660]$_DFF_P_/QN to
               u_egress.copy_data_q[916]$_DFF_P_/D; 37 of 21414 endpoints miss, by 0.1776 ns in all
          (the same path at TT by -2.5 ps, and in bist, shift and capture alike)
    figures: period_ns=0.943 setup_slack_ns=0.0037 hold_slack_ns=-0.01164

Every port path into the tiles met hold on the new views; the misses
are the egress copy alone. On the worst path the launch register of
band 1 takes its clock at 328.3 ps and the capture register of band 2
at 406.2 ps (FF, early and late derates), through three delay buffers
that the clock session had put ahead of band 2's tap. The session had
first removed the tree stage's delay buffer ``clkdelay_130`` inside
band 2's chain, and band 2 then read 99.7 ps earlier (620.8 to 521.1 ps
at SS), about four times what one BUFx4 delays: removing the buffer
joined its driver to the far net, whose extracted values began at the
buffer's place, so the wire between the two counted as nothing. The
three buffers added on that reading made band 2 late once routed.

R26
===

The ECO run again from R25's routed database with hold buffers allowed
up to 16% of the instances in the ECO's sessions (``ECO_HOLD_BUFFER_PERCENT``,
commit 65018f9), 38 min at 12 threads. The hold round in func at FF
went from -34.0 ps to +8.0 ps with 6,990 buffers; shift +3.6 ps before,
161 buffers. The router left 0 violations after 32 iterations (26 min).
The flow's report: setup +7.3 ps at SS, hold -11.9 ps at FF on the
same egress copy paths, since the clock session was R25's; the limit
changed where the buffers went, not the cause. The own
``layout-figures`` on R26's final database: hold buffers 11.11% of cell
area in func (9,429 BUFx2 in all, 7,642 of them on paths to tile pins)
and 0.44% in shift.

R27
===

The clock session gives the latest group's own delay buffers the trunk
buffer's size in place instead of removing them, so every net keeps its
extracted wire (commit d392d18). ECO from R25's routed database, 40 min
at 12 threads: ``u_egress_2: 620.8 ps, 19.0 ps after the next;
clkdelay_130 to BUFx12f_ASAP7_75t_L, now 587.9 ps`` (33 ps, where the
removal had read 99.7); band 2 then took one delay buffer instead of
three (608.3 ps at SS and 388.4 ps at FF in the session). Hold in func
at FF -33.8 ps before, 6,900 buffers, +8.0 ps after; shift 161 buffers;
0 router violations after 29 iterations (29 min). Final: 53,579 cells,
6,205.8 um2, 16.0% of the rows; the flow's report reads setup +0.9 ps
at SS and hold +8.0 ps at FF, TNS 0.

Sign-off's slack, electrical, DRC and LVS checks on R27's final
database (``signoff run signoff/phv_top.toml --only
slack,electrical,drc,lvs -j 12``)::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    figures: setup_slack_ns=0.000908 hold_slack_ns=0.004856
    SIGNOFF PARTIAL

Setup is met by 0.9 ps at SS and hold by 4.9 ps at FF in every mode.
The own ``layout-figures`` on R27's final database: hold buffers 11.02%
of cell area in func and 0.43% in shift (11.43% over the modes), both
the func share and the sum above the specification's 8%; SLVT 2.9% of
cell area; chains of 1,545 and 1,546 flops; 16.0% of the rows used.
The other own layout checks and the full sign-off were not run on R27;
R28 is the same commit run from a clean checkout by ``make signoff``.

Stage times and make signoff
============================

By R25's stage times at 12 threads the top takes 2 h 08 min from
floorplan to GDS, of which about 50 min went to the router's last
violation in the routing stage and the ECO. With the tile's 68 min at 8
threads (R22), the top's sign-off of 90 min and the layout checks after
it, ``make signoff`` would take about 6 h; the own simulations now run
beside the top's sign-off (commit 33d9376).

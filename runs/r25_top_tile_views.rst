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

R26
===

R26_PLACEHOLDER

Stage times and make signoff
============================

By R25's stage times at 12 threads the top takes 2 h 08 min from
floorplan to GDS, of which about 50 min went to the router's last
violation in the routing stage and the ECO. With the tile's 68 min at 8
threads (R22), the top's sign-off of 90 min and the layout checks after
it, ``make signoff`` would take about 6 h; the own simulations now run
beside the top's sign-off (commit 33d9376).

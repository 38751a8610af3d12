=====================================================================
R33 Top with mirrored SRAMs, from floorplan to its final database
=====================================================================

Cause
=====

The SRAM clock lead missed its window at SS on u_line1 in R31 (108.7 to
112.8 ps against 60 +- 36 ps) although the ECO's clock session had read
86.5 to 93.1 ps. The lead is 45 to 65 ps longer at SS than at FF, so the
window leaves each SRAM only a few picoseconds either way of its best
buffer size. The hold path into ``u_line1.u_sram1`` on R32's database
after the ECO's clock session, on the session's extraction, shows why
(``report_checks -format full_clock_expanded``, wire delay as the
arrival step at an input pin)::

    segment                                            SS (ps)  FF (ps)
    clktop1_13/Y to clkdelay_359/A, 122 um, 1.5 kOhm   42.4     40.1
    clksram_u_line1_347/Y to wclk, 695 Ohm, 50 fF      34.6     35.0
    clksram_u_line1_347 (BUFx4) cell delay             82.3     30.2

Both wires take the same time at SS and at FF, where the write
registers' tree, made of cells, is 1.6 times faster at FF. Each SRAM's
two clock pins (25 fF each) sat 25.6 um up its west edge, and its clock
buffer stands in the strip below the SRAM, since the notch has no rows.

Change
======

- The top places each SRAM mirrored about the x axis
  (``FLOORPLAN_SRAM_ORIENTATION = MX``). Its clock, enable, mask and
  address pins then lie low on the west edge, 2.4 um above the strip,
  and its read data pins near the notch's north edge, where the
  ``vector_*`` pins are. ``flow/floorplan_top.tcl`` raises each SRAM by
  8 nm to the next M4 track (FLW-0205 stops on a pin off the tracks,
  FLW-0206 on an SRAM out of its notch). ``scripts/check_floorplan.tcl``
  now expects MX.
- The top's routing stage stops after 20 passes of the detailed router
  (``ROUTE_ITERATIONS``), and the ECO keeps 64
  (``ECO_ROUTE_ITERATIONS``, a new Makefile setting).
- ``scripts/sram_lead_trace.tcl`` can extract the database as the ECO
  does (``TRACE_SPEF=extract``) and writes the named SRAMs' clock paths.

Run
===

R32's build folder (tile complete, top synthesis) copied into a clone of
the change, then ``make LEVEL=phv_top final NUM_THREADS=12``, from 08:40
UTC on the 15-core 2.0 GHz machine of R32. The top's floorplan, grid,
placement, tree, route, ECO and final stages ran again; the tile was
reused by its manifests. For its first 20 min the continuation of R32's
ECO (stopped at 09:01 unfinished) and later the continuous-integration
run shared the machine.

Stage times::

    stage                   R33        R32
    place and repair        about 12 min   8:46
    cts                     about 11 min   13:57
    route                   1:22:00    1:54:53   (detailed route 1:04:29 for 20 passes, 1:34:43 for 60)
    eco                     1:13:00    (ECO detailed route 58:37, 17 passes, 0 violations)
    final                   about 8 min

The routing stage left one M3 spacing violation after 20 passes (from
19,488 after the first), which the ECO's route of every wire cleared.

SRAM leads
==========

Each line's SRAM leads at SS and FF, in ps, as each stage read them::

    stage, parasitics                               R32 (R31 for routed)          R33
    route stage, global route                       37.6 to 88.0 / -10.4 to 35.6  79.7 to 90.3 / 44.0 to 53.8
    ECO clock session, first extraction             50.9 to 93.1 / 29.5 to 49.1   60.8 to 82.7 / 36.8 to 48.3
    routed, own clock-trees check                   46.0 to 112.8 / 29.4 to 58.6  55.4 to 95.0 / 37.9 to 52.1

The own clock-trees check passes at both corners on R33's routed top,
on the flow's final extraction and again on sign-off's parasitics of
the same database (``parasitics/SS.spef`` and ``FF.spef`` of the
sign-off run below, given as ``TOP_SPEF``), with the same figures to
0.1 ps::

    PASS  domain tree means 592.8 605.0 607.8 593.7 586.2 ps, spread 21.6 ps, at most 30.0 ps
    PASS  SRAM clocks 55.4 to 95.0 ps ahead of their write registers, within 60 +- 36 ps
    PASS  domain tree means 366.8 378.1 383.5 371.0 368.1 ps, spread 16.7 ps, at most 30.0 ps
    PASS  SRAM clocks 37.9 to 52.1 ps ahead of their write registers, within 60 +- 36 ps
    26 passed, 0 failed (each corner)

The SS lead of 95.0 ps (``u_line5.u_sram1``) is 1.0 ps inside the
window. Between the ECO's clock session and the routed top the leads
still grow (trace on ``eco_repair.odb`` with ``eco_before.spef`` against
``final.odb`` extracted as the ECO does): u_line5 by 15 to 16 ps,
u_line1 by 6 to 7 ps, the other lines by 1 to 5 ps. Since sign-off's
extraction and the flow's agree, the growth comes from the route of
every wire after the session. The session times the clock nets it
changes with their old parasitics or none, which is the likely cause;
it was not measured net by net.

Timing and size
===============

The flow's final report (``reports/final.txt``, one extraction for both
corners)::

    cells 50886; cell area 6094.7 um2; utilization 15.7%; SL cells 2.6%
    setup WNS slow -1.6 ps; hold WNS slow +20.6 ps; setup WNS fast +269.9 ps; hold WNS fast +7.8 ps
    setup TNS -3.1 ps

Two setup endpoints miss by 1.6 and 1.5 ps at SS, ``u_ingress.data_q[2]``
to ``u_scheduler.window_count_q[6]`` and ``u_ingress.data_q[9]`` to
``u_scheduler.type_q[15]``; the same paths missed by 10.6 ps at global
route, where R32 had +21.0 ps. R31's final report read +18.4 ps. The
ECO's func hold session added 2,561 hold buffers (R32: 2,400), from a
TNS of -18.5 ns (R32: -38.2 ns).

Sign-off's slack check
======================

``signoff run signoff/phv_top.toml --only slack -j 10`` on this final
database and R32's tile views (35 min, signoff 1.6d)::

    FAIL  slack        82 of 84 items passed, 2107 s
            fail setup/func/SS: -0.001591 ns (at least 0), u_ingress.data_q[2]$_DFF_P_/QN to u_scheduler.window_count_q[6]$_SDFFE_PN0P_/D; 2 of 21418 endpoints miss, by 0.00305 ns in all
            fail setup/bist/SS: the same
    SIGNOFF FAIL phv_top (not signed off): 0 passed; failed: slack

Setup +266.8 ps at FF in func and bist, +349.1 ps at SS and +584.6 ps
at FF in shift and capture; hold +20.6 ps at SS in every mode, +7.8 ps
at FF in func and bist and +4.5 ps in shift and capture. Sign-off reads
the flow's final report to 0.1 ps.

Not run
=======

The top's GDS and the other checks of its sign-off, the own
simulations and the other own layout checks (hold-buffer share, flat
timing, IR in shift). The setup miss needs an ECO round on the routed
database, which was not run within the session.

Macro overlap, tried again
==========================

``signoff run signoff/phv_top.toml --only macros -D database=place -j 1``
on R32's top placement (signoff 1.6d, 188 s) reports the same 32
overlaps of each SRAM with its tile's bounding box; the ``tool:`` row
stays.

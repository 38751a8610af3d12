=====================================================================
R30 and R31 delay cells, slew margin and data-pin transitions
=====================================================================

R30
===

Run: R28's routed top through the ECO of commit 6708c07 (hold delay
cells on by default, ECO slew margin 30%): the second clone of R29,
checked out at that commit, ``make LEVEL=phv_top gds NUM_THREADS=6``
(only the ECO, final and GDS stages ran again: their manifests
changed), about 70 min beside R31.

Cause of R29's slew miss. Read on R28's databases with the flow's own
timing (``report_net``, ``report_slews``): net ``_02970_``
(``u_ingress.data_q[24]`` QN, SDFHx1, to ``_30539_`` INVx1 77 um away
and the scan input of ``u_ingress.data_q[7]``) had 17.2 fF of wire
and 247.1 ps at its far pin at SS on the route stage's extraction,
which the ECO's slew repair reads; after the ECO's reroute of every
wire it had 22.4 fF and 319.9 ps (R28, sign-off 0.3199 ns against
0.32), and 320.4 ps in R29. The net's pins did not change in either
run. With a 20% margin the repair acts above 256 ps, so the net was
never buffered; with 30% it acts above 224 ps.

The flow's lines::

    eco.tcl first repair_design: 100 buffers in 67 nets (margin 30%)
    eco_repair func fast: hold WNS -33.8 ps, TNS -43223.7 ps before; 2411 buffers; WNS 8.0 ps, TNS 0.0 ps after
    eco_repair shift fast: hold WNS 6.1 ps, TNS 0.0 ps before; 1 buffers; WNS 8.1 ps, TNS 0.0 ps after
    [INFO FLW-0081] ECO detailed route left 0 violations.   (32 iterations)
    final: cells 49,007; cell area 5,943.0 um2; setup WNS slow +20.0 ps; hold WNS fast +8.1 ps; TNS 0

Sign-off on R30 (``signoff run signoff/phv_top.toml -j 5``, every
check, niced beside R31)::

    PASS  electrical   25 of 25 items passed      (R29: slew failed at _30539_/A)
    PASS  slack        84 of 84 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  macros       10 of 11 items passed      (the tool: row)
    FAIL  levels       fail phv_stage: no run of its own has judged this GDS
    FAIL  record       cell_area_um2 5693.3, power_mw 294.2, setup_slack_ns 0.020005
                       against R28's recorded 5956.1, 455.65, 0.000908
    figures: cell_area_um2=5693.3 power_mw=294.2 setup_slack_ns=0.020005 hold_slack_ns=0.007264
    SIGNOFF FAIL phv_top (not signed off): 26 passed; failed: levels, record; open: macros

Every check of the design passes. ``levels`` fails because the clone
holds no sign-off run of the tile, and ``record`` because the run was
not recorded and its figures differ from R28's recorded ones.

Power. Sign-off counts each tile copy with the power of the tile's own
sign-off run (``signoff help levels``), and this clone, like R29's,
holds none: the 294.2 mW of R29 and R30 leave out the eight tiles'
8 x 20.0 mW that R28's 455.7 mW holds (macro power 248.0 mW in R29
against 407.6 mW in R28, a difference of 159.6 mW). The cause of R29's
lower figure, left open in record R28, is that.

=====================================================================
R32 make signoff from a clean checkout on a slower machine
=====================================================================

Run
===

``make signoff`` in a fresh clone of commit 1ebbab4 on an empty build
folder, default thread counts (``TILE_THREADS`` 8, ``TOP_THREADS`` 12,
``TILE_SIGNOFF_JOBS`` 3, ``TOP_SIGNOFF_JOBS`` 12), started 03:06:55 UTC.
Nothing of an earlier run was reused: this machine had no build folder
of any earlier run. It has 15 cores of an Intel Xeon at 2.0 GHz
(family 6, model 85, under KVM) and 48 GB; ``lscpu`` and
``/proc/cpuinfo`` were read, the machine of R28 and R31 was not
recorded. The continuous-integration run on the same commit passed
beside the tile's flow (``ci: 9 passed, 0 failed``, about 25 min).

The run did not reach the end within the session: it was stopped at
07:13:53, after 4 h 07 min, in the top's ECO (its clock session and
first hold session done), since the rest of the top's flow and its
sign-off would have needed about six hours more here. Each
stage took 1.7 to 2.9 times its time in R28 (below), the tile's whole
flow 2.4 times, so the whole run would take about ten hours here,
against 4 h 35 min for R28 and the six hours that a session allows.

Stage times
===========

From ``build/signoff_times.txt`` and the logs' times, against R28::

    stage                          R32 (this run)    R28     ratio
    phv_stage synth                0:32              0:14    2.3
    phv_stage floorplan and pdn    1:18              0:31    2.5
    phv_stage place and repair     10:31             4:17    2.5
    phv_stage cts                  2:48              1:05    2.6
    phv_stage route                38:09             14:00   2.7
    phv_stage eco                  34:53             15:25   2.3
    phv_stage final, views, gds    4:33              2:35    1.8
    phv_stage views and GDS        1:32:44           38:06   2.4
    phv_stage sign-off (3 jobs)    52:22             26:29   2.0
    phv_top synth                  0:28              0:14    2.0
    phv_top floorplan and pdn      4:43              2:44    1.7
    phv_top place and repair       8:46              3:33    2.5
    phv_top cts                    13:57             4:47    2.9
    phv_top route                  1:54:53           46:43   2.5
    phv_top eco, first session     4:15
    phv_top eco, clock session     4:54

The tile's route stage ran its detailed router for 30 min 34 s at 8
threads (3 h 38 min of CPU, 7.1 cores busy on average); the load average
stayed near 7 of the 15 cores while the tile's flow ran alone.

Sign-off of the tile
====================

``signoff run signoff/phv_stage.toml --record -j 3``, beside the top's
flow, 52 min::

    PASS  lvs          7 of 7 items passed, 831 s
    PASS  routing      6 of 6 items passed, 1023 s
    PASS  coverage     3 of 3 items passed, 1431 s
    PASS  bench        13 of 13 items passed, 1522 s
    PASS  slack        60 of 60 items passed, 1620 s
    PASS  ir           2 of 2 items passed, 1884 s
    PASS  gatesim      20 of 20 items passed, 2578 s
    PASS  drc          3 of 3 items passed, 2658 s
    PASS  mutants      2 of 2 items passed, 2688 s
    PASS  clocks       20 of 20 items passed, 3133 s
    figures: synth_cells=24296 die_area_um2=10044 cell_area_um2=4171.6 power_mw=19.956
             setup_slack_ns=0.041879 hold_slack_ns=0.000352
    SIGNOFF PASS phv_stage: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Every figure equals R28's: the tile's flow repeats exactly from a clean
checkout at its pinned thread count, and ``runs/signoff.csv`` was
rewritten unchanged. ``lock`` reads not applicable in a clone outside
the project's folder.

Macro overlap, tried again
==========================

``signoff run signoff/phv_top.toml --only macros -D database=place -j 1``
on this run's top placement (signoff 1.6d, 4 min)::

    OPEN  macros       10 of 11 items passed, 242 s
            fail overlap: 32 overlaps: u_line0.u_sram0.u_macro and u_stage0 at (31.104, 27.648), ...

The same 32 overlaps of each delay-line SRAM with the bounding box of
its L-shaped tile as before; the ``tool:`` row stays.

SRAM clock lead: the two definitions on one database
====================================================

The ECO's clock session sizes each SRAM's clock buffer for its lead on
the mean clock arrival of all its line's write-bus registers
(``u_lineN.bus_*``); the own clock-trees check takes the mean over the
registers that start the SRAM's own input paths. Whether that
difference explains the roughly 20 ps by which R31's routed leads on
u_line1 exceeded the session's own reading was measured with
``scripts/sram_lead_trace.tcl`` on this run's tree-stage database
(``build/phv_top/cts.odb`` after its hold sessions, placement estimates
for every wire, one corner a session)::

    slow: leads by the session's registers 49.9 to 79.1 ps, by the check's 50.7 to 79.2 ps
    fast: leads by the session's registers 10.8 to 36.5 ps, by the check's 11.0 to 36.7 ps
    largest difference between the two for one SRAM: 5.0 ps at SS, 5.1 ps at FF

Each SRAM's own writers are 73 write-bus registers (its quarter of the
data, the control and the address) and 13 others (the line's pointers
and fault-injection registers), whose clocks arrive within 11 ps of the
bus registers' mean. The definitions differ by at most 5 ps, so they
are not the cause; the rest of the 20 ps comes from the database and
parasitics between the session and the routed top, which this run did
not reach. These estimates are not the tree stage's own (it estimates
clock wires on M6 and M7 in its session), so only the difference
between the two columns is read from them. The script stops on more
than one corner (FLW-0200, seen with ``CORNERS="slow fast"``).

The top up to its ECO
=====================

Global route and its repair (``reports/route_global_summary.txt``)::

    cells 46533; cell area 5689.6 um2; utilization 14.7%; SL cells 2.8%
    setup WNS slow +21.0 ps; hold WNS slow +18.0 ps; setup WNS fast +296.8 ps; hold WNS fast +1.6 ps; TNS 0
    [INFO FLW-0083] Global routing left 0 overflows ... at most 0 go on.

The detailed router took 1 h 34 min 43 s at 12 threads: 20,217
violations after its first iteration, 1 from the 16th on (about 55 min
in), one M3 metal spacing on net ``_03995_`` at tile 1's edge
(``route_drc.rpt``), which it still held after iteration 60
(``[INFO FLW-0080] Detailed route left 1 violations.``). Of the 40 min
after the 16th iteration, 34 min went to the 53rd, whose last tiles ran
on one thread. The ECO's route of every wire clears such a violation
(R31: 0 after 31 iterations).

The ECO's clock session read u_line1's leads at 86.5 to 93.1 ps at SS
(``eco_clocks_balance.txt``; 29.5 to 41.8 ps at FF), the figures that
R31's session gave (record R30 and R31), at 12 threads where R31 ran
10. Only u_line1's figures of R31's session were kept, so that the
whole top repeats R31 up to that point is likely, not shown.

SRAM clock lead after the ECO's clock session
=============================================

``scripts/sram_lead_trace.tcl`` at SS on a copy of ``eco_repair.odb``
taken after the ECO's clock session and its func hold session, on the
session's extraction (``eco_before.spef``; new nets without wire), for
u_line1::

    sram                     clock  session  check  lead(s) lead(c)
    u_line1.u_sram0.u_macro  558.6  648.1    649.0  89.5    90.4
    u_line1.u_sram1.u_macro  556.7  648.1    648.3  91.4    91.6
    u_line1.u_sram2.u_macro  553.8  648.1    646.8  94.2    93.0
    u_line1.u_sram3.u_macro  560.4  648.1    648.9  87.7    88.6

R31's routed top, whose clock session gave u_line1 the same leads,
reads u_line1's write registers at 649.9 to 651.8 ps and its SRAM
clocks at 537.1 to 543.2 ps at SS (own clock-trees check). Read across
the two runs, the write registers moved 1 to 5 ps later after the
session and the SRAM clocks about 17 ps earlier: the SRAM branch, not the
writers' tree, takes the lead out of the window. Which step moves it
(the fast-corner hold session, the reroute of every wire, or the
extraction of the branch's wires) was not measured, since this run
stopped before them.

Run time on this machine
========================

What the stage times show, for a run that has to end within six hours:

- The tile's flow ran alone at 8 threads, with the load near 7 of the
  15 cores. Its route stage again from this run's tree-stage database
  at 14 threads (a second clone, ``make LEVEL=phv_stage route
  NUM_THREADS=14``, partly beside the top's ECO sessions) gave a
  ``route.odb`` identical byte for byte, in 25 min 52 s against 38 min
  9 s (detailed routing 20 min 16 s against 30 min 34 s, the same
  violations after each iteration). ``TILE_THREADS`` is now 14; on the
  tile's route and ECO stages this should save about 20 min here. No
  whole run was made at 14 threads.
- The top's route stage spent 40 min after its violations had fallen
  to one, which its ECO reroutes in any case. Fewer iterations there
  would change the ECO's starting database, so it was not changed
  without a run to judge it.
- The top's sign-off took 1 h 49 min (R28) and the tile's 26 min there;
  the tile's took 52 min here. At that ratio the top's sign-off alone
  needs three and a half to four hours here, after about four hours of
  the top's flow (2 h 23 min to the end of its route stage here, and
  R28's ECO of 44 min at 2.3 times) and one and a half of the tile's:
  the six-hour target is missed on this machine, and thread counts
  within its 15 cores do not bring it back.

Not run
=======

The top's ECO after its first hold session, its final database, GDS
and sign-off, the own simulations and the own layout checks: the run
was stopped before them. The make signoff time of a whole run on this
machine was therefore not measured; the ten hours above are a
projection from the stage ratios.

======================================================
R10 First routed tile and its full sign-off
======================================================

Run: ``make LEVEL=phv_stage abstract gds NUM_THREADS=8`` after R09,
then ``signoff run signoff/phv_stage.toml`` on the routed tile (final
database from the route stage, no ECO). The sign-off took 23 minutes.

The tile routed with no violations after eight iterations of the
detailed router, and DRC and LVS passed. The verdict was FAIL on four
checks:

::

    FAIL  structure    fail drivers: 4 nets with drivers that can fight
                       not listed under [[allow]] what = "drivers":
                       scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  electrical   12 of 25 items passed
                       fail slew/shift/SS: 252 pins over; worst
                       u_profiles.g_entry[4].entry_q[123]$_DFF_P_/SI
                       0.4607 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.060134 ns ... 10 of 9632
                       endpoints miss, by 0.2862 ns in all
                       fail hold/func/FF: -0.001407 ns, forward_in_data[251]
                       to left_data_q[251]$_DFF_P_/D
    ERROR record       runs/signoff.csv has no row for phv_stage

The scan stitch had moved each ``scan_out`` port to a new net but left
the old net, still named after the port, with the buffer and tie that
synthesis put behind the RTL's constant. The netlist writer then gave
the port two drivers. The stitch now removes a net left without loads
together with the cells that drove it the constant. The own scan-shift
simulation found the same fault (half the bits X in Icarus).

The setup misses start at ``u_profiles.profile_select_q``, whose
``SDFHx1`` drives 24 fF at a 299 ps slew, and end through a
``NAND2x1`` that drives a 24 fF wire to the ``select_data_q`` flop.
Global-route parasitics had shown these paths met. The slew misses are
on scan inputs and long nets, also seen only on the extracted wires.
Both call for repair on the routed database, so an ECO stage now runs
``repair_design`` and ``repair_timing`` on the extracted parasitics and
reroutes what changed.

========================= ============= ==========================
Figure                    R10           Limit
========================= ============= ==========================
Setup WNS / TNS, func SS  -60.1 / -286 ps  0
Hold WNS, func FF         -1.4 ps       0
Cell area                 4,056 um2
Utilization (sign-off)    40.9%         52% (own measure 49.1%)
Power, workload           20.8 mW
IR drop                   0.54%         0.6%
Hold buffers              5.28% of area 8%
SLVT share                1.2%          32%
DRC / LVS                 pass / pass
========================= ============= ==========================

The utilization that the sign-off gives counts the die's bounding core;
the own script counts the rows of the L, taps included.

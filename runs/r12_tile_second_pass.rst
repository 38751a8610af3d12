======================================================
R12 Second tile pass and a first ECO attempt
======================================================

Run: ``make LEVEL=phv_stage abstract gds`` from placement, after the
scan stitch fix of R10, with the new ECO stage between routing and the
final database; then ``signoff run signoff/phv_stage.toml --record``.

The stitch now removes the constant drivers that the RTL's tied
``scan_out`` left behind ("5 constant drivers removed", four buffers
and one tie). Placement, the clock tree and routing repeated R10
closely. The detailed router ended with no violations.

The ECO stage read the routed database, extracted it and repaired on
those parasitics:

::

    setup WNS slow   -71.9 ps, TNS -1,252.6 ps   (before repair)
    repair_timing    -71.880 -> +27.710 ps, 49 instances resized
    repair_timing -hold   111 endpoints, 119 hold buffers

Its incremental detailed route then stopped with a segmentation fault
after 5,339 "checkConnectivity break" errors, on nets whose pins had
changed (``_21232_``, ``action_data[101]``). The stage did not destroy
the old wires of the nets that repair touched before it rerouted, which
the router needs. The ECO stage is left in the flow, unused, and the
final database of this pass comes from the route stage, like R10. The
setup and slew misses of R10 therefore remain.

The sign-off took 21 minutes and ended in SIGNOFF FAIL, on ``slack``
and ``electrical``. ``structure`` now passes, and so do DRC, LVS,
equivalence, the netlist against the RTL, and the bench on the
synthesized and final netlists.

=========================== ================= =================
Figure                      R10               R12
=========================== ================= =================
Setup WNS, func SS          -60.1 ps          -60.5 ps
Setup TNS, func SS          -286 ps (10)      -805 ps (38)
Hold WNS, FF                -1.4 ps (1)       -0.46 ps (7)
Pins over the slew limit    252 at SS         261 at SS
Cell area                   4,056 um2         4,059 um2
Power, workload             20.8 mW           20.8 mW
IR drop, workload           0.54%             0.545%
Structure                   fail (scan_out)   pass
=========================== ================= =================

The own checks passed on this tile: scan shift through its four chains
(Icarus, four-state, 0 errors and 0 X), utilization 49.2% of the L's
rows with taps, SLVT share 1.1%, hold buffers 2.95% of cell area in the
functional mode and 2.55% in shift (5.47% in all), clock tree 234.7 to
278.2 ps at SS (43.6 ps skew) and 133.2 to 168.8 ps at FF, and static
IR in shift 0.050% on VDD and 0.054% on VSS. The four-state reset check
passed on this netlist with the top's synthesized netlist.

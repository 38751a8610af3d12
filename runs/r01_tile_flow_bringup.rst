======================================================
R01 Tile flow bring-up, synthesis to placement
======================================================

Run: ``make LEVEL=phv_stage place`` with ``PROFILES`` 4, OpenROAD 26Q2,
Yosys 0.69, four threads, slow and fast corners loaded. Four attempts
failed before the first complete placement. Each stopped on a fault of
the flow, not of the design.

1. The flow's own constraint check stopped placement::

     [ERROR FLW-0002] check_setup found unconstrained or unclocked logic.

   The 4,232 SI pins of the swapped scan flops have no net until the
   chains are stitched. The check now accepts exactly those pins while
   ``SCAN_STITCHED`` is 0. Every other unconstrained endpoint still stops
   the flow.

2. ``[ERROR EST-0104] inconsistent parasitics state`` at the second tie
   repair. Both tie repairs now run before parasitics are estimated.

3. The report step misused OpenROAD's ``tee`` and make deleted the
   database. The congestion report now uses ``utl::teeFileBegin``.

4. ``write_abstract_lef`` fills the part of the bounding box outside the
   L with obstructions on every layer, and with
   ``-bloat_occupied_layers`` the whole tile was blocked up to Pad. The
   abstract script cuts the notch back out and drops obstructions above
   M6, so the top sees the notch free and M7 to M9 open over the tiles.

The check ``scripts/check_floorplan.tcl`` was then seen to fail on four
bad inputs: a constraint naming a missing port (FLW-0001), an SDC
without port budgets (FLW-0002), ``ROUTING_LAYERS=M2-M7`` for the tile,
and a cell moved into the notch of a scratch database.

Not checked in these runs: hold with a built tree, IR drop, routing.

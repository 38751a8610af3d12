======================================================
R05 Top placement with unit regions
======================================================

Run: ``make LEVEL=phv_top place`` on the tile of R06, OpenROAD 26Q2,
four threads. Figures rest on the tile abstract and the SRAM's typical
view, so each is an estimate.

The flops of each unit are now held in a placement region computed from
the tile, notch and SRAM positions: ``u_ingress`` in the ingress column,
``u_egress`` in the egress column, each ``u_line<k>`` in the south strip
under tile k's notch, ``u_scheduler`` and ``u_bist`` under tiles 3 and 4,
``u_clocks`` at the clock pins and ``u_tap`` at the test pins. Each
region is half of its zone, so logic and repair buffers have room
beside it. Three further changes went into the same run.

* The first run with regions read -1,207 ps, because flat synthesis had
  merged ``u_egress.bist_active_q`` into ``u_line0.bus_control_q[4]`` and
  the region pinned that flop at the west end. The top is now mapped
  module by module and flattened afterwards (21,592 cells).
* Synthesis had merged ``u_clocks.u_mux_top`` into the phase 0 pair
  multiplexer. Each of the five clock multiplexers is now mapped to its
  own ``AO22x2`` cell with an inverter on the static select.
* The SRAM master is treated as a cover cell during global placement
  only, because the placer counted each SRAM twice inside its tile's box
  (R04). The stock overflow target is then met.

============================== =============== ===============
Figure                         R04             R05
============================== =============== ===============
Cells after placement          36,847          38,126
Utilization of the rows        12.1%           12.9%
Setup WNS (SS)                 -480.7 ps       -622.7 ps
Setup TNS (SS)                 -121,864 ps     -57,449 ps
Hold WNS (FF)                  -6.3 ps         -9.8 ps
Global route estimate          no overflow     no overflow
============================== =============== ===============

TNS halved, but WNS grew, and the paths that remain are die-wide
control nets in one cycle.

================================== ================================== =========
Start                              End                                Slack
================================== ================================== =========
``u_bist.bist_active``             ``u_egress.bist_active_q``         -622.7 ps
``u_clocks.u_reset_sync.stage2``   ``u_line1.bus_control_q[3]``       -418 ps
``u_clocks.u_reset_sync.stage2``   ``u_ingress.valid_q``              -409 ps
``u_clocks.u_reset_sync.stage2``   ``u_stage7`` (``rst_n``)           -325 ps
``u_clocks.phase_q0``              ``shift_phase[0]`` (output)        -267 ps
================================== ================================== =========

The synchronized core reset and ``bist_active`` reach flops across the
1.09 mm die in one cycle. The fix is a register stage of each in every
region, which moves the first accepted transfer after a reset by one
edge and so changes the specification, the model and the bench. R07
makes that change. The ``shift_phase`` pins sit under the ingress column, away from
the divider at the clock pins, and are to move beside them.
Timing-driven global placement of the top stops with
``[CRITICAL RSZ-2008]`` at its first reweighting, so the top still
places on wirelength. Hold, clock trees and routing are not checked.

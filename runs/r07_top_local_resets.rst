======================================================
R07 Top placement with local reset and BIST copies
======================================================

Run: ``make LEVEL=phv_top place NUM_THREADS=8`` on the tile of R06,
after the RTL change of commit "Register core reset and BIST control in
every top unit". Figures rest on the tile abstract and the SRAM's
typical view, so each is an estimate.

R05 left die-wide single-cycle nets from the reset synchronizer and from
``u_bist.bist_active``. Each top unit now registers the synchronized
reset once inside its own region, and the ingress registers
``bist_active`` together with the march operation and both clear
pulses, so the operations stay aligned with the closing of the ingress.
The first transfer accepted after a core reset moves from the third to
the fourth ``clk`` edge after ``rst_n`` rises, and the specification,
the model, the generator and the cases follow. The ``shift_phase`` pins
moved beside the clock pins. The bench passes all nine runs at
``PROFILES`` 8, 2 and 4, and the RTL before the change fails the new
``reset`` run (a key expected, ``key_valid`` low).

============================== =============== ===============
Figure                         R05             R07
============================== =============== ===============
Cells after placement          38,126          38,045
Utilization of the rows        12.9%           12.8%
Setup WNS (SS)                 -622.7 ps       -250.1 ps
Setup TNS (SS)                 -57,449 ps      -7,481 ps
Hold WNS                       -9.8 ps         -9.9 ps
Global route estimate          no overflow     no overflow
============================== =============== ===============

The old worst paths now meet timing: reset to ``u_ingress.rst_local_n``
+288 ps, ``u_bist.bist_active`` to the ingress copy +278 ps and to
``u_egress.bist_active_q`` +350 ps, ``shift_phase[1]`` +467 ps.

Of 37 violating endpoints, 36 start at the ``block_id[2]`` input, which
carries the 30% input budget of a control port and runs through the
ingress decoder and ``type_write`` into the scheduler under tiles 3 and
4 in the same cycle (worst -250.1 ps into
``u_scheduler.window_count_q[4]``). ``block_id`` is tied at integration,
so a registered copy inside ``u_ingress`` removes the path without a
visible change; R08 makes it. The last endpoint is
``pair_release_q3`` to ``u_stage7/rst_n`` at -9.5 ps, because the pair
registers lie outside every region.

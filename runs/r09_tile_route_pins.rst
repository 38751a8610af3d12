======================================================
R09 First tile route, stopped at the pins
======================================================

Run: ``make LEVEL=phv_stage abstract gds NUM_THREADS=8``, the first
run through scan stitching, the clock tree, repair and routing. It
failed three times before the detailed router started its first full
pass, and each failure was fixed in the flow.

Scan stitching first stopped because the timing-driven placer had
buffered ``scan_enable`` by the time the stitch ran, so no scan flop
was found on its net. The stitch now finds scan flops by their cell.
Once stitched, the tile has 4,812 scan flops in four chains of 1,203.

With the platform's layer adjustments raised to 0.5 on M2 and 0.4 on
M3, global routing had not removed its overflow after twelve extra
iterations and was stopped. At 0.3 on M2, 0.25 on M3 and 0.2 above it
finished in nine with no overflow.

The detailed router then stopped with DRT-0255 on seven nets of the
south edge, for example:

::

    [ERROR DRT-0255] Maze Route cannot find path of net scan_in[0] in
    worker of routeBox ( 0 0 ) ( 3990 3990 ).

``place_pin`` had centred every pin on the die edge, half outside the
die, and at the location it was given, off the layer's tracks (DRT-0421
"has no pins on routing grid" for most of the edge pins). Moving the
pins inside the die alone still left the seven nets unroutable. Every
pin is now centred on a track of its layer and lies inside the die,
and the floorplan was run again.

=============================== ================ ================
Figure                          Before           After
=============================== ================ ================
Pins half outside the die       all              none
Pins off their layer's tracks   most             none
Global route overflow           not converged    0 (9 iterations)
=============================== ================ ================

The clock tree of this run put the eight profile-entry clock gates on a
branch of their own, about 100 ps ahead of the free registers (CTS-0029
"Macro sinks"), and hold repair inserted 2,913 buffers (5.6% of cell
area). On the same placement, ``-balance_levels`` with the builder's own
clustering gave 2,737 (5.1%), and it is kept.

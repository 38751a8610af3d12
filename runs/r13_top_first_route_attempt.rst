======================================================
R13 Top through its clock trees, route stopped
======================================================

Run: ``make LEVEL=phv_top gds NUM_THREADS=5`` from the sources of
commit 4d27c8f, in a separate work tree, on the tile views of R10
(copied there, since the tile of R12 was being rebuilt). The run was
stopped in global routing, for the reason below. It is recorded for
what its clock trees showed.

Placement stitched the top's 6,182 scan flops into chains 32 to 35 of
1,545 and 1,546 flops, and removed four constant drivers of the tied
``scan_out[35:32]``. With ``test_mode`` held at 0 in the flow, the
tree builder still balanced the trees below the five clock
multiplexers with delay buffers, and hold repair stopped at its limit
of 5% of the instances (1,976 buffers):

============================== ============ ============
Figure after the clock trees   Slow         Fast
============================== ============ ============
Setup WNS                      -2,074.6 ps  -1,994.8 ps
Hold WNS                       -225.8 ps    -152.7 ps
Setup TNS (both corners)       -5,907 ps
Hold TNS (both corners)        -351,378 ps
Cell area                      5,305 um2
SLVT share of cells            3.2%
============================== ============ ============

The setup misses are on the top's own chain outputs. Chain 35 ends at
the east end of the die, in the egress, and its ``scan_out`` pin lies
at the west end with the other test pins, so one buffer drives about
1 mm of wire (7.7 ns slew on ``scan_out[35]``). The chains must end
next to their pins, or the pins move to the chains' ends.

The hold misses are at the tile inputs, as in R11: the pair-reset
registers arrive 1.25 ns after the edge and the tile clock pins about
0.69 ns, with an insertion delay of about 1 ns on the top's own tree,
whose trunk runs the length of the die.

Global routing then found every pin of the north edge half outside the
die ("Pin action_data[189] is outside die area", GRT-0036). The pin
placement that moves pins inside the die had been written for the
tile's L outline, and ``place_pin`` centres pins on the edge of a
rectangular die whatever location it is given. Pins that cross the die
box are now drawn again inside it, and the run was stopped.

A second run from those sources, on the tile views of R12, gave nearly
the same trees (setup -2,080.0 ps and hold -196.2 ps at SS, hold repair
stopped at 1,974 buffers) and met the same warning in global routing:
the north-edge key and action pins, which line up with the tile pins,
are placed by a ``place_pin`` of their own and had not been moved
inside. They are now, the top's floorplan has no pin outside the die
(0 of 4,482), and that run was stopped too.

Not reached: detailed routing, GDS, IR, and the top's sign-off.

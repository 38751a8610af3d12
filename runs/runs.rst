==========================
Quarry-PHV Run Table
==========================

Each deciding run is listed below with its record, failed ones too.
Timing is at the SS corner with 5% OCV and 28 ps setup uncertainty.
Up to R08 it comes from estimated parasitics and ideal clocks; R10 and
R12 and R15 are the sign-off's own figures on extracted wires; R11,
R13 and R14 are the flow's estimates after the clock trees (R14's
overflow is from the global route that followed). Hold is the worst over the
slow and fast corners. Overflow is from global routing, DRC is the
detailed router's count at the end of the run.

====== =========== ========== =========== ============ ========= ========= ====== ==============
Record Level       Stage      WNS (ps)    TNS (ps)     Hold (ps) Overflow  DRC    Cell area um2
====== =========== ========== =========== ============ ========= ========= ====== ==============
R01    phv_stage   failed     -           -            -         -         -      -
R02    phv_stage   place      +57.3       0            -15.9     none      -      3,331
R04    phv_top     place      -480.7      -121,864     -6.3      none      -      4,427
R05    phv_top     place      -622.7      -57,449      -9.8      none      -      4,944
R06    phv_stage   place      +33.4       0            -15.9     none      -      3,698
R07    phv_top     place      -250.1      -7,481       -9.9      none      -      4,916
R08    phv_top     place      -37.8       -162.5       -9.9      none      -      4,922
R09    phv_stage   failed     -           -            -         0         -      -
R10    phv_stage   final      -60.1       -286         -1.4      0         0      4,056
R11    phv_top     failed     -           -            -245.5    -         -      -
R12    phv_stage   final      -60.5       -805         -0.46     0         0      4,059
R13    phv_top     cts        -2,074.6    -5,907       -225.8    stopped   -      5,305
R14    phv_top     cts        +8.4        0            -27.0     6         45     5,382
R15    phv_top     final      -68.2       -146         -39.7     6         9      5,382
R16    phv_top     pdn        -           -            -         -         -      5,382
R17    phv_top     cts        +15.0       0            +4.5      123       -      5,266
R18    phv_stage   final      +48.3       0            -4.0      0         0      4,100
R19    phv_stage   final      +48.5       0            -3.2      0         0      4,172
R20    phv_stage   final      +41.9       0            +0.4      0         0      4,172
R21    phv_top     final      +22.0       0            -24.8     0         1      5,312
R22    phv_top     final      +64.2       0            -14.5     0         0      5,669
R22    phv_top     eco        +34.5       0            +4.9      0         0      5,743
R23    phv_top     eco        +37.0       0            -1.0      0         0      5,948
R24    phv_top     eco        +37.1       0            +2.6      0         0      5,999
R25    phv_top     eco        +3.7        0            -11.6     0         1      6,199
R26    phv_top     eco        +7.3        0            -11.9     0         0      -
R27    phv_top     eco        +0.9        0            +4.9      0         0      6,206
R28    phv_stage   final      +41.9       0            +0.4      0         0      4,172
R28    phv_top     eco        +0.9        0            +4.9      0         0      6,206
R29    phv_top     eco        +10.3       0            +7.3      0         0      5,937
R30    phv_top     eco        +20.0       0            +7.3      0         0      5,943
R31    phv_stage   final      +41.9       0            +0.4      0         0      4,172
R31    phv_top     eco        +18.4       0            +3.8      0         0      5,964
R33    phv_top     final      -1.6        -3.1         +7.8      0         0      6,095
R34    phv_stage   final      +41.9       0            +0.4      0         0      4,172
R34    phv_top     cts        +13.2       0            -92.9     -         -      -
R34    phv_top     final      +44.3       0            +3.2      0         0      6,006
R35    phv_top     final      +44.3       0            +4.6      0         0      6,006
R36    phv_top     final      +20.3       0            -5.5      0         0      5,989
R37    phv_top     final      +20.3       0            +3.0      0         0      5,989
====== =========== ========== =========== ============ ========= ========= ====== ==============

R03 is the synthesis study that set ``PROFILES``. R10 and R12 are full
sign-off runs on the final database, and both ended in
SIGNOFF FAIL. R13 was stopped in global routing (pins outside the die).
R14's detailed route was stopped unfinished, at 45 violations after 13
iterations. R15 is the same top routed to the end (64 iterations, 9
violations left) and the first full sign-off run of the top; the tile's
sign-off was run again on R12's database in R15, with R12's figures.
R16 is the top's new power grid, built on R15's floorplan and, with
R15's grid removed, on R15's final database, for the IR and DRC checks
only. Nothing was placed or routed again.

R17 redesigned the top's clock distribution and outline on the tile
views of R12 and stopped after global routing: 123 overflows with the
clock nets on M6 and M7 alone, 9 with them on M4 to M7, and its repair
after global routing stopped on an error of the route hook (record R17).

R18 is the tile at its 52% outline with the stitch along the bands and
the ECO on extracted wires, signed off with setup met and three hold,
slew and port-buffer misses; R19 is its ECO run again with port buffers
and a second slew repair (record R18 holds both).

R20 is the tile built again from an empty folder with the ECO's hold
round in a session of the fast corner alone, and the first SIGNOFF PASS
of the tile (record R20).

R21 is the top rebuilt from an empty folder on R20's tile views, with
R16's grid, R17's clock distribution and a 26 um strip: global routing
free of overflow, one router violation, setup met and hold missed at
FF, by sign-off's checks run in groups with no verdict (record R21).

R22 is the tile built again on a new machine (SIGNOFF PASS, R20's
figures) and the top rebuilt on it with a buffer at every port and
hold rounds under the sign-off modes' own constraints at the fast
corner alone: 0 router violations, setup met, hold missed at FF, and
one full sign-off run of the top (SIGNOFF FAIL on two stale pending
rows); its second line is the top after its ECO, whose setup and hold
sign-off's slack check passes in every mode (record R22).

R23 is R22's routed top through an ECO with a clock session of its own
(``flow/eco_clocks.tcl``): the ``clk`` pin buffered, the pair reset
strings spread, a buffer at each tile's ``rst_n`` pin, and every tap,
pair trunk and SRAM branch balanced on extracted wires; its sign-off
passed every clock item and failed on slew at two new reset buffers and
hold at FF by 1.0 ps on 9 endpoints. R24 adds a repeater on the long
reset wire and an 8 ps hold margin: SIGNOFF OPEN, with every check
passing but the macro overlap's ``tool:`` row (record R23 holds
both, and the full sign-off of R22's ECO'd top, SIGNOFF OPEN).

R25 is the top rebuilt from its floorplan on the tile views written at
the top's clock-pin transition with the tile's derates folded in, at 12
threads (2 h 08 min from floorplan to GDS); sign-off's slack check failed
hold at FF by 11.6 ps on the egress copy, where the ECO's clock session
had removed a delay buffer and read band 2 on a wire that no longer
counted, and its router left one violation. R26 is its ECO again with
hold buffers allowed to 16% of the instances (the flow's figures; its
cell area was not recorded). R27 is the ECO again with the clock session
resizing that buffer in place: sign-off's slack, electrical, DRC and LVS
checks pass (record R25 holds all three).

R28 is ``make signoff`` from a clean checkout of commit d392d18 on an
empty build folder, 4 h 35 min: the tile SIGNOFF PASS and the top
SIGNOFF OPEN on the macro overlap's ``tool:`` row alone, every figure
equal to R27's; the own checks fail on the top's hold-buffer share,
SRAM clock leads and flat setup into tile 0's reset. It is release
1.0's run. R29 is R28's routed top through the ECO with the kit's delay
cells as hold buffers: the hold-buffer share passes (6.87% in func),
sign-off fails slew by 0.4 ps at one pin (record R28 holds both).

R30 is R28's routed top through the ECO with the kit's delay cells as
hold buffers by default and a 30% slew margin: every design check of
sign-off passes (setup +20.0 ps, hold +7.3 ps), the hold-buffer share
6.86% in func. R31 is ``make signoff`` on the tile views written at the
data-pin and early clock-pin transitions that R28's top gives the tiles,
with R28's tile databases and top synthesis reused by their manifests:
the tile SIGNOFF PASS, the top SIGNOFF OPEN on the macro overlap's
``tool:`` row alone, flat timing and the hold-buffer share passing, and
the SRAM clock lead failing at SS on u_line1 (record R30 holds both).

R32 is ``make signoff`` from a clean checkout of commit 1ebbab4 on an
empty build folder, on a slower machine (15 cores at 2.0 GHz): the
tile's flow (1 h 33 min) and its SIGNOFF PASS repeat R28's figures
exactly, every stage took 1.7 to 2.9 times R28's time, and the run
did not reach the top's sign-off within the session (stopped after 4 h 07 min in the top's ECO). The
macro overlap's ``tool:`` row was tried again on its top placement,
and the SRAM clock lead's two definitions (the ECO session's and the
own check's) were compared on its tree-stage database.

R33 is the head's top with each SRAM mirrored about the x axis, from
floorplan to its final database on R32's tile (``make LEVEL=phv_top
final``): the own clock-trees check passes at both corners (SRAM leads
55.4 to 95.0 ps at SS, 37.9 to 52.1 ps at FF), and the flow's final
report and sign-off's slack check miss setup by 1.6 ps at SS; no GDS
or whole sign-off.

R34 is the head with the BIST change (commit a3a1bea) on a new, slower
machine: the tile from an empty build folder, SIGNOFF PASS with R28's
figures, and the top from synthesis. Its first top stopped after the
tree stage (second line: the pair 3 reset register, placed 440 um from
its clock multiplexer, left pair 3's port budgets 119.7 ps short of hold
at FF in shift, -92.9 ps after 3,670 hold buffers); the top was run
again from placement with the pair reset registers at the clock pin,
and its ECO again after a fix to the clock session (third line).
R34's top had its whole sign-off in the next session: SIGNOFF OPEN, 28
checks passed and macros open on its ``tool:`` row alone; every own
check ran, and the SRAM clock lead at SS and the hold-buffer share over
all modes failed.

R35 is R34's routed top with the top's final stage trimming the SRAM
clock leaves by threshold flavour (commits 5e57ede and 9019bd2; its row
is the flow's final report): ten
of 32 leaves to RVT, no wire changed, the own clock-trees check passing
at both corners (53.1 to 84.8 ps at SS). Its first attempt saved an
extracted database, whose GDS lost wires and failed DRC; it was stopped
and run again. Its whole sign-off had passed every check up to the
timing audits (DRC, LVS and slack among them) when the work was landed.

R36 is the head's flow (commit 4550832: the pair reset registers,
which are the references of their pairs' port budgets in shift, clocked
through strings of SLVT delay buffers) run on R34's placement from the
tree stage; its row is sign-off's slack check. The shift hold sessions
added no buffer (R34: 2,498), and the own hold-buffer share over all
modes passes at 7.69% (R34, R35: 8.03%). Hold misses by 5.5 ps at FF on
three egress scan links that the ECO's reroute moved after its hold
sessions, so R36 is not a layout to deliver; no whole sign-off ran.

R37 is R36's ECO database through the head's final stage, which now
trims hold by threshold swaps on the routed, extracted top (commit
1f2f78b: 35 cells L to R, no wire moved); its row is its whole
sign-off. Hold +3.0 ps at FF in every mode, every own check passes,
and its whole sign-off, run again with the tile's own sign-off in
place, is SIGNOFF OPEN with macros alone open on its ``tool:`` row (the
first whole run, whose clone lacked the tile's sign-off folder, failed
``levels``; record R37).

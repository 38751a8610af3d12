=====================================
Quarry-PHV Integration Notes
=====================================

``phv_top`` is a hard block for the switch die: eight ``phv_stage`` tiles
in one row, 32 delay-line SRAMs in the tiles' notches, and the top's own
ingress, egress, scheduler, BIST and TAP logic. It is delivered as GDS,
LEF, Liberty, netlists, SPEF and SDC, built by ``make handoff`` from the
final databases. The figures below come from the final databases of run
R28 (``make signoff`` from a clean checkout of release 1.0, commit
d392d18; the tile's figures equal R20's and R22's), except where a
section names an older run.
The tile is signed off and the top is not; section 13 lists every
known miss.

1 Placement in the Switch
=========================

Each pipe of sixteen stages is two blocks in series. The egress of the
first block drives the ingress of the second directly, with
``egress_config`` connected to ``ingress_config`` and ``egress_valid`` to
``ingress_valid``. Each block's ``block_id`` is tied to its own number,
and configuration packets carry the number of the block they address.
Packets for the second block pass through the first unchanged.

2 Outline and Pins
==================

The outlines of both levels are given below. Coordinates are in um from
the lower left corner of each level's die.

=============== ========================= ============ =======================================
Level           Outline                   Area (um2)   Notes
=============== ========================= ============ =======================================
``phv_top``     1,073.304 by 116.910      125,480.0    rectangle, run R22
``phv_stage``   118.098 by 85.050 box     8,367.2      L, notch (62.640, 0) to (118.098, 30.240),
                                                       run R20
=============== ========================= ============ =======================================

The tile's LEF states its L with an ``OVERLAP`` obstruction that holds
the L's rectangles, as the LEF/DEF Language Reference prescribes for a
rectilinear block. Tools that read only ``SIZE`` see the tile's bounding
box. The ASAP7 technology LEF defines no ``OVERLAP`` layer, so OpenROAD
warns (ODB-0176) and reads the rest of the tile's LEF, whose other
obstructions come first for that reason. The top's LEF states its rectangle with ``SIZE`` and origin 0 0.

Every signal pin of the top lies on its die edge. The pins are grouped
by side as follows, in the order of the requirements (ingress west,
egress east, keys and action results north in stage order, test and
clocks south).

=============================================================================== ====== ===== ===== ==========================
Ports                                                                           Side   Layer Pins  Span along the edge (um)
=============================================================================== ====== ===== ===== ==========================
``ingress_valid``, ``ingress_config``, ``ingress_data[255:0]``                  west   M4    258   y 2.364 to 114.540
``egress_valid``, ``egress_config``, ``egress_data[255:0]``                     east   M4    258   y 2.364 to 114.540
``key_valid``, ``key_profile``, ``key_exact``, ``key_ternary``                  north  M5    1,568 x 33.372 to 962.124
``action_valid``, ``action_data``, ``action_enable``                            north  M5    2,312 x 79.356 to 1,029.948
``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``block_id[2:0]``               south  M5    8     x 16.380 to 28.092
``clk``, ``shift_phase[1:0]``, ``rst_n``, ``test_mode``, ``scan_enable``        south  M5    6     x 500.508 to 506.028
``scan_in[35:0]``, ``scan_out[35:0]``                                           south  M5    72    x 1.068 to 1,068.972
=============================================================================== ====== ===== ===== ==========================

The spans are those of the pin centres on the final database of run
R22 (the same as R21), as ``scripts/pin_map.tcl`` prints them. Every
signal port but ``clk``, ``tck`` and ``test_mode`` meets one
``BUFx2_ASAP7_75t_L`` inside the top (4,476 port buffers, run R22), so
each input presents one buffer's pin and each output is driven by one;
``test_mode`` has a buffer tree, and ``clk`` meets one
``BUFx12f_ASAP7_75t_L`` (``clk_port_buffer``, run R24), which drives the
five clock multiplexers and the divider's clock gate. The key and action pins of
stage k lie above tile k, which is placed at
x = 31.104 + 126.144k um (y = 27.648 um), and the scan pins of chains 4k to 4k+3 below
it. The pins of chains 32 to 35 lie at the ends of their chains along
the south edge. The exact position of every pin is in the LEF.

The tile's pins are grouped by edge as follows. The top connects them,
and they matter at chip level only for hierarchical timing with the
tile's views.

=============================================================================================== ================= ===== ====
Ports                                                                                           Edge              Layer Pins
=============================================================================================== ================= ===== ====
``forward_in_data``, ``forward_in_enable``                                                      west              M4    288
``forward_out_data``, ``forward_out_enable``                                                    east, above notch M4    288
``key_*``, ``action_*``                                                                         north             M5    485
``vector_data``                                                                                 notch, north      M5    256
``vector_valid``, ``vector_config``                                                             notch, west       M4    2
``clk``, ``rst_n``, ``stage``, ``dependency``, ``test_mode``, ``scan_enable``, ``scan_*``       south             M5    17
=============================================================================================== ================= ===== ====

3 Layers and Blockages
======================

The top routes signals on M1 to M7 and the tile on M1 to M6. M8 and M9
carry the top's power mesh only. The LEF of each level obstructs every
layer it uses over its whole outline, so the chip routes over the block
on no layer and reaches it only at its pin shapes. The top's LEF
obstructs M1 to M9, and the tile's M1 to M6 with the notch left free,
since the top places the SRAMs there.

4 Power
=======

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS), and
ground VSS. The supply pins of each level are given below.

=============== ======= ===== ============================================
Level           Pins    Layer Shapes
=============== ======= ===== ============================================
``phv_top``     VDD     M9    171 straps of the M8 and M9 mesh (6.25 um pitch)
``phv_top``     VSS     M9    172 straps of the mesh
``phv_stage``   VDD     M6    16 straps
``phv_stage``   VSS     M6    16 straps
=============== ======= ===== ============================================

The top must be fed from bumps on its M9 straps, 66 for VDD and 63 for
VSS, on a 50 um pitch for each rail over the whole die. They stand in
three rows centred at y 8.455, 58.455 and 108.455 um, over the VDD
straps at x = 11.33 + 50k um (22 columns) and the VSS straps at
x = 39.58 + 50k um (21 columns), as ``make signoff-bumps`` wrote them
for run R21 (the grid of R22 is the same). Sign-off's IR analysis and the own shift check feed the grid at
points every 2 um of strap under an assumed 16 um pad at each bump, so a
different bump map or pad must be analysed again. The static drop budget of
the requirements is 3% per rail at 1.25 times the workload's power, of
which the top takes 1.8% and the tile 0.6%. The block's power is 455.7
mW in the sustained workload at TT and 93.3 mW in scan shift (run R28).
The measured drops (1.248% VDD and 1.335% VSS in the workload, run R28)
are in the sign-off summary.

5 Clocks
========

``clk`` carries ``core_clk`` (943 ps) in the functional and BIST modes
and the tester clock (2.5 ns) in the scan modes, in which the top
divides it into four 10 ns shift clocks. ``tck`` (40 ns) clocks the TAP
alone and is asynchronous to ``clk``. Both clock pins are on the south
edge.

Port budgets are counted from the mean clock arrival at the port
registers, which stands in the SDC as the reference pin of each
``set_input_delay`` and ``set_output_delay``. That arrival, as sign-off
measured it in run R15, is given below in ps.

=============== ================== ====== ====== ======
Modes           Clock              SS     TT     FF
=============== ================== ====== ====== ======
func, bist      ``core_clk``       704.9  529.9  428.6
func, bist      ``tck``            72.5   53.4   42.5
shift, capture  ``shift_clk0``     829.1  613.6  489.7
shift, capture  ``shift_clk1``     802.5  582.8  453.2
shift, capture  ``shift_clk2``     795.9  580.8  453.0
shift, capture  ``shift_clk3``     798.3  582.1  453.6
shift, capture  tester (divider)   12.5   9.2    7.2
=============== ================== ====== ====== ======

The insertion delay of each functional tree, from the own clock-tree
check of the routed top of run R28, is given below. The trees are meant
to lie within 30 ps of one another; they lie 17.2 ps apart at SS and
16.8 ps at FF (run R22, before the ECO balanced them on extracted wires:
47.2 and 25.4 ps).

===================================== =============== ===============
Tree                                  Mean at SS (ps) Mean at FF (ps)
===================================== =============== ===============
top registers                         616.5           381.1
tiles 0 and 1                         617.3           386.8
tiles 2 and 3                         633.7           398.0
tiles 4 and 5                         616.6           383.1
tiles 6 and 7                         631.6           394.2
===================================== =============== ===============

6 Port Budgets
==============

The budgets of every port of the top, as sign-off checked them in run
R15, are given below. Each is counted from the mean arrival of its
clock in section 5, except where noted. Setup uncertainty is 28 ps, hold
uncertainty 8 ps and OCV 5% on cells and wires. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs load 5 fF.

=================================================== ============== ================ ==================================
Ports                                               Modes          Clock            Budget (ps)
=================================================== ============== ================ ==================================
``ingress_*``                                       func, bist     ``core_clk``     in 470
``action_*``                                        func, bist     ``core_clk``     in 375
``egress_*``                                        func, bist     ``core_clk``     out 425
``key_*``                                           func, bist     ``core_clk``     out 375
``block_id``, ``scan_in``                           func, bist     ``core_clk``     in 283
``scan_out``                                        func, bist     ``core_clk``     out 283
``shift_phase``                                     func, bist     ``core_clk``     out 283, constant 2'b00
``rst_n``                                           func, bist     none             660 to the synchronizer
``tms``, ``tdi``                                    every mode     ``tck``          in 12,000
``tdo``                                             every mode     ``tck``          out 12,000
``trst_n``                                          every mode     none             28,000
key, action and scan ports of tiles 2p and 2p+1     shift, capture ``shift_clkp``   in and out 3,000
ingress, egress, ``block_id``, chains 32 to 35      shift, capture ``shift_clk0``   in and out 3,000
``shift_phase``                                     shift, capture tester clock     out 750
``rst_n``                                           shift, capture none             1,750
=================================================== ============== ================ ==================================

Every minimum budget is 0 ps, and ``rst_n`` and ``trst_n`` have no hold
check. ``test_mode`` and ``scan_enable`` are constants in each mode and
must change only while ``clk`` is stopped, with 10 ns to settle before
it restarts.

7 Tie-offs
==========

The following inputs are tied at integration.

================= ==================================================
Input             Value
================= ==================================================
``block_id``      the block's number in the switch, 0 to 7
``test_mode``     0 in mission mode, driven by the tester otherwise
``scan_enable``   0 in mission mode, driven by the tester otherwise
``scan_in``       0 in mission mode
================= ==================================================

Inside the block, the top ties each tile's ``stage[2:0]`` to its position
(tile k to k), the ``dependency`` input of tile 0 to concurrent, and the
forward inputs of tile 0 to zero. These are not ports of the block.

8 Match Units
=============

A match unit must return its action result exactly three cycles after
the key: for a key driven during cycle K, the result is driven during
cycle K + 3 and sampled at edge K + 4. The scheduler's offsets and the
tile's merge rely on that latency (``MATCH_LATENCY`` = 3). A result that
arrives at another cycle is ignored, and a key with no result is taken
as a miss. A match unit must not depend on the key bytes while
``key_valid`` is low, because the block drives them to zero then.

9 Compiler Rules
================

The compiler that programs the block must keep to these rules.

1. A stage must be marked match-dependent whenever its key uses a byte
   that any earlier stage can write. At other boundaries select codes 32
   to 63 read the vector's own bytes.
2. After a type write of this block, the parser sends nothing but
   further type writes of this block for ``16 + offset[7]`` cycles, where
   ``offset[7]`` is the offset in force before the write (at most 72
   cycles). Every other transfer in that window is dropped. Packets for
   other blocks must be sent before the type write or after the window.
3. A profile write takes effect for the vector directly behind it, in
   packet order, so no gap is needed after a profile write.
4. Profile numbers of ``PROFILES`` or more, and disabled profiles, send no
   key. The compiler can use them to skip a stage.
5. Type codes 0, 1 and 2 are concurrent, action-dependent and
   match-dependent. Code 3 is reserved and is taken as match-dependent.

10 Reset and Test
=================

``rst_n`` is asynchronous at the pin and is synchronized in the top, so
it may be asserted and released at any time in mission mode. The core is
in reset from the second ``clk`` rising edge after ``rst_n`` falls, and
the first ingress transfer accepted after a reset is the one sampled at
the fourth rising edge after ``rst_n`` rises. ``block_id`` must be stable
before the reset ends. ``trst_n`` resets the TAP alone. ``trst_n`` must
be low at power-up, because the TAP has no power-on reset. It may be
tied low in mission mode.

For scan test the tester drives ``clk`` at 400 MHz with ``test_mode``
high. ``rst_n`` then bypasses the synchronizer and starts the clock
divider, whose four phases clock the top and the four tile pairs 2.5 ns
apart. The chains, their lengths and pins, the shift clock of each chain
and the tester procedure for ``scan_enable`` are given in the Scan Chains
and Shift Clocks document.

Memory BIST is run through the TAP: write ``run`` in BIST_CTRL, poll
BIST_STATUS until ``done`` is set, read ``fail`` and the map, and clear
``run``. The ingress is closed while ``run`` is set. Setting ``inject``
with an SRAM number checks that the compare path reports that SRAM.

11 Hand-off Views
=================

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/`` from that level's final database, after
``make signoff`` has built it. The views are listed below.

======================================================= ==================================================================
File                                                    Content
======================================================= ==================================================================
``LEVEL.gds``                                           layout, with the tile's GDS placed in the top
``LEVEL.lef``                                           abstract with pins, supply pins, obstructions and outline
``LEVEL_slow.lib``, ``_typ``, ``_fast``                 timing model at SS, TT and FF, each corner in a session of its own
``LEVEL.v``                                             netlist without fill and tap cells, for simulation and timing
``LEVEL_physical.v``                                    netlist with every cell and the supply connections, for LVS
``LEVEL_slow.spef``, ``_typ``, ``_fast``                sign-off's extracted parasitics at SS, TT and FF
``LEVEL_func.sdc``, ``_bist``, ``_shift``, ``_capture`` constraints of each mode as the final netlist needs them
``LEVEL_scan_chains.tcl``                               order of every chain, scan-in end first
``MANIFEST``                                            size and SHA-256 of every file above
======================================================= ==================================================================

The top's netlist instantiates ``phv_stage`` eight times, so
hierarchical timing reads the tile's Liberty views with the top's. The
SDC budgets name their reference pins in the final netlist. Each is the
port register nearest the mean arrival at SS and FF together, where
sign-off chooses one for each corner, so port slacks can differ from
sign-off's by a few ps (top hold at SS -36.4 ps against -35.0 ps in run
R15). The SDC and Liberty files use ps and fF, the units of the ASAP7
libraries. The three SPEF files of a level are one extraction, since
sign-off extracts every corner with the kit's one set of rules
(``rcx_patterns.rules``), so the corners differ only in their Liberty
views. The top's timing model holds the functional clocks with
``scan_enable`` free and ``test_mode`` low, and the tile's holds every
mode's arcs. The tile's views are written at the clock pin's transition
in the top (22 ps at FF, 25 ps at TT, 30 ps at SS) and with the tile's
own on-chip variation (derates 0.95 and 1.05 on cells and wires) folded
into every setup and hold value, since the view writer leaves the
derates out (``flow/abstract.tcl``; run record R25). Since R31 the
setup values are written at the data pins' late transitions and the
clock pin's early transition that the routed top gives the tiles
(``constraints/views/``, generated by ``scripts/view_transitions.tcl``
from R28's routed top: the largest transition over the eight tiles
times 1.1 at each data pin, 4.7 to 280.5 ps at SS with a median of
20.2 ps, and the clock pin's smallest divided by 1.1, 21.4 ps at SS),
while hold values keep an ideal data edge and the late clock. The top's
derates then apply to the tile's clock-to-output arcs as to any cell's.
If the top's routing changes a pin's transition beyond its budget, the
view reads that pin's setup optimistic by the difference; the own flat
timing across both levels is the check of that.

12 SRAM Model
=============

The delay-line SRAM (``fakeregfile_64x64``) is the ASAP7 platform's
model: a LEF, one typical Liberty view and no layout. The flow reads
that view under each corner's name and derates its cell delays by 10%
at every corner, and the power analysis counts each SRAM as 1.8 mW. Every
figure that involves the SRAMs (their paths, the block's power and IR
drop, and the top's Liberty arcs through them) is therefore an
estimate. The GDS holds ``fakeregfile_64x64`` as an empty cell of that
name, to be replaced by the memory's layout at chip level, and the
memory's own timing and power views must replace the typical one
before chip sign-off.

13 Known Misses
===============

The tile is signed off (runs R20, R22, R28, R31 and R34, SIGNOFF PASS).
The top is not. Its whole sign-off on R37, the top that the head's flow
builds, is SIGNOFF OPEN: every check passed but the macro overlap, which
stands in the project's pending list. Hold, the hold-buffer share over
all modes and the SRAM clock lead pass there and in the project's own
checks. The top's workload power is 453.94 mW and its workload IR drop
1.243% VDD and 1.321% VSS (R37).

================================ =====================================================================
Miss                             Figure and cause
================================ =====================================================================
macro overlap                    sign-off compares bounding boxes, so each SRAM in a notch reads
                                 as overlapping its tile; the project's floorplan check holds every
                                 SRAM to its tile's L instead (a ``tool:`` row, tried again on
                                 every routed top up to R37)
================================ =====================================================================

==========================================================
Quarry-PHV Header-Vector Transport and Scheduler
==========================================================

1 Design
========

Quarry-PHV moves one 256-bit header vector per clock cycle from the
parser to the deparser through eight match stages, and schedules each
stage's start from the dependency between it and the stage before. It is
implemented in ASAP7 for a 943 ps clock (1.06 GHz) at the SS corner,
0.63 V and 100 C. The switch holds eight such blocks, two in series for
each of four pipes of sixteen stages.

The block has two levels. ``phv_stage`` is the stage tile, hardened once
and placed eight times in one row. ``phv_top`` holds the ingress, the
configuration decoder, the dependency scheduler, eight delay lines of
four 64x64 SRAMs, the egress, memory BIST, an IEEE 1149.1 test access
port (TAP), and the clock and reset logic.

A vector is written once into all eight delay lines. Stage k reads its
own line ``offset[k]`` cycles after stage 0 reads its line, builds a
16-byte exact-match key and an 8-byte ternary key through a byte
crossbar, and sends them to its match unit. The match unit returns a
288-bit action result (256 data bits and 32 byte enables) exactly three
cycles after the key. Each tile merges its own result over the result
forwarded by the tile before it, so tile 7 hands the egress the writes of
all eight stages, and the egress applies them to its own copy of the
vector.

2 Parameters and Sizes
======================

The parameters below are fixed for the delivered block.

============== ======= ===================================================
Name           Value   Meaning
============== ======= ===================================================
``PROFILES``   8       key-select profiles per tile (2 to 8 allowed)
MATCH_LATENCY  3       cycles from key to action result at the tile pins
Stages         8       tiles per block
Delay line     64      entries, four 64x64 SRAMs per line
============== ======= ===================================================

``PROFILES`` is a parameter of ``phv_stage``. It was set to bring the
tile nearest its planned 25,000 cells. No value from 2 to 8 reaches that
figure: synthesis gives 21,183 cells at 2, 21,844 at 4, 23,154 at 6 and
24,296 at 8, so the value is 8 and the tile's planned size is about
24,300 cells. The top has about 21,600 cells of its own after synthesis,
against 18,000 planned, because its egress copy and delay-line flags are
registers.

3 Data Formats
==============

3.1 Vector bytes
----------------

Byte i of a vector is bits [8i+7:8i] of the 256-bit bus, for i from 0 to
31. Action data and forwarded data use the same numbering, and enable
bit i belongs to byte i.

3.2 Profile number
------------------

The profile number of stage k is the 3-bit field at vector bits
[3k+2:3k], which lie in bytes 0 to 2. Each tile selects its field with
its ``stage[2:0]`` input. A profile number of ``PROFILES`` or more, or a
profile whose enable bit is clear, sends no key for that vector.

3.3 Configuration packet
------------------------

An ingress transfer with ``ingress_config`` set is a configuration
packet. Its fields are given below. Fields not listed are ignored.

============ ========= ==================================================
Byte         Bits      Field
============ ========= ==================================================
0            7:0       command: 8'h01 profile write, 8'h02 type write
1            2:0       block number
2            7:0       stage mask, bit k addresses stage k
3            2:0       profile index
3            7         profile enable
4            1:0       dependency type
8 + j        5:0       select of key byte j, for j from 0 to 23
============ ========= ==================================================

A packet whose block number differs from ``block_id`` belongs to another
block. It is passed to the egress unchanged (section 6.4). A packet of
this block with any other command is dropped without effect.

The dependency type codes are 0 for concurrent, 1 for action-dependent
and 2 for match-dependent. Code 3 is reserved and is written as
match-dependent, the longest offset.

3.4 Select codes
----------------

A select chooses one of 64 source bytes. Sources 0 to 31 are the bytes of
the vector. Sources 32 to 63 are bytes 0 to 31 as the predecessor left
them: the forwarded byte where its forwarded enable is set and the
vector's byte elsewhere. At a boundary that is not match-dependent, and
in stage 0, sources 32 to 63 read the vector's own bytes, because the
forwarded result there belongs to the same vector only some cycles later.

Key bytes 0 to 15 form ``key_exact`` (byte j at bits [8j+7:8j]) and key
bytes 16 to 23 form ``key_ternary`` (key byte 16+j at bits [8j+7:8j]).

4 Dependency Scheduler
======================

Each stage k from 1 to 7 has a dependency type for the boundary it
shares with stage k-1. The scheduler turns the types into start offsets
``offset[0] = 0`` and ``offset[k] = offset[k-1] + delta(type[k])``.

================== ======= ================================================
Type               delta   Reason
================== ======= ================================================
match-dependent    8       3-cycle match latency and the 5-cycle path from
                           an action result to the successor's key
action-dependent   3       one cycle beyond concurrent
concurrent         2       least offset at which the forwarded result meets
                           the successor's own result
================== ======= ================================================

Every type is match-dependent after reset, so ``offset[k] = 8k`` and
``offset[7] = 56``. Stage 0 has no type; its ``dependency`` input is tied
to concurrent. The type of each tile is given on its ``dependency[1:0]``
input, which changes only at the end of a drain window (section 6.3).

5 Pipeline
==========

5.1 Timing reference
--------------------

Cycle numbers count rising edges of the core clock. An ingress transfer
sampled at edge T is the reference for every event of that vector. A
register that is loaded at edge n drives its output during cycle n, from
edge n to edge n+1.

5.2 Top and delay lines
-----------------------

The table below gives the registers of the top that carry a vector, with
the edge at which each is loaded.

======================= ==================== =============================
Register                Edge                 Placed at
======================= ==================== =============================
ingress register        T                    ingress column, west
write bus, stage k      T + 1 + k            south strip, below line k
SRAM write of line k    T + 2 + k            notch of tile k
SRAM read of line k     T + 3 + offset[k]    notch of tile k
egress copy, 8 deep     T+4+offset[7] onward egress column, east
egress register         T + 12 + offset[7]   egress column, east
======================= ==================== =============================

The write bus is registered once per delay line, so line k writes a
vector k cycles after line 0. Each line writes every cycle at its own
write address and reads at its write address less a hold of
``1 + offset[k] - k`` entries, which is between 1 and 50 entries. A read
therefore never uses the address written at the same edge. The valid
flag, the configuration flag and the pass flag of each entry are kept in
registers beside the SRAMs, because the SRAM words are exactly the
vector's width.

5.3 Stage tile
--------------

The tile's registers are listed below with the edge at which each holds
the data of a vector whose ``vector_*`` inputs are sampled at edge S. In
the block, S = T + 4 + offset[k] for tile k.

=================== ============================================= =======
Register            Content                                       Edge
=================== ============================================= =======
``vector_q``        vector, valid and configuration flags         S
``profile_q``       enable and 24 selects of the chosen profile   S
``left_data_q``     bytes as the predecessor left them            S
``forward_in_q``    forwarded data and enables from the west      S - delta + 8
``select_q``        24 selected bytes, profile number, valid      S + 1
``key_q``           keys, profile number, valid                   S + 2
``action_q``        action data, enables, accepted flag           S + 6
alignment line      ``forward_in_q`` delayed by delta - 2          S + 6
``forward_out_q``   ``action_q`` merged over the aligned input    S + 7
=================== ============================================= =======

The profile lookup is done in the cycle that loads ``vector_q``, and the
bytes as the predecessor left them (sources 32 to 63) are registered in
``left_data_q`` at the same edge, so the crossbar cycle holds only select
decoding and the 64:1 byte multiplexers.
The key leaves the tile during cycle S + 2. The match unit returns the
action result during cycle S + 5, exactly three cycles later, and the
tile samples it at edge S + 6. The alignment line delays the forward
input by 0, 1 or 6 cycles for concurrent, action-dependent and
match-dependent boundaries, so every merge combines the results of one
vector.

An action result seen at the pins of tile k during cycle S + 5 reaches
the key leaving tile k+1 at cycle S + 10 through ``action_q``,
``forward_out_q``, the successor's ``forward_in_q``, ``select_q`` and
``key_q``. That is the 5-cycle budget behind the match-dependent offset,
with one cycle for the crossbar.

5.4 Merge
---------

A tile accepts an action result only at the edge at which its own key
schedule expects one, that is at edge S + 6 for a vector that sent a key
during cycle S + 2, and only when ``action_valid`` is set. Byte i of
``forward_out_data`` is the action byte when the result is accepted and
``action_enable[i]`` is set, and the aligned forwarded byte otherwise.
``forward_out_enable[i]`` is the OR of the accepted ``action_enable[i]``
and the aligned forwarded enable. An ``action_valid`` at any other edge
is ignored.

5.5 Latency and throughput
--------------------------

The block accepts one transfer every cycle. For a vector sampled at the
ingress at edge T:

======================================== ===============================
Event                                    Edge
======================================== ===============================
stage k drives its key                   T + 6 + offset[k], for one cycle
stage k samples the action result        T + 10 + offset[k]
egress drives the vector                 T + 12 + offset[7], for one cycle
======================================== ===============================

The latency from ingress to egress is ``12 + offset[7]`` cycles, which
is 68 cycles with every boundary match-dependent and 26 with every
boundary concurrent.

6 Operation
===========

6.1 Data vectors
----------------

An ingress transfer with ``ingress_valid`` set and ``ingress_config``
clear is a data vector. Each stage whose profile number selects an
enabled profile below ``PROFILES`` drives ``key_valid`` with the keys
and profile number; the other stages drive no key for it. The egress
drives the vector with ``egress_valid`` set and ``egress_config`` clear,
with every byte that a stage wrote replaced by the last writer's byte.
Later stages take priority over earlier ones.

Keys with their profile numbers, and the egress vector with
``egress_config``, are driven to zero while their valid is low.

6.2 Profile writes
------------------

A profile write of this block travels through the delay lines like a
vector, with the configuration flag set in the lines of the stages in
its mask. Each addressed tile loads the profile index's enable bit and
24 selects when the packet reaches ``vector_q``. A vector directly behind
the packet already uses the new profile. A profile index of ``PROFILES``
or more changes nothing. A profile write sends no key and never leaves
the egress.

6.3 Type writes and the drain window
------------------------------------

The top decoder holds type writes. A type write of this block sampled at
edge T sets the type of each stage in its mask from 1 to 7 (mask bit 0 is
ignored) and closes the ingress for a drain window of
``W = 16 + offset[7]`` cycles, where ``offset[7]`` is the value in force
at edge T. Transfers sampled at edges T+1 to T+W are handled as follows.

* Type writes of this block join the pending set, except while BIST
  runs, which drops them (section 6.5). A later write to a stage
  replaces an earlier one. A type write sampled at edge T+W still joins
  the set and takes effect with it.
* Every other transfer, data, profile write or packet of another block,
  is dropped and produces no key and no egress vector.

Packets sampled before edge T finish under the old offsets, profile
writes included. At edge T+W the new types and offsets take effect, the
``dependency`` input of every tile changes, and the valid, configuration
and pass flags of all eight delay lines are cleared, so that no entry
written before the window can be read again under a longer offset. A
transfer sampled at edge T+W+1 is accepted under the new offsets.

6.4 Packets of another block
----------------------------

A configuration packet whose block number differs from ``block_id`` is
carried through the delay lines with only the pass flag set in line 7.
No stage sends a key for it. The egress drives it unchanged, with
``egress_valid`` and ``egress_config`` set, at the normal latency of
``12 + offset[7]`` cycles. The next block in the pipe takes it from its
own ingress.

6.5 Memory BIST
---------------

Memory BIST is started and read through the TAP (section 8). While the
``run`` bit of the BIST control register is set, as seen by the core,
the BIST controller does the following.

1. It closes the ingress, holds every tile in reset, idles the egress and
   clears every flag of the delay lines. Vectors in flight are discarded.
   It closes the ingress from the edge after the one that sets ``busy``,
   and keys and the egress are idle from the second edge after it.
   Transfers sampled up to the edge that sets ``busy`` are in flight.
   Type writes among them are taken, each opening or joining a drain
   window (section 6.3), and the rest are discarded.
2. It runs a March C- test over all 32 SRAMs in parallel, once with a
   solid background of zeros and once with ones, driving addresses and
   data through the write bus and comparing read data beside each delay
   line. March C- applies ten operations to every address, one per core
   cycle, so each background takes 640 cycles over the 64 words.
   ``busy`` is set at the core edge at which the core sees ``run``, and
   ``done`` is set and ``busy`` cleared exactly 1,296 core cycles later:
   1,280 cycles of operations and 16 for the last comparisons to return.
3. It sets ``done`` and leaves a sticky failure bit for each SRAM, and
   keeps the ingress closed until ``run`` is cleared.

When ``run`` is cleared, every flag is cleared again and the ingress
reopens. No march data reach a key or the egress, and no transfer in
flight at the start does, however soon ``run`` is cleared. The status
stays readable until the next start or a core reset. Because the tiles
are held in reset, every profile is disabled after BIST and must be
written again; the dependency types are kept. A march stopped before it
finishes leaves ``busy``, ``done``, ``fail`` and the map clear.

The ingress registers ``bist_active``, the march operation and both
clear pulses in one stage, so the operations enter the write bus
aligned with the closing of the ingress, one cycle after the controller
raises them. The flag clear is loaded into delay line k at the
(k + 2)th edge after the start. Each tile pair stays in reset from the
start until the clear has passed the pair's second line, and the egress
drops what line 7 reads until the clear has passed line 7, so that a
stop soon after the start cannot release an entry written before it.
The first transfer after the ingress reopens reaches every tile and the
egress after their release.

SRAM number 4k+q is quarter q of delay line k, which holds vector bits
[64q+63:64q]. When the ``inject`` bit is set as the test starts, the
march writes bit 0 of every word of SRAM ``index`` inverted, so that its
comparison must report a failure. This checks the compare path on the
device.

The drain window keeps counting while BIST runs, and the ingress opens
only when both have ended.

7 Clocks, Resets and Modes
==========================

7.1 Clocks
----------

============== =========== ============================================
Clock          Period      Source
============== =========== ============================================
``core_clk``   943 ps      ``clk`` pin, functional and BIST modes
``tester_clk`` 2.5 ns      ``clk`` pin, scan modes
``shift_clk0`` 10 ns       divided from ``clk``, phase 0, rises first
``shift_clk1`` 10 ns       phase 1, rises 2.5 ns after phase 0
``shift_clk2`` 10 ns       phase 2, rises 5.0 ns after phase 0
``shift_clk3`` 10 ns       phase 3, rises 7.5 ns after phase 0
``tck``        40 ns       ``tck`` pin, asynchronous to all others
============== =========== ============================================

A two-flop Johnson counter divides the tester clock into the four shift
clocks. It takes ``clk`` through a clock gate that opens only while
``test_mode`` is high, ahead of every clock tree. Its flops have
asynchronous resets released by ``rst_n`` and are held in reset while
``test_mode`` is low. After ``rst_n`` rises, the first ``clk`` edge
raises phase 0, the second phase 1, the third phase 2 and the fourth
phase 3. The counter state is driven on ``shift_phase[1:0]``, whose
codes 2'b01, 2'b11, 2'b10 and 2'b00 follow the rising edges of phases 0,
1, 2 and 3.

In the functional and BIST modes the counter is stopped and held in
reset, and ``shift_phase`` is 2'b00. The mode constraints state that
constant at the counter's flops, so no ``core_clk`` path starts there
and the counter is timed on ``tester_clk`` in the scan modes alone.

Five clock multiplexers select ``clk`` or a phase. One clocks the top's
own flops and SRAMs (phase 0), and one each pair of tiles: tiles 0 and 1
take phase 0, tiles 2 and 3 phase 1, tiles 4 and 5 phase 2, and tiles 6
and 7 phase 3. The SRAM clock pins hang on an early branch of the top
tree, about 60 ps ahead of the write-bus registers, because every SRAM
input needs 50 ps of hold.

7.2 Resets
----------

``rst_n`` is the core reset. It is asynchronous at the pin, is
synchronized in the top by two flops, and is then used synchronously by
every core flop, because no ASAP7 scan flop has an asynchronous reset.
In test mode the synchronizer is bypassed and the pin drives the reset
directly.

The synchronized reset is registered once more in each unit of the
top, inside the unit's placement region, and in each pair's tile reset
register. Each net from the synchronizer therefore drives a few
registers instead of every flop of the die, and every unit and tile
enters and leaves reset at the same edge.

* From the second rising edge of ``clk`` after ``rst_n`` falls, the core
  is in reset: ``key_valid``, ``egress_valid`` and ``egress_config`` are
  low and action results are ignored. Ingress transfers are dropped from
  the first rising edge on.
* The types return to match-dependent, every profile is disabled with
  its selects at zero, every flag is cleared and BIST returns to idle
  with its status cleared. The TAP is not affected.
* The first ingress transfer accepted after a reset is the one sampled
  at the fourth rising edge of ``clk`` after ``rst_n`` rises. If ``run``
  is still set in the BIST control register, BIST starts again.
  ``busy`` is set at the sixth rising edge of ``clk`` after ``rst_n``
  rises, and the transfers sampled at the fourth to sixth edges are in
  flight (section 6.5).
* In the functional and BIST modes, a low pulse of ``rst_n`` of any
  length, even one between two ``clk`` edges, resets the core.

``trst_n`` resets the TAP alone. It is asynchronous. The TAP goes to
Test-Logic-Reset, IDCODE becomes the current instruction and the BIST
control register clears, so a running BIST stops as if ``run`` had been
cleared. Traffic is otherwise not affected. The TAP also reaches
Test-Logic-Reset after five TCK cycles with ``tms`` high.

7.3 Modes
---------

============ ========================= =========== ============== =========
Mode         Clock at ``clk``          test_mode   scan_enable    Tiles
============ ========================= =========== ============== =========
``func``     ``core_clk`` 943 ps       0           0              core_clk
``bist``     ``core_clk`` 943 ps       0           0              in reset
``shift``    ``tester_clk`` 2.5 ns     1           1              shift_clk
``capture``  ``tester_clk`` 2.5 ns     1           0              shift_clk
============ ========================= =========== ============== =========

In capture, the top's registers load at the rising edge of phase 0 and
each pair's tiles at their own phase, all once in a 10 ns round that
begins with phase 0. A tile of pair 1, 2 or 3 therefore takes a value
from a top register in the round in which it was launched, and tiles 0
and 1 take it one round later. Every register holds its value for a
whole round, so a key or an egress vector stays at the ports for four
tester cycles after the edge of its own phase. Clock gates are open in
test mode, so every profile entry is rewritten at each tile edge, and
only a vector directly behind a profile write has a defined key, through
the write bypass. The forwarded results do not line up across a pair
boundary as they do in functional mode, so capture does not reproduce
functional merges.

8 Test Access Port
==================

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary-scan register, since the block's ports are inside the switch
die. ``tdo`` changes on the falling edge of ``tck`` and is driven low
outside the Shift-IR and Shift-DR states. The instruction and BIST
control registers are loaded on the falling edge of ``tck`` in
Update-IR and Update-DR, as the standard defines. Test-Logic-Reset,
reached by ``trst_n`` or by ``tms``, clears the BIST control register. The registers are described in
the interface specification. TAP signals cross to the core through
two-flop synchronizers, and BIST status crosses back the same way.

9 Scan
======

The block has 36 scan chains: chains 4k to 4k+3 lie in tile k and
chains 32 to 35 in the top. A chain never leaves its level or its clock.
The tile chains run from top ``scan_in`` pins to top ``scan_out`` pins
with no top flop between, so no shift data pass between clocks 2.5 ns
apart. The TAP flops, the reset synchronizer and the divider stay out of
the chains, because they must keep working while the chains shift. The
four tile-pair reset registers stay out as well: each is the only top
flop on its pair clock, so it could join no top chain without leaving
its clock, and the test-mode reset bypass sets it from ``rst_n``. Clock
gates take ``test_mode`` on their test enable. Scan ports stand in the
RTL of both levels and are tied off until the chains are inserted.

The tester changes ``scan_enable`` only with ``clk`` stopped after the
edge that raises phase 3 (``shift_phase`` 2'b00), waits at least 10 ns
for ``scan_enable`` to settle at every flop, and then restarts ``clk``.
Every chain then sees the same number of shift edges before capture.

10 Floorplan and Clocking
=========================

10.1 Stage tile
---------------

The tile is an L with a notch at its south-east corner that holds the
stage's four SRAMs, which the top places. The SRAMs stand in one row,
mirrored about the x axis (MX), pins facing west, each with a 5 um access
gap on its west side. Read data rise in the gaps to the ``vector_*`` pins
on the notch's north edge, and the write bus enters the gaps from the
south strip. Mirrored, the SRAM has its read data pins at the top of its
west edge and its clock, enable, mask and address pins low on it, so both
buses take the short way, and the clock pins lie 2.4 um above the strip
where their buffers stand. An SRAM is raised to the next M4 track where
mirroring takes its pins off the tracks.
``forward_in_*`` pins lie on the west edge and ``forward_out_*`` pins on
the east edge above the notch, at matching heights, so the nets cross
each channel straight. Keys and action results use the north edge. The
crossbar sits in the middle of the L, between its sources on the west
edge and the notch and its keys on the north edge.

The L is sized from the scan netlist plus 15% for the clock tree and
repair, at 52% utilization, because the crossbar is wire-bound. The
figures are derived in the floorplan scripts from the synthesized
netlist and recorded with each run.

10.2 Top
--------

The top is a row of eight tiles, stage 0 at the west, with channels of
8 um (12 um at most), under a band of port buffers along the north edge.
A south strip below the tiles carries the write bus, the flag registers
and BIST compare of each delay line, the TAP, the BIST controller, the
clock divider and multiplexers, and the test pins. The ingress column at
the west holds the ingress registers and the configuration decoder, and
the egress column at the east the egress copy and merge.

The strip and the egress column are sized from what they hold, as the
table below gives. Their widths are set in the flow's settings, and the
die follows from them and the tile's outline.

============== ======= ================================================
Band           Width   Held and sized by
============== ======= ================================================
South strip    26 um   about 380 nets along it under each tile body, the
                       write bus among them, and each line's registers
                       where the bus ends; the die's height for three
                       rows of bumps
Egress column  40 um   the egress copy, 2,324 flops and about 900 um2 of
                       cells, and 290 forwarded bits that spread from
                       tile 7's pins above its notch to the whole east
                       edge
Ingress column 30 um   the ingress registers and the decoder
============== ======= ================================================

Under each tile body up to 383 nets run along the strip, and the eight
clock trunks of section 10.4 join them. M2, M4 and M6 give 47
horizontal tracks per micron after the router's reserve, so these nets
need 17 um of rows at half that capacity, the other half left for the
strip's local nets and pin access. The bus ends in each line's registers,
which are fenced in the upper half of the zone under the notch, and all
of it crosses into that half there. With 17.5 um of rows, global routing
left 345 overflows in the strip after three iterations, 256 of them
within 6 um of the west edges of the line zones. At 22 um, which holds
21 um of rows under the 1 um halo of the tiles, the global route's
congestion report named no gcell in the strip after 50 iterations (R17).

The strip is 26 um for the bumps. Each rail's bumps stand on a 50 um
pitch with their 16 um pads inside the die, so three rows of them need a
die 2 x 50 + 16 = 116 um high. With the 22 um strip and the tile of R19
the die was 112.9 um high and held two rows, 44 VDD and 42 VSS bumps in
place of 66 and 63; 26 um gives 116.9 um and the three rows, 66 VDD
and 63 VSS bumps (``make signoff-bumps``, R21).

The egress copy's cells fill about a quarter of a 35 um column, but its
vertical routing does not fit: the 290 forwarded bits leave tile 7 above
its notch and spread over the whole edge, and at 35 um global routing
left 67 vertical overflows in the column after three iterations, at the
height where they start. The column is 40 um, and at that width the
report named no gcell in it after 50 iterations (R17).

Signal routing uses M1 to M6 in the tile and M1 to M7 in the top. M8
and M9 carry power only.

10.3 Power grid and IR budget
-----------------------------

The drop limit is 3% per rail at 1.25 times the peak workload's power,
which is 2.4% at the workload's own power, shared as 1.8% for the top and
0.6% for the tile because their drops add. The same limits hold in
shift, with clock gates forced open and every scan flop toggling half
the time. VDD and VSS bumps stand on a 50 um pitch for each rail over the
whole die, in rows shared by both rails with the rails alternating
every 25 um along a row.

The tile grid uses M1 and M2 rails and M5 and M6 straps, which are its
supply pins. The top's grid is given below, by layer. Pitches are those
of a VDD and VSS pair, and every strap reaches the one above through a
via array at each crossing.

=========== ========= ========== ==========================================
Layer       Width     Pitch      Where
=========== ========= ========== ==========================================
M1, M2      0.018 um  0.54 um    rails of every top row
M5          0.12 um   2.7 um     top rows: strip, columns, channels, notch
                                 gaps
M6          0.288 um  5.4 um     top rows
M5          0.12 um   1.08 um    over each SRAM, across its M4 rails
M6          0.288 um  2.7 um     over each SRAM
M7          0.544 um  2.7 um     over each SRAM
M7          0.544 um  5.4 um     whole die, over the tiles' M6 pins
M8, M9      2.0 um    6.25 um    whole die, 1.0 um apart, M9 the pins
=========== ========= ========== ==========================================

Every M6 to M7 array has a cut pitch of 0.34 by 0.08 um and every M8 to
M9 array one of 0.114 um, because the tool's default arrays stand closer
than the kit's via spacing (45 nm on V6). Where a mesh strap overlaps
the end of a tile's M6 pin by less than the kit's 44 nm minimum M6
width, the via is left out.

The grid is sized from the current each part draws at the workload's
power, 460.6 mW or 658 mA a rail at 0.70 V. A tile draws 29.7 mA
through its M6 pins, spread over its L. An SRAM draws 11.1 mA: 7.8 mW,
that is 6.0 mW from its Liberty view and the 1.8 mW estimate that
sign-off adds to each SRAM. A notch therefore draws 44.5 mA on 1,680 um2,
eight times the tile's density, and the notch sets the grid.

The bumps of a rail stand 50 um apart, so current runs up to 25 um along
M8 (east-west) and along M9 (north-south) to reach one. A rail's straps
on one layer act as a sheet of rho times p / w, with rho = 0.401 ohm per
square on M7 to M9, p the pair pitch and w the width. At 1.6 um every
25 um that sheet is 6.3 ohm per square, and the M8 run to the bump's M9
strap took 19.8 mV of the 34.7 mV at the worst SRAM (run R16, on the
grid of R15). At 2.0 um every 6.25 um, the widest M8 that the kit
allows with its 1.0 um spacing for wide wires, the sheet is 1.25 ohm per
square, five times less. The same pitch puts an M8 strap within 3.1 um
of every point, where the SRAM's current used to rise up to 12.5 um
along M7 (10.5 mV). A quarter of the 25 um bump column spacing also puts
an M9 strap of each rail within 3.1 um of every bump site.

Below M7 the SRAM's current leaves its M4 rails (19 for VDD and 20 for
VSS). M5 straps at 1.08 um give each rail seven or eight V4 arrays
across the SRAM rather than four and halve the M4 run between them,
and M7 straps of the SRAM's own at 2.7 um double the V6 arrays and
halve the M6 run.
The top's own rows draw little current, but a strong cell far from a
strap drops along its rails, which are 28 ohm per um with M1 and M2 in
parallel: at a 5.4 um M5 pitch an SRAM clock buffer in a channel lost
6.6 mV on 3.2 um of rail, and at 2.7 um no cell is more than 1.35 um
from a strap.

The figures of the grid, on R15's cells, wires and power, are given
below (run R16: sign-off's IR check in the workload, the own check in
shift). The worst drop lies at a notch SRAM on both rails in the
workload.

======================= =========== ===================
Figure                  Drop        Share of 1.8% used
======================= =========== ===================
VDD, workload           1.28%       71%
VSS, workload           1.33%       74%
VDD, shift              0.46%       26%
VSS, shift              0.46%       26%
======================= =========== ===================

The 0.47 points left under the top's share on the worse rail cover the
outline's change and the SRAM power, which is an estimate.

10.4 Clock distribution
-----------------------

The clock pin stands on the south edge under the middle of the eight
tile clock pins, with the divider and the five clock multiplexers beside
it. Each domain then has a single trunk, from its multiplexer, which the
functional and the shift clocks share. A multiplexer at its pair would
need two trunks of equal delay, one for ``clk`` and one for the phase.

Each pair trunk runs along the strip from its multiplexer to the node of
its half of the row, midway between that half's two pairs, and on to the
middle of its own pair, where a repeater for each tile drives the tile's
clock pin. Every pair trunk is therefore three tile pitches long (387 um
for a 129 um pitch), and the trunks of the two inner pairs turn back at
the node, where a repeater keeps the wire as long as the path. The top's
registers get four more trunks on the same paths, one to each pair's
middle, and each unit of the top takes a tap from the nearest of them,
with a tree under the tap. A unit of more than 600 registers, the egress,
is cut into bands with a tap each. The trunks of a pair and of the top's
registers below it have the same length, layers and repeaters, so their
delays follow each other at every corner and extraction. Clock nets are
routed on M6 and M7 only, and their wires are estimated on those two
layers.

A tile's registers arrive one tile insertion delay after its clock pin.
The top's taps are padded to the latest of them, and the top's
remaining delay over the tiles is a delay ahead of its root buffer,
shared by every top register and chosen so that the top and the tiles
agree as nearly as possible at SS and at FF. The SRAM clocks take an
early branch from each line's tap chain and lead the line's write-bus
registers by about 80 ps at SS, which is about 45 ps at FF.

The insertion delay that this layout allows follows from the distance
to the outer tiles, as the table below gives for SS with 5% OCV off.
The outer tile clock pins lie 3.5 pitches (452 um) from the clock pin,
and every tile pin is reached over a path of that length.

======================== ========== ======================================
Part                     SS (ps)    Basis
======================== ========== ======================================
Pin to first repeater    73         ``clk`` pin, multiplexer and the first
                                    repeater, measured in R17
Trunk                    190        3 pitches and the rise to the pair's
                                    middle, a BUFx12f every 65 to 85 um
                                    on M6, 39 ps a repeater
Branch to the tile pin   45         one repeater and 64.5 um
Tile clock pin           308        sum
Tile insertion delay     230        mean of the tile registers behind the
                                    pin, R12 tile
Registers of any domain  about 540  sum
======================== ========== ======================================

Every picosecond of it that launch and capture do not share costs 5%
OCV, and the top and a tile share no part of it after the clock pin. The
insertion is therefore kept at this figure, with no delay on the pair
trunks beyond their length, against 645 to 756 ps in the first routed
top.

11 Timing Budgets
=================

The core clock is 943 ps at SS with 5% OCV, a setup uncertainty of 28 ps
and a hold uncertainty of 8 ps. Hold is also met at FF. The port budgets
of the top, counted from the mean clock arrival at the port registers,
are given below.

================ ========= ====================================
Ports            Budget    Reason
================ ========= ====================================
``ingress_*``    470 ps    input delay, the parser is far away
``action_*``     375 ps    input delay, the action units abut
``egress_*``     425 ps    output delay
``key_*``        375 ps    output delay, the match units abut
other ports      30%       of the period of their clock
================ ========= ====================================

The tile's budgets are derived from these, less the top's buffer and wire
between the tile pin and the top pin, and are set in the tile's
constraints. Hold inside a tile reads 4 to 6 ps worse in flat timing
than alone, and that margin is kept in the tile.

The SRAM has a typical timing view only. Its paths carry a 10% derate,
and every figure that rests on it is an estimate.

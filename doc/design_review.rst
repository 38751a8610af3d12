==========================================
Quarry-PHV Design Review
==========================================

1 Scope
=======

The architecture plan was reviewed before design work began, from the
requirements and the plan alone, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second review of the plan added findings R13 to R15. Each
finding below gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. No requirement was
eased.

Bench runs are named by their ``+test`` argument. Flow runs and
sign-off items are named by their target or check.

2 Findings
==========

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One tile netlist is placed eight times, but stage k's profile
       number lies in vector bits [3k+2:3k]. With byte 0 = 0x05 and
       byte 1 = 0x01, stage 0 must use profile 5, stage 2 profile 4 and
       stage 3 profile 0, yet every tile would read the same three
       bits.
     - high
     - A ``stage[2:0]`` tile input, tied by the top, selects the field.
     - ``+test=profiles``: a different profile number in every stage,
       keys checked per stage.
   * - R2
     - Stage 0 writes byte 20 only on a hit and stage 1 keys on byte 20.
       On a miss the forwarded byte is stale, and no fixed select is
       right on both hit and miss.
     - high
     - Crossbar sources 32 to 63 are the bytes as the predecessor left
       them: the forwarded byte where its enable is set, the vector's
       byte elsewhere.
     - ``+test=workload`` and ``+test=mixed``, with partly clear
       enables.
   * - R3
     - A profile write at t and a vector using that profile at t+1: the
       lookup and the table write happen at the same edge, so the vector
       takes the old selects.
     - medium
     - The table write is bypassed into the lookup.
     - ``+test=config``, a profile write directly followed by a vector
       using it.
   * - R4
     - A profile write to all stages at T and a type write at T+20: some
       stages load the profile and others never do, and tiles send keys
       for discarded packets. A packet inside tile 7 when its type
       changes would merge with another packet's result.
     - high
     - A type write closes the ingress for a drain window. Packets ahead
       finish under the old offsets; packets in the window are dropped;
       type writes in it join the pending set; new types apply at the
       window's end.
     - ``+test=config``, profile writes followed back to back by type
       writes in mid-traffic.
   * - R5
     - With ``PROFILES`` at 8 no spare profile number is left to skip a
       stage.
     - low
     - Every profile has an enable bit; a disabled profile or a number
       of ``PROFILES`` or more sends no key.
     - ``+test=profiles`` with a disabled profile and an out-of-range
       number, at the delivered ``PROFILES`` of 8 and at 2 and 4
       (``make bench-profiles``).
   * - R6
     - At FF each SRAM input needs 50 ps of hold, so each of 2,160
       write-bus nets needs one to five hold buffers, 160 to 790 um2
       against about 280 um2 allowed.
     - high
     - The SRAM clock pins hang on an early branch of the top tree,
       about 60 ps ahead of the write-bus registers.
     - The hold-buffer share script, by class, in the functional and
       shift modes.
   * - R7
     - A 6,600 um2 tile at 52% leaves too little area for the logic once
       scan and repair add 8 to 24%.
     - medium
     - The L is sized from the scan netlist plus 15% growth.
     - The utilization script on each placement and the floorplan
       check in CI.
   * - R8
     - BIST started in mid-traffic overwrites SRAM words that valid
       flags still mark, so keys and egress vectors carry march data.
     - high
     - While BIST runs the ingress is closed, the tiles are held in
       reset and the egress is idle; every flag is cleared at start and
       end.
     - ``+test=bist``, BIST entered and left under traffic, with an
       injected failure and a transfer right after BIST ends.
       ``+test=bist_stop`` and ``+test=bist_status``, BIST stopped by
       ``trst_n`` 1 to 18 cycles after it starts, with vectors or
       profile writes in flight.
   * - R9
     - OpenSTA passes no edge through an ASAP7 clock gate whose test
       enable is held at 1, so the flow's shift hold repair never sees
       registers behind gates.
     - medium
     - The flow's repair constraints leave ``test_mode`` and
       ``scan_enable`` free; only the sign-off modes hold them.
     - Shift-mode hold in the first full sign-off run, against the
       flow's last figure.
   * - R10
     - The Johnson-counter divider stays unknown in four-state
       simulation, and started two states off, phase 3 captures before
       phase 0.
     - medium
     - Divider flops with asynchronous resets on the raw ``clk``,
       released by ``rst_n``, so phase 0 rises first.
     - The scan shift simulation from an unknown start and the
       four-state reset simulation.
   * - R11
     - The sign-off macro check compares bounding boxes, so the 32
       SRAMs in the tile notches are reported as overlapping their
       tiles.
     - high
     - None in the design: the L-shaped tile is a requirement. The item
       stays open as a tool row, and the project's own outline check of
       the SRAMs against the L-shaped tiles stands in.
     - The own outline check on every top placement, seen to fail with
       an SRAM moved into a tile body.
   * - R12
     - Boundary 1 match-dependent and boundary 2 concurrent: stage 2 keys
       on a byte that stage 0 writes, which reaches tile 2 six cycles
       after its crossbar has used it.
     - medium
     - At a boundary that is not match-dependent, sources 32 to 63 read
       the vector's own bytes; the compiler marks a stage
       match-dependent whenever its key uses an earlier result.
     - ``+test=mixed``, a key on forwarded sources across a concurrent
       boundary.
   * - R13
     - With every boundary concurrent and continuous traffic, type
       writes make every boundary match-dependent. When the window ends,
       line 7 reads entries written about 26 cycles before the window,
       still marked valid, and the egress emits them again.
     - high
     - When the window ends, the valid, configuration and pass flags of
       all eight delay lines are cleared in the cycle that loads the new
       offsets.
     - ``+test=config``, a lengthening type write after all-concurrent
       traffic, checking that no vector leaves twice.
   * - R14
     - The second block of a sixteen-stage pipe never receives its
       configuration: the first block takes every packet as its own and
       never passes one on.
     - high
     - A block number in the packet, a tied ``block_id`` input and an
       ``egress_config`` output. A block passes packets of other blocks
       to its egress unchanged, without keys.
     - ``+test=config``, packets of another block passed to the egress.
   * - R15
     - Lowering ``scan_enable`` 3 ns after phase 0 leaves tiles 4 to 7
       one shift short, and no port shows the phase.
     - medium
     - The divider state is driven on ``shift_phase``. The tester
       changes ``scan_enable`` only with ``clk`` stopped after the phase
       3 edge and allows 10 ns to settle.
     - ``+test=reset`` checks the phase order; the settling time of
       ``scan_enable`` at every flop is checked from the routed
       netlist's shift-mode timing.

3 Proposed Changes
==================

The changes below alter the clock and power plan after the review.
Each is listed with the case that called for it and was judged by a
reviewer who had no part in it, given the requirements and the changed
plan. The outcome follows the table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Change
     - Covered by
   * - C1
     - The shift-clock divider ran on ``clk`` in the functional and BIST
       modes, where it has no job. Its two flops hung on the pin with no
       tree between and were clocked 12 ps after it at SS, against a
       mean core tree arrival of 705 ps. Sign-off of the first routed
       top (run R15) read a port-register skew of 692.5 ps at
       ``shift_phase`` against 47.2 ps allowed, and an output budget of
       705 to 988 ps from the mean arrival, whose minimum must be at
       most 0.
     - medium
     - The divider takes ``clk`` through a clock gate (the
       ``phv_clock_gate`` wrapper, mapped to the kit's ICG) that opens
       only while ``test_mode`` is high, and is still held in reset
       outside test mode. The functional and BIST constraints state
       its constant outputs by case analysis, so ``shift_phase`` is
       2'b00 and untimed there, and is budgeted against ``tester_clk``
       in the scan modes. Test-mode behaviour at the ports is
       unchanged.
     - ``+test=reset`` (phase order in test mode), every run
       (``shift_phase`` 2'b00 outside test mode); sign-off checks
       ``clocks`` and ``sdc`` on the next routed top.
   * - P1
     - R15's top grid dropped from M2 straight to M7 through bare via
       stacks, whose V6 cuts broke the 45 nm spacing rule at every rail
       crossing (82,661 markers). Its static drop in the workload was
       4.95% on VDD and 4.92% on VSS against the top's share of 1.8%,
       nine tenths of it in the M7 and M8 straps that carry each
       notch's 44.5 mA to the bumps.
     - high
     - The top's own rows (south strip, ingress and egress columns,
       channels, notch gaps) get M5 and M6 straps and reach M7 through
       them. Every M6 to M7 connection has a cut pitch of 0.34 by
       0.08 um. The M8 and M9 mesh becomes 2.0 um straps at a 6.25 um
       pitch (from 1.6 um at 25 um), and the SRAM grid gets M5 straps
       at a 1.08 um pitch and M7 straps at 2.7 um over each SRAM.
     - Run R16: the layer-by-layer drop of R15, the sizing in the
       specification's power grid section, and the IR and DRC runs on
       the new grid over R15's placement.
   * - C2
     - The five functional domain trees of the routed top (R15) arrive
       at their registers 645.6 to 755.7 ps after ``clk`` at SS, 110 ps
       apart against 30 ps allowed, although the clock tree stage had
       balanced them within 24 ps. The pair trunks ran from the
       multiplexers beside the clock pin over 60 to 480 um, and the
       near domains were padded with up to 25 delay buffers, which
       scale with corner and extraction unlike the far domains' wires.
       The estimate took every clock wire on M5, and the router used M4
       to M7. Hold misses by 35 ps at SS and 40 ps at FF follow.
     - high
     - The clock pin, the divider and the five multiplexers stand under
       the middle of the tile clock pins. Each pair trunk runs along
       the strip to the node of its half of the row and back to its
       pair's middle, so that all four are three tile pitches long, and
       a repeater at the pair's middle feeds each tile pin. The top's
       registers get four trunks on the same four paths, and its units
       take taps from them. Its delay over the tiles, one tile
       insertion delay, is a shared delay ahead of its root, set at
       both corners. Clock nets are routed on M6 and M7 alone, and the
       estimate uses those layers. Specification, section 10.4.
     - Own ``clock-trees`` check at SS and FF on the global route's
       netlist and parasitics, then on the routed top.

The changes were judged from run records R15 to R17, the RTL, the mode
constraints and the flow scripts. No flow run or sign-off check was made
for this review. The outcome of each change is given in the table below,
and its conditions or reasons follow.

.. list-table::
   :header-rows: 1
   :widths: 5 20 75

   * - No.
     - Outcome
     - Main reason
   * - C1
     - accepted with conditions
     - The divider has no function outside test mode, so stopping it
       there removes the failing paths at their cause. Test-mode
       behaviour at the ports is unchanged.
   * - P1
     - accepted with conditions
     - The V6 markers and the drop along the M8 straps are removed at
       their cause, but every figure rests on the floorplan, cells and
       clock trees of R15.
   * - C2
     - not accepted
     - The trunk layout is sound, but its layer rule does not route, and
       no balance after routing has been shown.

**C1.** With ``test_mode`` low the gate is closed and the flops are held
in reset, so the case analysis on their QN pins states what the circuit
does, and no ``core_clk`` path starts or ends at the divider. The scan
procedure raises ``test_mode`` before it pulses ``rst_n``, so the gate is
open when the divider leaves reset, and phase 0 still rises at the first
``clk`` edge. The phase codes and the edges of the four generated shift
clocks are unchanged, and the gate delays all four phases alike. The
change is accepted on the following conditions.

* ``shift_phase`` was later ANDed with ``test_mode`` (``rtl/phv_clocks.v``,
  line 52). The chain document's reader
  (``scripts/scan_shift/chain_doc.py``, line 197) matches only the bare
  ``{phase_q1, phase_q0}`` and now fails, so ``make scan-chains-doc``
  cannot write the chain and shift-clock description. The reader must
  accept the gated form, and the document must be written again from the
  next netlists.
* The integration notes, section 6, still give ``shift_phase`` in
  ``func`` and ``bist`` an output budget of 283 ps from the ``clk`` pin
  (``doc/integration.rst``, line 177). They must state that the port is
  constant 2'b00 and untimed in those modes.
* Sign-off's clocks, sdc, slack, gatesim (every seed), equiv, crossings
  and structure checks, and the own scan-shift and reset-four-state
  checks, must pass on a netlist that holds both the gate and the AND.
  Only the early sign-off on the synthesized top (before the AND) and the
  RTL checks (lock, design, bench, coverage, mutants) have run. The
  crossings check must accept the divider's reset, which is now
  ``rst_n`` AND ``test_mode``.

One point stays open. The gated divider clock is not among the flow's
tree roots, so ``clk`` reaches the two flops through the gate alone.
Whether sign-off's tree item, which failed on R15 with ``clk: drives 2
registers with no tree between``, accepts the gate must be seen on the
next routed top.

**P1.** The V6 markers came from pdngen's default via arrays on the M2 to
M7 stack, and that stack is gone. Nine tenths of the drop lay in the M7
and M8 runs to the bump strap, and the denser, wider mesh takes the mesh
part at the worst SRAM from 31.5 to 5.0 mV. On R15's cells the drop is
1.28% (VDD) and 1.33% (VSS) in the workload and 0.46% in shift, within
the top's 1.8%. With the tile's 0.545% the sum stays within the 2.4%
that the requirements leave at the workload's own power. M8 and M9 still
carry power only. The change is accepted on the following conditions.

* ``signoff/phv_top_bumps.toml`` was written from the grid on R15's die
  of 1,110.8 by 117.5 um. Its bump sites are centred on the die, and its
  feed points reach y = 114.725 um, beyond the 114.5 um height of the
  die of R17. It must be written again from the current grid
  (``make signoff-bumps``). ``make signoff`` does not write it, so that
  target must write it, or the file must be written again at every
  outline change.
* Sign-off's ir check must pass with that file on the current outline,
  placement and clock trees, and the own ir-shift check on the same
  database. No IR figure exists after the six narrow M6 to M7 vias were
  removed, for the outline of R17, or with the trunk repeaters of C2.
* Sign-off's drc, lvs, grid and routing checks must pass on a routed top
  with this grid. The grid's own DRC run covered only the M4 to M9 and
  V4 to V8 rules, so the M2 to M5 stacks of the top rows at a 2.7 um
  pitch were not checked at the top.
* On this grid the global route left 62 overflows against 6, 52 of them
  on M6, where the grid takes 8.6% of the tracks. The detailed route
  must reach zero overflow and no more router violations than R15,
  together with the clock layers that replace those of C2.

The grid is sized for 7.8 mW a SRAM, the Liberty view's 6.0 mW and the
1.8 mW estimate that sign-off adds, which is more than the 1.8 mW of the
requirements. The figures stay estimates for that reason and because the
SRAM has a typical view only.

**C2.** The routed trees of R15 spread for three reasons: unequal trunks
padded with delay buffers, an estimate on M5 against a route on M4 to
M7, and no measurement after routing. The new trunk layout removes the
first. On the placement estimate the tile clock pins lie within 1.5 ps
of each other, and the domain means within 33.5 ps at SS and 12.1 ps at
FF, against 110.1 and 63.2 ps. The other two reasons remain, as run R17
shows, so the change is not accepted as it stands.

* With every clock net on M6 and M7 (``flow/phv_top.mk``, line 109), the
  global route left 123 overflows, 110 of them on M6, and the route stage
  stops there because ``ROUTE_MAX_OVERFLOW`` is 0 (line 129). The rule
  holds the leaf nets of the tap trees as well, although the case for it
  concerns only the long trunks.
* With clock nets on M4 to M7 the route left 9 overflows. Even after the
  global route's hook had removed the shared delay buffer and sized the
  SRAM trims, the tile clock pins moved from 307 to 309 ps to 326 to
  353 ps at SS, the top's registers lay 24 ps behind the tile registers,
  and the SRAM lead fell to 11.7 ps at FF. That lead is below the 24 ps
  floor of the clock-trees check. With the SRAM's 50 ps hold it brings
  back the write-bus hold buffers of finding R6 and puts the 8%
  hold-buffer limit at risk.
* The committed flow ends its clock tree stage with the domain means
  33.5 ps apart at SS on its own estimate, above the 30 ps of the
  clock-trees check. No later step corrects that, because the balance on
  the global route was removed after EST-0104 (``flow/route_top.tcl``).
  The balance also measures differently from the check. It takes the
  tile's insertion from the tile view (236.7 ps) and finds the top's
  registers at 555.0 ps, where the check finds 229.2 and 570.8 ps on the
  same database.
* No setup, hold or hold-buffer figure exists after the global route,
  and none in the shift or capture modes.

The clock pin and multiplexers under the middle of the tile clock pins,
the equal trunks with their repeaters, the top's taps and the shared
delay ahead of the top's root may stay. The change returns for review
with the following.

* A clock layer rule under which the top routes with zero overflow, for
  example the trunks alone held to M6 and M7.
* A balance on the global route's parasitics outside the incremental
  route, measured as the clock-trees check measures.
* The clock-trees check passing at SS and FF on the global route and on
  the routed top, with the SRAM leads within 60 +- 36 ps at both
  corners.
* Setup, hold and hold buffers by class, in the functional and shift
  modes, on the routed top.

Two further faults were found. Since C2 the top no longer sets
``ROUTE_REPAIR`` to 0, so repair runs under the incremental global
route, whose first pass had not ended after 15 minutes in R14. The
comment in ``flow/route.tcl`` (lines 72 to 76) still says the top leaves
it out, and the stage's run time is unknown. The 30 ps limit on the
domain means is given only in ``scripts/clock_trees.tcl`` (line 18), and
the specification, section 10.4, must state it. Its section 7.1 gives
the SRAM lead as about 60 ps, where section 10.4 gives 80 ps at SS and
45 ps at FF.

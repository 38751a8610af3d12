# Quarry-PHV

Quarry-PHV is the header-vector transport and dependency scheduler of a
programmable switch pipeline, in ASAP7 at 943 ps (1.06 GHz) at SS. It
moves one 256-bit header vector per cycle through eight match stages:
eight identical stage tiles (`phv_stage`) in one row, and a top
(`phv_top`) with the ingress, the configuration decoder, the dependency
scheduler, 32 delay-line SRAMs in the tiles' notches, memory BIST, an
IEEE 1149.1 TAP and the staggered shift clocks.

![Routed stage tile](runs/img/phv_stage_final.png)

![Routed top](runs/img/phv_top_final.png)

The design is **not signed off** as a whole. Release 1.0 is commit
d392d18, built by run R28: `make signoff` from a clean checkout of that
commit on an empty build folder, 4 h 35 min on 15 cores, then
`make handoff` (about 10 min). On that release the tile is signed off
and the top gives SIGNOFF OPEN, where every check passes but the macro
overlap, which stands under its `tool:` row: sign-off compares bounding
boxes, and each SRAM in a tile's notch reads as overlapping that tile.

The head differs from the release in these ways. The tile's views hold
setup values at the transitions that the routed top gives the tiles'
pins, and the top's ECO takes the kit's delay cells as hold buffers (run
R31, on which the top again gave SIGNOFF OPEN and every own check but
the SRAM clock lead passed). Each SRAM is mirrored about the x axis, so
that its clock pins lie 2.4 um above the strip where their buffers
stand (R33), which brought the SRAM clock lead inside its window at
both corners. The RTL discards every vector and profile write in flight
at a BIST start whatever the stop time, and its BIST status never reads both
`busy` and `done` clear (commit a3a1bea, see RTL freeze). And the
pair reset registers stand beside their clock multiplexers, and the
top's ECO repairs setup with a 20 ps margin (R34).

Run R34 built the head's RTL on a slower machine (15 cores of an AMD
EPYC under KVM, whose stage times are close to those that R32 measured
at 1.7 to 2.9 times R28's on a 2.0 GHz Xeon): the tile from an empty
build folder to SIGNOFF PASS with R28's figures, and the top from
synthesis to GDS and its whole sign-off, SIGNOFF OPEN with the macro
overlap's `tool:` row alone open. R35 is R34's routed top with the
final stage's trim of the SRAM clock leaves; it meets every own check
but the hold-buffer share over all modes (8.03% against 8%).

The head's flow builds R37. The pair reset registers, which are the
references of their pairs' port budgets in shift, are clocked through
strings of SLVT delay buffers (commit 4550832), so that at FF they no
longer run 18 to 46 ps ahead of their pairs' tiles and the shift hold
repair no longer delays every input of the pairs: the hold-buffer share
over all modes is 7.69% (R36). The final stage then trims hold on the
routed, extracted top by threshold swaps (commit 1f2f78b), which
repairs what the ECO's reroute of every wire took after its hold
sessions (R36: -5.5 ps at FF on three egress scan links). R37, that
top from the final stage on R36's ECO database, had its whole sign-off
with the tile's own sign-off run in place, as `make signoff` has it:
SIGNOFF OPEN, with 28 checks passed and `macros` alone open, on its
`tool:` row. Its workload power is 453.94 mW and its workload IR drop
1.243% VDD and 1.321% VSS. The top figures below are R37's where a row
names R37, else those of the run named.

## Targets and results

Each figure names the run behind it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 vector per cycle | 1.000 | bench `+test=workload` |
| Tile cells (planned, then corrected) | 25,000 planned; 50,000 ceiling | 24,296 after synthesis | R28 sign-off (R03 the same) |
| Top cells of its own | 18,000 planned; 36,000 ceiling | 21,561 after synthesis (R31: 21,505) | R34 synthesis (R08: 21,560) |
| Tile outline (die area) | 9,900 to 10,200 um2 | 10,044 um2 (118.098 x 85.050 um) | R34 sign-off (R20, R22, R28 the same) |
| Tile setup WNS / TNS, func and bist, SS / FF | 0 | +41.9 ps / 0; +261.2 ps at FF | R34 sign-off (R20, R22, R28 the same) |
| Tile setup WNS, shift and capture, SS / FF | 0 | +932.3 ps / +1,061.4 ps | R34 sign-off (R20, R22, R28 the same) |
| Tile hold WNS, every mode, SS / FF | 0 | +21.5 ps / +0.4 ps, TNS 0 | R34 sign-off (R20, R22, R28 the same) |
| Tile max slew, capacitance, port buffers | 0.32 ns; a buffer at every port | pass | R34 sign-off (R20, R22, R28 the same) |
| Tile DRC / LVS | clean | pass / pass | R34 sign-off (R20, R22, R28 the same) |
| Tile utilization over the L rows | 52%, one point either way | 53.0% with taps | R28, `layout-figures` (R20, R22 the same) |
| Tile static IR drop, workload | 0.6% | 0.403% VDD, 0.388% VSS | R34 sign-off (R20, R22, R28 the same) |
| Tile static IR drop, shift | 0.6% | 0.053% VDD, 0.048% VSS | R28, `ir-shift` (R20, R22 the same) |
| Tile power, workload | | 20.0 mW | R34 sign-off (R20, R22, R28 the same) |
| Tile clock tree, slow / fast | | 225.4 to 262.3 ps (skew 36.9) / 129.6 to 161.8 ps (skew 32.2) | R28, `clock-trees` (R20, R22 the same) |
| `make signoff` from a clean checkout | within a session's 6 hours | 4 h 35 min: tile 38 min, top 1 h 45 min, top sign-off 1 h 49 min, own checks 23 min (R28); on slower machines not run whole: tile 1 h 33 min at 8 threads and 1 h 13 min at 14, tile sign-off 52 and 53 min, the top's stages from synthesis to GDS 2 h 25 min (R34, without its restarts), so that with a top sign-off at twice R28's time a whole run takes about eight hours there, **missed** | R28, R32, R34 |
| Hold-buffer share of cell area, tile | under 8% | 2.99% func, 3.25% shift, 6.16% all | R28, `layout-figures` (R20, R22 the same) |
| SLVT share of cells | at most 32% | tile 1.1%, top 3.6% (R34: 3.3%) | R28, R36 and R37, `layout-figures` |
| Scan chains | 36, within 10% at each level | tile 4 x 1,203; top 1,546 to 1,547 | R28 and R34, `layout-figures`, stitch report |
| Tile scan wiring | | 16,274 um of SI links, longest 43.8 um (R12: 96,854 um, 76.1 um) | R18 placement |
| Top setup / hold after its trees (estimate) | 0 | +13.2 ps / +21.1 ps SS, +5.1 ps FF; then at FF alone, func -6.1 to +9.1 ps (455 buffers) and shift +4.5 to +10.0 ps (621) | R28 |
| Top setup / hold at global route (estimate) | 0 | +7.0 ps / +26.8 ps SS, +0.3 ps FF | R28 |
| Top global-route overflow | 0 | 0, with clock nets on M6 and M7, before and after the repair at global route (R17 on R12's tile: 123) | R28 |
| Top detailed route | 0 violations | 0 after 10 iterations, the stage 54 min at 12 threads on the slower machine (R31: 1 left after 64, which the ECO's route of every wire clears; R28: 0 after 41, 38 min at 12; R32: 1 left, 1 h 35 min at 12; R33 with the limit of 20: 1 left, 1 h 04 min at 12) | R34, R31, R32, R33 |
| Top ECO detailed route | 0 violations | 0 after 9 iterations, 44 min at 12 threads on the slower machine (R31: 0 after 31, 40 min at 10; R28: 0 after 25, 35 min at 12; R33: 0 after 17, 59 min at 12) | R34, R31, R33 |
| Top setup WNS / TNS, SS / FF | 0 | R37: func and bist +20.3 ps / 0 at SS, +257.4 ps at FF; shift and capture +332.2 ps / 0, +578.7 ps at FF (the ECO's setup margin is 20 ps; R34: +44.3 ps in func and bist; R33: -1.6 ps / -3.1 ps at SS in func and bist, **missed**, with a margin of 10 ps) | R37 sign-off, R34 sign-off, R33 |
| Top hold, shift and capture, SS / FF | 0 | R37: +20.9 ps / +3.0 ps, +10.9 ps at TT, TNS 0 (R36 before the hold trim: -5.2 ps / -5.5 ps on 3 egress scan links, **missed**; R34: +18.8 ps / +3.2 ps) | R37 sign-off, R36 slack check, R34 sign-off |
| Top hold, func and bist, SS / FF | 0 | R37: +20.9 ps / +3.0 ps, +10.9 ps at TT, TNS 0 (R36: -5.2 ps / -5.5 ps, **missed**; R34: +18.8 ps / +4.3 ps; R25: -11.6 ps at FF on the egress copy) | R37 sign-off, R36 slack check, R34 sign-off |
| Top max slew, port buffers | 0.32 ns; a buffer at every port | pass, with the ECO's 30% slew margin (R29, 20%: one pin at 0.3204 ns) | R37, R35 and R34 sign-off `electrical` |
| Top DRC / LVS | clean | pass / pass (R37 whole sign-off; R15: 82,661 V6 markers; the first R35, whose trim saved an extracted database, failed DRC) | R37, R36, R35, R34 sign-off |
| Top static IR drop, workload, with 50 um bumps | 1.8% | 1.243% VDD, 1.321% VSS (R36 and R34: 1.243%, 1.321%; R31: 1.248%, 1.335%) | R37 sign-off, R36 sign-off `--only`, R34 sign-off |
| Top static IR drop, shift | 1.8% | 0.446% VDD, 0.466% VSS (R34 and R35: 0.446%, 0.467%) | R37 and R36, `ir-shift` |
| Top clock trees, domain means, SS / FF | within 30 ps | spread 14.8 ps / 14.2 ps on sign-off's parasitics (R35: 28.4 / 14.6; R31: 6.7 / 8.7) | R37 and R36, `clock-trees` |
| Top port registers from their tree's mean | 5% of the period | within 25.3 ps at SS and 21.3 ps at FF (R31: 27.5 and 22.8) | R34, `clock-trees`; sign-off `clocks` on R31 |
| SRAM clock lead on the write registers, SS / FF | 60 +- 36 ps | 63.4 to 86.4 ps / 29.5 to 60.9 ps, pass, on sign-off's parasitics, with the final stage's trim of the SRAM clock leaves (R35: 53.1 to 84.8 / 39.2 to 51.3 ps; R34 without the trim: 65.4 to 97.4 ps at SS, u_line5 over 96, failed) | R37 and R36, R35, R34, `clock-trees` |
| Top utilization, SLVT, hold buffers | hold buffers under 8% in func and in shift | 15.4% of the rows, SLVT 3.6%, hold buffers 7.18% func and 0.55% shift, 7.69% over the modes, which the check holds to 8% as well (R34 and R35: 7.52%, 0.56% and 8.03%, failed; R31: 7.59% over the modes) | R37 and R36, `layout-figures` |
| Flat timing across both levels | 0 | R37: pass in all eight runs, setup +20.1 ps at SS in func and bist and +332.2 ps in shift and capture, hold +3.0 ps at FF and +20.9 ps at SS in every mode (R36: -5.5 ps at FF, **missed**; R34 and R35: pass, setup +44.0 ps, hold +4.3 ps at FF) | R37, R36, R35 and R34 netlists, `flat-timing` |
| Top outline | at most 128,000 um2 | 125,480 um2 (1,073.304 x 116.910 um; strip 26 um, egress 40 um) | R34 sign-off (R22 floorplan the same) |
| Scan shift, final netlists | every chain | 36 chains, 44,683 flops in their described order (R31: 44,678) | R37, R36, R35 and R34, `scan-shift` |
| Reset, four-state, final netlists | no control output unknown | pass | R37, R36, R35 and R34, `reset-four-state` |
| `scan_enable` settling | 10 ns | tile 835.1 ps, top 3,618.5 ps (R36: 3,618.7 ps; R34 and R35: 3,701.8 ps) | R37, `scan-enable-settle` |
| Bench coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 30 of 30, 19 of 20 (the survivor equivalent); tile 29 of 30, 19 of 20 | `signoff --only mutants` in `make ci` |
| Memory BIST, final netlists | passes; one stuck-at bit reports its line | pass; SRAM 22 alone reported | R37, R36, R35 and R34 netlists, `bist-netlist` |

## Status

Closed: the specification and interface, the reference model, the RTL
of both levels, a twelve-run self-checking testbench that passes at
`PROFILES` 8, 2 and 4, the constraints of both levels in the four modes
(`func`, `bist`, `shift`, `capture`), the flow of both levels from RTL
to GDS with its ECO stage, the hand-off views (`make handoff`), and the
project's own checks.

Closed: the tile, signed off in R20 (setup +41.9 ps at SS, hold +0.4 ps
at FF, DRC, LVS, IR and gate-level simulation clean), its ECO stage with
the hold round at the fast corner alone.

Open: the top. Its last whole sign-off, on R37 (the head's flow), is
SIGNOFF OPEN: 28 checks passed (setup +20.3 ps at SS in func and
bist, +332.2 ps in shift and capture; hold +20.9 ps at SS, +10.9 ps at
TT and +3.0 ps at FF in every mode; DRC, LVS, IR, power, electrical,
clocks, exceptions, constrained, SDC, routing, levels, the bench,
coverage, mutants, gate-level simulation and the rest), and the macro
overlap alone is open, on its `tool:` row. Every own check
passes on R37, the hold-buffer share over all modes among them
(7.69%). No whole `make signoff` from a clean checkout has run on this
machine, where it would take about eight hours.

## RTL freeze

RTL freeze was declared at commit 8015275 (which registered `block_id`
in the ingress). Two changes to the shift-clock divider in
`rtl/phv_clocks.v` and one to BIST followed, each with its reason in its
commit, and the bench, coverage and mutants were run again on each:

| Commit | Change | Reason |
|---|---|---|
| 40eae1f | the divider takes `clk` through a clock gate that opens only in test mode | top sign-off R15, checks `clocks` and `sdc` (divider flops on the clock pin with no tree, 692.5 ps of port-register skew, `shift_phase` budgets from the pin) |
| 6e54841 | `shift_phase` ANDed with `test_mode` | tile sign-off R18, check `gatesim` (from seed 2, "shift_phase 11 outside test mode": with no clock edge a simulation that starts the flops at random never clears them) |
| a3a1bea | each tile pair held in reset, and the egress dropping line 7's reads, from a BIST start until the flag clear has passed; BIST status sent to the TAP as busy-or-done and done | port-level tests: a TAP reset 1 to 17 cycles after a start let vectors in flight leave the egress (one twice) and profile writes in flight load into tiles; one status capture at the end of every march read neither `busy` nor `done` (bench runs `bist_stop` and `bist_status`, which fail on efc3cc7) |

After a3a1bea the top's bench passed its 12 runs in sign-off (and
at `PROFILES` 2 and 4 in `make bench-profiles`), coverage stayed at
100% of lines and branches (443 and 203), and mutants caught 30 of
30 and 19 of 20, the survivor the
equivalent one described under known weaknesses. The change is in the
top's units alone (`phv_top`, `phv_egress`, `phv_bist`, `phv_tap`), so
the tile's RTL and flow inputs are unchanged and its stages are reused
by their manifests.

## Flow

Each stage is one script, run by make, that saves a database. A stage
runs again only when the content of its inputs changes (settings and
file hashes in `build/LEVEL/STAGE.manifest`).

| Stage | Script | Does |
|---|---|---|
| `synth` | `flow/synth.tcl` | Yosys, clock gates and clock multiplexers as kit cells |
| `floorplan` | `flow/floorplan_tile.tcl`, `flow/floorplan_top.tcl` | outline, pins on tracks, scan flops swapped in (`flow/scan_swap.tcl`) |
| `pdn` | `flow/pdn_tile.tcl`, `flow/pdn_top.tcl` | power grid |
| `place` | `flow/place.tcl`, `flow/place_repair.tcl` | global placement; then, in a session of its own, scan chains stitched by location along bands (`flow/scan_stitch.tcl`), repair with a slew margin, at the top a buffer at every port and the clock multiplexers and the pair reset registers placed at the clock pin (`flow/place_top.tcl`), detailed placement |
| `cts` | `flow/cts.tcl`, `flow/cts_balance.tcl`, `flow/hold_mode.tcl` | clock trees, setup and hold repair on propagated clocks; at the top a tap for each unit with a trunk from its clock multiplexer, trees under the taps, pair trunks to the tiles and an early branch for each line's SRAMs, balanced by script at the slow corner; then, at the top, hold repair under the func and shift constraints of sign-off, each in a session with the fast corner alone |
| `route` | `flow/route.tcl` | global route (stops above the level's overflow limit), repair on its parasitics, detailed route |
| `eco` | `flow/eco.tcl`, `flow/eco_clocks.tcl`, `flow/hold_mode.tcl`, `flow/eco_hold.tcl` | each level's last repairs on its extracted wires, in sessions: a buffer at every port (the tile; the top buffers its ports at placement), slew, setup and hold repair at both corners (a 30% slew margin at the top); at the top, its clocks on the same extraction (a buffer at the `clk` pin, the pair reset strings spread, a buffer at each tile's `rst_n` pin and a repeater on a long reset wire, every tap and pair trunk delayed to one mean at SS, each SRAM's clock buffer sized for its lead), then hold under sign-off's func and shift constraints, each with the fast corner alone (at the top with the kit's HB4xp67 delay cells as hold buffers, `ECO_HOLD_DELAY_CELLS`); then hold repair under the flow's constraints with the fast corner loaded alone, so that the port budgets' reference register is the one sign-off uses, and every signal wire removed and the design routed again from the incremental global route's guides |
| `final` | `flow/sram_trim.tcl`, `flow/hold_trim.tcl` (top), `flow/trim_procs.tcl`, `flow/final.tcl` | at the top, each SRAM's clock leaf buffer in the threshold flavour (L, R or SL, one layout) whose lead on its line's write registers misses the window's middle least at SS and FF on the routed and extracted database, with 10 ps of hold slack kept at the SRAM's inputs; then each endpoint under 4 ps of hold there takes slower flavours on its path's cells, launching register first, keeping the worst setup slack at 15 ps or where it was (no wire changes in either trim); then fill, final database, netlist, DEF and extracted timing |
| `gds` | Makefile | the DEF streamed with the cells' layouts by the flow's KLayout script |
| `abstract` | `flow/abstract.tcl` | the tile's LEF and its Liberty views, one corner a session: setup values at the late data-pin transitions and the early clock-pin transition that the routed top gives the tiles (`constraints/views/`, generated by `scripts/view_transitions.tcl`), hold values at an ideal data edge and the late clock |

## Own checks

The sign-off command judges the design. These scripts cover what it
does not measure, and each has a self-test that feeds it a bad input
and expects it to fail (`make sim-checks-selftest`,
`make layout-checks-selftest`).

| Target | Script | Checks |
|---|---|---|
| `scan-shift` | `scripts/scan_shift/` | shift through all 36 chains of the final netlists, from an unknown start, clocked through the divider at 400 MHz; every scan flop, read by its hierarchical name at 24 points of the flush, holds the bit that its position in `scan_chains.tcl` gives it |
| `bist-netlist` | `scripts/bist_netlist/` | memory BIST through the TAP on the top's final netlist with the tiles' final netlists (Verilator, two-state): a clean march passes, and a march with one read-data bit of SRAM 22 (line 5, quarter 2) held at 0 reports that SRAM alone |
| `reset-four-state` | `scripts/reset_check/` | no control output of the top is X or Z after reset, Icarus, final netlists |
| `layout-figures` | `scripts/layout_figures.tcl` | utilization over the rows, SLVT share, chain lengths traced through SI pins, hold-buffer share by class and mode |
| `clock-trees` | `scripts/clock_trees.tcl` | insertion delay and skew of each tree, registers on port paths against the tree's mean |
| `flat-timing` | `scripts/top_constraints.tcl`, `scripts/flat_timing.tcl` | both levels' netlists and parasitics timed flat, every mode, slow and fast, against the top's mode SDC as resolved on the top alone (the tile as its Liberty view, as in the top's sign-off) |
| `scan-enable-settle` | `scripts/scan_enable_settle.tcl` | delay from `scan_enable` to every scan flop's SE pin on each level's final netlist at SS, against the tester's 10 ns |
| `ir-shift` | `scripts/ir_shift.tcl` | static IR drop in shift, clock gates open, scan flops toggling half the time |
| `check` | `scripts/check_floorplan.tcl` | floorplan and scan targets, SRAMs inside their tile's notch |

`scripts/sram_lead_trace.tcl` is an analysis, not a check: on one
database of the top it gives each SRAM's clock lead both on its line's
write-bus registers, as the ECO's clock session reads it, and on the
registers that start the SRAM's own inputs, as `clock-trees` reads it
(usage in its header; R32).

On R37 (the top that the head's flow builds; the checks run by hand in
its build folder, on sign-off's parasitics): `scan-shift`,
`reset-four-state`, `bist-netlist`, `clock-trees` (both corners; SRAM
leads 63.4 to 86.4 ps at SS and 29.5 to 60.9 ps at FF, domain means
within 14.8 ps), `layout-figures` (hold buffers 7.69% over the modes,
7.18% func, 0.55% shift), `flat-timing` (all eight runs; hold +3.0 ps
at FF), `scan-enable-settle` (top 3,618.5 ps) and `ir-shift` passed.
R36, before the hold trim, gave the same but `flat-timing`, which
failed on three egress scan links (-5.5 ps at FF). On R35: every own check passed but
`layout-figures`, on the hold-buffer share over all modes (8.03%). R34
gave the same as R35, except that `clock-trees` failed at SS on
u_line5's SRAM lead (93.3 to 97.4 ps, over 96).

Last results of a whole run (R31, `make signoff`): scan shift passed through all 36
chains (44,678 flops in their described order; the tile alone 4,812),
the four-state reset check and the BIST netlist check passed (clean
march passes, SRAM 22 alone fails with the fault), `scan-enable-settle`
passed (835.1 ps in the tile, 3,448.7 ps across the top), IR in shift
passed (tile 0.053% VDD and 0.048% VSS, top 0.446% and 0.467%),
`layout-figures` passed at both levels (top hold buffers 7.21% of cell
area in func, 0.66% in shift, 7.59% over the modes), and `flat-timing`
passed in all eight runs (setup +17.7 ps at SS, hold +3.8 ps at FF).
One check fails at the top: `clock-trees`, on the SRAM leads at SS
(46.0 to 112.8 ps, u_line1 over 96; at FF 29.4 to 58.6 ps passes; the
domain means within 6.7 ps at SS and 8.7 ps at FF, every port register
within 27.5 ps of its tree's mean), which stands in `signoff/pending`.
On R28 (BUFx2 hold buffers, views at an ideal data edge) the top's
`layout-figures` (11.02% in func) and `flat-timing` (setup -5.8 ps at
SS into tile 0's reset) failed as well.

The chain-order and BIST netlist checks were added after R15 and run on
the final netlists of R12 (tile) and R15 (top). `scan-shift` passed:
all 36 chains shift with their lengths and parities, and all 44,678
scan flops (8 x 4,812 in the tiles, 6,182 in the top) hold the bits of
their described positions (chip in Verilator, 801 s of which 783 s
compile; tile alone in Icarus, 347 s). `bist-netlist` passed: in both
marches the first status read shows `busy` alone, the clean march then
ends with `done` set and no failure, and the faulty march reports
SRAM 22 alone (778 s at three threads, of which 773 s compile).
`reset-four-state` passed (259 s). Flat timing against the top's
resolved constraints (R18, on the same netlists) gives the top
sign-off's worst paths: setup -68.2 ps at SS in func and bist, hold
-35.0 ps at SS and -39.7 ps at FF.

Self-tests. `make sim-checks-selftest` feeds each simulation check a
faulty copy of its input and expects it to fail for the fault's own
reason. The scan shift self-test exchanges the names of two
neighbouring flops of tile chain 0, so the chain keeps its length and
stream while both flops stand at each other's positions, and the check
must report exactly those two flops. The BIST self-test cuts one
read-data bit of SRAM 9 from its compare in a copy of the top netlist,
and the clean march must then fail on SRAM 9 alone; a missing netlist
must give CANNOT RUN. These self-tests need final netlists, so they run
through make and not in `make ci`.

## Sign-off

`signoff run signoff/phv_stage.toml --record -j 3` on the tile of R34
(built from an empty folder, with the lock compared) ended in SIGNOFF
PASS with 27 checks passed after 53 min, every figure equal to R28's.
`signoff run signoff/phv_top.toml --record -j 12` on R34's top ended in
SIGNOFF OPEN after 3 h 21 min: 28 checks passed, and macros alone was
open, on its `tool:` row. The same
command on R35's top had passed 21 checks and left macros open on the
`tool:` row when it was stopped, with its timing audits still running
(record R35). On R36 sign-off ran in parts (`--only`): slack failed on
hold (-5.5 ps at FF), macros stayed open on its `tool:` row, and the
other sixteen checks run passed (record R36). On R37, with the
tile's own sign-off run in place, the whole run (3 h 32 min at `-j 12`)
ended in SIGNOFF OPEN: 28 checks passed, slack 84 of 84 and levels
among them, and macros alone was open, on its `tool:` row; power
453.94 mW, workload IR drop 1.243% VDD and 1.321% VSS (record R37).
`runs/signoff.csv` and `doc/signoff_summary.rst` (`make signoff-summary
RUN="phv_stage=R34 phv_top=R37"`) come from that run.

`signoff run signoff/phv_stage.toml --record -j 3` on the tile of R28
(built from an empty folder by `make signoff`) ended in SIGNOFF PASS
with 26 checks passed, every figure equal to R20's and R22's; R31's run
on the same GDS gave the same.

`signoff run signoff/phv_top.toml --record -j 12` on the top of R31
ended in SIGNOFF OPEN after 1 h 53 min: 27 checks passed (setup +18.4 ps
at SS, hold +3.8 ps at FF), and macros alone was open, on its `tool:`
row.

`signoff run signoff/phv_top.toml --record -j 12` on the top of R28
ended in SIGNOFF OPEN after 1 h 49 min: 27 checks passed, and macros
alone was open, on its `tool:` row. These runs ran in a clone outside the project's folder, where `lock` has no
locked limits to compare and reads not applicable; CI runs `lock`. R24's
top had the same verdict on the views of before R25 (record R23), and
R29's top, with the delay-cell option, failed on slew at one pin by
0.4 ps in a sign-off run without the bench (record R28); R30's, with
the 30% slew margin, passed every check of the design (record R30).

The top's macro overlap check is not signed off: the sign-off command
compares bounding boxes, so each SRAM in the notch of its L-shaped tile
is reported as overlapping the tile. That item is a `tool:` row in
`signoff/pending`, seen again with signoff 1.6d on the placement of
R13, the clock-tree database of R14, the routed top of R15 and, tried
again, the routed tops of R21, R22, R23, R24, R28, R29, R30, R31, R34, R35, R36 and R37, and
`scripts/check_floorplan.tcl`, which holds every SRAM to its tile's L
outline, stands in for it. The tile's LEF states the L as an OVERLAP
obstruction, the standard way, but the kit's technology LEF has no
OVERLAP layer and the check's reader drops it (R18).

## Known weaknesses

At the top, one mutant drawn by signoff survives, the reset of tile 0's
record of results due, which is equivalent at the ports, as the
paragraph that follows shows. The other three former survivors (a clock
multiplexer select, the divider's inverted phase and an extra write in
the last March C- element) are caught by the `clocks` and `bist` runs.
In the tile's own run two mutants survive: the clock input of one
profile entry's clock gate held high, and the removed reset of the
select stage's valid, which a tile reset of a single edge (possible
only in test mode) could show. No test for it is written yet.

One mutant that survives is equivalent at the ports. It removes the reset
of tile 0's record of results due (result_due_q), so that a key which
left the tile in the cycle before its reset register fell can still
have its result accepted four tile edges later, after the reset. No port
can show this. The tile enters reset at the same edge as every unit of
the top, and that reset clears the valid, configuration and pass flags
of all eight delay lines, so the vector that sent the key is discarded.
The accepted result is merged into forward_out_data and travels down the
tiles in the slot of that vector. It reaches the egress aligned with the
same discarded vector, which the egress never drives, while the first
transfer accepted after the reset (the fourth rising edge of clk after
rst_n rises) lies at least nine cycles later and takes no forwarded byte
from that slot. A reset that lasts four tile edges or more also shifts
the record empty, because key_valid is held low in reset. The same holds
in test mode, where the pair register of tiles 0 and 1 and the top's
units load the reset on the same phase.

The own checks have these limits. The scan-shift, reset and BIST
simulations run without delays, so hold and the SRAMs' early clock are
not modelled, and the chip-wide shift and the BIST run two-state in
Verilator with the project's own flop models. The shift check drives
shift only, with no capture, so the D inputs of the scan flops are not
exercised. The BIST netlist check holds one read-data bit of one SRAM
model and does not model a fault inside the memory array or on the
write path. The BIST duration is checked through the TAP and its
synchronizers, so a march that ends up to about one TCK period late or
three early would pass. The hold buffers are classed by the pins they
reach, not by timing each mode. Flat timing and the hand-off SDC run in
plain OpenSTA, where a clock gate whose enable is held at 1 passes no
rising edge, so the divider behind its test-mode gate is left untimed
there in shift and capture (sign-off times it). The IR check in shift
assumes a 16 um bump pad and the typical corner.

The top's clock distribution of R17, rebuilt on the routed tile (R21,
R22), is balanced by the tree stage on estimated wires and then again
by the ECO's clock session (`flow/eco_clocks.tcl`, R23 and R24) on the
ECO's first extraction: delay buffers ahead of each unit's tap and each
pair trunk, each line's SRAM root delay and SRAM clock buffer sizes.
The session counts a pair's tile registers as its tile pins plus a
fixed mean insertion (`ECO_TILE_CLOCK_MEAN_PS`, 218.2 ps at SS, taken
from R22's flat clock-tree check), which must be measured again when
the tile changes. It moves the trees once: the reroute of every wire
that follows moved the worst SRAM lead by 11 ps (94.0 ps in the session,
105.4 ps in the own check, R24); in R28 the leads read 50.6 to 102.4 ps
at SS and 20.6 to 49.1 ps at FF, in R31 46.0 to 112.8 ps at SS (u_line1
about 20 ps over the session's reading) and 29.4 to 58.6 ps at FF. It delays the pair trees 50 to 75 ps,
and the port paths into the tiles then took 3,719 hold buffers at FF
(R24), 6,900 with the views of R25 (R28). Since R35 the final stage
trims each SRAM clock leaf by threshold flavour on the routed top
(`flow/sram_trim.tcl`), which corrects the lead after that reroute (R34:
u_line5 75.2 ps in the session, 95.2 ps routed, where a delay buffer of
the session was routed at the end of its driver's net). The trim can
only slow a leaf by one flavour step (RVT, about 13 ps at SS and 4 ps at
FF for a BUFx12f) or speed it by one (SLVT); a lead that the reroute
moves further than that stays off. It judges the lead on the line's
write-bus registers, as the clock session does, where the check takes
the registers that start the SRAM's inputs (within 5.1 ps of each
other, R32). Its SS and FF leads come from one extraction, the flow's.

The ECO's hold sessions repair on the extraction taken before the ECO
routes every wire again, with an 8 ps margin; the reroute can take more
than that (R36: 13.6 ps on three scan links from egress band 2 into
band 1, whose clocks the ECO's clock session left 16 ps apart at FF).
The final stage's hold trim (`flow/hold_trim.tcl`) repairs after the
reroute, but by threshold swaps alone: a path whose cells are all RVT
already has nothing left to swap, and a miss larger than one flavour
step (6.7 to 8.5 ps at FF for an SDFHx1 register L to R, R37) would stay. On R37
the worst link keeps +3.0 ps at FF, under the trim's 4 ps margin, its
launching register RVT. The trim times the flow's constraints with
the slow and fast corners loaded, not each mode and corner alone as
sign-off does.

Other weaknesses found and left: the two placement loops in
`flow/place_top.tcl` (clock multiplexers and pair reset registers)
repeat one shape; the bench's model accepts the ingress closing within a window of
several core edges after a BIST start (`BIST_EARLY` and `BIST_QUIET` in
`model/phv_model.py`), wider than the one or two edges after `busy`
that the specification now gives; the
top's domain means spread 28.4 ps at SS against a limit of 30.
The clock-tree check judges the divider's clock stop at its clock gate
(the gate's inputs other than the clock held at 0), since OpenSTA passes
no edge through a gate enabled by a constant; it was seen to fail with
`test_mode` held at 1 on the R22 top, by hand, and has no case in
`make layout-checks-selftest`, which runs on the tile alone.

The tile's timing views hold scalar setup and hold values. Until R24
they were taken at an ideal clock edge and without the tile's derates,
which the view writer leaves out: flat timing (R24) read hold -6.5 ps
at FF in shift on 715 port paths into the tiles' port registers, where
the top's sign-off, timing the tile by its view, passed. Since R25 the
views are written at the top's clock-pin transition with the tile's
derates folded into every check (`flow/abstract.tcl`): R24's routed top
timed on them reads hold -3.35 ps in func and -9.57 ps in shift at FF,
a few ps more than flat timing (+2.6 and -6.5 ps), since the data pins
stay at an ideal edge and the clock pin's slew has a margin. The fold
moves each value by the change of its pin's worst slack, so it counts
the worst path of a pin, not each path's own derate. In R22 the ideal
edge also gave setup -66.4 ps into tile 7's reset, 418 ps of it in the
tile's `rst_n` port buffer; the ECO now puts a buffer at each tile's
`rst_n` pin and a repeater on the reset wire to tiles 6 and 7. On R28
flat timing passed hold in every mode and missed setup at SS by 5.8 ps
on 12 paths into tile 0's synchronous reset, where the top's sign-off
read +0.9 ps: the view's setup value at `rst_n` was taken at an ideal
data edge (3.5 ps of the difference) and at the clock pin's late edge.
Since R31 the views' setup values are written at each data pin's late
transition and the clock pin's early one, as R28's routed top gives
them (`constraints/views/`, generated by `scripts/view_transitions.tcl`
with a factor of 1.1), and flat timing passes in all eight runs (setup
+17.7 ps at SS). The budgets are those of R28's top: a later top that
gives a pin a slower edge makes that pin's setup read optimistic by the
difference, and only flat timing shows it. The view still loads the
top's last clock buffer with the clock pin's capacitance, not the
tile's net, which read 2.0 ps later than flat on R28.

The top's ECO stage repeats the hold rounds on extracted wires and
removes every signal wire before its detailed route, as the tile's
does. Rerouting only the changed nets was tried on the tile (R22) and
left 851,501 violations at 70% of the router's first pass.

`doc/signoff_summary.rst` holds R34's tile and R37's top, from their
whole sign-off runs. The figures of the
top's IR drop in shift before R16 came from a bump reader that fed VDD
at the VSS bumps too.

The flow's parasitic estimate uses the platform's layer RC. On the
routed tile of R18 it is 10 to 53 ps pessimistic on the worst 100 setup
paths against the extracted wires (mean 23.5 ps); every layer's R and C
scaled by 0.87 centres it (mean 0.3 ps, 67 of 100 within 10 ps), but
that scale is not in the flow yet, since the signed-off tile was built
without it.

## Tools

The project needs the installed `signoff` command, which is its
sign-off, and Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 and GNU make, with the ASAP7 platform in `$FLOW_HOME`.

## Use

The test command, which continuous integration runs, is:

    make ci

It checks that the test cases match the reference model, runs
`signoff run --only lock,design,bench,coverage,mutants` on the top and
`lock,design,bench` on the tile, runs the bench at `PROFILES` 2 and 4,
takes the tile through placement, holds it to the floorplan and scan
targets, and runs `signoff run --early` on the placed tile and the
synthesized top. Other targets:

| Target | Does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run --record` on each (the tile's beside the top's flow), then the own checks; step times in `build/signoff_times.txt` |
| `make handoff` | the hand-off views of both levels from their final databases into `build/handoff/LEVEL/`, with a manifest of sizes and SHA-256 |
| `make signoff-summary` | regenerate `doc/signoff_summary.rst` from the sign-off reports and own checks |
| `make LEVEL=phv_stage gds abstract` | the tile to GDS and its views, by stage as in the flow table |
| `make LEVEL=phv_top gds` | the top to GDS, after the tile's views |
| `make check` | floorplan and scan targets of the placed levels |
| `make bench` | every bench run on the RTL, after checking the cases |
| `make bench-profiles` | the bench at `PROFILES` 2 and 4 |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make scan-chains-doc` | regenerate `doc/scan_chains.rst` from the chain reports |
| `make signoff-bumps` | regenerate `signoff/phv_top_bumps.toml` from the top's grid |

Builds go to `build/`.

## Documents

The specification is `doc/specification.rst`, the ports and registers
are in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, the design review in `doc/design_review.rst`,
and the chain and shift-clock description for the tester in
`doc/scan_chains.rst` (generated).

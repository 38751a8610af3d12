# Quarry-PHV

Quarry-PHV is the header-vector transport and dependency scheduler of a
programmable switch pipeline, in ASAP7 at 943 ps (1.06 GHz) at SS. It
moves one 256-bit header vector per cycle through eight match stages:
eight identical stage tiles (`phv_stage`) in one row, and a top
(`phv_top`) with the ingress, the configuration decoder, the dependency
scheduler, 32 delay-line SRAMs in the tiles' notches, memory BIST, an
IEEE 1149.1 TAP and the staggered shift clocks.

![Placed stage tile](runs/img/phv_stage_place.png)

The design is **not signed off**. It has been taken through placement at
both levels; clock trees, routing, GDS and the full sign-off are open.

## Targets and results

Each figure names the run behind it (records in `runs/`). Figures from
placement rest on estimated parasitics and ideal clocks, and top figures
rest on the tile abstract and the SRAM's typical view, so they are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 vector per cycle | 1.000 | bench `+test=workload` |
| Tile cells (planned, then corrected) | 25,000 planned; 50,000 ceiling | 24,296 after synthesis | R03 |
| Top cells of its own | 18,000 planned; 36,000 ceiling | 21,560 after synthesis | R08 |
| Tile setup WNS / TNS at SS, placed | within 5% of 943 ps (about -47 ps) | +33.4 ps / 0 ps | R06 |
| Top setup WNS / TNS at SS, placed | 0 ps | -37.8 ps / -162.5 ps (open) | R08 |
| Tile utilization over the L core | 52% after routing | 44.4% placed | R06 |
| SLVT share of cells | at most 32% | tile 1.0%, top 3.3%, placed | R06, R08 |
| Scan chains | 36, within 10% | not stitched yet | open |
| Hold buffers | under 8% of cell area | not measured (no tree) | open |
| Static IR drop | 0.6% tile, 1.8% top | not measured | open |
| Bench coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | `signoff --only mutants` in `make ci` |

## Status

Closed: the specification and interface, the reference model, the RTL
of both levels, a nine-run self-checking testbench that passes at
`PROFILES` 8 and at 2 and 4, the constraints of both levels in the four
modes (`func`, `bist`, `shift`, `capture`), and the flow through
placement of both levels with a floorplan computed from the data flow.

Open: the top's placed setup timing (R08: the configuration decoder
drives the scheduler, about 450 um away, in one cycle; the scheduler's
region is to move to the west end of the south strip), scan chain
stitching, clock trees,
routing, GDS, views, IR analysis, the full sign-off in all four modes,
and the own scripts that need a routed netlist. The pending list is
`signoff/pending`.

Known weaknesses of the bench: four of the mutants that signoff draws
survive. Two change only the test-mode clocking (a clock multiplexer
select and the divider's inverted phase), which the scan shift
simulation is to cover. One removes the reset of tile 0's record of
results due, which no port can show because a tile's reset lasts at
least three edges and a late result lands in the slot of a discarded
vector. One adds a write to the last March C- element, which changes
only the march length, and the specification bounds that length
without fixing it.

The top's macro overlap check is not signed off: the sign-off command
compares bounding boxes, so each SRAM in the notch of its L-shaped tile
is reported as overlapping the tile. That item is a `tool:` row in
`signoff/pending`, and `scripts/check_floorplan.tcl`, which holds every
SRAM to its tile's L outline, stands in for it.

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
| `make place` | both levels through placement, tile first |
| `make LEVEL=phv_stage place` | one level, by stage: `synth`, `floorplan`, `pdn`, `place` |
| `make check` | floorplan and scan targets of the placed levels |
| `make bench` | every bench run on the RTL, after checking the cases |
| `make bench-profiles` | the bench at `PROFILES` 2 and 4 |
| `make cases` | regenerate `tests/cases` from the reference model |

A stage runs again only when the content of its inputs changes. Builds
go to `build/`.

## Documents

The specification is `doc/specification.rst`, the ports and registers
are in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, and the design review in `doc/design_review.rst`.

The tile's figures come from the sources of commit edfc38f, whose tile
RTL is unchanged since, and the top's from commit 8015275, on which
`make ci` passed (9 passed, 0 failed) in 24 minutes.

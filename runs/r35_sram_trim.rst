=====================================================================
R35 SRAM clock leaves trimmed by threshold flavour on the routed top
=====================================================================

Cause
=====

R34's routed top failed the own clock-trees check at SS on u_line5's SRAM
lead (93.3 to 97.4 ps against 60 +- 36 ps), where the ECO's clock session
had read 78.0 to 79.0 ps. ``scripts/sram_lead_trace.tcl`` at SS on
R34's ``eco_repair.odb`` with the session's extraction
(``eco_before.spef``) and on ``final.odb`` with ``final.spef``, SRAM 0
of u_line5::

    database     SRAM clock   writers   lead (session's writers)
    session         520.5      595.8     75.2 ps
    final           510.7      605.8     95.2 ps

The SRAM branch moved with the common part of the tree (-7 to -10 ps);
the write registers came 10 ps later against a common part 4.5 ps
earlier. On their branch the delay buffer that the session put ahead of
u_line5's trunk (``clkdelay_100004``) read 0.0 ps of wire and a 33.6 ps
edge in the session and 9.1 ps of wire and a 49.3 ps edge routed, which
took the buffer from 31.1 to 36.5 ps. The two extractions of its
driver's net ``clktop2_19_clk`` show why: before the ECO the trunk's own
pin hung 95 ohm from the driver, as the net's first branch; after the
reroute of every wire the new buffer's pin, one row below where the
trunk stands, lies at the end of a 415 ohm branch behind the heads of
three other units, on the way to the SRAM root's 123 um wire. A session
on the extraction before the reroute cannot see that, nor can it see
the order in which the router will join a net's pins.

A first idea, carrying the replaced pin's wire delay and edge to the
new buffer's input inside the session, was tried and dropped: on R34's
databases the trunk's old pin had 1.3 ps of wire, so it would not have
moved u_line5, and the guard that checked the carried values stopped
the session at pair 0's head (``FLW-0189``, 48.0 against 54.3 ps). It is
not in the tree.

Change
======

Commits 5e57ede and 9019bd2. ``flow/sram_trim.tcl`` runs first in the
top's final stage (``FINAL_SRAM_TRIM = 1``, ``FINAL_SRAM_TRIM_FLAVOURS
= L R SL``, ``FINAL_SRAM_TRIM_HOLD_PS = 10``). It extracts the routed
database as the final stage does, measures every SRAM's lead on its
line's write-bus registers at SS and FF with its leaf clock buffer in
each flavour, and keeps the flavour whose leads miss the window's
middle (60 ps) least, as the clock session judges sizes, where the
SRAM's inputs keep 10 ps of hold slack. The flavours of a cell share
their layout apart from the threshold implant (the kit's three LEFs
differ only in the implant layer of the obstruction), so a swap needs
no new route. The chosen masters are applied to a fresh copy of the
ECO's database (``eco_trim.odb``), which the final stage reads. The
tile's stages are unchanged.

The first R35 saved the extracted session's own database. Extraction
rewrites the wires in its own order, the DEF written from it streamed
with five "Joining path ... short-edged" warnings into a GDS 5 MB
smaller than R34's, and sign-off's DRC failed (``gds/wires``: 5 wires,
vias or pins missing; 21,111 V1 enclosure, 2,038 M3 and 395 M2 corner
spacing markers). That run was stopped; 9019bd2 applies the swaps to a
fresh copy instead.

Run
===

In a clone of the head with R34's build copied (route and ECO
databases reused by their manifests), ``make LEVEL=phv_top gds
NUM_THREADS=8`` ran the final stage and the GDS only (07:22 to 07:31
UTC). The trim's report::

    buffer                   SRAM                   master                  now lead SS/FF before lead SS/FF after   hold ps
    clksram_u_line6_339      u_line6.u_sram3.u_macro BUFx6f_ASAP7_75t_L        R    77.0/50.4        58.8/44.8          45.4
    clksram_u_line6_340      u_line6.u_sram2.u_macro BUFx6f_ASAP7_75t_L        R    78.2/51.5        60.1/45.9          53.5
    clksram_u_line6_341      u_line6.u_sram1.u_macro BUFx6f_ASAP7_75t_L        R    77.4/51.1        59.3/45.3          56.7
    clksram_u_line6_342      u_line6.u_sram0.u_macro BUFx6f_ASAP7_75t_L        L    76.6/49.9        76.6/49.9          43.2
    clksram_u_line5_343      u_line5.u_sram3.u_macro BUFx12f_ASAP7_75t_L       R    95.3/47.9        82.6/43.6          42.7
    clksram_u_line5_344      u_line5.u_sram2.u_macro BUFx12f_ASAP7_75t_L       R    95.7/48.0        83.2/43.8          43.8
    clksram_u_line5_345      u_line5.u_sram1.u_macro BUFx12f_ASAP7_75t_L       R    95.9/48.6        83.2/44.3          49.3
    clksram_u_line5_346      u_line5.u_sram0.u_macro BUFx12f_ASAP7_75t_L       R    95.2/47.9        82.4/43.5          29.0
    clksram_u_line1_359      u_line1.u_sram3.u_macro BUFx4_ASAP7_75t_L         R    81.7/49.0        55.7/41.1          37.6
    clksram_u_line1_360      u_line1.u_sram2.u_macro BUFx4_ASAP7_75t_L         R    81.5/49.1        55.5/41.2          47.0
    clksram_u_line1_361      u_line1.u_sram1.u_macro BUFx4_ASAP7_75t_L         R    82.7/49.7        56.8/41.9          43.4
    clksram_u_line1_362      u_line1.u_sram0.u_macro BUFx4_ASAP7_75t_L         L    79.7/47.6        79.7/47.6          42.8
    (the other 20 keep L: leads 70.3 to 82.0 ps at SS, 41.2 to 45.8 ps at FF, hold 25.3 ps or more)
    10 of 32 leaf buffers changed flavour; leads now 41.1 to 83.2 ps over both corners
    worst setup slack 44.3 ps before, 44.3 ps after; worst hold slack 4.6 ps before, 4.6 ps after

A leaf kept its flavour unless another missed the middle by more than
1 ps less (u_line6's SRAM 0 and u_line1's SRAM 0 by under 1 ps). The
final DEF differs from R34's in the ten leaves and the filler cells
beside them, which take the flavour of their neighbours; the GDS is
216.4 MB, as R34's. The flow's final report is R34's to the digit::

    cells 49881; cell area 6005.6 um2; utilization 15.5%
    setup WNS slow +44.3 ps; hold WNS slow +18.8 ps; setup WNS fast +290.6 ps; hold WNS fast +4.6 ps

Checks
======

Run beside each other in the run's build folder from 07:33 UTC:

- ``signoff run signoff/phv_top.toml --record -j 11``, started 07:33.
  By 10:29 it had passed every check up to the timing audits, which ran
  one after another for about 30 min each in R34, and IR::

      PASS  lock 2 of 2; design 14 of 14; bench 16 of 16; coverage 3 of 3; size 2 of 2;
            structure 6 of 6; equiv 6 of 6; rtl 6 of 6; gatesim 24 of 24; mutants 2 of 2;
            placement 4 of 4; crossings 13 of 13; lvs 7 of 7; grid 7 of 7; parasitics 3 of 3;
            electrical 25 of 25; slack 84 of 84; corners 17 of 17; power 4 of 4; drc 3 of 3;
            ir 2 of 2
      OPEN  macros 10 of 11 (the 32 overlaps of the tool: row)

  The run was still in its audits when the session's work was landed,
  so ``clocks``, ``exceptions``, ``constrained``, ``sdc``,
  ``routing``, ``levels`` and ``goals`` and the verdict line were not
  seen on R35; R34, which differs in the ten leaves and their fillers,
  passed all of them.

- ``make -k scan-shift reset-four-state bist-netlist SIM_THREADS=3``::

      scan shift: PASS, 4 chains, 4812 flops in their described order
      scan shift: PASS, 36 chains, 44683 flops in their described order
      reset four-state: PASS
      bist netlist: PASS, clean march passes and SRAM 22 alone fails with the fault

- ``make -k layout-checks CHECK_JOBS=3`` on sign-off's parasitics, from
  07:40: the top's clock trees pass at both corners (26 of 26 items
  each), the SRAM leads now 53.1 to 84.8 ps at SS and 39.2 to 51.3 ps at
  FF::

      line      srams     clock ps   writers ps    lead ps
      u_line1       4 499.6..523.9 577.0..580.1 53.1..80.1
      u_line5       4 522.6..523.4 603.9..607.8 80.6..84.8
      u_line6       4 529.8..547.7 604.9..608.4 57.2..78.4
      (the other lines as in R34: 65.4 to 83.4 ps)
      PASS  SRAM clocks 53.1 to 84.8 ps ahead of their write registers, within 60 +- 36 ps
      PASS  domain tree means 600.9 583.6 603.3 582.1 574.9 ps, spread 28.4 ps, at most 30.0 ps

  Flat timing passes in all eight runs with R34's figures (setup
  +44.0 ps at SS, hold +4.3 ps at FF in func and bist, +6.0 ps in shift
  and capture), ``scan-enable-settle`` 835.1 ps and 3,701.8 ps, IR in
  shift 0.446% and 0.467% at the top, the tile's checks as in R34. The
  layout figures fail as in R34 on the hold-buffer share over all modes,
  8.03% (func 7.52%, shift 0.56%): the trim adds and removes no cell.

Not run
=======

``make handoff`` on R35; a whole ``make signoff`` from a clean checkout
(about eight hours on this machine). No attempt was made on the
hold-buffer share in this run.

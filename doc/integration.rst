=====================================
Quarry-PHV Integration Notes
=====================================

1 Placement in the Switch
=========================

Each pipe of sixteen stages is two blocks in series. The egress of the
first block drives the ingress of the second directly, with
``egress_config`` connected to ``ingress_config`` and ``egress_valid`` to
``ingress_valid``. Each block's ``block_id`` is tied to its own number,
and configuration packets carry the number of the block they address.
Packets for the second block pass through the first unchanged.

2 Tie-offs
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

3 Match Units
=============

A match unit must return its action result exactly three cycles after
the key: for a key driven during cycle K, the result is driven during
cycle K + 3 and sampled at edge K + 4. The scheduler's offsets and the
tile's merge rely on that latency (``MATCH_LATENCY`` = 3). A result that
arrives at another cycle is ignored, and a key with no result is taken
as a miss. A match unit must not depend on the key bytes while
``key_valid`` is low, because the block drives them to zero then.

4 Compiler Rules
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

5 Tester Notes
==============

The tester drives ``clk`` at 400 MHz in the scan modes, with
``test_mode`` high. Phase 0 of the shift clocks rises at the first
``clk`` edge after ``rst_n`` rises, and phases 1, 2 and 3 follow at the
next three edges; ``shift_phase`` shows the phase that rose last. Chain
4k + c (c from 0 to 3) runs in tile k on the shift clock of tile k's
pair, and chains 32 to 35 run in the top on phase 0. ``scan_enable`` is
changed only with ``clk`` stopped after the edge that raises phase 3
(``shift_phase`` 2'b00), with 10 ns allowed for it to settle, so that
every chain sees the same number of shift edges before capture.

Memory BIST is run through the TAP: write ``run`` in BIST_CTRL, poll
BIST_STATUS until ``done`` is set, read ``fail`` and the map, and clear
``run``. The ingress is closed while ``run`` is set. Setting ``inject``
with an SRAM number checks that the compare path reports that SRAM.

The chain order, lengths and scan pins are generated with the scan
netlist and published with the hand-off views.

=====================================================
Quarry-PHV Interface Specification
=====================================================

1 Top Ports
===========

All ports of ``phv_top`` are listed below. Inputs are sampled and
outputs are driven at the rising edge of their clock. Edge numbers refer
to the timing reference of the specification (section 5.1).

================================ ===== ======= ============ ===========================================
Port                             Dir   Width   Clock        Function
================================ ===== ======= ============ ===========================================
``clk``                          in    1       -            core clock, or tester clock in scan modes
``rst_n``                        in    1       async        core reset, active low
``ingress_valid``                in    1       core_clk     transfer present
``ingress_config``               in    1       core_clk     transfer is a configuration packet
``ingress_data``                 in    256     core_clk     vector or packet
``egress_valid``                 out   1       core_clk     vector or passed packet present
``egress_config``                out   1       core_clk     passed packet of another block
``egress_data``                  out   256     core_clk     vector with all stage writes applied
``key_valid``                    out   8       core_clk     bit k: stage k drives a key
``key_profile``                  out   24      core_clk     bits [3k+2:3k]: profile number of stage k
``key_exact``                    out   1024    core_clk     bits [128k+127:128k]: exact key of stage k
``key_ternary``                  out   512     core_clk     bits [64k+63:64k]: ternary key of stage k
``action_valid``                 in    8       core_clk     bit k: result for stage k present
``action_data``                  in    2048    core_clk     bits [256k+255:256k]: data of stage k
``action_enable``                in    256     core_clk     bits [32k+31:32k]: byte enables of stage k
``block_id``                     in    3       static       block number, tied at integration
``test_mode``                    in    1       static       1 in the scan modes
``scan_enable``                  in    1       static       1 while the chains shift
``scan_in``                      in    36      shift_clk    chain inputs; chain 4k+c in tile k
``scan_out``                     out   36      shift_clk    chain outputs
``shift_phase``                  out   2       tester_clk   divider state (specification section 7.1)
``tck``                          in    1       -            TAP clock, 25 MHz
``trst_n``                       in    1       async        TAP reset, active low, low at power-up
``tms``                          in    1       tck          TAP mode select
``tdi``                          in    1       tck          TAP data in
``tdo``                          out   1       tck falling  TAP data out
================================ ===== ======= ============ ===========================================

``block_id`` is registered in the ingress, so it must be stable from
before the core reset ends. Key and action ports of stage k go to and
come from the match unit of stage k. The action result for a key driven during cycle K must be
driven during cycle K + 3 and is sampled at edge K + 4. Scan chain
4k + c, for c from 0 to 3, is clocked by the shift clock of tile k's
pair; chains 32 to 35 use phase 0. ``shift_phase`` is 2'b00 whenever
``test_mode`` is low, and follows the tester clock in the scan modes
(specification section 7.1).

2 Tile Ports
============

The ports of ``phv_stage`` follow the top's names. S is the edge at
which the tile samples a vector on its ``vector_*`` inputs.

================================ ===== ======= =============================================
Port                             Dir   Width   Function
================================ ===== ======= =============================================
``clk``                          in    1       tile clock
``rst_n``                        in    1       synchronous reset, active low
``stage``                        in    3       stage number, tied by the top
``dependency``                   in    2       type of the boundary to the west, static
``vector_valid``                 in    1       transfer present
``vector_config``                in    1       with vector_valid, a profile write
``vector_data``                  in    256     vector or packet from the delay line
``forward_in_data``              in    256     predecessor's merged results
``forward_in_enable``            in    32      predecessor's merged enables
``forward_out_data``             out   256     merged results, driven from edge S + 7
``forward_out_enable``           out   32      merged enables
``key_valid``                    out   1       key present, driven from edge S + 2
``key_profile``                  out   3       profile number
``key_exact``                    out   128     exact-match key
``key_ternary``                  out   64      ternary key
``action_valid``                 in    1       result present, sampled at edge S + 6
``action_data``                  in    256     action data
``action_enable``                in    32      action byte enables
``test_mode``                    in    1       scan modes
``scan_enable``                  in    1       chains shift
``scan_in``                      in    4       chain inputs
``scan_out``                     out   4       chain outputs
================================ ===== ======= =============================================

The top ties ``stage`` of tile k to k, ``dependency`` of tile 0 to
concurrent, and ``forward_in_data`` and ``forward_in_enable`` of tile 0 to
zero. ``vector_valid`` alone marks a data vector, and ``vector_valid``
with ``vector_config`` a profile write addressed to this stage.
``vector_config`` alone marks a packet of another block in line 7, which
the tile ignores and the egress passes on.

3 TAP Registers
===============

The instruction register is 4 bits wide and captures 4'b0001. Codes not
listed select BYPASS.

=============== ======== ======= ============================================
Instruction     Code     Length  Data register
=============== ======== ======= ============================================
IDCODE          4'b0001  32      32'h1504_8001, read only; after reset
BIST_CTRL       4'b1000  8       BIST control, read and write
BIST_STATUS     4'b1001  35      BIST status, read only
BYPASS          4'b1111  1       captures 0
=============== ======== ======= ============================================

The IDCODE holds version 1 in bits [31:28], part number 16'h5048 in bits
[27:12], and a manufacturer field of zero, which the integrator sets. The
BIST control register is loaded at Update-DR and captured from its
current value.

=========== ======== =============================================================
Bits        Name     Function
=========== ======== =============================================================
0           run      BIST runs while set (specification section 6.5)
1           inject   invert bit 0 of every word written to SRAM ``index``
6:2         index    SRAM for ``inject``, 4k+q for quarter q of line k
7           -        reads 0
=========== ======== =============================================================

The BIST status register is captured at Capture-DR.

=========== ======== =============================================================
Bits        Name     Function
=========== ======== =============================================================
0           busy     the march is running
1           done     the march has finished since ``run`` was set
2           fail     OR of bits 34:3
34:3        map      bit 3 + n: SRAM n failed a comparison
=========== ======== =============================================================

The core sees a change of ``run`` two to three core cycles after the
falling edge of ``tck`` in Update-DR or Test-Logic-Reset, or after
``trst_n`` falls. ``busy``, ``done`` and ``fail`` reach the TAP through
two-flop synchronizers, and ``map`` is stable whenever ``done`` is set.
From the first capture that shows ``busy`` until ``run`` is cleared,
every capture shows ``busy`` or ``done``.

4 Requests That Meet
====================

The outcome wherever two requests meet on one resource, or a request is
out of range, is given below.

============================================ ==================================================
Case                                         Outcome
============================================ ==================================================
Profile write to profile p, then a vector    The vector uses the new profile. The table write
using p at the next edge                     is bypassed into the lookup.
Profile write and a vector using another     Order is free; each sees its own profile.
profile at the next edge
Type write, then any transfer within         Type writes of this block join the pending set;
W = 16 + offset[7] cycles                    all else is dropped with no key or egress.
Type write, then a transfer at edge T+W+1    Accepted under the new offsets.
Two type writes to one stage in a window     The later one wins.
Type write with code 3                       Taken as match-dependent.
Type write mask bit 0                        Ignored; stage 0 has no type.
Profile write with index >= PROFILES         No table entry changes.
Profile write with mask 0                    No effect; no key and no egress.
Unknown command of this block                Dropped without effect.
Packet of another block                      Passed to the egress unchanged, no key.
Vector with profile number >= PROFILES       No key from that stage; it forwards unchanged.
Vector with a disabled profile               No key from that stage; it forwards unchanged.
``action_valid`` when no result is expected  Ignored.
No ``action_valid`` when a result is         Taken as a miss; the stage forwards unchanged.
expected
``ingress_config`` with ``ingress_valid``    No transfer; ``ingress_valid`` qualifies both.
low
BIST started under traffic                   Vectors in flight are discarded; transfers are
                                             dropped until ``run`` is cleared; no march data
                                             reach a key or the egress.
BIST left under traffic                      Every flag is cleared; the first transfer
                                             accepted is handled normally.
Core reset alone                             Specification section 7.2; the TAP keeps its
                                             state and ``run``.
TAP reset alone                              The TAP and ``run`` clear; traffic goes on
                                             unless BIST was running.
Read of BIST status while running            ``busy`` is set; ``map`` may still change.
============================================ ==================================================

After a core reset, the first accepted transfer is sampled at the fourth
rising edge of ``clk`` after ``rst_n`` rises. After BIST, the ingress
reopens within five core cycles after the core sees ``run`` clear, and
every transfer from then on is accepted.

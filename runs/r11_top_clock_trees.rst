======================================================
R11 Top clock trees, first attempts
======================================================

Runs: the clock-tree stage of ``phv_top`` on its placement from the
routed tile's views of R10, and three runs of the same stage without
repair for its reports (``make LEVEL=phv_top run SCRIPT=...``). Every
attempt stopped in hold repair:

::

    [INFO RSZ-0046] Found 5861 endpoints with hold violations.
       0 | ... | -354.746 | -776598.500 | u_line3.u_sram3.u_macro/wdata_in[0]
    [ERROR RSZ-0060] Max buffer count reached.

Three causes were found.

1. The flow constraints left ``test_mode`` free. The timer then also
   saw the divider's outputs at the clock multiplexers, and the tile
   clock pins read up to 2.0 ns of latency, which no mode has. The
   top's flow constraints now hold ``test_mode`` at 0. With it held,
   the largest latency fell to that of the SRAM clock pins.
2. A hook that hung each delay line's SRAMs on an early branch of the
   register tree picked its tap from arrivals that did not match the
   timer's report: the SRAMs came out about 800 ps late instead of
   60 ps early, hence the SRAM input hold misses above. The hook was
   removed. The tree builder's own macro tree for the SRAMs is used.
3. With neither, the builder balances the trees below the five clock
   multiplexers with 138 delay buffers and clones two of the pair
   multiplexers next to their tiles. The pair-reset registers then
   arrive 1.26 ns after the clock edge and the tile pins at 0.70 ns, and
   6,779 endpoints miss hold, the worst at the tile inputs:

   ::

       0 | ... | -245.463 | -350072.656 | u_stage2/vector_valid

The inter-domain balance is not solved here. For the first full pass
the top's hold repair stops at 5% of the instances, the flow goes on
with a warning, and sign-off lists what is left.

============================== ============== ==============
Figure                         First attempt  Last attempt
============================== ============== ==============
Delay buffers from the builder 120            138
Endpoints missing hold         5,861          6,779
Worst hold before repair       -354.7 ps      -245.5 ps
Hold buffers at the stop       11,836         11,841
============================== ============== ==============

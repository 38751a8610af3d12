======================================================
R04 Top bring-up, power grid and global placement
======================================================

Run: ``make LEVEL=phv_top place`` on the tile abstract of R02. Every top
figure rests on the tile abstract and on the SRAM's typical view, so
each is an estimate.

1. ``[ERROR PDN-0179] Unable to repair all channels``: an M5 core strap
   set in rows cut by 40 macros. The core grid now joins the M1 and M2
   rails straight to M7; M5 appears only in the SRAM macro grid.

2. ``[ERROR PSM-0069] Check connectivity failed on VDD``, with 22
   SRAMs unconnected: M5 and M7 both run vertically, so the SRAM straps
   met an M7 strap only by chance. The SRAM grid now has M5 straps on
   the SRAM's M4 rails and M6 straps joined to M7, at an M7 pitch that
   crosses every SRAM with VDD and VSS.

3. Global placement stalled at an overflow of 1.24 and diverged
   (GPL-0305). The placer counts each SRAM twice, once for itself and
   once inside its tile's box: with the SRAMs parked outside the die the
   first overflow fell from 2.19 to 0.88. The overflow targets are raised
   by the doubled area, and the top places on wirelength only.

4. ``scripts/check_floorplan.tcl`` failed 16 SRAMs on the first complete
   placement: each SRAM site was rounded to the placement grid on its
   own, which left 4.978 um access gaps. The sites now follow the 5 um
   gap before rounding.

5. The first complete placement (36,847 cells, 12.1% of the rows) had a
   setup WNS of -480.7 ps and TNS of -121.9 ns at SS. The ten worst
   paths run from ``u_egress.copy_vector_q[7]`` through about 1 mm of
   wire buffers into ``u_egress.egress_data_q``. A query of the database
   showed the flops of each unit spread along the die (egress flops from
   x = 579 to 1,037 um, line 7 from 525 to 1,010 um), because nothing
   held them to the columns and strips of the floorplan. R05 adds
   placement regions for that.

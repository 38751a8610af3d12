======================================================
R06 Tile placement with eight profiles
======================================================

Run: ``make LEVEL=phv_stage place`` with ``PROFILES`` 8 (R03), OpenROAD
26Q2, four threads. The L grew with the scan netlist, because its size
is computed from the netlist's cell area.

============================== =============== ===============
Figure                         PROFILES 4 (R02) PROFILES 8
============================== =============== ===============
Cells after synthesis          21,844          24,296
Cell area, scan netlist        3,355.6 um2     3,762.4 um2
L core                         7,421.1 um2     8,321.7 um2
Bounding box                   114.858 x 82.890 120.474 x 86.670
Cells after placement          21,369          23,639
Utilization of the L core      44.9%           44.4%
SLVT share of cells, placed    1.6%            1.0%
Setup WNS (SS)                 +57.3 ps        +33.4 ps
Setup TNS (SS)                 0 ps            0 ps
============================== =============== ===============

The ten worst paths start at the tied ``stage[2]`` input and end at
``u_profiles.profile_select_q`` with +33.4 to +35.8 ps. The eight-entry
table added one level to the lookup, which cost 24 ps. Placed timing is
met, so no RTL change followed. The figures rest on estimated parasitics
and ideal clocks, and utilization will rise with the clock tree and
repair toward the 52% that sized the L.

The picture is ``runs/img/phv_stage_place.png``, scaled and reduced to 32 colours from the flow's
placement picture with ``scripts/pictures.sh``.

======================================================
R02 Tile placement with four profiles
======================================================

Run: ``make LEVEL=phv_stage place`` with ``PROFILES`` 4, after the SRAM
site fix of R04. The L is sized from the scan netlist's cell area plus
15% at 52% utilization.

============================== ===============================
Figure                         Value
============================== ===============================
Cells after synthesis          21,844 (L 23.5%, R 68.9%, SL 7.6%)
Flops swapped to SDFH          4,232
Cell area, scan netlist        3,355.6 um2
L core                         7,421.1 um2
Bounding box                   114.858 x 82.890 um
Notch                          55.458 x 30.240 um
Cells after placement          21,369
Utilization of the L core      44.9%
SLVT share of cells            1.6%
Setup WNS / TNS (SS)           +57.3 ps / 0 ps
Global route estimate          no overflow, 24% usage
============================== ===============================

The worst paths start at the tied ``stage`` input, which carries the
30% budget of every control input, and run through the profile field
multiplexer and the table read into ``u_profiles.profile_hit_q``
(+57.3 ps) and ``profile_select_q`` (+72 to +78 ps). The worst path
between registers is the crossbar, from ``profile_select_q`` through
select decoding and the 64:1 byte multiplexer into ``select_data_q``
(+182.1 ps). Figures rest on estimated parasitics and ideal clocks.

==========================
Quarry-PHV Run Table
==========================

Each deciding run is listed below with its record. Timing is at the SS
corner with 5% OCV and 28 ps setup uncertainty, from estimated
parasitics and ideal clocks, since no run has reached a clock tree yet.
Hold is the worst over the slow and fast corners. Overflow is from a global route made for the congestion
estimate. No run has been routed, so no DRC count exists.

====== =========== ========== =========== ============ ======== ========= ==============
Record Level       Stage      WNS (ps)    TNS (ps)     Hold     Overflow  Cell area um2
====== =========== ========== =========== ============ ======== ========= ==============
R01    phv_stage   failed     -           -            -        -         -
R02    phv_stage   place      +57.3       0            -15.9    none      3,331
R04    phv_top     place      -480.7      -121,864     -6.3     none      4,427
R05    phv_top     place      -622.7      -57,449      -9.8     none      4,944
R06    phv_stage   place      +33.4       0            -15.9    none      3,698
R07    phv_top     place      -250.1      -7,481       -9.9     none      4,916
R08    phv_top     place      -37.8       -162.5       -9.9     none      4,922
====== =========== ========== =========== ============ ======== ========= ==============

R03 is the synthesis study that set ``PROFILES``.

======================================================
R03 Choice of PROFILES
======================================================

The tile was synthesized by the project's flow (``make LEVEL=phv_stage
synth``) at each even value of ``PROFILES`` to bring it nearest the
planned 25,000 cells.

=========== ========= ============
PROFILES    Cells     SLVT share
=========== ========= ============
2           21,183    7.7%
4           21,844    7.6%
6           23,154    7.2%
8           24,296    7.3%
=========== ========= ============

No value reaches 25,000 cells, and 8 comes nearest, 2.8% short.
``PROFILES`` is therefore 8, and the specification states the tile at
about 24,300 cells. Each profile adds about 290 flops and a wider
lookup. The lookup from the SRAM read data into ``profile_q`` is the
path that a larger table lengthens, and its placed slack is recorded in
the next tile placement run. The bench passes at 8 and, as a separate
target (``make bench-profiles``), at 2 and 4.

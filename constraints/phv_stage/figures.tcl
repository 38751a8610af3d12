# -----------------------------------------------------------------------------
# figures.tcl : delays outside the tile, behind its budgets
# -----------------------------------------------------------------------------

# Slow corner, in ps, with the 5% derate

# Top port buffer and wire between a top pin and the tile pin. A BUFx2 into
# 20 um of wire and one tile pin takes 40 ps, the wire 2 ps.
set top_feed 45

# SRAM read data at the notch pins. The 218 ps clock to output carries the
# SRAM's 10% derate (240 ps), and the wire up the access gap with one
# buffer takes 50 ps.
set sram_late 290

# Earliest SRAM read data. 218 ps less 10% is 196 ps, the SRAM clock runs
# on the early branch about 60 ps ahead, and 36 ps covers that branch's
# spread.
set sram_early 100

# Tile to tile: 12 um of channel and up to 30 ps between pair trees
set channel 35

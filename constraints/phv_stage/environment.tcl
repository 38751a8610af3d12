# -----------------------------------------------------------------------------
# environment.tcl : phv_stage uncertainty, derates and loads
# -----------------------------------------------------------------------------

# Uncertainty. Hold inside a tile reads up to 6 ps worse in flat timing than
# alone, so the tile keeps that margin on top of the 8 ps.
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  14 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Loads
set_load 5 [all_outputs]

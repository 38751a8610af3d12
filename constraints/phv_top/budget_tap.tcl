# -----------------------------------------------------------------------------
# budget_tap.tcl : TAP ports, TAP reset and core crossings
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

# Mode select and data in, 30% of the period
set_input_delay {*}$outside -max 12000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0     [get_ports {tms tdi}]

# Data out, launched on the falling edge and taken on the rising edge
set_output_delay {*}$outside -max 12000 [get_ports tdo]
set_output_delay {*}$outside -min 0     [get_ports tdo]

# trst_n clears the TAP registers directly and asynchronously. IEEE 1149.1
# keeps tms high while it rises, so whichever edge sees the release, the
# controller stays in Test-Logic-Reset. The bound leaves 70% of the TCK
# period inside, as for a clocked input.
set_max_delay 28000 -ignore_clock_latency -from [get_ports trst_n]
# The release may meet any TCK edge, for the reason above, so no hold check
set_false_path -hold -from [get_ports trst_n]

# Core crossings. core_side is the clock of phv_bist in the mode at hand.

# TAP to core: run crosses through the two-flop synchronizer in phv_bist,
# and inject and index, written at the same Update-DR, are taken only when
# the synchronized run rises. One core period bounds their skew.
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $core_side]
# The synchronizer settles the TAP to core crossing, so no hold check
set_false_path -hold -from [get_clocks tck] -to [get_clocks $core_side]

# Core to TAP: busy, done and fail cross through two-flop synchronizers in
# phv_tap, and the map is taken only while the synchronized done is set.
# One core period bounds their skew.
set_max_delay 943 -ignore_clock_latency -from [get_clocks $core_side] -to [get_clocks tck]
# The synchronizers settle the core to TAP crossing, so no hold check
set_false_path -hold -from [get_clocks $core_side] -to [get_clocks tck]

# -----------------------------------------------------------------------------
# shift.sdc : phv_top scan shift mode
# -----------------------------------------------------------------------------

set constraints [file dirname [info script]]

# Clocks
source $constraints/clock_scan.tcl
source $constraints/clock_tap.tcl

# Test mode on: the clock multiplexers pass the shift clocks and rst_n
# bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
# Scan enable on: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_enable]

source $constraints/environment.tcl

# Ports
source $constraints/budget_scan.tcl
set core_side shift_clk0
source $constraints/budget_tap.tcl

# The tester drives rst_n directly in test mode. It reaches the divider on
# the tester clock, so the bound leaves 70% of that period inside.
set_max_delay 1750 -ignore_clock_latency -from [get_ports rst_n]
# The tester holds rst_n steady around every clk edge, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

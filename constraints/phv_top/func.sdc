# -----------------------------------------------------------------------------
# func.sdc : phv_top functional mode
# -----------------------------------------------------------------------------

set constraints [file dirname [info script]]

# Clocks
source $constraints/clock_core.tcl
source $constraints/clock_tap.tcl

# Test mode off: the clock multiplexers pass clk and the reset synchronizer
# drives the core reset
set_case_analysis 0 [get_ports test_mode]
# Scan enable off: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_enable]

source $constraints/environment.tcl

# Ports
source $constraints/budget_core.tcl
set core_side core_clk
source $constraints/budget_tap.tcl

# rst_n is asynchronous and reaches only the reset synchronizer here. The
# bound leaves 70% of the period inside, as for a clocked input.
set_max_delay 660 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the release, so rst_n has no hold check
set_false_path -hold -from [get_ports rst_n]

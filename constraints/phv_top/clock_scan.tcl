# -----------------------------------------------------------------------------
# clock_scan.tcl : tester clock and the four shift clocks
# -----------------------------------------------------------------------------

create_clock -name tester_clk -period 2500 -waveform {0 1250} [get_ports clk]

source [file dirname [info script]]/clock_muxes.tcl

# Shift clocks on the multiplexer outputs, where test mode selects the
# divider. A clock on the divider's own output stops the clock tree
# builder, so each is defined on the gate after it.
create_generated_clock -name shift_clk0 -source [get_ports clk] -master_clock tester_clk \
    -edges {1 5 9} [dict get $mux_outputs 0]
# Phase 1 rises one tester period after phase 0
create_generated_clock -name shift_clk1 -source [get_ports clk] -master_clock tester_clk \
    -edges {3 7 11} [dict get $mux_outputs 1]
# Phase 2 rises two tester periods after phase 0
create_generated_clock -name shift_clk2 -source [get_ports clk] -master_clock tester_clk \
    -edges {5 9 13} [dict get $mux_outputs 2]
# Phase 3 rises three tester periods after phase 0
create_generated_clock -name shift_clk3 -source [get_ports clk] -master_clock tester_clk \
    -edges {7 11 15} [dict get $mux_outputs 3]

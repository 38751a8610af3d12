# -----------------------------------------------------------------------------
# clock_core.tcl : core clock on the clk pin
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 943 -waveform {0 471.5} [get_ports clk]

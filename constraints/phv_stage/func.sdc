# -----------------------------------------------------------------------------
# func.sdc : phv_stage functional mode
# -----------------------------------------------------------------------------

set constraints [file dirname [info script]]

create_clock -name core_clk -period 943 -waveform {0 471.5} [get_ports clk]

# Test mode off: the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# Scan enable off: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_enable]

source $constraints/environment.tcl
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
source $constraints/budget_core.tcl

# -----------------------------------------------------------------------------
# capture.sdc : phv_stage scan capture mode
# -----------------------------------------------------------------------------

set constraints [file dirname [info script]]

create_clock -name shift_clk -period 10000 -waveform {0 5000} [get_ports clk]

# Test mode on: every clock gate is open
set_case_analysis 1 [get_ports test_mode]
# Scan enable off: every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_enable]

source $constraints/environment.tcl
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
source $constraints/budget_scan.tcl

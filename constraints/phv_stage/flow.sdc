# -----------------------------------------------------------------------------
# flow.sdc : phv_stage placement, clock tree and repair
# -----------------------------------------------------------------------------

set constraints [file dirname [info script]]

create_clock -name core_clk -period 943 -waveform {0 471.5} [get_ports clk]

# test_mode and scan_enable stay free here. With the test enable of a clock
# gate held at 1 the timer passes no clock edge through it, and hold repair
# would never see the shift paths behind the gates.

source $constraints/environment.tcl
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
source $constraints/budget_core.tcl
source $constraints/test_controls.tcl

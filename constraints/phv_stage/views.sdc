# -----------------------------------------------------------------------------
# views.sdc : phv_stage timing views for the top
# -----------------------------------------------------------------------------

set constraints [file dirname [info script]]

create_clock -name core_clk -period 943 -waveform {0 471.5} [get_ports clk]

# test_mode and scan_enable stay free, so the views hold the arcs of every
# mode. No driving cell is set, because the view writer would count it into
# every arc and the top drives the tile pins itself.

source $constraints/environment.tcl
source $constraints/budget_core.tcl
source $constraints/test_controls.tcl

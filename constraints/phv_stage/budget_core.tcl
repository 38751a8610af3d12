# -----------------------------------------------------------------------------
# budget_core.tcl : phv_stage port budgets on core_clk
# -----------------------------------------------------------------------------

source [file dirname [info script]]/figures.tcl
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Vector from the delay-line SRAMs
set vector [get_ports vector_*]
set_input_delay {*}$outside -max $sram_late  $vector
set_input_delay {*}$outside -min $sram_early $vector

# Forward path. Two neighbours share the cycle, less uncertainty and
# channel, evenly: each has 440 ps between its register and the pin.
set hop [expr {(943 - 28 - $channel) / 2}]
set_input_delay  {*}$outside -max [expr {$hop + $channel}] [get_ports forward_in_*]
set_input_delay  {*}$outside -min 0                        [get_ports forward_in_*]
set_output_delay {*}$outside -max [expr {943 - 28 - $hop}] [get_ports forward_out_*]
# The east neighbour's pair tree may run 30 ps late, so the output holds that long
set_output_delay {*}$outside -min -30                      [get_ports forward_out_*]

# Keys and action results, the top's 375 ps and its feed
set_output_delay {*}$outside -max [expr {375 + $top_feed}] [get_ports key_*]
set_output_delay {*}$outside -min 0                        [get_ports key_*]
set_input_delay  {*}$outside -max [expr {375 + $top_feed}] [get_ports action_*]
set_input_delay  {*}$outside -min 0                        [get_ports action_*]

# Control from the top, 30% of the period
set control [get_ports {rst_n stage* dependency* test_mode scan_enable}]
set_input_delay {*}$outside -max 283 $control
set_input_delay {*}$outside -min 0   $control

# Chains, the top's 30% and its feed
set_input_delay  {*}$outside -max [expr {283 + $top_feed}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0                        [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {283 + $top_feed}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0                        [get_ports scan_out*]

# -----------------------------------------------------------------------------
# budget_scan.tcl : phv_stage port budgets on shift_clk
# -----------------------------------------------------------------------------

source [file dirname [info script]]/figures.tcl
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# A tile can run one phase (2.5 ns) after the top's registers and its west
# neighbour. A transfer from them then starts 7.5 ns after the tile's
# previous edge and has 2.5 ns to arrive, and likewise from the tile to its
# east neighbour or the egress. Hold stays as in the functional mode,
# because tiles 0 and 1 share phase 0 with the top.
set lag    7500
set window 2500

# Vector from the delay-line SRAMs
set vector [get_ports vector_*]
set_input_delay {*}$outside -max [expr {$lag + $sram_late}] $vector
set_input_delay {*}$outside -min $sram_early                $vector

# Forward path, the 2.5 ns window shared as in the functional mode
set hop [expr {($window - 28 - $channel) / 2}]
set_input_delay  {*}$outside -max [expr {$lag + $hop + $channel}]     [get_ports forward_in_*]
set_input_delay  {*}$outside -min 0                                   [get_ports forward_in_*]
set_output_delay {*}$outside -max [expr {$lag + $window - 28 - $hop}] [get_ports forward_out_*]
# The east neighbour's pair tree may run 30 ps late, so the output holds that long
set_output_delay {*}$outside -min -30                                 [get_ports forward_out_*]

# Dependency type from the top's phase 0 registers, 30% of the window
set_input_delay {*}$outside -max [expr {$lag + 750}] [get_ports dependency*]
set_input_delay {*}$outside -min 0                   [get_ports dependency*]

# Keys and action results, the top's 30% and its feed
set_output_delay {*}$outside -max [expr {3000 + $top_feed}] [get_ports key_*]
set_output_delay {*}$outside -min 0                         [get_ports key_*]
set_input_delay  {*}$outside -max [expr {3000 + $top_feed}] [get_ports action_*]
set_input_delay  {*}$outside -min 0                         [get_ports action_*]

# Other control, 30% of the period
set control [get_ports {rst_n stage* test_mode scan_enable}]
set_input_delay {*}$outside -max 3000 $control
set_input_delay {*}$outside -min 0    $control

# Chains, the top's 30% and its feed
set_input_delay  {*}$outside -max [expr {3000 + $top_feed}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0                         [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {3000 + $top_feed}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0                         [get_ports scan_out*]

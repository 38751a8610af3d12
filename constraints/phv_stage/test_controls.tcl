# -----------------------------------------------------------------------------
# test_controls.tcl : bounds on test_mode and scan_enable left free
# -----------------------------------------------------------------------------

# scan_enable changes only with clk stopped, and the tester waits 10 ns
# before it restarts clk, so that time bounds it in place of one cycle
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_enable]
# With clk stopped around the change, scan_enable needs no hold check
set_false_path -hold -from [get_ports scan_enable]

# test_mode changes only with the clocks stopped, before a test starts, so
# it gets the same bound
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_mode]
# With the clocks stopped around the change, test_mode needs no hold check
set_false_path -hold -from [get_ports test_mode]

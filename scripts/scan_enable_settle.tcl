# ------------------------------------------------------------------------------
# scan_enable_settle.tcl : settling time of scan_enable on the final netlists
# ------------------------------------------------------------------------------

# Usage: make scan-enable-settle. scan_enable changes only with clk stopped,
# and the tester procedure waits 10 ns before clk runs again. One sta session
# reads the final netlist and parasitics of LEVEL (the top with the tile's
# netlist under each tile instance) at CORNER, drives scan_enable with the
# environment's input transition at time 0 and bounds every path from it by
# LIMIT_PS. It fails if any path misses the bound, if any scan flop's SE pin
# is not reached from the port, or if nothing is timed. The clock gates' SE
# pins take test_mode, not scan_enable, and are left out.
# Figures go to RESULTS/scan_enable_settle_LEVEL_CORNER.txt.

source [file join [file dirname [info script]] timing_netlists.tcl]

set limit_ps [setting LIMIT_PS 10000]
set results  [setting RESULTS build/checks/layout]
set start    [clock seconds]

if {[llength [get_ports -quiet scan_enable]] != 1} {
    puts "FAIL  $level has no port scan_enable"
    exit 1
}

# The bound alone: a virtual clock gives the port its arrival at time 0, and
# no design clock is defined, so no other path is timed
create_clock -name settle -period [expr {2 * $limit_ps}]
set_input_delay 0 -clock settle [get_ports scan_enable]
set_input_transition 50 [get_ports scan_enable]
set_max_delay $limit_ps -from [get_ports scan_enable]

# The SE pin of every scan flop in the flat netlist
set se_pins {}
foreach pin [get_pins -hierarchical -quiet */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend se_pins $pin
    }
}
set reached 0
set missed  {}
foreach pin $se_pins {
    # A pin that no path from scan_enable reaches has no slack
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && abs($pin_slack) < 1e9} {
        incr reached
    } else {
        lappend missed [get_full_name $pin]
    }
}

set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set violations [sta::endpoint_violation_count max]
file mkdir $results
set report $results/scan_enable_settle_${level}_$corner.txt
report_checks -path_delay max -from [get_ports scan_enable] -format full > $report.paths

set failures {}
if {[llength $se_pins] == 0} {
    lappend failures "no scan flop in the netlist"
}
if {[llength $missed] > 0} {
    lappend failures "[llength $missed] scan flops' SE pins not reached from scan_enable, first [lrange $missed 0 4]"
}
if {abs($slack) > 1e9} {
    lappend failures "no path from scan_enable is timed"
} elseif {$slack < 0} {
    lappend failures [format "settling %.1f ps exceeds the %s ps bound on %d endpoints" \
        [expr {$limit_ps - $slack}] $limit_ps $violations]
}

set handle [open $report w]
puts $handle "# scan_enable settling of $level at $corner, [join $netlists {, }]"
puts $handle [format "%-20s %s" limit_ps $limit_ps]
if {abs($slack) < 1e9} {
    puts $handle [format "%-20s %.1f" settle_ps [expr {$limit_ps - $slack}]]
    puts $handle [format "%-20s %.1f" slack_ps $slack]
}
puts $handle [format "%-20s %d" se_pins [llength $se_pins]]
puts $handle [format "%-20s %d" se_pins_reached $reached]
close $handle

set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
set text "$verdict  scan_enable settling of $level at $corner"
if {abs($slack) < 1e9} {
    append text [format ": %.1f ps against %s ps" [expr {$limit_ps - $slack}] $limit_ps]
}
append text ", $reached of [llength $se_pins] scan flops' SE pins reached, [expr {[clock seconds] - $start}] s"
puts $text
foreach failure $failures {
    puts "FAIL  $failure"
}
exit [expr {[llength $failures] > 0}]

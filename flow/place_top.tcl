# ------------------------------------------------------------------------------
# place_top.tcl : clock multiplexers, pair resets, port buffers, test_mode
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
lassign [site_size] site_width row_height

# ------------------------------------------------------------------------------
# Clock multiplexers
# ------------------------------------------------------------------------------

# Every functional and shift clock trunk starts at one of the five
# multiplexers, and both inputs of each come from the clock pin and the
# divider beside it, so the five stand in a row just above the pin. The
# detailed placement that follows legalizes them.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x   [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set mux_y     [expr {[$core yMin] + round(2 * $row_height * $units)}]
set offsets   [dict create top 0.0 0 -3.0 1 -1.5 2 1.5 3 3.0]
set placed    0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_clocks\.u_mux_top\.u_mux$} $name]} {
        set domain top
    } elseif {![regexp {^u_clocks\.g_pair\[(\d)\]\.u_mux_pair\.u_mux$} $name -> domain]} {
        continue
    }
    $inst setLocation [expr {$clock_x + round([dict get $offsets $domain] * $units)}] $mux_y
    $inst setPlacementStatus PLACED
    incr placed
}
if {$placed != 5} {
    utl::error FLW 140 "Placed $placed of the 5 clock multiplexers."
}
utl::info FLW 141 [format "Clock multiplexers placed at x = %.3f um." [expr {double($clock_x) / $units}]]

# ------------------------------------------------------------------------------
# Pair reset registers
# ------------------------------------------------------------------------------

# Each pair's reset register takes its clock from a branch that starts at the
# pair's multiplexer (flow/cts_balance.tcl), so it stands beside it. Placed by
# its data, R34's pair 3 register went 440 um east, toward line 7's BIST bit;
# the tree stage timed its branch before the wire was buffered, read it 75 ps
# late at SS and added no delay, and the register came out 24 ps ahead of the
# tiles' clock pins at FF in shift, where it is the reference of pair 3's port
# budgets: hold missed by 119.7 ps there, and 3,670 hold buffers went in.
set reset_y [expr {$mux_y + round(4 * $row_height * $units)}]
set placed  0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^pair_release_q(\d)\$} $name -> pair]} {
        continue
    }
    $inst setLocation [expr {$clock_x + round([dict get $offsets $pair] * $units)}] $reset_y
    $inst setPlacementStatus PLACED
    incr placed
}
if {$placed != 4} {
    utl::error FLW 144 "Placed $placed of the 4 pair reset registers."
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Sign-off wants a buffer between every port that switches and the logic
# (R21: 3,663 ports met logic directly, the key, action and scan ports
# wired straight to the tiles' pins among them). They go in here, ahead of
# the trees and the hold repair, so that routing and repair see them from
# the start. Clock ports and ports under case analysis are left out by
# buffer_ports; test_mode gets its tree below.
set ports_before [llength [$block getInsts]]
buffer_ports -inputs -outputs
utl::info FLW 143 "Port buffers: [expr {[llength [$block getInsts]] - $ports_before}] inserted."

# ------------------------------------------------------------------------------
# test_mode buffer tree
# ------------------------------------------------------------------------------

# test_mode reaches the eight tiles and the multiplexer selects across the
# die. The flow's constraints hold it at 0, so repair skips its net, and it
# reached the selects with a slew of 0.88 ns at sign-off. Repair runs again
# with the pin free, then the constraint is restored.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
set test_net [[$block findBTerm test_mode] getNet]
utl::info FLW 142 "test_mode drives [llength [$test_net getITerms]] pins after repair."

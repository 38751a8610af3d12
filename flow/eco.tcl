# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database, rerouted in place
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage route
read_constraints_built
set_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CTS_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Slack from the routed wires, as the final stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
write_spef $build/eco_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/eco_before.spef
}
write_summary $reports/eco_before.txt

# ------------------------------------------------------------------------------
# Repair, only new and resized cells move
# ------------------------------------------------------------------------------

# Each signal net's pins, with their cells' masters, places and orientations.
# A net whose entry changes has lost its wires' contact with some pin.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]

set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend fixed $inst
    }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
        -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)} message]} {
    utl::warn FLW 97 "Hold repair stopped: $message"
}

foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# The detailed router keeps the wires it finds, so every changed net loses
# its old wires and is routed again from its new guides
set touched 0
foreach {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
    }
}
utl::info FLW 98 "ECO: wires of $touched changed nets removed for rerouting"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route of what changed
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_placement -verbose
connect_supplies
check_supplies
save_stage eco

# ------------------------------------------------------------------------------
# hold_trim.tcl : hold on the routed database, by threshold swaps on the
# paths that miss it after the ECO's reroute
# ------------------------------------------------------------------------------

# The ECO's hold sessions repair on the extraction made before the ECO, and
# its detailed route then routes every wire again. That reroute moved three
# egress scan links (band 2 into band 1, QN straight to SI) by up to
# 13.6 ps: the sessions read u_egress.copy_data_q[411] to
# copy_data_q[1907] at +8.1 ps, the final database at -5.5 ps at FF and
# -5.2 ps at SS (R36). Only a measure after the reroute sees that, and only
# a change that keeps every wire keeps that measure true.
#
# So each endpoint under FINAL_HOLD_TRIM_PS of hold slack on the extracted
# routed database takes a slower threshold flavour on its path's cells: the
# launching register first, then the data path's cells in order (L to R,
# SL to L to R; flow/trim_procs.tcl). A swap stands only if it raises that
# endpoint's hold slack and leaves the worst setup slack where it was or at
# FINAL_HOLD_TRIM_SETUP_PS or more; otherwise it is undone. The flow's
# constraints time the functional clocks, with the slow and fast corners
# loaded; the swaps only slow cells, so hold under the other modes' clocks
# on the same paths rises too, and sign-off reads every mode and corner.

source flow/common.tcl
source flow/trim_procs.tcl

# Extracted as the final stage extracts; this session only measures, and the
# swaps go onto a fresh copy of the database at the end
load_extracted hold_trim.spef

set block     [ord::get_db_block]
set margin    $::env(FINAL_HOLD_TRIM_PS)
set setup_min $::env(FINAL_HOLD_TRIM_SETUP_PS)
set slower    {SL L L R}

set setup_before [worst max]
set hold_before  [worst min]
set setup_floor  [expr {min($setup_before, $setup_min)}]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_trim_before.txt

# The endpoints under the margin, worst first, each with its worst path's
# cells: the launching register and the cells up to the endpoint's own
proc short_endpoints {} {
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max $::margin -group_path_count 1000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set end   [get_property $path endpoint]
        set last  [expr {[$end is_top_level_port] ? "NULL" : [sta::sta_to_db_inst [$end instance]]}]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst ne $last && $inst ni $cells} {
                lappend cells $inst
            }
        }
        lappend found [list [get_full_name $end] $cells]
    }
    return $found
}

# By name, brackets taken as they stand
proc endpoint_slack {name} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pins] != 1} {
        utl::error FLW 219 "Endpoint $name not found."
    }
    return [get_property $pins slack_min]
}

set lines {}
lappend lines [format "hold margin %.1f ps; worst setup slack kept at %.1f ps or more" $margin $setup_floor]
lappend lines [format "%-44s %-40s %-24s %-24s %9s %9s" endpoint cell before after "hold ps" "setup ps"]
set chosen [dict create]
set short  [short_endpoints]
set count  [llength $short]
foreach entry $short {
    lassign $entry end cells
    foreach inst $cells {
        set name [$inst getName]
        while {[endpoint_slack $end] < $margin && [dict exists $slower [flavour_of [$inst getMaster]]]} {
            set before [$inst getMaster]
            set slack  [endpoint_slack $end]
            $inst swapMaster [in_flavour $before [dict get $slower [flavour_of $before]]]
            set setup [worst max]
            set after [endpoint_slack $end]
            if {$after <= $slack || $setup < $setup_floor} {
                $inst swapMaster $before
                sta::worst_slack_cmd max
                break
            }
            dict set chosen $name [[$inst getMaster] getName]
            lappend lines [format "%-44s %-40s %-24s %-24s %4.1f>%-4.1f %9.1f" $end $name \
                [$before getName] [[$inst getMaster] getName] $slack $after $setup]
        }
        if {[endpoint_slack $end] >= $margin} {
            break
        }
    }
}

set setup_after [worst max]
set hold_after  [worst min]
set left        [llength [short_endpoints]]
lappend lines [format "%d endpoints under the margin before, %d after; %d cells swapped" $count $left [dict size $chosen]]
lappend lines [format "worst setup slack %.1f ps before, %.1f ps after; worst hold slack %.1f ps before, %.1f ps after" \
    $setup_before $setup_after $hold_before $hold_after]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_trim_after.txt
set handle [open $reports/hold_trim.txt w]
puts $handle [join $lines \n]
close $handle
foreach text $lines {
    utl::info FLW 220 $text
}
if {$setup_after < $setup_floor || $hold_after < $hold_before} {
    utl::error FLW 221 "The hold trim left setup under $setup_floor ps or hold under its start."
}
if {$left > 0} {
    utl::warn FLW 222 "$left endpoints stay under the hold margin of $margin ps after the trim."
}

set swapped [save_swaps_on_copy $chosen $::env(FINAL_SOURCE) eco_hold_trim [dict size $chosen]]
utl::info FLW 223 "$swapped cells swapped for hold on a copy of $::env(FINAL_SOURCE).odb, saved as eco_hold_trim.odb."

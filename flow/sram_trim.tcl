# ------------------------------------------------------------------------------
# sram_trim.tcl : each SRAM's clock buffer in the threshold flavour that best
# centres its lead on the line's write registers, on the routed database
# ------------------------------------------------------------------------------

# The ECO's clock session (flow/eco_clocks.tcl) sizes the SRAM clock buffers
# on the extraction made before the ECO, where the nets that it changed have
# no wire. Its reroute of every wire then moves some leads by 15 to 20 ps:
# u_line5's lead read 75.2 ps at SS in the session and 95.2 ps routed (R34),
# since the delay buffer that the session put ahead of the line's trunk was
# routed at the end of a 415 ohm branch of its driver's net, behind the other
# units' heads, where the trunk's own pin had stood 95 ohm from the driver
# (scripts/sram_lead_trace.tcl on the session's and the final database,
# and the two extractions of that net). Only a measure after the reroute
# sees that.
#
# A flavour swap keeps every wire (flow/trim_procs.tcl). An RVT leaf
# in place of an LVT one made u_line5's lead 12.8 ps shorter at SS and
# 4.4 ps at FF (R34's final database), which also narrows the 45 to 50 ps by
# which the SS lead exceeds the FF one. Each SRAM's leaf buffer takes the
# flavour whose leads miss the window's middle least at both corners, as the
# clock session judges sizes, provided the hold slack of the SRAM's inputs
# stays at FINAL_SRAM_TRIM_HOLD_PS or more; the SRAM root buffers and every
# other cell are left as they are.

source flow/common.tcl
source flow/cts_balance.tcl
source flow/trim_procs.tcl

# Extracted as the final stage extracts. This session only measures: the
# chosen flavours are applied to a fresh copy of the database at the end
# (flow/trim_procs.tcl)
load_extracted sram_trim.spef
foreach corner {slow fast} {
    if {$corner ni $::env(CORNERS)} {
        utl::error FLW 207 "sram_trim.tcl needs the slow and fast corners, not '$::env(CORNERS)'."
    }
}

set block    [ord::get_db_block]
set db       [ord::get_db]
set middle   $::env(CTS_SRAM_LEAD_MIDDLE_PS)
set hold_min $::env(FINAL_SRAM_TRIM_HOLD_PS)
set flavours $::env(FINAL_SRAM_TRIM_FLAVOURS)

# The line's write registers, as the clock session takes them
set writers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_line\d+)\.bus_} [$inst getName] -> line] && [[$inst getMaster] isSequential]} {
        dict lappend writers $line [$inst findITerm CLK]
    }
}

# The SRAM leaf buffers: each drives one SRAM's clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^clksram_(u_line\d+)_\d+$} [$inst getName] -> line]} {
        continue
    }
    set clocks {}
    set srams  {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "wclk"} {
            lappend clocks $iterm
            lappend srams [$iterm getInst]
        }
    }
    if {[llength $clocks] == 0} {
        continue
    }
    if {[llength $clocks] != 1 || ![dict exists $writers $line]} {
        utl::error FLW 208 "[$inst getName] drives [llength $clocks] SRAM write clocks, or its line has no write registers."
    }
    lappend leaves [list $inst $line [lindex $clocks 0] [lindex $srams 0]]
}
if {[llength $leaves] != 32} {
    utl::error FLW 209 "Found [llength $leaves] SRAM leaf clock buffers, not 32."
}

# Lead at both corners and the worst hold slack of the SRAM's data, address
# and control inputs, at the corners loaded
proc measure {entry} {
    lassign $entry inst line clock sram
    set leads {}
    foreach corner {slow fast} {
        lappend leads [expr {[mean_arrival [dict get $::writers $line] $corner] - [clock_arrival $clock $corner]}]
    }
    set hold ""
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {wclk rclk} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin   [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($hold eq "" || $slack < $hold)} {
            set hold $slack
        }
    }
    if {$hold eq ""} {
        utl::error FLW 212 "No timed input of [$sram getName]."
    }
    return [list {*}$leads $hold]
}
proc miss {slow fast} {
    return [expr {max($slow - $::middle, $::middle - $fast)}]
}

set original [dict create]
foreach entry $leaves {
    set inst [lindex $entry 0]
    dict set original [$inst getName] [$inst getMaster]
}
set setup_before [worst max]
set hold_before  [worst min]

# Every leaf in each flavour in turn; a leaf's flavour moves its own SRAM's
# clock only, apart from its input pin's load on the line's SRAM root
set table [dict create]
foreach flavour $flavours {
    foreach entry $leaves {
        set inst [lindex $entry 0]
        $inst swapMaster [in_flavour [dict get $original [$inst getName]] $flavour]
    }
    sta::worst_slack_cmd max
    foreach entry $leaves {
        dict set table [[lindex $entry 0] getName] $flavour [measure $entry]
    }
}

set lines {}
lappend lines [format "SRAM lead window middle %.1f ps; hold slack kept at SRAM inputs %.1f ps" $middle $hold_min]
lappend lines [format "%-24s %-22s %-22s %4s %16s %16s %9s" buffer SRAM "master" now "lead SS/FF before" "lead SS/FF after" "hold ps"]
set changed 0
foreach entry $leaves {
    lassign $entry inst line clock sram
    set name   [$inst getName]
    set before [dict get $original $name]
    set keep   [flavour_of $before]
    set choice $keep
    lassign [dict get $table $name $keep] slow fast hold
    set best [miss $slow $fast]
    foreach flavour $flavours {
        lassign [dict get $table $name $flavour] slow fast hold
        if {$hold >= $hold_min && [miss $slow $fast] < $best - 1.0} {
            set choice $flavour
            set best   [miss $slow $fast]
        }
    }
    $inst swapMaster [in_flavour $before $choice]
    if {$choice ne $keep} {
        incr changed
    }
    lassign [dict get $table $name $keep] slow_before fast_before
    lassign [dict get $table $name $choice] slow fast hold
    lappend lines [format "%-24s %-22s %-22s %4s %7.1f/%-8.1f %7.1f/%-8.1f %9.1f" $name [$sram getName] \
        [$before getName] $choice $slow_before $fast_before $slow $fast $hold]
}
sta::worst_slack_cmd max

# The leads as they now stand, every SRAM measured again
set low  ""
set high ""
foreach entry $leaves {
    lassign [measure $entry] slow fast hold
    foreach value [list $slow $fast] {
        if {$low eq "" || $value < $low} { set low $value }
        if {$high eq "" || $value > $high} { set high $value }
    }
}
set setup_after [worst max]
set hold_after  [worst min]
lappend lines [format "%d of 32 leaf buffers changed flavour; leads now %.1f to %.1f ps over both corners" $changed $low $high]
lappend lines [format "worst setup slack %.1f ps before, %.1f ps after; worst hold slack %.1f ps before, %.1f ps after" \
    $setup_before $setup_after $hold_before $hold_after]
set handle [open $reports/sram_trim.txt w]
puts $handle [join $lines \n]
close $handle
foreach text $lines {
    utl::info FLW 213 $text
}
if {$setup_after < min(0.0, $setup_before) || $hold_after < min(0.0, $hold_before)} {
    utl::error FLW 214 "The flavour swaps left setup or hold slack below zero."
}

# The same masters on a fresh copy of the routed database, which keeps its
# wires as the ECO wrote them
set chosen [dict create]
foreach entry $leaves {
    set inst [lindex $entry 0]
    dict set chosen [$inst getName] [[$inst getMaster] getName]
}
set swapped [save_swaps_on_copy $chosen $::env(FINAL_SOURCE) eco_trim $changed]
utl::info FLW 217 "$swapped SRAM clock leaves swapped on a copy of $::env(FINAL_SOURCE).odb, saved as eco_trim.odb."

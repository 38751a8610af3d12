# ------------------------------------------------------------------------------
# cts_top_post.tcl : each line's SRAMs on an early branch of the tree
# ------------------------------------------------------------------------------

# Each delay line gets a clock buffer beside its SRAMs' clock pins, fed from
# the net of the register tree whose arrival is nearest to the registers'
# mean less the SRAM lead and the new buffer's own delay. The search runs on
# the slow corner with estimated parasitics.

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set lead   $::env(CTS_SRAM_LEAD)
set master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Latest rising clock arrival at a pin, in ps. Data arrivals from the
# divider, which test_mode left free also reaches the nets, are skipped.
proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\(clock prop} [$path tag]]} {
            continue
        }
        set time [$path arrival]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    if {$latest eq ""} {
        return ""
    }
    return [expr {$latest * 1e12}]
}

foreach {net_name iterms} $::sram_clock_pins {
    set net [$block findNet $net_name]

    # Tree nets below this clock net: the outputs of its clock buffers
    set candidates {}
    set sinks      {}
    set queue      [list $net]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue   [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [string match clkbuf* [$inst getName]]} {
                set output [$inst findITerm Y]
                lappend candidates [list $inst [$output getNet]]
                lappend queue [$output getNet]
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
    }
    if {[llength $candidates] == 0 || [llength $sinks] == 0} {
        utl::error FLW 92 "No tree found below $net_name."
    }

    set total 0.0
    set timed 0
    foreach iterm $sinks {
        set arrival [rise_arrival [get_pins [$iterm getName]]]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr timed
        }
    }
    if {$timed < 0.9 * [llength $sinks]} {
        utl::error FLW 94 "Only $timed of [llength $sinks] registers below $net_name have a clock arrival."
    }
    set mean [expr {$total / $timed}]

    # Group the pins by delay line
    set lines [dict create]
    foreach iterm $iterms {
        regexp {^(u_line\d+)\.} [[$iterm getInst] getName] -> line
        dict lappend lines $line $iterm
    }

    set report {}
    dict for {line pins} $lines {
        set xs {}
        set ys {}
        foreach iterm $pins {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set cx [expr {round([tcl::mathfunc::min {*}$xs]) - 2 * $units}]
        set cy [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]

        # The tap: arrival within the window, then the nearest
        set target [expr {$mean - $lead - $::env(CTS_SRAM_BUFFER_DELAY)}]
        set best ""
        set best_cost ""
        foreach candidate $candidates {
            lassign $candidate inst tap
            set arrival [rise_arrival [get_pins [$inst getName]/Y]]
            if {$arrival eq ""} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {(abs($x - $cx) + abs($y - $cy)) / double($units)}]
            set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $tap $arrival $distance]
            }
        }
        lassign $best tap arrival distance

        set buffer [odb::dbInst_create $block $master ${line}_sram_clkbuf]
        set branch [odb::dbNet_create $block ${line}_sram_clk]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $tap
        [$buffer findITerm Y] connect $branch
        foreach iterm $pins {
            $iterm connect $branch
        }
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        lappend report [format "%-8s tap %-28s %7.1f ps %7.1f um" $line [$tap getName] $arrival $distance]
    }
    utl::info FLW 93 [format "%s: registers' mean arrival %.1f ps, SRAM tap target %.1f ps" $net_name $mean $target]
    foreach line $report {
        puts $line
    }
}

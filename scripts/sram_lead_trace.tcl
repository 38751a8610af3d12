# ------------------------------------------------------------------------------
# sram_lead_trace.tcl : the SRAM clocks' lead on their writers, two ways, on
# one database of the top
# ------------------------------------------------------------------------------

# Usage: TRACE_STAGE=eco_repair TRACE_SPEF=build/phv_top/eco_before.spef
# CORNERS=slow make LEVEL=phv_top run SCRIPT=scripts/sram_lead_trace.tcl
# (one corner a session; TRACE_REPORT names the output file;
# TRACE_SPEF=placement times placement estimates instead, and
# TRACE_SPEF=extract extracts the database as the ECO's first session does,
# with the platform's cut resistances). TRACE_PATHS names SRAMs (as
# u_line1.u_sram1) whose clock path to wclk is written stage by stage.
#
# The ECO's clock session (flow/eco_clocks.tcl) sizes each SRAM's clock
# buffer for the lead on the mean clock arrival of its line's write-bus
# registers (every u_lineN.bus_* register). The own clock-trees check
# (scripts/clock_trees.tcl) takes the mean over the registers that start the
# SRAM's own input paths: its quarter of the bus data, the bus control and
# address, and the line's pointers and fault-injection registers. This
# script gives both on one database and one set of parasitics, with the
# check's registers split into write-bus and other, so that a difference
# between the session's and the check's leads can be laid on the
# definitions or on the database. Nets without extracted values count
# without wire, as in the ECO's sessions.

source flow/common.tcl
source flow/eco_procs.tcl
source flow/cts_balance.tcl

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 200 "sram_lead_trace.tcl times one corner a session, not '$::env(CORNERS)'."
}
set report $::env(TRACE_REPORT)

load_stage $::env(TRACE_STAGE)
read_constraints_built
set_parasitics
if {$::env(TRACE_SPEF) eq "placement"} {
    estimate_parasitics -placement
} elseif {$::env(TRACE_SPEF) eq "extract"} {
    foreach {layer ohms} $::env(ECO_CUT_OHMS) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
    write_spef $report.spef
    read_spef -corner $corner $report.spef
} else {
    read_spef -corner $corner $::env(TRACE_SPEF)
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
proc mean {values} {
    if {[llength $values] == 0} {
        return nan
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Every line's write-bus registers, as the ECO's clock session takes them,
# and every register's clock pin by the timer's name
set bus_writers [dict create]
set registers   [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
        dict set registers [string map {\\ ""} [$inst getName]] [$inst findITerm CLK]
    }
    if {[regexp {^(u_line\d+)\.bus_} [$inst getName] -> line] && [[$inst getMaster] isSequential]} {
        dict lappend bus_writers $line [clock_arrival [$inst findITerm CLK] $corner]
    }
}

set out [open $report w]
puts $out [format "# %s corner, database %s, parasitics %s" $corner $::env(TRACE_STAGE) $::env(TRACE_SPEF)]
puts $out [format "%-28s %8s %9s %9s %9s %9s %6s %9s %6s %9s" sram clock \
    session check "lead(s)" "lead(c)" n_bus "bus mean" n_other "oth mean"]
set measured 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    set name [$inst getName]
    regexp {^(u_line\d+)} $name -> line
    set clock [clock_arrival [$inst findITerm wclk] $corner]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {wclk rclk}} {
            set pin [sta_pin $iterm]
            if {$pin ne "NULL" && $pin ne ""} {
                lappend inputs $pin
            }
        }
    }
    set bus {}
    set other {}
    set seen [dict create]
    foreach start [sta::find_fanin_pins $inputs 1 1 0 0 0 0] {
        # The timer's names lack the database's escapes before brackets
        set start_name [get_full_name [$start instance]]
        if {![dict exists $registers $start_name] || [dict exists $seen $start_name]} {
            continue
        }
        dict set seen $start_name 1
        set arrival [clock_arrival [dict get $registers $start_name] $corner]
        if {[regexp {^u_line\d+\.bus_} $start_name]} {
            lappend bus $arrival
        } else {
            lappend other $arrival
        }
    }
    if {[llength $bus] + [llength $other] == 0 || ![dict exists $bus_writers $line]} {
        utl::error FLW 201 "$name: no writing registers found."
    }
    set session [mean [dict get $bus_writers $line]]
    set check   [mean [concat $bus $other]]
    puts $out [format "%-28s %8.1f %9.1f %9.1f %9.1f %9.1f %6d %9.1f %6d %9.1f" $name $clock \
        $session $check [expr {$session - $clock}] [expr {$check - $clock}] \
        [llength $bus] [mean $bus] [llength $other] [mean $other]]
    incr measured
}

close $out
if {$measured != 32} {
    utl::error FLW 202 "Measured $measured SRAMs, not 32."
}

# Hold paths into the named SRAMs, clocks expanded, wire and cell apart
if {[info exists ::env(TRACE_PATHS)]} {
    foreach sram $::env(TRACE_PATHS) {
        set pin [get_pins -quiet $sram.u_macro/wen_in]
        if {[llength $pin] != 1} {
            utl::error FLW 204 "TRACE_PATHS names $sram, which has no SRAM write enable pin."
        }
        report_checks -path_delay min -to $pin -format full_clock_expanded \
            -fields {input_pin slew cap fanout} -digits 1 >> $report
    }
}
utl::info FLW 203 "SRAM leads of $measured SRAMs at $corner written to $report."

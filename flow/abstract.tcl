# ------------------------------------------------------------------------------
# abstract.tcl : tile LEF and timing view for the top
# ------------------------------------------------------------------------------

source flow/common.tcl

# One corner a session, or the views mix the corners' clock-to-output delays
set corner       $::env(ABSTRACT_CORNER)
set first_corner [lindex $::env(ABSTRACT_CORNERS) 0]
set ::env(CORNERS) $corner

load_stage $::env(ABSTRACT_SOURCE)

# From the routed tile: propagated clocks, budgets against the built tree and
# the extracted parasitics that the final stage wrote
set routed [expr {$::env(ABSTRACT_SOURCE) eq "final"}]
if {$routed} {
    set ::clock_tree_built 1
}
read_constraints $::env(ABSTRACT_SDC)

# The views are written at the clock pin's transition in the top, not at an
# ideal edge. At an ideal edge the tile's first clock buffer is up to 10 ps
# faster than behind the top's pair trunk, so the views gave the top port
# registers' clocks that much early and hid hold misses on the top's ports
# into the tiles (flat timing of R24's top: -6.5 ps at FF in shift, where the
# top's sign-off on the views passed). R24's routed top, on sign-off's
# parasitics, reads 18.1 to 20.1 ps at the tiles' clock pins at FF and 24.0
# to 28.2 ps at SS; ABSTRACT_CLOCK_TRANSITION keeps a small margin above
# both, for the late clock: hold values at the data pins and the clock-to-
# output arcs of setup.
#
# The early clock and the data pins take the transitions that the routed top
# gives them (ABSTRACT_TRANSITIONS, from scripts/view_transitions.tcl): setup values
# at the data pins are written with the late data edge and the early clock
# edge, and hold values and the fastest clock-to-output arcs with the early
# data edge (ideal) and the early clock edge. With an ideal data edge and
# the late clock alone, the views read setup into tile 0's reset 6.7 ps
# better than flat timing (R28: +0.9 ps at SS on the view, -5.8 ps flat),
# 3.5 ps of it from the 14 ps edge at rst_n and about 1.5 ps from the clock
# pin's 27 ps against 30.
set clock_transition [dict get $::env(ABSTRACT_CLOCK_TRANSITION) $corner]
set transitions_file [lsearch -inline $::env(ABSTRACT_TRANSITIONS) *_$corner.tcl]
if {$transitions_file eq ""} {
    utl::error FLW 184 "ABSTRACT_TRANSITIONS names no file for the $corner corner."
}
source $transitions_file
set clock_port [get_ports clk]
set_input_transition -max $clock_transition $clock_port
set_input_transition -min [expr {min($view_clock_min_transition, $clock_transition)}] $clock_port
set data_pins 0
foreach {pin transition} $view_data_transitions {
    set port [get_ports -quiet $pin]
    if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
        utl::error FLW 182 "$transitions_file names $pin, which is not an input of the tile."
    }
    set_input_transition -max $transition $port
    incr data_pins
}
set inputs [llength [get_ports -filter "direction==input"]]
if {$data_pins != $inputs - 1} {
    utl::error FLW 183 "$transitions_file gives $data_pins data pins of the tile's [expr {$inputs - 1}]."
}
utl::info FLW 174 "Clock pin transition of the $corner view: $clock_transition ps late, [expr {min($view_clock_min_transition, $clock_transition)}] ps early; $data_pins data pins with their late transitions."
set_parasitics
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $build/final.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

# ------------------------------------------------------------------------------
# On-chip variation inside the tile, folded into the views' checks
# ------------------------------------------------------------------------------

# The view writer leaves out set_timing_derate (a view written with derates of
# 0.90 and 1.10 holds the same values as one without), so a setup or hold
# value at a data pin lacked the 5% on the tile's own clock tree and data path
# that the top's derates give every other register: about 10 ps of hold at FF
# behind a tile clock pin of some 150 ps, which the own flat timing found
# (R24's top: -6.5 ps at FF in shift on port paths into the tiles, where the
# top's sign-off on the views passed). The top derates the tile's clock-to-
# output arcs itself, as the delays of a cell.
#
# A check value is the capture edge less the data pin's worst slack, less its
# arrival, so with the pin's arrival fixed the derates move it by what they
# take from that slack. Each
# value of the view is moved by the difference between the pin's worst slack
# with the derates and without, paths to output ports left out.
proc input_slacks {} {
    set slacks {}
    foreach port [get_ports -filter "direction==input"] {
        foreach key {max_rise max_fall min_rise min_fall} {
            dict set slacks [get_full_name $port] $key [get_property $port slack_$key]
        }
    }
    return $slacks
}

proc fold_derates {lib} {
    # The budgets' input delays hang on the clock pins of the tile's own port
    # registers, whose arrival the derates move too: each data pin gets a
    # fixed arrival instead, so that only the paths behind the pin move.
    set clocks [all_clocks]
    if {[llength $clocks] != 1} {
        utl::error FLW 181 "The fold of the derates expects one clock in the views' constraints, not [llength $clocks]."
    }
    set clock_source [get_full_name [get_property $clocks sources]]
    set inputs [get_ports -filter "direction==input"]
    unset_input_delay $inputs
    foreach port $inputs {
        if {[get_full_name $port] ne $clock_source} {
            set_input_delay 0 -clock $clocks $port
        }
    }
    set_false_path -to [all_outputs]
    set derated [input_slacks]
    unset_timing_derate
    set nominal [input_slacks]

    set in [open $lib r]
    set lines [split [read $in] "\n"]
    close $in
    set pin ""
    set type ""
    set moved 0
    set shifts {}
    set out {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set type ""
        } elseif {[regexp {timing_type : (\w+);} $line -> name]} {
            set type $name
        } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
            set check ""
            if {[regexp {^(setup|recovery)_} $type]} {
                set check max
            } elseif {[regexp {^(hold|removal)_} $type]} {
                set check min
            }
            if {$check eq ""} {
                utl::error FLW 175 "$lib: a $type check at $pin, which the fold of the derates does not know."
            }
            set edge_key ${check}_$edge
        } elseif {[regexp {^(\s*)values\("([-0-9.eE+]+)"\);\s*$} $line -> indent value] && [info exists edge_key]} {
            if {![dict exists $derated $pin]} {
                utl::error FLW 176 "$lib: no slack found for the checked pin $pin."
            }
            set with    [dict get $derated $pin $edge_key]
            set without [dict get $nominal $pin $edge_key]
            if {![string is double -strict $with] || ![string is double -strict $without] \
                    || abs($with) > 1e6 || abs($without) > 1e6} {
                utl::error FLW 177 "$lib: $pin has no finite $edge_key slack ($without, $with)."
            }
            set shift [expr {$without - $with}]
            if {$shift < -0.5 || $shift > 60.0} {
                utl::error FLW 178 "$lib: the derates move $pin $edge_key by $shift ps."
            }
            lappend shifts $shift
            set line [format {%svalues("%.5f");} $indent [expr {$value + $shift}]]
            incr moved
            unset edge_key
        }
        lappend out $line
    }
    set checks [regexp -all {_constraint\(scalar\)} [join $lines "\n"]]
    if {$moved == 0 || $moved != $checks} {
        utl::error FLW 179 "$lib: $moved of $checks check values moved for the derates."
    }
    set out_file [open $lib w]
    puts -nonewline $out_file [join $out "\n"]
    close $out_file
    set shifts [lsort -real $shifts]
    utl::info FLW 180 [format "%s: %d check values moved for the tile's derates, by %.2f to %.2f ps (median %.2f)." \
        [file tail $lib] $moved [lindex $shifts 0] [lindex $shifts end] [lindex $shifts [expr {[llength $shifts] / 2}]]]
}

fold_derates $build/${design}_$corner.lib

# ------------------------------------------------------------------------------
# LEF with the notch free
# ------------------------------------------------------------------------------

proc subtract {box cut} {
    lassign $box x1 y1 x2 y2
    lassign $cut a1 b1 a2 b2
    if {$x2 <= $a1 || $x1 >= $a2 || $y2 <= $b1 || $y1 >= $b2} {
        return [list $box]
    }
    set pieces {}
    if {$y1 < $b1} { lappend pieces [list $x1 $y1 $x2 $b1] }
    if {$y2 > $b2} { lappend pieces [list $x1 $b2 $x2 $y2] }
    set low  [expr {max($y1, $b1)}]
    set high [expr {min($y2, $b2)}]
    if {$x1 < $a1} { lappend pieces [list $x1 $low $a1 $high] }
    if {$x2 > $a2} { lappend pieces [list $a2 $low $x2 $high] }
    return $pieces
}

# The abstract writer fills the part of the bounding box outside the die
# outline with obstructions on every layer, which also makes every layer count
# as occupied. The notch is cut out again, so the top can place the SRAMs there
# and route to their pins, and the layers above the tile's routing are left
# free for the top's straps and mesh.
proc write_tile_lef {raw lef} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]

    set points [[$block getDieAreaPolygon] getPoints]
    set xs {}
    set ys {}
    for {set index 0} {$index < [$points size]} {incr index} {
        lappend xs [expr {double([[$points get $index] getX]) / $units}]
        lappend ys [expr {double([[$points get $index] getY]) / $units}]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    if {[llength $xs] != 3 || [llength $ys] != 3} {
        utl::error FLW 30 "The die outline is not an L with one notch."
    }

    # The writer bloats shapes past the outline, so the cut reaches out too
    set reach 1.0
    set notch [list [lindex $xs 1] [expr {[$die yMin] / double($units) - $reach}] \
        [expr {[$die xMax] / double($units) + $reach}] [lindex $ys 1]]

    write_abstract_lef -bloat_occupied_layers $raw
    set input [open $raw]
    set lines [split [read $input] \n]
    close $input

    set tech      [[ord::get_db] getTech]
    set top_level [[$tech findLayer [lindex [split $::env(ROUTING_LAYERS) -] 1]] getRoutingLevel]

    set output {}
    set in_obstructions 0
    set free_layer 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set in_obstructions 1
        }
        if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            set layer [$tech findLayer $name]
            set free_layer [expr {$layer eq "NULL" || ([$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level)}]
        }
        if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
            if {!$free_layer} {
                foreach piece [subtract [list $x1 $y1 $x2 $y2] $notch] {
                    lappend output "${indent}RECT [join $piece { }] ;"
                }
            }
            continue
        }
        lappend output $line
    }

    # Layers left without a shape are dropped
    set clipped {}
    for {set index 0} {$index < [llength $output]} {incr index} {
        set line [lindex $output $index]
        set next [string trim [lindex $output [expr {$index + 1}]]]
        if {[regexp {^\s*LAYER\s+\S+\s*;} $line] && ([string match LAYER* $next] || $next eq "END")} {
            continue
        }
        lappend clipped $line
    }

    # The L itself, as an OVERLAP obstruction. The kit's technology LEF has no
    # OVERLAP layer, and a reader that stops at the undefined layer drops the
    # rest of the obstructions, so it goes last.
    set die_box [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
        [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
    set inner_notch [list [lindex $xs 1] [lindex $die_box 1] [lindex $die_box 2] [lindex $ys 1]]
    set end_line [lsearch -exact $clipped "END [$block getName]"]
    if {$end_line < 1 || [string trim [lindex $clipped [expr {$end_line - 1}]]] ne "END"} {
        utl::error FLW 31 "No obstruction section found at the end of the tile's LEF."
    }
    set overlap [list "    LAYER OVERLAP ;"]
    foreach piece [subtract $die_box $inner_notch] {
        lappend overlap "     RECT [join [lmap value $piece {format %.3f $value}] { }] ;"
    }
    set clipped [linsert $clipped [expr {$end_line - 1}] {*}$overlap]

    set handle [open $lef w]
    puts -nonewline $handle [join $clipped \n]
    close $handle
}

if {$corner eq $first_corner} {
    write_tile_lef $build/${design}_raw.lef $build/$design.lef
    file copy -force $build/notch.tcl $build/${design}_notch.tcl
}

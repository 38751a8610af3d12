# ------------------------------------------------------------------------------
# cts_balance.tcl : the top's clock trunks and domain balance
# ------------------------------------------------------------------------------

# The clock nets are routed on CTS_CLOCK_LAYERS alone, so their estimate
# takes those layers, one horizontal and one vertical value
proc set_clock_wire_rc {} {
    set layers {}
    lassign [split $::env(CTS_CLOCK_LAYERS) -] low high
    set tech [[ord::get_db] getTech]
    set low  [[$tech findLayer $low] getRoutingLevel]
    set high [[$tech findLayer $high] getRoutingLevel]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
            lappend layers [$layer getName]
        }
    }
    set_wire_rc -clock -layers $layers
    utl::info FLW 124 "Clock wires estimated on [join $layers {, }]."
}

# ------------------------------------------------------------------------------
# Domain clock nets
# ------------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# The multiplexer outputs: dict domain -> net
proc domain_nets {} {
    set block [ord::get_db_block]
    set nets  [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^u_clocks\.u_mux_top\.u_mux$} $name]} {
            dict set nets top [output_net $inst]
        } elseif {[regexp {^u_clocks\.g_pair\[(\d)\]\.u_mux_pair\.u_mux$} $name -> pair]} {
            dict set nets pair$pair [output_net $inst]
        }
    }
    if {[dict size $nets] != 5} {
        utl::error FLW 110 "Found [dict size $nets] of the 5 clock multiplexers."
    }
    return $nets
}

# ------------------------------------------------------------------------------
# SRAM clock pins, out of the tree builder's reach
# ------------------------------------------------------------------------------

proc detach_sram_clocks {net} {
    set detached {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::env(SRAM_CELL)} {
            lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
    if {[llength $detached] == 0} {
        utl::error FLW 111 "No SRAM clock pin on [$net getName]."
    }
    return $detached
}

# ------------------------------------------------------------------------------
# Tree walks
# ------------------------------------------------------------------------------

proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]
}

proc tree_input_pin {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Sinks below a net: dict registers {iterms} blocks {iterms} leaves {insts}
# (buffers that drive a register directly)
proc tree_sinks {net} {
    set registers {}
    set blocks    {}
    set leaves    [dict create]
    set queue     [list [list $net ""]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] current driver
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                if {[tree_input_pin $inst] eq $iterm} {
                    set next [output_net $inst]
                    if {$next ne "NULL"} {
                        lappend queue [list $next $inst]
                    }
                }
            } elseif {[[$inst getMaster] isBlock]} {
                lappend blocks $iterm
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
                if {$driver ne ""} {
                    dict set leaves [$driver getName] $driver
                }
            }
        }
    }
    return [dict create registers $registers blocks $blocks leaves [dict values $leaves]]
}

# The instance that drives a net
proc tree_root_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 118 "Net [$net getName] has no driver."
}

# The tree cell that drives a net, or "" at the multiplexer
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Clock arrivals, latest rising edge at one corner, the slow one unless named
# ------------------------------------------------------------------------------

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_arrival {iterm {corner slow}} {
    set pin [sta_pin $iterm]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 112 "No timing pin for [[$iterm getInst] getName]."
    }
    set latest ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\(clock (prop|ideal)\)} [$path tag]] || ![regexp { \^ } [$path tag]] ||
                [lindex [$path tag] 1] ne $corner} {
                continue
            }
            set time [expr {[$path arrival] * 1e12}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
        $paths finish
    }
    if {$latest eq ""} {
        utl::error FLW 113 "No clock arrives at [[$iterm getInst] getName]."
    }
    return $latest
}

proc mean_arrival {iterms {corner slow}} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [clock_arrival $iterm $corner]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Placement estimate in the clock tree stage, global route after it
set ::balance_parasitics -placement

proc timing_refresh {} {
    estimate_parasitics $::balance_parasitics
    sta::worst_slack_cmd max
}

# ------------------------------------------------------------------------------
# Tile insertion delay from its timing view of a corner
# ------------------------------------------------------------------------------

proc tile_insertion_ps {{corner slow}} {
    set lib [lsearch -inline $::env(FLOORPLAN_TILE_LIBS) *_$corner.lib]
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([0-9.]+)"} $text -> value]} {
        utl::error FLW 114 "No max_clock_tree_path in $lib."
    }
    return $value
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

set ::balance_count 0

proc new_clock_buffer {prefix master input location} {
    set block [ord::get_db_block]
    incr ::balance_count
    set name   "${prefix}_$::balance_count"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_clk"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[lmap value $location {expr {round($value)}}]
    # No TIMING source type: the tree builder skips a net whose driver has it
    # (CTS-0105), and the taps' nets are to get trees
    $buffer setPlacementStatus PLACED
    join_fence $buffer
    return $buffer
}

# A buffer placed inside a unit's fence joins it, so that legalization
# leaves it where it was put and does not push it out of the region
proc join_fence {inst} {
    lassign [$inst getLocation] x y
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                foreach group [$region getGroups] {
                    $group addInst $inst
                    return
                }
            }
        }
    }
}

# A buffer between a net's driver and its loads, at the driver
proc buffer_at_root {net master} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        utl::error FLW 115 "Net [$net getName] has no driver."
    }
    set input [odb::dbNet_create [ord::get_db_block] "clkdelay_in_[incr ::balance_count]"]
    $input setSigType CLOCK
    $driver disconnect
    $driver connect $input
    set buffer [new_clock_buffer clkdelay $master $input [[$driver getInst] getLocation]]
    set output [output_net $buffer]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} {
            $iterm disconnect
        }
    }
    odb::dbNet_destroy $output
    [$buffer findITerm Y] connect $net
    return $buffer
}

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

# Point at a distance along a path of horizontal and vertical legs
proc path_point {points distance} {
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x1 y1
        lassign [lindex $points $i] x2 y2
        set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $leg || $i == [llength $points] - 1} {
            set part [expr {$leg > 0 ? min(1.0, double($distance) / $leg) : 0.0}]
            return [list [expr {$x1 + ($x2 - $x1) * $part}] [expr {$y1 + ($y2 - $y1) * $part}]]
        }
        set distance [expr {$distance - $leg}]
    }
}

proc path_length {points} {
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x1 y1
        lassign [lindex $points $i] x2 y2
        set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    return $length
}

# Repeaters along a path of points (database units): one at its start and
# one at each later point, and between points at equal steps at most
# CTS_TRUNK_SPACING apart. A repeater at every point keeps the wire that
# turns back at a node as long as the path, where a net straight between
# repeaters on either side of the turn would cut it short. The first
# repeater takes its input from source. Returns the net into the last
# repeater, where delay buffers go, the net out of it, still unloaded, and
# the path length in um.
proc build_trunk {source points master prefix} {
    set units   [[ord::get_db_block] getDbUnitsPerMicron]
    set spacing [expr {$::env(CTS_TRUNK_SPACING) * $units}]
    set net     [output_net [new_clock_buffer $prefix $master $source [lindex $points 0]]]
    set into    $source
    for {set i 1} {$i < [llength $points]} {incr i} {
        set leg  [lrange $points [expr {$i - 1}] $i]
        set hops [expr {max(1, int(ceil([path_length $leg] / $spacing)))}]
        for {set hop 1} {$hop <= $hops} {incr hop} {
            set into $net
            set net  [output_net [new_clock_buffer $prefix $master $net [path_point $leg [expr {[path_length $leg] * $hop / $hops}]]]]
        }
    }
    return [list $into $net [expr {[path_length $points] / $units}]]
}

# Each pair trunk runs from its multiplexer to the node of its half of the
# row, midway between that half's two pairs, and on to its own pair's middle,
# where a repeater for each tile takes it on to the tile's clock pin. With
# the clock pin under the middle of the tile clock pins, every path is
# three tile pitches long, and the near pairs' trunks turn back at the node.
# The top's registers get four trunks of the same paths, one to each pair's
# middle, so that a tile pin and the top registers near it are fed alike up
# to there. Each of the eight trunks runs on a row of its own low in the
# strip, and they end below the fenced halves of the unit zones.
proc trunk_geometry {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set pins  [dict create]
    set row_y ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(FLOORPLAN_TILE) || ![regexp {(\d+)$} [$inst getName] -> stage]} {
            continue
        }
        lassign [[$inst findITerm clk] getAvgXY] ok x y
        if {!$ok} {
            utl::error FLW 119 "Tile clock pin of [$inst getName] has no shape."
        }
        dict set pins $stage [list $x $y]
        set row_y [[$inst getBBox] yMin]
    }
    if {[dict size $pins] != 8} {
        utl::error FLW 125 "Found [dict size $pins] tile clock pins, not 8."
    }
    set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set root_x    [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]

    set middles [dict create]
    foreach pair {0 1 2 3} {
        lassign [dict get $pins [expr {2 * $pair}]] x0
        lassign [dict get $pins [expr {2 * $pair + 1}]] x1
        dict set middles $pair [expr {($x0 + $x1) / 2}]
    }
    set nodes [dict create]
    foreach pair {0 1 2 3} {
        set side [expr {[dict get $middles $pair] < $root_x}]
        set sum 0.0
        set count 0
        dict for {other middle} $middles {
            if {($middle < $root_x) == $side} {
                set sum [expr {$sum + $middle}]
                incr count
            }
        }
        dict set nodes $pair [expr {round($sum / $count)}]
    }
    set row_height [expr {round([lindex [site_size] 1] * $units)}]
    set core       [$block getCoreArea]
    set strip_top  [expr {$row_y - round($::env(FLOORPLAN_MACRO_HALO) * $units)}]
    set middle_row [expr {([$core yMin] + $strip_top) / 2}]
    set end_y      [expr {[$core yMin] + (($middle_row - [$core yMin]) / $row_height - 1) * $row_height}]
    return [dict create pins $pins middles $middles nodes $nodes end_y $end_y \
        first_y [expr {[$core yMin] + 4 * $row_height}] row_height $row_height \
        sram_y [expr {$strip_top - 2 * $row_height}]]
}

# Path of trunk number lane (0 to 7) from start through the node of its half
# to the middle of pair
proc trunk_path {geometry pair start lane} {
    set y [expr {[dict get $geometry first_y] + $lane * [dict get $geometry row_height]}]
    return [list $start [list [dict get $geometry nodes $pair] $y] \
        [list [dict get $geometry middles $pair] [dict get $geometry end_y]]]
}

# ------------------------------------------------------------------------------
# Taps of the top's tree
# ------------------------------------------------------------------------------

# The top's registers lie in units spread over the die. Each unit gets a tap
# at the centre of its registers, fed from the end of the nearest of the
# top's four trunks, and the tree builder builds a tree under each tap. A unit
# of more than CTS_TAP_REGISTERS registers is cut into bands along its longer
# side, a tap each, since the egress's 2,324 under one tap came out as the
# deepest tree of the top. A root buffer at the multiplexer feeds the four
# trunks, and the delay that the top needs over the tiles goes before it,
# shared by every top register. Returns dict tap -> {delay_net tap_net}.
proc build_top_taps {net master} {
    set_clock_wire_rc
    set geometry [trunk_geometry]
    set units [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![regexp {^(u_[a-z]+[0-9]*)\.} [[$iterm getInst] getName] -> unit]} {
            set unit top
        }
        dict lappend units $unit $iterm
    }
    set groups [dict create]
    dict for {unit iterms} $units {
        set bands [expr {int(ceil(double([llength $iterms]) / $::env(CTS_TAP_REGISTERS)))}]
        if {$bands == 1} {
            dict set groups $unit $iterms
            continue
        }
        set points {}
        foreach iterm $iterms {
            lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
        }
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set index [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > \
            [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
        set points [lsort -integer -index $index $points]
        set size [expr {int(ceil(double([llength $points]) / $bands))}]
        for {set band 0} {$band < $bands} {incr band} {
            dict set groups $unit.$band [lmap point [lrange $points [expr {$band * $size}] [expr {($band + 1) * $size - 1}]] {lindex $point 0}]
        }
    }

    set mux   [tree_root_driver $net]
    set start [$mux getLocation]
    dict for {unit iterms} $groups {
        foreach iterm $iterms {
            $iterm disconnect
        }
    }
    set ::top_root_net [$net getName]
    set root_net [output_net [new_clock_buffer clktop_root $master $net $start]]

    set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
    set ends [dict create]
    foreach pair {0 1 2 3} {
        lassign [build_trunk $root_net [trunk_path $geometry $pair $start [expr {4 + $pair}]] $trunk_master clktop$pair] \
            - end_net length
        dict set ends $pair [list $end_net [list [dict get $geometry middles $pair] [dict get $geometry end_y]]]
        utl::info FLW 126 [format "Top trunk %d: %.1f um." $pair $length]
    }

    set taps [dict create]
    dict for {unit iterms} $groups {
        set xs 0.0
        set ys 0.0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set cx [expr {round($xs / [llength $iterms])}]
        set cy [expr {round($ys / [llength $iterms])}]
        set nearest ""
        dict for {pair middle} [dict get $geometry middles] {
            if {$nearest eq "" || abs($middle - $cx) < abs([dict get $geometry middles $nearest] - $cx)} {
                set nearest $pair
            }
        }
        lassign [dict get $ends $nearest] end_net end
        lassign $end ex ey
        lassign [build_trunk $end_net [list $end [list $cx $cy]] $trunk_master \
            clktrunk_[string map {. _} $unit]] \
            delay_net tap_net length
        foreach iterm $iterms {
            $iterm connect $tap_net
        }
        dict set taps $unit [list [$delay_net getName] [$tap_net getName]]
        utl::info FLW 122 [format "Tap of %s: %d registers, from top trunk %d, %.1f um, into %s." \
            $unit [llength $iterms] $nearest $length [$tap_net getName]]
    }
    return $taps
}

# ------------------------------------------------------------------------------
# Balancing
# ------------------------------------------------------------------------------

# A line of the report, also logged as it comes
proc say_balance {name text} {
    upvar $name lines
    lappend lines $text
    utl::info FLW 121 "[expr {[clock seconds] - $::balance_start}] s: $text"
}

# Delay buffers on each group's net until the mean clock arrival at its pins
# reaches its target at the slow corner, within CTS_BALANCE_TOLERANCE, all
# groups a round together: the first round measures one buffer, the next add
# what the rest needs. groups: dict name -> {net pins target}. Returns dict
# name -> {before after added}.
proc balance_groups {groups master} {
    set tolerance $::env(CTS_BALANCE_TOLERANCE)
    set state [dict create]
    dict for {name group} $groups {
        lassign $group net pins target
        set arrival [mean_arrival $pins]
        dict set state $name [list $arrival $arrival 0 0.0]
    }
    for {set round 0} {$round < 6} {incr round} {
        set changed {}
        dict for {name group} $groups {
            lassign $group net pins target
            lassign [dict get $state $name] before arrival added step
            set short [expr {$target - $arrival}]
            if {$short <= $tolerance || ($step > 0 && $short < $step / 2)} {
                continue
            }
            set count [expr {$step > 0 ? max(1, int(round($short / $step))) : 1}]
            for {set i 0} {$i < $count} {incr i} {
                buffer_at_root $net $master
            }
            dict set state $name [list $before $arrival [expr {$added + $count}] $step $count]
            lappend changed $name
        }
        if {[llength $changed] == 0} {
            break
        }
        timing_refresh
        foreach name $changed {
            lassign [dict get $groups $name] net pins target
            lassign [dict get $state $name] before arrival added step count
            set now [mean_arrival $pins]
            set step [expr {($now - $arrival) / $count}]
            if {$step <= 0} {
                utl::error FLW 117 "Delay buffers on $name did not delay its clock."
            }
            dict set state $name [list $before $now $added $step]
        }
    }
    return [dict map {name value} $state {lrange $value 0 2}]
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 123 "Net $name not found."
    }
    return $net
}

proc pair_tile_pins {net} {
    set tiles {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend tiles $iterm
        }
    }
    if {[llength $tiles] != 2} {
        utl::error FLW 116 "Net [$net getName] reaches [llength $tiles] tile clock pins, not 2."
    }
    return $tiles
}

# A buffer between a cell's clock input and the net that fed it, at the cell
proc delay_before {inst master} {
    set pin [tree_input_pin $inst]
    set net [$pin getNet]
    $pin disconnect
    set buffer [new_clock_buffer clkdelay $master $net [$inst getLocation]]
    $pin connect [output_net $buffer]
    return $buffer
}

# Undoes buffer_at_root: the driver takes back the net it fed
proc remove_root_buffer {buffer} {
    set input  [[$buffer findITerm A] getNet]
    set output [output_net $buffer]
    set driver ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    odb::dbInst_destroy $buffer
    $driver disconnect
    $driver connect $output
    odb::dbNet_destroy $input
}

# How far the top's registers lie behind the tile registers at each corner,
# the tile registers taken as their clock pins plus the tile's insertion
# delay from its timing view of that corner
proc corner_offsets {registers pair_pins} {
    set offsets {}
    foreach corner {slow fast} {
        set pins 0.0
        foreach pins_of_pair $pair_pins {
            set pins [expr {$pins + [mean_arrival $pins_of_pair $corner] / [llength $pair_pins]}]
        }
        lappend offsets [expr {[mean_arrival $registers $corner] - $pins - [tile_insertion_ps $corner]}]
    }
    return $offsets
}

proc worse_offset {offsets} {
    return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

# The SRAM branch of each line, found by name: its trim buffer ahead of
# the root, its SRAM write clock pins and its write-bus registers.
# Returns dict line -> {trim clocks writers}.
proc sram_branches {} {
    set block    [ord::get_db_block]
    set writers  [dict create]
    set branches [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(u_line\d+)\.bus_} [$inst getName] -> line] && [[$inst getMaster] isSequential]} {
            dict lappend writers $line [$inst findITerm CLK]
        }
    }
    foreach inst [$block getInsts] {
        if {![regexp {^clksram_(u_line\d+)_\d+$} [$inst getName] -> line] ||
            [[$inst getMaster] getName] ne $::env(CTS_TRUNK_BUFFER)} {
            continue
        }
        set driver [tree_driver [[$inst findITerm A] getNet]]
        set trim ""
        if {$driver ne "" && [string match clkdelay_* [$driver getName]]} {
            set trim $driver
        }
        set clocks {}
        foreach iterm [[output_net $inst] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            foreach pin [[output_net [$iterm getInst]] getITerms] {
                if {[[$pin getMTerm] getName] eq "wclk"} {
                    lappend clocks $pin
                }
            }
        }
        dict set branches $line [list $trim $clocks [dict get $writers $line]]
    }
    return $branches
}

proc sram_lead {branch corner} {
    lassign $branch trim clocks writers
    return [expr {[mean_arrival $writers $corner] - [mean_arrival $clocks $corner]}]
}

# Each line's trim buffer is sized for the lead nearest the middle of its
# window at both corners: the lead shrinks by about 40 ps from SS to FF, and
# a whole delay buffer moves it by about as much. Returns dict line ->
# {cell worse_miss slow_lead fast_lead}.
proc size_sram_trims {branches} {
    set middle $::env(CTS_SRAM_LEAD_MIDDLE_PS)
    set best   [dict create]
    foreach size $::env(CTS_SRAM_TRIM_BUFFERS) {
        set master [[ord::get_db] findMaster $size]
        dict for {line branch} $branches {
            set trim [lindex $branch 0]
            if {$trim ne ""} {
                $trim swapMaster $master
            }
        }
        timing_refresh
        dict for {line branch} $branches {
            if {[lindex $branch 0] eq ""} {
                continue
            }
            set leads [list [sram_lead $branch slow] [sram_lead $branch fast]]
            set miss  [tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $middle)}}]]
            if {![dict exists $best $line] || $miss < [lindex [dict get $best $line] 1]} {
                dict set best $line [list $size $miss {*}$leads]
            }
        }
    }
    dict for {line choice} $best {
        [lindex [dict get $branches $line] 0] swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
    }
    timing_refresh
    return $best
}

proc balance_domains {nets taps detached} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set master [$db findMaster $::env(CTS_BALANCE_BUFFER)]
    set reset_master [$db findMaster $::env(CTS_RESET_BUFFER)]
    if {$reset_master eq "NULL"} {
        utl::error FLW 218 "CTS_RESET_BUFFER $::env(CTS_RESET_BUFFER) not found."
    }
    set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
    set sram_master  [$db findMaster $::env(CTS_SRAM_BUFFER)]
    set tolerance    $::env(CTS_BALANCE_TOLERANCE)
    set lines  {}
    set ::balance_start [clock seconds]
    set geometry [trunk_geometry]

    # Pair trunks on the same paths as the top's, and a repeater for each tile
    set pair_delay   [dict create]
    set pair_pins    {}
    set reset_groups [dict create]
    foreach pair {0 1 2 3} {
        set net   [dict get $nets pair$pair]
        set tiles [pair_tile_pins $net]
        foreach iterm $tiles {
            $iterm disconnect
        }
        set start [[tree_root_driver $net] getLocation]
        lassign [build_trunk $net [trunk_path $geometry $pair $start $pair] $trunk_master clkpair$pair] \
            delay_net out length
        foreach iterm $tiles {
            lassign [$iterm getAvgXY] ok x y
            set repeater [new_clock_buffer clkpair$pair $trunk_master $out [list $x [dict get $geometry end_y]]]
            $iterm connect [output_net $repeater]
        }
        dict set pair_delay $pair $delay_net
        lappend pair_pins $tiles
        say_balance lines [format "pair%d trunk: %.1f um" $pair $length]

        # The pair reset registers stay on their pair's clock, but take it
        # from a branch of their own, delayed to the top's mean below: hung on
        # the pair net at the multiplexer they were clocked about 600 ps
        # ahead of the top registers that drive them and of the tile
        # registers that they drive, and missed setup by 74 ps (R14). The
        # branch is made first, since the register's wire on the
        # multiplexer's output put the whole trunk 30 to 60 ps late. The
        # branch and its delay buffers are CTS_RESET_BUFFER, whose delay
        # scales from SS to FF as the pair's trunk and tiles do more nearly
        # (flow/phv_top.mk).
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers] > 0} {
            set branch [new_clock_buffer clkpair_reset $reset_master $net $start]
            foreach iterm $registers {
                $iterm disconnect
                $iterm connect [output_net $branch]
            }
            dict set reset_groups pair${pair}_reset [list [output_net $branch] $registers 0]
        }
    }

    # Measured on legal places only: the trunks and trees stood on top of
    # each other until now
    detailed_placement
    timing_refresh

    # Top taps to the latest of them
    set groups [dict create]
    set latest 0.0
    set all_registers {}
    dict for {unit names} $taps {
        lassign $names delay_name tap_name
        set registers [dict get [tree_sinks [net_named $tap_name]] registers]
        lappend all_registers {*}$registers
        set latest [expr {max($latest, [mean_arrival $registers])}]
        dict set groups $unit [list [net_named $delay_name] $registers 0]
    }
    dict for {unit group} $groups {
        dict set groups $unit [lreplace $group 2 2 $latest]
    }
    dict for {unit result} [balance_groups $groups $master] {
        lassign $result before after added
        say_balance lines [format "tap %-12s registers %.1f ps after the tree, %.1f ps after %d delay buffers (target %.1f)" \
            $unit $before $after $added $latest]
    }

    # The top's registers one tile insertion delay after the tile clock pins,
    # at both corners as nearly as one delay step allows: delay buffers
    # before the top's root buffer if the top is early, or on every pair
    # trunk if it is late. One buffer measures the step at each corner, and
    # the count follows from it.
    set offsets [corner_offsets $all_registers $pair_pins]
    say_balance lines [format "top registers %s ps behind the tile registers (slow, fast), tile insertion delay %.1f and %.1f ps" \
        [join [lmap offset $offsets {format %+.1f $offset}] " "] [tile_insertion_ps slow] [tile_insertion_ps fast]]
    if {[worse_offset $offsets] > $tolerance} {
        set early [expr {[tcl::mathop::+ {*}$offsets] < 0}]
        if {$early} {
            set nets_delayed [list [net_named $::top_root_net]]
        } else {
            set nets_delayed [dict values $pair_delay]
        }
        set trial [lmap net $nets_delayed {buffer_at_root $net $master}]
        timing_refresh
        set after [corner_offsets $all_registers $pair_pins]
        set steps [lmap before $offsets now $after {expr {$now - $before}}]
        set best 1
        set best_offsets $after
        for {set count 0} {$count <= 40} {incr count} {
            set trying [lmap offset $offsets step $steps {expr {$offset + $count * $step}}]
            if {[worse_offset $trying] < [worse_offset $best_offsets]} {
                set best $count
                set best_offsets $trying
            }
        }
        if {$best == 0} {
            foreach buffer $trial {
                remove_root_buffer $buffer
            }
        }
        for {set count 1} {$count < $best} {incr count} {
            foreach net $nets_delayed {
                buffer_at_root $net $master
            }
        }
        timing_refresh
        set offsets [corner_offsets $all_registers $pair_pins]
        say_balance lines [format "%d delay buffers %s, top registers now %s ps behind the tile registers" $best \
            [expr {$early ? "before the top's root" : "on each pair trunk"}] \
            [join [lmap offset $offsets {format %+.1f $offset}] " "]]
    }
    set top_mean [mean_arrival $all_registers]
    set pin_means [lmap pins $pair_pins {format %.1f [mean_arrival $pins]}]
    say_balance lines [format "top registers: mean arrival %.1f ps at the slow corner, tile clock pins %s ps" \
        $top_mean [join $pin_means " "]]

    # Pair reset registers to the top's mean
    set groups [dict map {name group} $reset_groups {lreplace $group 2 2 $top_mean}]
    dict for {name result} [balance_groups $groups $reset_master] {
        lassign $result before after added
        say_balance lines [format "%s: register %.1f ps, %.1f ps after %d delay buffers (target %.1f)" \
            $name $before $after $added $top_mean]
    }
    # At FF against the pair's tile registers (clock pins plus the tile's
    # insertion delay), whose clock the register's budgets stand for in shift
    dict for {name group} $groups {
        regexp {^pair(\d)_reset$} $name -> pair
        lassign $group net registers target
        set tiles [expr {[mean_arrival [lindex $pair_pins $pair] fast] + [tile_insertion_ps fast]}]
        say_balance lines [format "%s at FF: register %.1f ps, pair %d tile registers %.1f ps" \
            $name [mean_arrival $registers fast] $pair $tiles]
    }

    # SRAMs of each delay line: a root buffer amid the line's SRAMs and a
    # buffer at each SRAM, whose two clock pins load 50 fF. The root is fed
    # from the line's tap chain, as far up it as the lead on the line's
    # write-bus registers needs, and delay buffers before the root take back
    # what it overshoots.
    set by_sram [dict create]
    foreach entry $detached {
        lassign $entry inst_name pin_name
        dict lappend by_sram $inst_name [[$block findInst $inst_name] findITerm $pin_name]
    }
    set line_pins [dict create]
    dict for {inst_name iterms} $by_sram {
        regexp {^(u_line\d+)\.} $inst_name -> line
        dict lappend line_pins $line {*}$iterms
    }
    set roots   [dict create]
    set clocks  [dict create]
    set writers [dict create]
    dict for {line iterms} $line_pins {
        set xs 0.0
        set ys 0.0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                utl::error FLW 119 "SRAM clock pin of [[$iterm getInst] getName] has no shape."
            }
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        lassign [dict get $taps $line] delay_name tap_name
        dict set roots $line [new_clock_buffer clksram_$line $trunk_master [net_named $delay_name] \
            [list [expr {$xs / [llength $iterms]}] [dict get $geometry end_y]]]
        set registers [dict get [tree_sinks [net_named $tap_name]] registers]
        dict set writers $line [lmap iterm $registers {expr {[string match *.bus_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
        if {[llength [dict get $writers $line]] == 0} {
            dict set writers $line $registers
        }
    }
    dict for {inst_name iterms} $by_sram {
        regexp {^(u_line\d+)\.} $inst_name -> line
        set xs 0.0
        set ys 0.0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] ok x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set buffer [new_clock_buffer clksram_$line $sram_master [output_net [dict get $roots $line]] \
            [list [expr {$xs / [llength $iterms]}] [dict get $geometry sram_y]]]
        foreach iterm $iterms {
            $iterm connect [output_net $buffer]
            if {[[$iterm getMTerm] getName] eq "wclk"} {
                dict lappend clocks $line $iterm
            }
        }
    }

    detailed_placement
    set lead_target $::env(CTS_SRAM_LEAD_PS)
    set moved   [dict create]
    set trimmed [dict create]
    for {set round 0} {$round < 6} {incr round} {
        timing_refresh
        set again 0
        dict for {line root} $roots {
            set lead [expr {[mean_arrival [dict get $writers $line]] - [mean_arrival [dict get $clocks $line]]}]
            if {$lead >= $lead_target - $tolerance} {
                continue
            }
            # About 25 ps a delay buffer at the slow corner
            set steps [expr {max(1, int(ceil(($lead_target - $lead) / 25.0)))}]
            set input [[$root findITerm A] getNet]
            for {set step 0} {$step < $steps} {incr step} {
                set driver [tree_driver $input]
                if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                    break
                }
                set input [[tree_input_pin $driver] getNet]
                dict incr moved $line
                set again 1
            }
            [$root findITerm A] disconnect
            [$root findITerm A] connect $input
        }
        if {!$again} {
            break
        }
    }
    for {set round 0} {$round < 6} {incr round} {
        set again 0
        dict for {line root} $roots {
            set lead [expr {[mean_arrival [dict get $writers $line]] - [mean_arrival [dict get $clocks $line]]}]
            if {$lead > $lead_target + $tolerance} {
                delay_before $root $master
                dict incr trimmed $line
                set again 1
            }
        }
        if {!$again} {
            break
        }
        timing_refresh
    }
    dict for {line root} $roots {
        set leads {}
        foreach corner {slow fast} {
            lappend leads [expr {[mean_arrival [dict get $writers $line] $corner] - [mean_arrival [dict get $clocks $line] $corner]}]
        }
        say_balance lines [format "%s: SRAM root %d buffers up the line's chain, %d delay buffers before it; lead on the write-bus registers %.1f ps slow, %.1f ps fast" \
            $line [expr {[dict exists $moved $line] ? [dict get $moved $line] : 0}] \
            [expr {[dict exists $trimmed $line] ? [dict get $trimmed $line] : 0}] {*}$leads]
    }
    dict for {line choice} [size_sram_trims [sram_branches]] {
        lassign $choice size miss slow fast
        say_balance lines [format "%s: trim buffer %s, lead %.1f ps slow, %.1f ps fast" $line $size $slow $fast]
    }
    return $lines
}

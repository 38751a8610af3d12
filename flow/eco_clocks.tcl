# ------------------------------------------------------------------------------
# eco_clocks.tcl : the top's clocks on extracted wires, in the ECO
# ------------------------------------------------------------------------------

# Runs after eco.tcl on its database (eco_repair, saved in place) and reads
# the same extraction (eco_before.spef). The tree stage balanced the top's
# taps, the pair trunks and the pair reset registers at the slow corner on
# estimated wires; once routed, the top's own registers spread over 107 ps
# and the domain means over 47.2 ps at SS (R22, own clock-trees check). Here,
# on extracted wires:
#
# 1. A buffer at the clk pin, ahead of the five multiplexers and the
#    divider's clock gate, which met the port directly (sign-off's
#    electrical check: one port meets logic with no buffer).
# 2. Each pair reset register's string of delay buffers is spread along the
#    way from its multiplexer to the register: the whole string stood at the
#    multiplexer and its last buffer drove 120 um of wire, 101 ps of clock
#    slew at TT on pair_release_q1 (R22).
# 3. A buffer at each tile's rst_n pin: the reset reached tile 7's pin over
#    340 um from one BUFx24, and the slow edge took the tile's own rst_n
#    buffer 418 ps, which the tile's timing view, written at an ideal input
#    transition, does not show (flat timing, R22: setup -66.4 ps at SS).
#    A reset net whose loads lie beyond ECO_RESET_REACH_UM of its driver
#    gets a repeater halfway to them.
# 4. Every group of clock sinks, each top unit's tap and each pair's two
#    tiles, delayed to the latest group's mean arrival at SS, by buffers
#    ahead of the group's first trunk repeater, so that a unit's SRAMs move
#    with its registers. A pair's mean counts the tile registers as its
#    clock pins plus the tile's mean insertion (ECO_TILE_CLOCK_MEAN_PS, from
#    the tile's own clock-trees check). The pair reset registers go to the
#    same target.
# 5. Each SRAM's clock buffer sized for its lead on its line's write-bus
#    registers at both corners (ECO_SRAM_BUFFERS).
#
# ECO_CLOCKS_DRY = 1 measures and reports only, and saves nothing.

source flow/common.tcl
source flow/eco_procs.tcl
source flow/cts_balance.tcl

set dry [expr {[info exists ::env(ECO_CLOCKS_DRY)] && $::env(ECO_CLOCKS_DRY)}]

load_stage eco_repair
read_constraints_built
set_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CTS_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/eco_before.spef
}

set block  [ord::get_db_block]
set db     [ord::get_db]
set units  [$block getDbUnitsPerMicron]
set lines  {}
set ::balance_start [clock seconds]
# Names clear of the tree stage's
set ::balance_count 100000
lassign [site_size] site_width row_height
set row [expr {round($row_height * $units)}]

# New nets have no extracted values and count without wire; the measures
# below are made with the new cells where the wires are short
proc timing_refresh {} {
    sta::worst_slack_cmd max
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 160 "No master $name."
    }
    return $master
}

proc instances_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The instance driving the net into an instance's clock input, or ""
proc upstream {inst} {
    if {[[$inst getMaster] isSequential]} {
        set net [[$inst findITerm CLK] getNet]
    } else {
        set net [[tree_input_pin $inst] getNet]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Moves an instance and takes it out of a fence that no longer holds it
proc move_to {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
    join_fence $inst
}

set fixed [placed_instances]
set moved {}
set trunk_master [find_master $::env(CTS_TRUNK_BUFFER)]
set delay_master [find_master $::env(CTS_BALANCE_BUFFER)]
set reset_master [find_master $::env(CTS_RESET_BUFFER)]

if {!$dry} {
    global_route -start_incremental
}

# ------------------------------------------------------------------------------
# 1. Clock port buffer
# ------------------------------------------------------------------------------

set clock_net  [[$block findBTerm clk] getNet]
set clock_pin  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x    [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set core       [$block getCoreArea]
set clock_loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
say_balance lines "clk pin: [llength $clock_loads] loads, [join [lmap iterm $clock_loads {[$iterm getInst] getName}] {, }]"
if {!$dry} {
    set port_net [odb::dbNet_create $block clk_port_buffered]
    $port_net setSigType CLOCK
    foreach iterm $clock_loads {
        $iterm disconnect
        $iterm connect $port_net
    }
    set buffer [odb::dbInst_create $block $trunk_master clk_port_buffer]
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $clock_x [$core yMin]
    $buffer setPlacementStatus PLACED
    say_balance lines "clk pin buffered by clk_port_buffer ($::env(CTS_TRUNK_BUFFER))"
}

# ------------------------------------------------------------------------------
# 2. Pair reset strings spread along their way
# ------------------------------------------------------------------------------

set reset_registers [dict create]
foreach pair {0 1 2 3} {
    set register [instances_matching "^pair_release_q${pair}\\\$"]
    if {[llength $register] != 1} {
        set register [instances_matching "^pair_release_q${pair}\[^0-9\]"]
    }
    if {[llength $register] != 1} {
        utl::error FLW 161 "Found [llength $register] pair reset registers of pair $pair."
    }
    set register [lindex $register 0]
    dict set reset_registers $pair $register
    set string {}
    set driver [upstream $register]
    while {$driver ne "" && [regexp {^(clkdelay|clkpair_reset)_\d+$} [$driver getName]]} {
        set string [linsert $string 0 $driver]
        if {[string match clkpair_reset_* [$driver getName]]} {
            break
        }
        set driver [upstream $driver]
    }
    if {[llength $string] < 2 || ![string match clkpair_reset_* [[lindex $string 0] getName]]} {
        utl::error FLW 162 "The clock of [$register getName] does not come from a pair reset string."
    }
    lassign [[lindex $string 0] getLocation] sx sy
    lassign [$register getLocation] ex ey
    set points [list [list $sx $sy] [list $ex $sy] [list $ex [expr {$ey - $row}]]]
    set length [path_length $points]
    say_balance lines [format "pair%d reset: %d buffers, %.1f um from the string's root to %s" \
        $pair [llength $string] [expr {$length / $units}] [$register getName]]
    if {!$dry} {
        set count [llength $string]
        for {set i 1} {$i < $count} {incr i} {
            lassign [path_point $points [expr {$length * $i / ($count - 1)}]] x y
            move_to [lindex $string $i] $x $y
            lappend moved [[lindex $string $i] getName]
        }
    }
}

# ------------------------------------------------------------------------------
# 3. A buffer at each tile's rst_n pin
# ------------------------------------------------------------------------------

set reset_master [find_master $::env(ECO_TILE_RESET_BUFFER)]
set reset_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(FLOORPLAN_TILE)} {
        continue
    }
    set pin [$inst findITerm rst_n]
    set net [$pin getNet]
    lassign [$pin getAvgXY] ok x y
    if {!$ok || $net eq "NULL"} {
        utl::error FLW 163 "rst_n of [$inst getName] has no shape or net."
    }
    say_balance lines [format "%s rst_n at (%.1f, %.1f) on %s, %d pins" [$inst getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [$net getName] [llength [$net getITerms]]]
    if {!$dry} {
        set name   "rst_buffer_[$inst getName]"
        set buffer [odb::dbInst_create $block $reset_master $name]
        set output [odb::dbNet_create $block "${name}_out"]
        $pin disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $pin connect $output
        # Below the tile row, under the pin; legalization finds the site
        set by [expr {[[$inst getBBox] yMin] - 3 * $row}]
        move_to $buffer $x $by
        lappend reset_nets $net
    }
}

# A reset net whose loads lie far from its driver gets a repeater halfway
# to them: the wire that fed tiles 6 and 7 runs 340 um from one BUFx24, and
# with the new buffers at its end instead of the tiles' own pins it read
# 0.428 ns of slew at rst_buffer_u_stage7/A in sign-off (R23, 0.32 ns
# allowed). The slew repair below cannot see it: the net has no extracted
# value once its loads changed.
set reach [expr {$::env(ECO_RESET_REACH_UM) * $units}]
foreach net [lsort -unique $reset_nets] {
    set driver ""
    set far    {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        utl::error FLW 173 "Reset net [$net getName] has no driver."
    }
    lassign [$driver getLocation] dx dy
    set sx 0.0
    set sy 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} {
            lappend far $iterm
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set name     "rst_repeater_[$net getName]"
    set repeater [odb::dbInst_create $block $trunk_master $name]
    set output   [odb::dbNet_create $block "${name}_out"]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    set mx [expr {($dx + $sx / [llength $far]) / 2.0}]
    set my [expr {($dy + $sy / [llength $far]) / 2.0}]
    move_to $repeater $mx $my
    say_balance lines [format "%s: %d loads beyond %.0f um from %s, repeater at (%.1f, %.1f)" [$net getName] \
        [llength $far] $::env(ECO_RESET_REACH_UM) [$driver getName] [expr {$mx / $units}] [expr {$my / $units}]]
}

# ------------------------------------------------------------------------------
# 4. Groups of clock sinks to one mean arrival at SS
# ------------------------------------------------------------------------------

proc tile_mean {corner} {
    foreach {name value} $::env(ECO_TILE_CLOCK_MEAN_PS) {
        if {$name eq $corner} {
            return $value
        }
    }
    utl::error FLW 164 "ECO_TILE_CLOCK_MEAN_PS has no value for $corner."
}

# The first repeater of a chain: the one fed from outside the chain and
# outside the delay buffers. Buffers that repair put into the chain are
# looked through: the tree stage's slew repair put load_slew12405 between
# clktrunk_top_66 and clktrunk_top_67 (R34), which read as a second head.
proc chain_head {insts prefix} {
    set heads {}
    foreach inst $insts {
        set driver [upstream $inst]
        while {$driver ne "" && [regexp {^(load_slew|wire|max_cap|max_length|split|rebuffer)\d+$} [$driver getName]]} {
            set driver [upstream $driver]
        }
        if {$driver eq "" || (![string match ${prefix}_* [$driver getName]] &&
                ![string match clkdelay_* [$driver getName]])} {
            lappend heads $inst
        }
    }
    if {[llength $heads] != 1} {
        utl::error FLW 165 "The chain $prefix has [llength $heads] heads."
    }
    return [lindex $heads 0]
}

# dict group -> {head pins offset_slow offset_fast}: the mean arrival at pins
# plus the offset is the group's mean
set groups [dict create]
set unit_chains [dict create]
foreach inst [instances_matching {^clktrunk_.+_\d+$}] {
    regexp {^clktrunk_(.+)_\d+$} [$inst getName] -> unit
    dict lappend unit_chains $unit $inst
}
dict for {unit insts} $unit_chains {
    set head [chain_head $insts clktrunk_$unit]
    set sinks [tree_sinks [output_net $head]]
    set registers [dict get $sinks registers]
    if {[llength $registers] == 0} {
        utl::error FLW 166 "Tap $unit clocks no register."
    }
    dict set groups $unit [list $head $registers 0.0 0.0]
}
foreach pair {0 1 2 3} {
    set insts [instances_matching "^clkpair${pair}_\\d+\$"]
    set head  [chain_head $insts clkpair$pair]
    set pins  [dict get [tree_sinks [output_net $head]] blocks]
    if {[llength $pins] != 2} {
        utl::error FLW 167 "Pair $pair trunk reaches [llength $pins] tile clock pins."
    }
    dict set groups pair$pair [list $head $pins [tile_mean slow] [tile_mean fast]]
}

proc group_mean {group corner} {
    lassign $group head pins slow fast
    return [expr {[mean_arrival $pins $corner] + ($corner eq "slow" ? $slow : $fast)}]
}

proc report_groups {title} {
    upvar lines lines
    set means {}
    dict for {name group} $::groups {
        lappend means [format "%s %.1f/%.1f" $name [group_mean $group slow] [group_mean $group fast]]
    }
    dict for {pair register} $::reset_registers {
        set pin [$register findITerm CLK]
        lappend means [format "pair%d_reset %.1f/%.1f" $pair [clock_arrival $pin slow] [clock_arrival $pin fast]]
    }
    say_balance lines "$title (SS/FF ps): [join $means {, }]"
}

timing_refresh
report_groups "mean arrivals before"

# The tree stage's delay buffers inside a unit's own chain that can go: each
# between two of the unit's repeaters, its input net feeding nothing else
proc private_delays {unit head} {
    set found {}
    set queue [list [output_net $head]]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[string match clkdelay_* $name] && [llength [$net getITerms]] == 2 &&
                [string match clktrunk_${unit}_* [[upstream $inst] getName]]} {
                lappend found $inst
                lappend queue [output_net $inst]
            } elseif {[string match clktrunk_${unit}_* $name]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $found
}

# The latest group's own delay buffers take the trunk buffer's size, one at a
# time, while it stays the latest by more than the tolerance: the tree stage
# added them on estimated wires and in steps of 40 to 50 ps, where a buffer
# drove a whole trunk segment
set tolerance $::env(CTS_BALANCE_TOLERANCE)
for {set round 0} {$round < 8} {incr round} {
    set ranked [lsort -real -decreasing -index 1 [lmap name [dict keys $groups] \
        {list $name [group_mean [dict get $groups $name] slow]}]]
    lassign [lindex $ranked 0] latest latest_mean
    lassign [lindex $ranked 1] next next_mean
    if {$latest_mean - $next_mean <= $tolerance || [string match pair* $latest]} {
        break
    }
    # Each delay buffer takes the trunk's own size in place, keeping its nets
    # and their extracted wires: removing one joined its driver to the far
    # net, whose extracted values then began at the buffer's place, and the
    # wire between them counted as nothing (R25: egress band 2 read 99.7 ps
    # earlier after one BUFx4 went, was delayed again by three buffers on
    # that reading, and routed about 40 ps late at FF, which left hold -11.6
    # ps on the egress copy from band 1 into band 2 at sign-off)
    set delays {}
    foreach inst [private_delays $latest [lindex [dict get $groups $latest] 0]] {
        if {[[$inst getMaster] getName] ne $::env(CTS_TRUNK_BUFFER)} {
            lappend delays $inst
        }
    }
    if {[llength $delays] == 0} {
        break
    }
    if {$dry} {
        say_balance lines [format "%s: %.1f ps, %.1f ps after the next; would resize %s" $latest $latest_mean \
            [expr {$latest_mean - $next_mean}] [[lindex $delays end] getName]]
        break
    }
    set name [[lindex $delays end] getName]
    [lindex $delays end] swapMaster [find_master $::env(CTS_TRUNK_BUFFER)]
    timing_refresh
    say_balance lines [format "%s: %.1f ps, %.1f ps after the next; %s to %s, now %.1f ps" $latest $latest_mean \
        [expr {$latest_mean - $next_mean}] $name $::env(CTS_TRUNK_BUFFER) [group_mean [dict get $groups $latest] slow]]
}

set target 0.0
dict for {name group} $groups {
    set target [expr {max($target, [group_mean $group slow])}]
}
say_balance lines [format "target %.1f ps at SS, tolerance %.1f ps" $target $tolerance]

# Delay buffers ahead of a group's head, at the head: first one where it is
# short by more than the tolerance, which measures the step, then the rest
set added [dict create]
for {set round 0} {$round < 3 && !$dry} {incr round} {
    set changed [dict create]
    dict for {name group} $groups {
        set mean  [group_mean $group slow]
        set short [expr {$target - $mean}]
        if {$short <= $tolerance} {
            continue
        }
        set count 1
        if {[dict exists $added $name]} {
            lassign [dict get $added $name] total step
            if {$short < $step / 2} {
                continue
            }
            set count [expr {max(1, int(round($short / $step)))}]
        }
        for {set i 0} {$i < $count} {incr i} {
            delay_before [lindex $group 0] $delay_master
        }
        dict set changed $name [list $count $mean]
    }
    if {[dict size $changed] == 0} {
        break
    }
    timing_refresh
    dict for {name change} $changed {
        lassign $change count mean
        set step [expr {([group_mean [dict get $groups $name] slow] - $mean) / $count}]
        if {$step <= 0} {
            utl::error FLW 168 "Delay buffers ahead of $name did not delay its clock."
        }
        set total [expr {[dict exists $added $name] ? [lindex [dict get $added $name] 0] + $count : $count}]
        dict set added $name [list $total $step]
    }
}
dict for {name result} $added {
    say_balance lines [format "%s: %d delay buffers, %.1f ps each at SS" $name {*}$result]
}

# Pair reset registers to the target, a buffer ahead of the last of their
# string at a time, of the string's own kind (CTS_RESET_BUFFER)
set master_step 25.0
dict for {pair register} $reset_registers {
    set pin [$register findITerm CLK]
    for {set round 0} {$round < 6 && !$dry} {incr round} {
        set short [expr {$target - [clock_arrival $pin slow]}]
        if {$short <= $tolerance} {
            break
        }
        set count [expr {max(1, int(round($short / $master_step)))}]
        set before [clock_arrival $pin slow]
        for {set i 0} {$i < $count} {incr i} {
            delay_before [upstream $register] $reset_master
        }
        timing_refresh
        set master_step [expr {max(5.0, ([clock_arrival $pin slow] - $before) / $count)}]
    }
}
report_groups "mean arrivals after"

# ------------------------------------------------------------------------------
# 5. Each SRAM's clock buffer sized for its lead on its line's write-bus
#    registers
# ------------------------------------------------------------------------------

# The lead is about 45 ps longer at SS than at FF (R22: 67.8 to 101.3 ps at
# SS, 17.9 to 51.6 ps at FF, against 60 +- 36 ps at both), so each SRAM's
# buffer takes the size that centres the two corners' leads on the window's
# middle.
set writers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_line\d+)\.bus_} [$inst getName] -> line] && [[$inst getMaster] isSequential]} {
        dict lappend writers $line [$inst findITerm CLK]
    }
}
set sram_buffers {}
foreach inst [instances_matching {^clksram_u_line\d+_\d+$}] {
    if {[[$inst getMaster] getName] ne $::env(CTS_SRAM_BUFFER)} {
        continue
    }
    regexp {^clksram_(u_line\d+)_} [$inst getName] -> line
    set clocks {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "wclk"} {
            lappend clocks $iterm
        }
    }
    if {[llength $clocks] == 0 || ![dict exists $writers $line]} {
        utl::error FLW 169 "SRAM clock buffer [$inst getName] has no write clock or no write registers."
    }
    lappend sram_buffers [list $inst $line $clocks]
}
if {[llength $sram_buffers] != 32} {
    utl::error FLW 170 "Found [llength $sram_buffers] SRAM clock buffers, not 32."
}
set middle $::env(CTS_SRAM_LEAD_MIDDLE_PS)
proc sram_leads {entry} {
    lassign $entry inst line clocks
    return [lmap corner {slow fast} {expr {[mean_arrival [dict get $::writers $line] $corner] - [mean_arrival $clocks $corner]}}]
}

# A line whose SRAM root hangs above the unit's first repeater (the tree
# stage moved it up the chain for lead) is not delayed with its writers.
# Each line takes 0 to 3 delay buffers before its SRAM root, and each SRAM
# buffer a size, chosen together: every size is measured with 0, 1, 2 and 3
# buffers before every root, and each line keeps the count whose worst SRAM,
# at its best size, misses the middle least
set roots [dict create]
foreach inst [instances_matching {^clksram_u_line\d+_\d+$}] {
    if {[[$inst getMaster] getName] eq $::env(CTS_TRUNK_BUFFER)} {
        regexp {^clksram_(u_line\d+)_} [$inst getName] -> line
        dict set roots $line $inst
    }
}
if {[dict size $roots] != 8} {
    utl::error FLW 171 "Found [dict size $roots] SRAM roots, not 8."
}

# Undoes delay_before: the cell takes back the net that fed the buffer
proc undo_delay_before {inst} {
    set pin    [tree_input_pin $inst]
    set buffer [upstream $inst]
    if {$buffer eq "" || ![string match clkdelay_* [$buffer getName]]} {
        utl::error FLW 172 "No delay buffer before [$inst getName]."
    }
    set between [$pin getNet]
    set input   [[tree_input_pin $buffer] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $between
    $pin connect $input
}

set sizes [expr {$dry ? $::env(CTS_SRAM_BUFFER) : $::env(ECO_SRAM_BUFFERS)}]
set most  [expr {$dry ? 0 : 3}]
set table [dict create]
for {set count 0} {$count <= $most} {incr count} {
    if {$count > 0} {
        dict for {line root} $roots {
            delay_before $root $delay_master
        }
    }
    foreach size $sizes {
        set master [find_master $size]
        foreach entry $sram_buffers {
            [lindex $entry 0] swapMaster $master
        }
        timing_refresh
        foreach entry $sram_buffers {
            lassign [sram_leads $entry] slow fast
            set miss [expr {max($slow - $middle, $middle - $fast)}]
            set key  [list $count [[lindex $entry 0] getName]]
            if {![dict exists $table $key] || $miss < [lindex [dict get $table $key] 1]} {
                dict set table $key [list $size $miss $slow $fast]
            }
        }
    }
}
set leads {}
dict for {line root} $roots {
    set choice ""
    for {set count 0} {$count <= $most} {incr count} {
        set worst ""
        foreach entry $sram_buffers {
            if {[lindex $entry 1] eq $line} {
                set miss [lindex [dict get $table [list $count [[lindex $entry 0] getName]]] 1]
                if {$worst eq "" || $miss > $worst} {
                    set worst $miss
                }
            }
        }
        if {$choice eq "" || $worst < [lindex $choice 1]} {
            set choice [list $count $worst]
        }
    }
    lassign $choice count worst
    for {set i $count} {$i < $most} {incr i} {
        undo_delay_before $root
    }
    set parts {}
    foreach entry $sram_buffers {
        if {[lindex $entry 1] eq $line} {
            set inst [lindex $entry 0]
            lassign [dict get $table [list $count [$inst getName]]] size miss slow fast
            $inst swapMaster [find_master $size]
            lappend parts [format "%s %.1f/%.1f" [string map {_ASAP7_75t_L ""} $size] $slow $fast]
        }
    }
    say_balance lines [format "%s: %d delay buffers before the SRAM root; SRAM buffers and leads at SS/FF: %s" \
        $line $count [join $parts {, }]]
}
timing_refresh

if {$dry} {
    set handle [open $reports/eco_clocks_dry.txt w]
    puts $handle [join $lines \n]
    close $handle
    exit
}

# ------------------------------------------------------------------------------
# Legal places, setup and slew again, new guides
# ------------------------------------------------------------------------------

# The moved strings move again in legalization
set kept {}
foreach {name master} $fixed {
    if {$name ni $moved} {
        lappend kept $name $master
    }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
legalize_new_cells $kept
check_placement -verbose
global_route -end_incremental -allow_congestion


write_summary $reports/eco_clocks.txt
set handle [open $reports/eco_clocks_balance.txt w]
puts $handle [join $lines \n]
close $handle
connect_supplies
save_stage eco_repair

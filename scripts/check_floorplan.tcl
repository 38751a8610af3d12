# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

# Usage: openroad -exit scripts/check_floorplan.tcl, with LEVEL, BUILD_DIR and
# the level's flow settings in the environment (make LEVEL=... check).

set level   $::env(LEVEL)
set stage   $::env(CHECK_STAGE)
set odb     $::env(BUILD_DIR)/$stage.odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set targets [dict create \
    phv_stage [dict create top_layer M6 supply_layer M6 utilization 52.0 slvt 32.0] \
    phv_top   [dict create top_layer M7 supply_layer M9 utilization 100.0 slvt 32.0]]

set sram_cell         fakeregfile_64x64
set tile_cell         phv_stage
set sram_gap          5.0
set sram_orientation  MX
set channel_range     {8.0 12.0}
set srams_per_tile    4
set scan_exclusions   {u_tap.* u_clocks.u_reset_sync.* u_clocks.phase_q* pair_release_q*}

# ------------------------------------------------------------------------------
# Bookkeeping
# ------------------------------------------------------------------------------

set violations 0
set checked    0

proc fail {message} {
    incr ::violations
    if {$::violations <= 40} {
        puts "FAIL  $message"
    }
}

proc pass {message} {
    incr ::checked
    puts "ok    $message"
}

proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}

if {![file exists $odb]} {
    puts "FAIL  $odb does not exist"
    exit 1
}
read_db $odb

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set units  [expr {double([$block getDbUnitsPerMicron])}]
set limits [dict get $targets $level]

proc um {value} {
    return [expr {$value / $::units}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc inside {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 >= $bx1 - 1e-6 && $ay1 >= $by1 - 1e-6 && $ax2 <= $bx2 + 1e-6 && $ay2 <= $by2 + 1e-6}]
}

proc layer_level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# Pin centre and layer of every port
proc pin_table {} {
    set table [dict create]
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set table [$bterm getName] [list \
                    [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                    [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
                    [[$box getTechLayer] getName]]
            }
        }
    }
    return $table
}

proc bus_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

# Ports of one side: every one matching the pattern must satisfy the test
proc check_side {pins pattern description test} {
    set count 0
    set wrong {}
    dict for {name pin} $pins {
        if {![string match $pattern $name]} {
            continue
        }
        incr count
        uplevel 1 [list lassign $pin x y layer]
        if {![uplevel 1 [list expr $test]]} {
            lappend wrong $name
        }
    }
    if {$count == 0} {
        fail "$pattern: no port"
    } elseif {[llength $wrong] > 0} {
        fail "$pattern on $description: [llength $wrong] of $count are not ([lrange $wrong 0 3])"
    } else {
        pass "$pattern on $description ($count ports)"
    }
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set layers [split $::env(ROUTING_LAYERS) -]
expect {[layer_level [lindex $layers 1]] <= [layer_level [dict get $limits top_layer]]} \
    "routing layers $::env(ROUTING_LAYERS) end at or below [dict get $limits top_layer]"

set top_signal 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set routing_level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND}} {
                set top_signal [expr {max($top_signal, $routing_level)}]
            }
        }
    }
}
expect {$top_signal <= [layer_level [dict get $limits top_layer]]} \
    "signal pins at or below [dict get $limits top_layer]"

set supply_level 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                set supply_level [expr {max($supply_level, [[$wire getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
expect {$supply_level == [layer_level [dict get $limits supply_layer]]} \
    "supply grid tops out on [dict get $limits supply_layer]"

# ------------------------------------------------------------------------------
# Utilization, flavours and scan
# ------------------------------------------------------------------------------

set cell_area 0.0
set cells     0
set slvt      0
set plain_flops {}
set macros    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    if {[string match DFF* $name]} {
        set excluded 0
        foreach pattern $scan_exclusions {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            lappend plain_flops [$inst getName]
        }
    }
}

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
expect {$utilization <= [dict get $limits utilization]} \
    [format "utilization %.1f%% of the rows, at most %.1f%%" $utilization [dict get $limits utilization]]

set slvt_share [expr {100.0 * $slvt / $cells}]
expect {$slvt_share <= [dict get $limits slvt]} \
    [format "SLVT %.1f%% of cells, at most %.1f%%" $slvt_share [dict get $limits slvt]]

expect {[llength $plain_flops] == 0} \
    "every flop outside the exclusions is a scan flop ([llength $plain_flops] are not: [lrange $plain_flops 0 2])"

# ------------------------------------------------------------------------------
# Tile outline, notch and pins
# ------------------------------------------------------------------------------

set pins [pin_table]
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2

if {$level eq "phv_stage"} {
    set vector [[$block getDieAreaPolygon] getPoints]
    set points {}
    for {set index 0} {$index < [$vector size]} {incr index} {
        set point [list [um [[$vector get $index] getX]] [um [[$vector get $index] getY]]]
        if {$point ni $points} {
            lappend points $point
        }
    }
    set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
    set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
    expect {[llength $points] == 6 && [llength $xs] == 3 && [llength $ys] == 3} "die outline is an L"
    set notch_x [lindex $xs 1]
    set notch_y [lindex $ys 1]
    set notch   [list $notch_x $die_y1 $die_x2 $notch_y]
    expect {[list $die_x2 $die_y1] ni $points && [list $notch_x $notch_y] in $points} \
        "notch at the south-east corner"

    # Notch room for the SRAMs in a row, each with its access gap
    set sram [[ord::get_db] findMaster $sram_cell]
    set need_width  [expr {$srams_per_tile * ($sram_gap + [um [$sram getWidth]])}]
    set need_height [um [$sram getHeight]]
    expect {$die_x2 - $notch_x >= $need_width && $notch_y >= $need_height} \
        [format "notch %.2f x %.2f um holds %d SRAMs with %.1f um gaps" [expr {$die_x2 - $notch_x}] $notch_y $srams_per_tile $sram_gap]

    # Keep-out: no cell and no row in the notch, every routing layer obstructed
    set intruders 0
    foreach inst [$block getInsts] {
        if {[overlap [box_um [$inst getBBox]] $notch]} {
            incr intruders
        }
    }
    expect {$intruders == 0} "no cell in the notch ($intruders found)"
    set row_intruders 0
    foreach row [$block getRows] {
        if {[overlap [box_um [$row getBBox]] $notch]} {
            incr row_intruders
        }
    }
    expect {$row_intruders == 0} "no row in the notch"
    set obstructed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[inside $notch [box_um $box]]} {
            lappend obstructed [[$box getTechLayer] getName]
        }
    }
    set missing {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [layer_level [dict get $limits top_layer]] && \
                [$layer getName] ni $obstructed} {
            lappend missing [$layer getName]
        }
    }
    expect {[llength $missing] == 0} "notch obstructed on every routing layer up to [dict get $limits top_layer] (missing: $missing)"

    # Pin sides
    set eps 0.05
    check_side $pins forward_in_*  "west edge, above the notch"  {abs($x - $die_x1) < $eps && $y > $notch_y}
    check_side $pins forward_out_* "east edge, above the notch"  {abs($x - $die_x2) < $eps && $y > $notch_y}
    check_side $pins key_*         "north edge"                  {abs($y - $die_y2) < $eps}
    check_side $pins action_*      "north edge"                  {abs($y - $die_y2) < $eps}
    check_side $pins vector_*      "notch edges" \
        {(abs($y - $notch_y) < $eps && $x >= $notch_x - $eps) || (abs($x - $notch_x) < $eps && $y <= $notch_y + $eps)}
    foreach pattern {clk rst_n stage* dependency* test_mode scan_enable scan_in* scan_out*} {
        check_side $pins $pattern "south edge" {abs($y - $die_y1) < $eps && $x < $notch_x}
    }

    # Forward nets cross the channel straight
    set skewed 0
    dict for {name pin} $pins {
        if {[regsub {^forward_in_} $name forward_out_ partner]} {
            if {![dict exists $pins $partner] || abs([lindex $pin 1] - [lindex [dict get $pins $partner] 1]) > $eps} {
                incr skewed
            }
        }
    }
    expect {$skewed == 0} "forward_in and forward_out bits at matching heights ($skewed differ)"

    # Keys and action results in bit order
    foreach bus {key_exact key_ternary action_data action_enable} {
        set previous -1
        set ordered 1
        foreach name [lsort -command {apply {{a b} {expr {[bus_index $a] - [bus_index $b]}}}} [dict keys $pins ${bus}*]] {
            set x [lindex [dict get $pins $name] 0]
            if {$x < $previous} {
                set ordered 0
            }
            set previous $x
        }
        expect {$ordered} "$bus in bit order from west to east"
    }
}

# ------------------------------------------------------------------------------
# Top: tile row, SRAMs in the notches and pins
# ------------------------------------------------------------------------------

if {$level eq "phv_top"} {
    source $::env(FLOORPLAN_TILE_NOTCH)
    lassign $notch_box notch_x1 notch_y1 notch_x2 notch_y2

    set tiles {}
    set srams {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        if {$master eq $tile_cell} {
            regexp {(\d+)$} [$inst getName] -> stage
            lappend tiles [list $stage $inst]
        } elseif {$master eq $sram_cell} {
            lappend srams $inst
        } else {
            fail "unexpected macro [$inst getName] ($master)"
        }
    }
    set tiles [lsort -integer -index 0 $tiles]
    expect {[llength $tiles] == 8} "eight tiles ([llength $tiles])"
    expect {[llength $srams] == 8 * $srams_per_tile} "[expr {8 * $srams_per_tile}] SRAMs ([llength $srams])"

    # One row, stage 0 west, channels in range
    set previous_box {}
    set footprints [dict create]
    foreach entry $tiles {
        lassign $entry stage inst
        set box [box_um [$inst getBBox]]
        expect {[$inst getOrient] eq "R0"} "u_stage$stage orientation R0"
        expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "u_stage$stage fixed"
        if {$previous_box ne {}} {
            set channel [expr {[lindex $box 0] - [lindex $previous_box 2]}]
            expect {abs([lindex $box 1] - [lindex $previous_box 1]) < 1e-6} "u_stage$stage in the row"
            expect {$channel >= [lindex $channel_range 0] - 1e-6 && $channel <= [lindex $channel_range 1] + 1e-6} \
                [format "channel west of u_stage%d %.3f um" $stage $channel]
        }
        set previous_box $box
        lassign $box x1 y1 x2 y2
        # The L as two boxes: the body west of the notch, and the part above it
        dict set footprints $stage [list \
            [list $x1 $y1 [expr {$x1 + $notch_x1}] $y2] \
            [list [expr {$x1 + $notch_x1}] [expr {$y1 + $notch_y2}] $x2 $y2]]
        dict set notches $stage [list [expr {$x1 + $notch_x1}] [expr {$y1 + $notch_y1}] [expr {$x1 + $notch_x2}] [expr {$y1 + $notch_y2}]]
    }

    # SRAMs held to the L outline, not to the bounding box
    foreach inst $srams {
        set name [$inst getName]
        set box  [box_um [$inst getBBox]]
        if {![regexp {u_line(\d+)\.u_sram(\d+)\.} $name -> line quarter]} {
            fail "$name belongs to no delay line"
            continue
        }
        set notch [dict get $notches $line]
        set clash 0
        dict for {stage parts} $footprints {
            foreach part $parts {
                if {[overlap $box $part]} {
                    set clash 1
                }
            }
        }
        foreach other $srams {
            if {$other ne $inst && [overlap $box [box_um [$other getBBox]]]} {
                set clash 1
            }
        }
        set gap_clear 1
        set access [list [expr {[lindex $box 0] - $sram_gap}] [lindex $box 1] [lindex $box 0] [lindex $box 3]]
        foreach other $macros {
            if {$other ne $inst && [[$other getMaster] getName] eq $sram_cell && [overlap $access [box_um [$other getBBox]]]} {
                set gap_clear 0
            }
        }
        if {$clash || ![inside $box $notch] || [$inst getOrient] ne $sram_orientation || !$gap_clear || \
                [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "$name: in notch [inside $box $notch], overlap $clash, orientation [$inst getOrient], gap clear $gap_clear"
        } else {
            incr checked
        }
    }
    puts "ok    SRAMs checked against the L outline of their tile"

    # No standard cell on a tile or an SRAM
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [box_um [$inst getBBox]]
        foreach macro $macros {
            if {[overlap $box [box_um [$macro getBBox]]]} {
                incr intruders
            }
        }
    }
    expect {$intruders == 0} "no standard cell on a macro ($intruders found)"

    # Pin sides, and north ports in stage order
    set eps 0.05
    check_side $pins ingress_* "west edge" {abs($x - $die_x1) < $eps}
    check_side $pins egress_*  "east edge" {abs($x - $die_x2) < $eps}
    check_side $pins key_*     "north edge" {abs($y - $die_y2) < $eps}
    check_side $pins action_*  "north edge" {abs($y - $die_y2) < $eps}
    foreach pattern {clk rst_n test_mode scan_enable scan_in* scan_out* tck trst_n tms tdi tdo} {
        check_side $pins $pattern "south edge" {abs($y - $die_y1) < $eps}
    }
    foreach {bus width} {key_valid 1 key_exact 128 action_valid 1 action_data 256} {
        set ordered 1
        dict for {name pin} $pins {
            if {![string match ${bus}* $name]} {
                continue
            }
            set stage [expr {[bus_index $name] / $width}]
            set tile  [lindex [lindex $tiles $stage] 1]
            lassign [box_um [$tile getBBox]] x1 y1 x2 y2
            if {[lindex $pin 0] < $x1 || [lindex $pin 0] > $x2} {
                set ordered 0
            }
        }
        expect {$ordered} "$bus above its own stage's tile"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "$checked checks passed, $violations failed"
if {$violations > 0 || $checked == 0} {
    exit 1
}

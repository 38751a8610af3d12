# ------------------------------------------------------------------------------
# floorplan_top.tcl : tile row, SRAMs in the notches and pins
# ------------------------------------------------------------------------------

source flow/common.tcl

read_kit
read_verilog $build/synth.v
link_design $design
set_dont_use $::env(DONT_USE)

source flow/scan_swap.tcl
source $::env(FLOORPLAN_TILE_NOTCH)

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Placement grid
# ------------------------------------------------------------------------------

proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc lcm {values} {
    set result 1
    foreach value $values {
        set result [expr {$result / [gcd $result $value] * $value}]
    }
    return $result
}

# A tile or SRAM moved by a multiple of every track pitch keeps its pins on
# the top's tracks
lassign [site_size] site_width row_height
set pitches_x {}
set pitches_y {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} {
        continue
    }
    if {[$layer getDirection] eq "VERTICAL"} {
        lappend pitches_x [$layer getPitchX]
    } else {
        lappend pitches_y [$layer getPitchY]
    }
}
set grid_x [expr {double([lcm $pitches_x]) / $units}]
set grid_y [expr {double([lcm $pitches_y]) / $units}]

# ------------------------------------------------------------------------------
# Outline from the tile and the bands around the row
# ------------------------------------------------------------------------------

lassign [master_size $::env(FLOORPLAN_TILE)] tile_width tile_height
set margin  $::env(FLOORPLAN_CORE_MARGIN)
set tiles   8
set first_x [snap [expr {$margin + $::env(FLOORPLAN_INGRESS_WIDTH)}] $grid_x]
set pitch   [snap [expr {$tile_width + $::env(FLOORPLAN_CHANNEL)}] $grid_x]
set row_y   [snap [expr {$margin + $::env(FLOORPLAN_SOUTH_STRIP)}] $grid_y]
set last_x  [expr {$first_x + ($tiles - 1) * $pitch}]

set width  [snap [expr {$last_x + $tile_width + $::env(FLOORPLAN_EGRESS_WIDTH) + $margin}] $site_width]
set height [expr {$margin + [snap [expr {$row_y - $margin + $tile_height + $::env(FLOORPLAN_NORTH_BAND)}] $row_height] + $margin}]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site $::env(SITE)
source $::env(TRACKS_SCRIPT)

# ------------------------------------------------------------------------------
# Tiles in stage order, SRAMs in their notches
# ------------------------------------------------------------------------------

proc place_fixed {inst x y orientation} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
}

# Mirrored, the SRAM's pins leave the M4 tracks: it is raised to the next
# track within its notch
proc raise_pins_to_track {inst} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer M4]
    set grid  [$block findTrackGrid $layer]
    set tracks [$grid getGridY]
    set origin [lindex $tracks 0]
    set step   [expr {[lindex $tracks 1] - $origin}]
    set clock [[$inst findITerm wclk] getBBox]
    set center [expr {([$clock yMin] + [$clock yMax]) / 2}]
    set raise  [expr {($origin - $center) % $step}]
    if {$raise > 0} {
        $inst setPlacementStatus PLACED
        $inst setLocation [lindex [$inst getLocation] 0] [expr {[lindex [$inst getLocation] 1] + $raise}]
        $inst setPlacementStatus FIRM
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        if {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step != 0} {
            utl::error FLW 205 "Pin [[$iterm getMTerm] getName] of [$inst getName] lies off the M4 tracks."
        }
    }
    lassign $::notch_box notch_left notch_bottom notch_right notch_top
    set top_edge [expr {[[$inst getBBox] yMax] - $::row_y * [$block getDbUnitsPerMicron]}]
    if {$top_edge > round($notch_top * [$block getDbUnitsPerMicron])} {
        utl::error FLW 206 "SRAM [$inst getName] rises out of its notch."
    }
}

set tile_origin [dict create]
set srams_placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(FLOORPLAN_TILE)} {
        if {![regexp {(\d+)$} [$inst getName] -> stage]} {
            utl::error FLW 40 "Tile [$inst getName] has no stage number."
        }
        set x [expr {$first_x + $stage * $pitch}]
        place_fixed $inst $x $row_y R0
        dict set tile_origin $stage $x
    }
}
if {[dict size $tile_origin] != $tiles} {
    utl::error FLW 41 "Found [dict size $tile_origin] tiles, not $tiles."
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_CELL)} {
        continue
    }
    if {![regexp {u_line(\d+)\.u_sram(\d+)\.} [$inst getName] -> line quarter]} {
        utl::error FLW 42 "SRAM [$inst getName] belongs to no delay line."
    }
    lassign [lindex $notch_sram_sites $quarter] site_x site_y
    place_fixed $inst [expr {[dict get $tile_origin $line] + $site_x}] [expr {$row_y + $site_y}] $::env(FLOORPLAN_SRAM_ORIENTATION)
    raise_pins_to_track $inst
    incr srams_placed
}
if {$srams_placed != $tiles * [llength $notch_sram_sites]} {
    utl::error FLW 43 "Placed $srams_placed SRAMs, not [expr {$tiles * [llength $notch_sram_sites]}]."
}
check_macros

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

set halo $::env(FLOORPLAN_MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set side_layer $::env(FLOORPLAN_PIN_LAYER_SIDE)
set edge_layer $::env(FLOORPLAN_PIN_LAYER_EDGE)
set inset      [expr {2 * $margin}]

place_along [concat [port_bits ingress_valid] [port_bits ingress_config] [port_bits ingress_data]] \
    $side_layer vertical 0 $inset [expr {$height - $inset}]
place_along [concat [port_bits egress_valid] [port_bits egress_config] [port_bits egress_data]] \
    $side_layer vertical $width $inset [expr {$height - $inset}]

# Keys and action results stand straight above the tile pins they join
set tile_master [$db findMaster $::env(FLOORPLAN_TILE)]
set tile_pin_x  [dict create]
set bus_width   [dict create]
foreach mterm [$tile_master getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(key_\w+|action_\w+)(\[(\d+)\])?$} $name -> bus - bit]} {
        continue
    }
    if {$bit eq ""} {
        set bit 0
    }
    set box [$mterm getBBox]
    dict set tile_pin_x $bus $bit [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
    dict incr bus_width $bus
}
dict for {bus bits} $tile_pin_x {
    set width_of_bus [dict get $bus_width $bus]
    foreach top_pin [port_bits $bus] {
        regexp {\[(\d+)\]$} $top_pin -> index
        if {![info exists index]} {
            set index 0
        }
        set stage [expr {$index / $width_of_bus}]
        set x [expr {[dict get $tile_origin $stage] + [dict get $bits [expr {$index % $width_of_bus}]]}]
        place_pin -pin_name $top_pin -layer $edge_layer -location [list $x $height] -placed_status
        clamp_to_die $top_pin
        unset index
    }
}

# Each tile's chains leave below it
set body_width [lindex $notch_box 0]
set scan_in  [port_bits scan_in]
set scan_out [port_bits scan_out]
dict for {stage x} $tile_origin {
    set pins [concat [lrange $scan_in [expr {4 * $stage}] [expr {4 * $stage + 3}]] \
        [lrange $scan_out [expr {4 * $stage}] [expr {4 * $stage + 3}]]]
    place_along $pins $edge_layer horizontal 0 $x [expr {$x + $body_width}]
}

# The clock pin stands under the middle of the tile clock pins, so that the
# trunks to the outer tiles of both ends are equally long. The divider, the
# multiplexers, reset and test mode sit beside it.
set clock_box    [[$tile_master findMTerm clk] getBBox]
set clock_offset [expr {double([$clock_box xMin] + [$clock_box xMax]) / 2 / $units}]
set clock_x      [expr {$first_x + $clock_offset + ($tiles - 1) * $pitch / 2.0}]
place_along [port_bits clk] $edge_layer horizontal 0 [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]
place_along [concat [port_bits shift_phase] [port_bits rst_n] [port_bits test_mode] [port_bits scan_enable]] \
    $edge_layer horizontal 0 [expr {$clock_x + 1.0}] [expr {$clock_x + 6.0}]

# Test and TAP under the ingress column
set test [concat [lrange $scan_in 32 35] [lrange $scan_out 32 35] [port_bits block_id] \
    [port_bits tck] [port_bits trst_n] [port_bits tms] [port_bits tdi] [port_bits tdo]]
place_along $test $edge_layer horizontal 0 $inset [expr {$first_x - $inset}]

# ------------------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [instance_area $inst]}]
    }
}

set handle [open $reports/floorplan.txt w]
puts $handle [format "%-28s %10.3f x %.3f um" die $width $height]
puts $handle [format "%-28s %10.1f um2" "die area" [expr {$width * $height}]]
puts $handle [format "%-28s %10.3f um" "clock pin" $clock_x]
puts $handle [format "%-28s %10.3f x %.3f um" tile $tile_width $tile_height]
puts $handle [format "%-28s %10.3f um" "tile pitch" $pitch]
puts $handle [format "%-28s %10.3f um" channel [expr {$pitch - $tile_width}]]
puts $handle [format "%-28s %10.3f x %.3f um" "placement grid" $grid_x $grid_y]
puts $handle [format "%-28s %10.1f um2" "cell area, scan netlist" $cell_area]
puts $handle [format "%-28s %10.1f um2" "row area" [core_area_um2]]
puts $handle [format "%-28s %10.1f %%" "utilization, scan netlist" [expr {100.0 * $cell_area / [core_area_um2]}]]
close $handle

save_stage floorplan

# ------------------------------------------------------------------------------
# bump_sources.tcl : top bump feed points on the M9 straps
# ------------------------------------------------------------------------------

# Bumps of each rail stand on a square pitch over the whole die. Both rails
# share the rows, and along a row VDD and VSS bumps alternate, so the VSS
# lattice sits half a pitch east of the VDD one. Each
# bump is centred on an M9 strap of its own rail and feeds it at points
# along the strap under its pad. The points are written as a TOML fragment
# for sign-off's [power] sources.
#
# Usage: make bump-sources, or openroad -exit scripts/bump_sources.tcl with
# ODB, OUT and the BUMP_ variables below overriding the defaults.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb   [setting ODB build/phv_top/final.odb]
set out   [setting OUT build/checks/layout/phv_top_bumps.toml]

# Pitch of one rail's bumps, pad width and feed point spacing, in um. No
# pad size is specified, so the width is an assumption.
set pitch [setting BUMP_PITCH 50.0]
set pad   [setting BUMP_PAD 16.0]
set step  [setting BUMP_STEP 2.0]
set layer [setting BUMP_LAYER M9]

if {![file exists $odb]} {
    puts "FAIL  $odb does not exist"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Straps of each rail: {x_centre y_low y_high}
# ------------------------------------------------------------------------------

foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        puts "FAIL  no net $rail"
        exit 1
    }
    set straps($rail) {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$wire getDY] <= [$wire getDX]} {
                continue
            }
            lappend straps($rail) [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}] \
                [expr {[$wire yMin] / $units}] [expr {[$wire yMax] / $units}]]
        }
    }
    if {[llength $straps($rail)] == 0} {
        puts "FAIL  $rail has no upright $layer strap in $odb"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Bump sites: columns half a pitch apart for alternating rails, rows a pitch
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set x1   [expr {[$die xMin] / $units}]
set y1   [expr {[$die yMin] / $units}]
set x2   [expr {[$die xMax] / $units}]
set y2   [expr {[$die yMax] / $units}]
set half [expr {$pitch / 2.0}]

# Sites centred on the die, each pad inside it
proc sites {low high spacing} {
    set count [expr {int(floor(($high - $low - $::pad) / $spacing)) + 1}]
    set first [expr {$low + ($high - $low - ($count - 1) * $spacing) / 2.0}]
    set list {}
    for {set index 0} {$index < $count} {incr index} {
        lappend list [expr {$first + $index * $spacing}]
    }
    return $list
}
set columns [sites $x1 $x2 $half]
set rows    [sites $y1 $y2 $pitch]

set bumps(VDD)  {}
set bumps(VSS)  {}
set points(VDD) {}
set points(VSS) {}
for {set column 0} {$column < [llength $columns]} {incr column} {
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set rail [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
        set x [lindex $columns $column]
        set y [lindex $rows $row]

        # Nearest strap of the rail that runs under the pad's centre
        set best ""
        foreach strap $straps($rail) {
            lassign $strap centre low high
            if {$y < $low || $y > $high} {
                continue
            }
            if {$best eq "" || abs($centre - $x) < abs([lindex $best 0] - $x)} {
                set best $strap
            }
        }
        if {$best eq "" || abs([lindex $best 0] - $x) > $half / 2.0} {
            puts [format "FAIL  no %s strap on %s within %.1f um of the bump site (%.3f, %.3f)" $rail $layer \
                [expr {$half / 2.0}] $x $y]
            exit 1
        }
        lassign $best centre low high
        lappend bumps($rail) [list $centre $y]

        set count [expr {int(round($pad / $step))}]
        for {set index 0} {$index <= $count} {incr index} {
            set along [expr {$y - $pad / 2.0 + $index * $step}]
            if {$along >= $low && $along <= $high} {
                lappend points($rail) [list $centre $along]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# TOML fragment
# ------------------------------------------------------------------------------

file mkdir [file dirname $out]
set handle [open $out w]
puts $handle "# Bump feed points of phv_top on its $layer straps, written by scripts/bump_sources.tcl"
puts $handle "# from $odb: [llength $bumps(VDD)] VDD and [llength $bumps(VSS)] VSS bumps, $pitch um pitch\
    for each rail, $pad um pads, a point every $step um of strap under each pad"
puts $handle "\[power\]"
foreach rail {VDD VSS} {
    puts $handle "sources.$rail = \["
    foreach point $points($rail) {
        lassign $point x y
        puts $handle [format "    \[\"%s\", %.3f, %.3f\]," $layer $x $y]
    }
    puts $handle "\]"
}
close $handle

foreach rail {VDD VSS} {
    puts [format "%s: %d bumps, %d feed points, first bump at (%.3f, %.3f)" $rail [llength $bumps($rail)] \
        [llength $points($rail)] {*}[lindex $bumps($rail) 0]]
}
puts "PASS  bump feed points written to $out"

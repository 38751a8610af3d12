# ------------------------------------------------------------------------------
# timing_netlists.tcl : final netlists, parasitics and kit of one corner
# ------------------------------------------------------------------------------

# Sourced by flat_timing.tcl and clock_trees.tcl, with LEVEL and CORNER
# set. The tile is read alone. The top is linked with the tile netlist under
# every tile instance, and each instance is annotated with the tile's SPEF.
# TILE_NETLIST, TILE_SPEF, TOP_NETLIST and TOP_SPEF override the files
# found below, and a SPEF given as none leaves those nets without wires.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Netlist and SPEF of a level: sign-off's where a full run left both, else
# the flow's, never one of each
proc level_files {level corner} {
    set signoff build/signoff/$level
    set netlist $signoff/layout/final.v
    set spef    $signoff/parasitics/[dict get {slow SS fast FF typ TT} $corner].spef
    if {[file exists $netlist] && [file exists $spef]} {
        return [list $netlist $spef]
    }
    return [list build/$level/final.v build/$level/final.spef]
}

proc require_file {file} {
    if {![file exists $file]} {
        puts "FAIL  $file does not exist"
        exit 1
    }
}

set level  [setting LEVEL ""]
set corner [setting CORNER slow]
if {$level ni {phv_stage phv_top}} {
    puts "FAIL  LEVEL must be phv_stage or phv_top, not '$level'"
    exit 1
}
if {$corner ni {slow fast typ}} {
    puts "FAIL  CORNER must be slow, fast or typ, not '$corner'"
    exit 1
}

lassign [level_files phv_stage $corner] tile_netlist tile_spef
lassign [level_files phv_top $corner] top_netlist top_spef
set tile_netlist [setting TILE_NETLIST $tile_netlist]
set tile_spef    [setting TILE_SPEF    $tile_spef]
set top_netlist  [setting TOP_NETLIST  $top_netlist]
set top_spef     [setting TOP_SPEF     $top_spef]

set inputs [list $tile_netlist $tile_spef]
if {$level eq "phv_top"} {
    lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
    if {$file ne "none"} {
        require_file $file
    }
}

# ------------------------------------------------------------------------------
# Kit of the corner
# ------------------------------------------------------------------------------

# The kit's notes on output-port timing groups and on arcs that one corner's
# views lack are expected
suppress_msg 1212 1111

set nldm       $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF typ TT} $corner]
set libraries  {}
foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120} {
        lappend libraries $nldm/asap7sc7p5t_[string map [list % ${flavour}_$corner_tag] $group].lib.gz
    }
    lappend libraries $nldm/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib
}

# The SRAM has a typical view only; the SDC derates it
lappend libraries $nldm/fakeregfile_64x64.lib

foreach library $libraries {
    require_file $library
    read_liberty $library
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

set tiles {}
if {$level eq "phv_stage"} {
    read_verilog $tile_netlist
    link_design phv_stage
    if {$tile_spef ne "none"} {
        read_spef $tile_spef
    }
    set netlists [list $tile_netlist $tile_spef]
} else {
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design phv_top
    foreach cell [get_cells u_stage*] {
        if {[get_property $cell ref_name] eq "phv_stage"} {
            lappend tiles [get_full_name $cell]
        }
    }
    if {[llength $tiles] != 8} {
        puts "FAIL  the top links [llength $tiles] tile instances, not 8"
        exit 1
    }
    if {$top_spef ne "none"} {
        read_spef $top_spef
    }
    if {$tile_spef ne "none"} {
        foreach tile $tiles {
            read_spef -path $tile $tile_spef
        }
    }
    set netlists [list $tile_netlist $tile_spef $top_netlist $top_spef]
}

puts "$level at $corner: [join $netlists {, }]"
foreach {name spef} [list tile $tile_spef top $top_spef] {
    if {$spef eq "none"} {
        puts "NOTE  the $name netlist's nets carry no parasitics"
    }
}

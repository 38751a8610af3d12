# ------------------------------------------------------------------------------
# scan_swap.tcl : functional flops to scan flops
# ------------------------------------------------------------------------------

set block   [ord::get_db_block]
set db      [ord::get_db]
set exclude $::env(FLOORPLAN_SCAN_EXCLUDE)

set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_enable]
    [$block findBTerm scan_enable] connect $scan_enable
}

set inverter [$db findMaster [lindex $::env(INVERTER_CELL) 0]]

foreach pattern $exclude {
    set excluded_by($pattern) 0
}
set swapped     0
set inverted    0
set kept        {}
set unswappable {}

foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {![string match DFF* $cell]} {
        continue
    }

    set skip 0
    foreach pattern $exclude {
        if {[string match $pattern $name]} {
            incr excluded_by($pattern)
            set skip 1
        }
    }
    if {$skip} {
        lappend kept $name
        continue
    }

    if {![regexp {^DFF(H|L)Q(N?)(x\d+)_ASAP7_75t_(\w+)$} $cell -> edge has_qn drive flavour]} {
        lappend unswappable "$name ($cell)"
        continue
    }

    set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavour]
    set scan [odb::dbInst_create $block $scan_master ${name}_scan]
    $scan setSourceType [$inst getSourceType]

    [$scan findITerm D]   connect [[$inst findITerm D] getNet]
    [$scan findITerm CLK] connect [[$inst findITerm CLK] getNet]
    [$scan findITerm SE]  connect $scan_enable

    # SDFH and SDFL drive QN only, so a flop with Q gets an inverter behind it
    if {$has_qn eq "N"} {
        set output [[$inst findITerm QN] getNet]
        if {$output ne "NULL"} {
            [$scan findITerm QN] connect $output
        }
    } else {
        set output [[$inst findITerm Q] getNet]
        if {$output ne "NULL"} {
            set inverted_net [odb::dbNet_create $block ${name}_qn]
            [$scan findITerm QN] connect $inverted_net
            set buffer [odb::dbInst_create $block $inverter ${name}_q_inv]
            [$buffer findITerm A] connect $inverted_net
            [$buffer findITerm Y] connect $output
            incr inverted
        }
    }

    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set handle [open $reports/scan_swap.txt w]
puts $handle [format "%-24s %8d" swapped $swapped]
puts $handle [format "%-24s %8d" "inverters added" $inverted]
puts $handle [format "%-24s %8d" "kept out of scan" [llength $kept]]
foreach pattern $exclude {
    puts $handle [format "  %-22s %8d" $pattern $excluded_by($pattern)]
}
foreach name $unswappable {
    puts $handle "no scan cell for $name"
}
close $handle

foreach pattern $exclude {
    if {$excluded_by($pattern) == 0} {
        utl::error FLW 10 "Scan exclusion $pattern matches no flop."
    }
}
if {[llength $unswappable] > 0} {
    utl::error FLW 11 "[llength $unswappable] flops have no scan cell: [lrange $unswappable 0 4]"
}
utl::info FLW 12 "Swapped $swapped flops to scan flops, kept [llength $kept] out of scan."

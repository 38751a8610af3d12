# ------------------------------------------------------------------------------
# trim_procs.tcl : threshold swaps on the routed database, shared by the
# final stage's trims (flow/sram_trim.tcl, flow/hold_trim.tcl)
# ------------------------------------------------------------------------------

# The flavours of one cell share their layout apart from the threshold
# implant, so a swap keeps every wire and needs no new route. A trim measures
# on an extracted copy and applies its swaps to a fresh read of the routed
# database: extraction rewrites the database's wires in its own order, and
# a DEF written after it streamed to a GDS that lost wires and vias (the
# first R35: 5 shapes missing, M2 and M3 spacing and V1 enclosure errors in
# sign-off's DRC).

# The master of a cell in another flavour: the kit names the flavour last
proc flavour_of {master} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        utl::error FLW 210 "[$master getName] has no threshold flavour in its name."
    }
    return $flavour
}
proc in_flavour {master flavour} {
    regsub {_(L|R|SL)$} [$master getName] "_$flavour" name
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        utl::error FLW 211 "No master $name."
    }
    return $found
}

# The routed database of FINAL_SOURCE under the flow's constraints, extracted
# as the final stage extracts, the extraction written to spef and read for
# every corner loaded
proc load_extracted {spef} {
    load_stage $::env(FINAL_SOURCE)
    read_constraints_built
    set_parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
    write_spef $::build/$spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::build/$spef
    }
}

proc worst {min_max} {
    return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

# chosen: instance name -> master name. The masters go onto a fresh read of
# source.odb, saved as target.odb; expected is the number of swaps chosen.
proc save_swaps_on_copy {chosen source target expected} {
    set copy [odb::dbDatabase_create]
    odb::read_db $copy $::build/$source.odb
    set copy_block [[$copy getChip] getBlock]
    set swapped 0
    dict for {name master_name} $chosen {
        set inst   [$copy_block findInst $name]
        set master [$copy findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            utl::error FLW 215 "$name or $master_name not found in the copy of the database."
        }
        if {[[$inst getMaster] getName] ne $master_name} {
            $inst swapMaster $master
            incr swapped
        }
    }
    if {$swapped != $expected} {
        utl::error FLW 216 "$swapped flavour swaps made on the copy, $expected chosen."
    }
    odb::write_db $copy $::build/$target.odb
    return $swapped
}

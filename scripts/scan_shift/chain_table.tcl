# ------------------------------------------------------------------------------
# chain_table.tcl : scan chain order file as one line per flop
# ------------------------------------------------------------------------------

# Flop names keep their Tcl quoting in the order file, so Tcl reads it and
# prints one plain line per chain and per flop

if {$argc != 1} {
    puts stderr "usage: tclsh chain_table.tcl scan_chains.tcl"
    exit 2
}
source [lindex $argv 0]

if {![info exists scan_chain] || ![info exists scan_clock_root]} {
    puts stderr "[lindex $argv 0]: no scan_chain or scan_clock_root"
    exit 2
}

puts "root $scan_clock_root"
foreach index [lsort -integer [array names scan_chain]] {
    lassign $scan_chain($index) in_port out_port members
    puts "chain $index $in_port $out_port [llength $members]"
    set position 0
    foreach name $members {
        puts "flop $index $position $name"
        incr position
    }
}

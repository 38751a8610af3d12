# -----------------------------------------------------------------------------
# clock_muxes.tcl : outputs of the clock multiplexers
# -----------------------------------------------------------------------------

# The multiplexers drive clk_top (top registers and SRAMs) and clk_pair[p].
# Synthesis may merge clk_top into clk_pair[0], since both carry phase 0.
# mux_outputs holds the leaf output pins that carry each phase.
set mux_outputs {0 {} 1 {} 2 {} 3 {}}
foreach net [get_nets clk_*] {
    set name   [get_full_name $net]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$name eq "clk_top"} {
        dict lappend mux_outputs 0 {*}$driver
    } elseif {[regexp {^clk_pair\[([0-3])\]$} $name -> pair]} {
        dict lappend mux_outputs $pair {*}$driver
    }
}

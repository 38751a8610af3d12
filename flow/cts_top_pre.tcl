# ------------------------------------------------------------------------------
# cts_top_pre.tcl : SRAM clock pins off the tree before it is built
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# far ahead of the registers. They are taken off the clock net here, and
# cts_top_post.tcl hangs each line's SRAMs on an early branch of the register
# tree.
set ::sram_clock_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_CELL)} {
        continue
    }
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 90 "[$inst getName]/$pin has no clock net."
        }
        dict lappend ::sram_clock_pins [$net getName] $iterm
        $iterm disconnect
    }
}
utl::info FLW 91 "Took [llength [concat {*}[dict values $::sram_clock_pins]]] SRAM clock pins off\
    [dict size $::sram_clock_pins] clock nets."

# ------------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of one level
# ------------------------------------------------------------------------------

yosys -import

set design  $::env(DESIGN)
set build   $::env(BUILD_DIR)
set reports $build/reports
set libs    $::env(LIBS_slow)

set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Cells, macros and RTL
# ------------------------------------------------------------------------------

foreach lib [concat $libs $::env(SRAM_LIB)] {
    read_liberty -lib $lib
}

# The wrapper's latch model is not read: the flow's own phv_clock_gate holds
# the kit's clock gate, with test_enable on SE.
read_verilog -D ICG_CELL=$::env(CLOCK_GATE) flow/clock_gate.v

# Likewise the clock multiplexers, at a level that has them
if {[info exists ::env(SYNTH_CLOCK_MUX)]} {
    read_verilog -D CLOCK_MUX_CELL=$::env(SYNTH_CLOCK_MUX) \
        -D CLOCK_MUX_INVERTER=[lindex $::env(INVERTER_CELL) 0] flow/clock_mux.v
}

foreach file $::env(SYNTH_RTL) {
    read_verilog -defer $file
}
foreach file $::env(SYNTH_BLACKBOX_RTL) {
    read_verilog -lib $file
}

hierarchy -check -top $design

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Flat synthesis merges equal registers of different units, such as a unit's
# own copy of a shared control bit, into one flop that then serves the whole
# die. At a level with SYNTH_HIERARCHICAL set, registers are mapped module by
# module and the design is flattened after, so each unit keeps its own.
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHICAL)] && $::env(SYNTH_HIERARCHICAL)}]

# No adder map and no early ABC pass: both gave slower logic on this kit
if {$hierarchical} {
    synth -top $design -noabc
} else {
    synth -top $design -flatten -noabc
}

# Registers keep the names of the RTL's wires, for equivalence
splitnets
yosys rename -wire t:*DFF*

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
if {$hierarchical} {
    flatten
}
opt

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $::env(BUFFER_CELL) 0]"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -D $::env(SYNTH_PERIOD_PS) -constr $constraints

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

tee -o $reports/synth_check.txt check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $::env(SRAM_LIB)

# Cell count and share of each flavour, from the statistics above
set counts [dict create L 0 R 0 SL 0]
set total 0
set handle [open $reports/synth_stat.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> number]} {
        set total $number
    }
    if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> number flavour]} {
        dict incr counts $flavour $number
    }
}
close $handle

set handle [open $reports/synth_cells.txt w]
puts $handle [format "%-12s %8d" cells $total]
foreach flavour {L R SL} {
    puts $handle [format "%-12s %8d %6.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# ------------------------------------------------------------------------------
# final.tcl : fill, final database, netlist, DEF and extracted timing
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage $::env(FINAL_SOURCE)

# Filler cells only: decap cells placed after routing can break spacing to
# the wires
filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose
connect_supplies
check_supplies

save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# ------------------------------------------------------------------------------
# Timing on extracted parasitics, one corner's rules for both
# ------------------------------------------------------------------------------

read_constraints_built
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
write_spef $build/final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/final.spef
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold_paths.txt
report_clock_skew > $reports/final_skew.txt
write_summary $reports/final.txt
save_image -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} -width 1600 $reports/final.png

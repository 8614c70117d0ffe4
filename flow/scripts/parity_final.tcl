# Lestes-WS tag parity ECO: final views

source [file dirname [info script]]/common.tcl
stage_begin parity_final $build/parity_swapped.odb

# Fill the rows, check the routed design and write the database, DEF and
# netlist that the GDS and sign-off read.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_supplies
check_placement -verbose
if {![design_is_routed]} {
    fail "the design has unrouted nets"
}

set results $::env(RESULTS_DIR)
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
write_db $results/6_final.odb
stage_end 6_final.odb

# Timing on parasitics extracted by the flow's rules, read for each corner.
# Sign-off extracts its own; these figures are the flow's.
load_timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_final.spef
}
report_stage parity_final
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

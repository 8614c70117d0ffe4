# Lestes-WS final views

source [file dirname [info script]]/common.tcl
stage_begin final $build/5_1_route.odb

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

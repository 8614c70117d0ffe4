# Lestes-WS global placement

source [file dirname [info script]]/common.tcl
stage_begin place $build/2_6_scan.odb

# check constraints, macros and supplies
load_timing
read_constraints $::env(FUNC_SDC)
check_constraints func
check_crossings func
check_macros
check_supplies

# place, driven by timing at both corners
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# connect the buffers that timing-driven placement kept
connect_supplies
check_supplies
estimate_parasitics -placement
report_stage place

stage_end 3_1_place.odb

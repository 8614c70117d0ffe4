# Lestes-WS detailed placement

source [file dirname [info script]]/common.tcl
stage_begin detail $build/3_2_repair.odb

load_timing
read_constraints $::env(FUNC_SDC)

# legalize
detailed_placement
optimize_mirroring

# check placement, macros and supplies
check_placement -verbose
check_macros
check_supplies

# report timing
estimate_parasitics -placement
report_stage detail

stage_end 3_3_detail.odb

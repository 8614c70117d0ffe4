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

# place, driven by timing at both corners and by routability
# Continuous integration turns both off to keep within its time.
set place_modes {}
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend place_modes -timing_driven -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE) \
        -timing_driven_net_reweight_overflow $::env(PLACE_REWEIGHT_OVERFLOW)
}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
    lappend place_modes -routability_driven
}
global_placement {*}$place_modes -density $::env(PLACE_DENSITY)

# connect the buffers that timing-driven placement kept
connect_supplies
check_supplies
estimate_parasitics -placement
report_stage place

stage_end 3_1_place.odb

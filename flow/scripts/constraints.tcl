# Lestes-WS constraint check

source [file dirname [info script]]/common.tcl
set mode $::env(MODE)
stage_begin "constraints $mode" $build/2_6_scan.odb

load_timing
read_constraints $::env([string toupper $mode]_SDC)
check_constraints $mode
check_crossings $mode

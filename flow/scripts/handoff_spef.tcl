# Lestes-WS parasitics

source [file dirname [info script]]/common.tcl
stage_begin "handoff spef" $::env(HANDOFF_ODB)
load_timing
set parasitics $::env(HANDOFF_PARASITICS)
set work $::env(FLOW_BUILD)

# Extract the routed design once. The kit has one set of extraction rules
# for every corner, so each corner's file holds the same parasitics.
if {$parasitics eq "extracted"} {
    if {![design_is_routed]} {
        fail "the database has unrouted nets, so extraction would miss their wires"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $work/extracted.spef
    foreach {corner file} $::env(HANDOFF_SPEF_FILES) {
        file copy -force $work/extracted.spef $file
        puts "== handoff spef: wrote [file tail $file] for corner $corner, extracted"
    }
    exit
}

# estimate the parasitics of a database without wires, for tests
if {$parasitics ni {placement global_routing}} {
    fail "HANDOFF_PARASITICS is $parasitics, not extracted, placement or global_routing"
}
estimate_parasitics -$parasitics -spef_file $work/estimated.spef
foreach {corner file} $::env(HANDOFF_SPEF_FILES) {
    if {![file exists $work/estimated_$corner.spef]} {
        fail "estimate_parasitics wrote no file for corner $corner"
    }
    file rename -force $work/estimated_$corner.spef $file
    puts "== handoff spef: wrote [file tail $file] for corner $corner, estimated from $parasitics"
}

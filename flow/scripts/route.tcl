# Lestes-WS detailed routing

source [file dirname [info script]]/common.tcl
stage_begin route $build/5_0_groute.odb

load_timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
unset_case_analysis [get_ports scan_en]

# Count the violations in the router's report; a missing report counts as a failure.
proc route_violations {} {
    set file [report_file route_drc.rpt]
    if {![file exists $file]} {
        fail "the router wrote no report $file"
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# detailed route on M2 to M7, which set_routing_layers gives it, on its own
# fixed thread count
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc [report_file route_drc.rpt] -or_seed $::env(ROUTE_SEED) -verbose 1 \
    -drc_report_iter_step 5
# Violations that the router leaves are counted here and left to the
# sign-off run, which reports each of them; the stage goes on.
set violations [route_violations]
puts "route: $violations violations after detailed routing"

# The kit's LEF has no antenna rules and no diode cell, so there is nothing
# to repair. Check anyway, so that a rule added later is seen.
if {[check_antennas -report_file [report_file antennas.rpt]]} {
    fail "antenna violations, see [report_file antennas.rpt]"
}

# timing after routing is reported by the final stage, on extracted
# parasitics
connect_supplies
check_supplies
stage_end 5_1_route.odb

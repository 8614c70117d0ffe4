# Lestes-WS detailed routing after the ECO
#
# The ECO stage leaves the nets that it changed without wires, with their
# global routes. The detailed router, given the rest with their wires, took
# up every net's global route again and ran out of the machine's memory at
# a fifth of its first pass (38 GB on 10 threads, with most nets still
# routed). So this session, which loads no timing, takes every signal wire
# off and routes the whole design in detail from its global routes, as the
# route stage did, on its own fixed thread count, and counts the violations
# that the router leaves; they are left to the sign-off run.

source [file dirname [info script]]/common.tcl
stage_begin eco_route $build/5_2_eco.odb

set unrouted 0
foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
puts "eco_route: wires of $unrouted signal nets taken off"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ECO_ROUTE_THREADS)
detailed_route -output_drc [report_file eco_drc.rpt] -or_seed $::env(ROUTE_SEED) -verbose 1 \
    -drc_report_iter_step 5

# count the violations in the router's report; a missing report fails
set file [report_file eco_drc.rpt]
if {![file exists $file]} {
    fail "the router wrote no report $file"
}
set handle [open $file]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco_route: $violations violations after detailed routing"
if {![design_is_routed]} {
    fail "the design has unrouted nets"
}

connect_supplies
check_supplies
stage_end 5_3_eco_route.odb

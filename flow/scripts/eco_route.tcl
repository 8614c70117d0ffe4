# Lestes-WS ECO detailed routing

source [file dirname [info script]]/common.tcl
stage_begin eco_route $build/5_3_eco_repair.odb

# Find the nets of the pins that an error message names (INST/PIN).
proc nets_named_in {message} {
    set nets {}
    foreach word [regexp -all -inline {[^\s'"(),]+/[^\s'"(),]+} $message] {
        set inst [$::block findInst [file dirname $word]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [file tail $word]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return [lsort -unique $nets]
}

# On a routed block the router can stop with DRT-1231 on a pin of a net
# that no repair touched. That net's wires are removed and the route runs
# again, at most three times.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Given a routed database the router works over the whole die with every
# wire loaded, and in runs eco_route_pass and eco_repair_pass it ran out of
# memory. With ECO_ROUTE_FROM_GUIDES set, every signal net loses its wires
# and is routed again from its global route, as in the full route, on the
# full route's threads.
if {$::env(ECO_ROUTE_FROM_GUIDES)} {
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
    puts "eco_route: wires of $removed nets removed, every net is routed from its guides"
    set_thread_count $::env(ROUTE_THREADS)
} else {
    set_thread_count $::env(ECO_ROUTE_THREADS)
}
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc [report_file eco_route_drc.rpt] -or_seed $::env(ROUTE_SEED) \
            -verbose 1 -drc_report_iter_step 5} message]} break
    if {![string match *DRT-1231* $message] || $attempt == 3} {
        fail "detailed routing stopped: $message"
    }
    set nets [nets_named_in $message]
    if {![llength $nets]} {
        fail "detailed routing stopped on DRT-1231 at no pin found in: $message"
    }
    foreach net $nets {
        puts "eco_route: DRT-1231 on [$net getName], its wires are removed"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Count the router's violations; they are left to the sign-off run.
set file [report_file eco_route_drc.rpt]
if {![file exists $file]} {
    fail "the router wrote no report $file"
}
set handle [open $file]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco_route: $violations violations after detailed routing"
if {[check_antennas -report_file [report_file eco_route_antennas.rpt]]} {
    fail "antenna violations, see [report_file eco_route_antennas.rpt]"
}
if {![design_is_routed -verbose]} {
    fail "the design has unrouted nets"
}

# timing on extracted parasitics is reported by the final stage

connect_supplies
check_supplies
stage_end 5_4_eco_route.odb

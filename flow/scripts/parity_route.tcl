# Lestes-WS tag parity ECO: detailed routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parity_common.tcl
stage_begin parity_route $build/parity_placed.odb

load_timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
unset_case_analysis [get_ports scan_en]

# Find the nets of the pins that an error message names (INST/PIN).
proc nets_named_in {message} {
    set nets {}
    foreach word [regexp -all -inline {[^\s'"(),]+/[^\s'"(),]+} $message] {
        set inst [find_inst [file dirname $word]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [file tail $word]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return [lsort -unique $nets]
}

# The ECO stage removed every signal wire and routed the design globally,
# so every net is routed here from its global route, as in the frozen
# routing, on the frozen routing's thread count (M2 to M7).
check_route_start
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)

# If the router stops with DRT-1231 on a pin, the wires of that pin's net
# are removed and the route runs again, at most three times.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc [report_file parity_route_drc.rpt] -or_seed $::env(ROUTE_SEED) \
            -verbose 1 -drc_report_iter_step 5} message]} break
    if {![string match *DRT-1231* $message] || $attempt == 3} {
        fail "detailed routing stopped: $message"
    }
    set nets [nets_named_in $message]
    if {![llength $nets]} {
        fail "detailed routing stopped on DRT-1231 at no pin found in: $message"
    }
    foreach net $nets {
        puts "parity_route: DRT-1231 on [$net getName], its wires are removed"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set file [report_file parity_route_drc.rpt]
if {![file exists $file]} {
    fail "the router wrote no report $file"
}
set handle [open $file]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "parity_route: $violations violations after detailed routing"
if {[check_antennas -report_file [report_file parity_antennas.rpt]]} {
    fail "antenna violations, see [report_file parity_antennas.rpt]"
}
if {![design_is_routed]} {
    fail "the design has unrouted nets"
}

# Timing on extracted parasitics. Threshold swaps are left out here: in
# this session the router's incremental update would remove the wires of
# every net that a swap touches (run swap_signoff).
parity_parasitics parity_routed
report_stage parity_routed

# check the new flops again on the routed design
set handle [open $build/parity_flops.txt]
set flops {}
while {[gets $handle line] >= 0} {
    lappend flops $line
}
close $handle
if {[llength $flops]} {
    check_new_flops $flops
    check_flop_hold [lmap flop $flops {string cat $flop /D}]
}
parity_paths parity_routed $flops

connect_supplies
check_supplies
stage_end parity_routed.odb

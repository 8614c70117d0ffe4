# Lestes-WS global routing on M2 to M7 and repair on its parasitics

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/port_hold.tcl
source [file dirname [info script]]/endpoint_hold.tcl
source [file dirname [info script]]/port_buffers.tcl
source [file dirname [info script]]/clock_fixes.tcl
stage_begin groute $build/4_1_cts.odb

load_timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
unset_case_analysis [get_ports scan_en]

# Before routing, hold on paths from input ports is repaired on placement
# parasitics. The buffers that this adds cost some setup elsewhere, which
# setup repair on global-route parasitics then sees.
estimate_parasitics -placement
repair_port_hold $::env(ROUTE_PORT_HOLD_MARGIN) $::env(PORT_HOLD_BUFFER) $::env(PORT_HOLD_SETUP_KEEP)
detailed_placement

# global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
global_route -congestion_iterations 50 -congestion_report_file [report_file congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage route_global

# Repair on global-route parasitics, then route what moved. Incremental
# global routing follows every change from here; started after the
# repairs, it crashed in detailed placement on the nets that they had added.
# Setup is repaired to a margin for the drift from global-route parasitics
# to the extracted ones, and slew and capacitance to a margin of their own.
global_route -start_incremental
# Clock nets whose register clock pins miss the slew target on global-route
# parasitics are split here, before the data repairs; the pins of clock
# gates do not count, since a split above a gate delays its whole branch. In run swap_signoff two leaf nets
# that the tree stage's placement estimate had passed reached 95.7 ps at TT
# on the extracted routed design.
# The split chooses its nets on global-route parasitics and makes its
# changes on placement ones, with a new estimate after each driver
# replacement. After a replacement, insert_buffer stopped with EST-0104
# (inconsistent parasitics state) on either estimate in run lookup_pass,
# and passed once the parasitics were estimated again (run est_trial).
set ::split_estimate global_routing
proc split_on_placement {} {
    if {$::split_estimate ne "placement"} {
        estimate_parasitics -placement
        set ::split_estimate placement
    }
}
rename insert_buffer rsz_insert_buffer
rename replace_cell rsz_replace_cell
proc insert_buffer {args} {
    split_on_placement
    rsz_insert_buffer {*}$args
}
proc replace_cell {args} {
    split_on_placement
    rsz_replace_cell {*}$args
    estimate_parasitics -placement
}
split_slow_clock_nets $::env(ROUTE_CLOCK_SLEW_TARGET) $::env(CLOCK_SPLIT_BUFFER) groute 1
rename insert_buffer ""
rename replace_cell ""
rename rsz_insert_buffer insert_buffer
rename rsz_replace_cell replace_cell
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS) \
    -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal -verbose

# Delay the clocks of capture flops that still miss setup, then repair the
# paths that this moves.
skew_capture_flops groute $::env(CAPTURE_SKEW_BELOW) $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN) $::env(CAPTURE_SKEW_MAX)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS) \
    -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal -verbose
# Chains ahead of the endpoints whose setup slack has room, then
# repair_timing -hold on the rest. Hold repair stops with RSZ-0060 when it
# reaches its buffer bound, which leaves the misses for the report below
# rather than ending the stage.
estimate_parasitics -global_routing
repair_endpoint_hold $::env(ROUTE_HOLD_MARGIN) $::env(PORT_HOLD_BUFFER) $::env(PORT_HOLD_SETUP_KEEP) global_routing
if {[catch {repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(ROUTE_HOLD_BUFFER_PERCENT) \
        -verbose} message]} {
    puts "hold repair stopped: $message"
}
buffer_bare_ports $::env(PORT_BUFFER) groute
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_repair.rpt]
estimate_parasitics -global_routing
report_stage route_repair

# Slew and capacitance again, after the setup, skew and hold repairs and the
# legalisation, which add loads and move cells. In run capture_signoff the
# net of an OR4x1 read 317 ps at SS here, past the repair's margin, and 379
# ps in sign-off.
global_route -start_incremental

# Setup again, since the chains and port buffers are legalised among the
# cells of critical paths. In run heir_pass setup at SS fell from +16.5 ps
# after the second setup repair to -45.0 ps after the chains, their
# legalisation and the incremental route, on endpoints without a chain
# (u_sched1.r3_x_mask[16]), and the stage ended at -26.8 ps.
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS) \
    -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal -verbose
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)

# Repair hold again, since the slew buffers speed up some data pins. In run
# slew_trial hold at FF fell from -2.2 to -7.3 ps in the slew repair.
estimate_parasitics -global_routing
if {[catch {repair_timing -hold -hold_margin $::env(ROUTE_LATE_HOLD_MARGIN) -max_buffer_percent $::env(ROUTE_HOLD_BUFFER_PERCENT) \
        -verbose} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_slew.rpt]
estimate_parasitics -global_routing
report_stage route_slew
report_checks -path_delay max -corner slow -group_path_count 3 -format end

check_placement -verbose

connect_supplies
stage_end 5_0_groute.odb

# Lestes-WS clock trees and repair after them

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/branches.tcl
source [file dirname [info script]]/macro_clock.tcl
source [file dirname [info script]]/clock_fixes.tcl
source [file dirname [info script]]/port_hold.tcl
stage_begin cts $build/3_4_stitch.odb

# Both clocks get a tree. The 48 register-file clock pins hang on their
# wrappers' clock gates, whose clock pins are sinks of the core_clk tree
# like the flops. Clock wires are estimated on M5, where the tree is routed.
load_timing
read_constraints $::env(FUNC_SDC)
set_wire_rc -clock -layer M5

repair_clock_inverters
# The tree builder finds no layout for its dummy load cells here (CTS-0118),
# so it balances without them. Sink clustering left the free registers'
# tree with leaves 100 ps late at FF; without it, hold misses after the
# tree fell from -84 to -35 ns in total at FF.
clock_tree_synthesis -repair_clock_nets -buf_list $::env(CTS_BUFFERS) -dont_use_dummy_load

# Give each register-file clock pin its own buffer outside the macro edge.
buffer_macro_clock_pins $::env(MACRO_CLOCK_BUFFER)

# legalize the tree's buffers
detailed_placement

# Time the built tree. The SDC is read again with clock_tree_built set, so
# that the port budgets count from the tree's mean arrival, and scan_en is
# left free, so that shift paths (each flop's QN to the next SI) get hold
# repair beside the functional ones.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage cts_tree
report_branches "after the tree" core_clk_regs

# Split clock nets whose pins miss the slew target at the slow corner.
split_slow_clock_nets $::env(CLOCK_SLEW_TARGET) $::env(CLOCK_SPLIT_BUFFER) cts
estimate_parasitics -placement

# repair slew, setup, then hold at both corners
repair_design
# Bound setup repair, which otherwise spends most of an hour on the last
# 25 to 40 ps of a few hundred endpoints.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
    -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal -verbose

# Move the register-file read gates' clocks later where their enables miss
# setup, then repair the paths that this moves.
skew_clock_gates cts
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
    -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal -verbose
# Hold on paths from input ports is left to the routing stage's own port
# repair, which reads the port registers' clock arrival against the
# budgets. Here one such path (r1_warp, -41 ps) held repair for 20 minutes
# without gain, so those paths are set aside for the rest of this stage,
# and its last report leaves them out. They are not taken back with
# unset_path_exceptions, which also drops the SDC's own hold exceptions
# from the reset ports. Hold repair stops with RSZ-0060 when it reaches its
# buffer bound, which leaves the misses for the report below rather than
# ending the stage. Its verbose table counts endpoints worked, not passes:
# each pass works every endpoint below the margin, and the worst slack it
# shows stays on one endpoint until the pass ends. In run tree_rerun the
# third pass had over 2,000 endpoints between +4.1 and 15 ps; so this stage
# repairs to the small TREE_HOLD_MARGIN, and the routing stage's hold repair
# works to the drift margin on global-route parasitics.
set_false_path -hold -from [all_inputs]
repair_port_hold $::env(CTS_HOLD_MARGIN) $::env(PORT_HOLD_BUFFER) $::env(PORT_HOLD_SETUP_KEEP) macro
detailed_placement
if {[catch {repair_timing -hold -hold_margin $::env(TREE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
        -max_passes $::env(CTS_HOLD_PASSES) -verbose} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

connect_supplies
check_supplies
estimate_parasitics -placement
report_stage cts
report_clock_skew > [report_file cts_skew.txt]
report_clock_latency > [report_file cts_latency.txt]

stage_end 4_1_cts.odb

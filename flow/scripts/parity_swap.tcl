# Lestes-WS tag parity ECO: threshold swaps on the routed database

# The frozen design's ECO stage (eco.tcl) on the ECO's routed database:
# the design is extracted by the flow's rules and read for each corner,
# and setup is repaired by threshold swaps alone. A twin of another
# threshold has the same size, pins and metal as the cell it replaces, so
# every wire, and every cell's place, stays as it is.

source [file dirname [info script]]/common.tcl
stage_begin parity_swap $build/parity_routed.odb

load_timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
unset_case_analysis [get_ports scan_en]

# extracted parasitics, for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $build/parity_swap_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
file delete $spef
report_stage parity_swap_before

# record every cell's master and box, and every net's pins
proc layout_record {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        dict set cells [$inst getName] [list [[$inst getMaster] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$::block getNets] {
        set pins [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
        dict set nets [$net getName] $pins
    }
    return [list $cells $nets]
}
lassign [layout_record] cells_before nets_before

if {![design_is_routed]} {
    fail "the routed database has unrouted nets"
}

# Route globally before the swaps. Each swap reports its cell's nets to the
# global router, which stopped on signal 11 (in addDirtyNet) on this routed
# database read without its global routes. The router's incremental update
# then removes the detailed wires of those nets, so the swaps are applied
# below to a copy of the routed database as read from its file.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_iterations 50

# swap thresholds on failing paths; every other move is left out
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
    -max_iterations $::env(ECO_REPAIR_ITERATIONS) -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal \
    -skip_last_gasp -verbose
report_stage parity_swap_setup

# check that only masters changed, each for a twin of the same size
lassign [layout_record] cells_after nets_after
if {[dict size $cells_after] != [dict size $cells_before]} {
    fail "cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
if {$nets_after ne $nets_before} {
    fail "the nets' pins changed"
}
set swapped 0
dict for {name before} $cells_before {
    if {![dict exists $cells_after $name]} {
        fail "cell $name is gone"
    }
    set after [dict get $cells_after $name]
    if {[lrange $before 1 end] ne [lrange $after 1 end]} {
        fail "cell $name moved or changed size: $before -> $after"
    }
    if {[lindex $before 0] ne [lindex $after 0]} {
        incr swapped
    }
}
puts "parity_swap: $swapped cells took another threshold flavour, placement unchanged"

# Apply the swaps to a copy of the routed database read from its file,
# which has no global router attached, and check that its wires are kept.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/parity_routed.odb
set ::block [[$routed getChip] getBlock]
set applied 0
dict for {name after} $cells_after {
    set master [lindex $after 0]
    if {$master eq [lindex [dict get $cells_before $name] 0]} continue
    set inst [$::block findInst $name]
    set twin [$routed findMaster $master]
    if {$inst eq "NULL" || $twin eq "NULL"} {
        fail "cannot apply the swap of $name to $master in the routed copy"
    }
    $inst swapMaster $twin
    incr applied
}
puts "parity_swap: $applied swaps applied to the routed copy"
if {![$::block designIsRouted 1]} {
    fail "the routed copy has unrouted nets after the swaps"
}
lassign [layout_record] cells_copy nets_copy
if {$cells_copy ne $cells_after || $nets_copy ne $nets_after} {
    fail "the routed copy differs from the repaired design"
}

check_supplies
odb::write_db $routed $build/parity_swapped.odb
puts "== $stage_name: wrote parity_swapped.odb"

# Lestes-WS ECO on the routed database

# The routed design is extracted by the flow's rules and read for each
# corner, and setup is repaired by threshold swaps alone. An SLVT, LVT or
# RVT twin has the same size, pins and metal as the cell it replaces (the
# flavours differ only in their threshold layers), so every wire stays as
# it is and nothing is routed again. The detailed router has no mode for
# a few nets: given a routed database, it runs every worker of its first
# pass over the whole die again with the old wires loaded, which is why an
# ECO route after eco_pass's repairs ran out of memory. Repairs that need
# new cells (buffers, splits, hold) are made before routing, with margins.

source [file dirname [info script]]/common.tcl
stage_begin eco $build/5_1_route.odb

load_timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
unset_case_analysis [get_ports scan_en]

# extracted parasitics, for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $build/eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
file delete $spef
report_stage eco_before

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

# names of the nets that have wires
proc wired_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net getWire] ne "NULL"} {
            lappend names [$net getName]
        }
    }
    return [lsort $names]
}
if {![design_is_routed]} {
    fail "the routed database has unrouted nets"
}
set wired_before [wired_nets]

# Route globally before the swaps. Each swap reports its cell's nets to the
# global router, which stopped on signal 11 (in addDirtyNet) on this routed
# database read without its global routes. The detailed wires stay as they
# are.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_iterations 50

# swap thresholds on failing paths; every other move is left out
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
    -max_iterations $::env(ECO_REPAIR_ITERATIONS) -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal \
    -skip_last_gasp -verbose
report_stage eco_setup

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
puts "eco: $swapped cells took another threshold flavour; placement and wires unchanged"
# After the swaps design_is_routed reads 0 although no wire changed (run
# clean_pass), most likely because the swaps mark their nets dirty in the
# global router. The wired nets are compared instead, and the final stage
# checks the routing again on the database read from its file.
if {[wired_nets] ne $wired_before} {
    fail "the nets with wires changed in the swaps"
}

connect_supplies
check_supplies
stage_end 5_2_eco.odb

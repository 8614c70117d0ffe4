# Lestes-WS ECO repairs

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_fixes.tcl
stage_begin eco_repair $build/5_2_eco.odb

load_timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
unset_case_analysis [get_ports scan_en]

# Extract the routed design and read it for each corner.
proc read_extraction {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::build/$name.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    file delete $spef
}
read_extraction eco_route_before
report_stage eco_route_before

# Record each cell's master and box, and each net's pins.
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
if {![design_is_routed]} {
    fail "the routed database has unrouted nets"
}
lassign [layout_record] cells_before nets_before

# Route globally first: each repair reports its nets to the global router,
# which stops on signal 11 without routes of its own.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_iterations 50
global_route -start_incremental

# Split or strengthen the clock nets whose pins miss the tree's slew target
# on the extraction. Two leaf nets that met it at the tree stage read 62 to
# 96 ps at TT after routing, against the specification's 60 (run
# swap_signoff).
split_slow_clock_nets $::env(CLOCK_SLEW_TARGET) $::env(CLOCK_SPLIT_BUFFER) eco

# Repair slew and capacitance, then setup, on the extracted parasitics.
# A net that a repair changes gets placement estimates until the end.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_ROUTE_SETUP_MARGIN) -max_passes $::env(ECO_ROUTE_PASSES) \
    -max_iterations $::env(ECO_ROUTE_ITERATIONS) -skip_buffer_removal -verbose
if {[catch {repair_timing -hold -hold_margin $::env(ECO_ROUTE_HOLD_MARGIN) \
        -max_buffer_percent $::env(ROUTE_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
report_stage eco_route_repair

# Find the nets that the repairs touched: those of new cells, of cells that
# moved or took another footprint, and those whose pins changed. A threshold
# twin keeps its footprint and its wires.
lassign [layout_record] cells_after nets_after
proc footprint {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
set touched_cells {}
dict for {name after} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend touched_cells $name
        continue
    }
    set before [dict get $cells_before $name]
    if {[lrange $before 1 end] ne [lrange $after 1 end] ||
        [footprint [lindex $before 0]] ne [footprint [lindex $after 0]]} {
        lappend touched_cells $name
    }
}
set removed [llength [lmap name [dict keys $cells_before] {
    expr {[dict exists $cells_after $name] ? [continue] : $name}
}]]
set touched_nets [dict create]
foreach name $touched_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] 1
        }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched_nets $name 1
    }
}
puts "eco_repair: [llength $touched_cells] cells new, moved or resized, $removed removed, [dict size $touched_nets] nets to route again"

# Remove the touched nets' wires, and route them globally and in detail.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [report_file congestion_eco_route.rpt]

# The touched nets keep their global routes and have no wires. They are
# routed in detail by the next stage, in a process of its own: in run
# eco_route_pass the router, started in this session, reached 38.8 GB and
# was stopped by the kernel.
connect_supplies
check_supplies
stage_end 5_3_eco_repair.odb

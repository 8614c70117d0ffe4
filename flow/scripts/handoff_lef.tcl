# Lestes-WS abstract

source [file dirname [info script]]/common.tcl
stage_begin "handoff lef" $::env(HANDOFF_ODB)

# Put an obstruction over the die on each routing layer, so that the cover
# below also spans the die margin, where no shape lies.
set die [$block getDieArea]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 9} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}

# Cover each layer that holds a shape with one obstruction, so that nothing
# at the top level is routed across the block. The M8 and M9 supply pins lie
# under the obstruction of their layer, and the core's grid meets them there.
set file $::env(HANDOFF_DIR)/lestes_ws.lef
write_abstract_lef -bloat_occupied_layers $file.new
file rename -force $file.new $file
puts "== handoff lef: wrote [file tail $file]"

# Lestes-WS timing model

source [file dirname [info script]]/common.tcl
set corner $::env(CORNERS)
stage_begin "handoff liberty $corner" $::env(HANDOFF_ODB)
load_timing

# read the corner's parasitics ahead of the constraints
read_spef -corner $corner $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)

# write the model of the functional mode
set file $::env(HANDOFF_LIB)
set name [file rootname [file tail $file]]
write_timing_model -library_name $name -cell_name lestes_ws $file.new
file rename -force $file.new $file
puts "== handoff liberty $corner: wrote [file tail $file]"

# Lestes-WS constraints by mode

source [file dirname [info script]]/common.tcl
set mode $::env(MODE)
stage_begin "handoff sdc $mode" $::env(HANDOFF_ODB)
load_timing

# Read the parasitics first, so that each port budget counts from the mean
# clock arrival on the extracted tree.
foreach {corner file} $::env(HANDOFF_SPEF_FILES) {
    read_spef -corner $corner $file
}
set ::clock_tree_built 1
foreach file $::env(MODE_SDC_FILES) {
    read_constraints $file
}

# write the mode's constraints with every name resolved
set file $::env(HANDOFF_DIR)/lestes_ws_$mode.sdc
write_sdc -no_timestamp $file.new
file rename -force $file.new $file
puts "== handoff sdc $mode: wrote [file tail $file]"

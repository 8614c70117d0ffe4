# Lestes-WS tag parity ECO: names and timing of the start

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parity_common.tcl
stage_begin parity_start $::env(PARITY_START)

# list every cell, and every signal net that a cell or an input port drives
set file $build/parity_names.txt
set handle [open $file.new w]
foreach inst [$::block getInsts] {
    puts $handle "inst [$inst getName]"
}
set count 0
foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driven [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driven 1
        }
    }
    if {!$driven} continue
    puts $handle "net [$net getName]"
    incr count
}
close $handle
puts "parity_start: [llength [$::block getInsts]] cells and $count driven nets"

# Time the start here, since the ECO stage edits the database before it
# loads any parasitics (the estimator loses track of nets that the edits
# remove, EST-0104).
load_timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
unset_case_analysis [get_ports scan_en]
parity_parasitics parity_before
report_stage parity_before
parity_paths parity_before
file rename -force $file.new $file
puts "parity_start: names in $file"

# Lestes-WS design repair

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/port_buffers.tcl
stage_begin repair $build/3_1_place.odb

load_timing
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# buffer ports
buffer_ports

# give each tied pin its own tie cell
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    repair_tie_fanout -separation 2 [join $tie /]
}

# buffer any port that buffer_ports left bare, then repair slew,
# capacitance and fanout
buffer_bare_ports $::env(PORT_BUFFER) repair
repair_design

# repair setup at the slow corner, by sizing, threshold swaps and buffering
# Continuous integration leaves it out to keep within its time.
if {$::env(PLACE_REPAIR_SETUP)} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS) -skip_buffer_removal -verbose
}

connect_supplies
check_supplies
estimate_parasitics -placement
report_stage repair

stage_end 3_2_repair.odb

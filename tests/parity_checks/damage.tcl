# Tag parity ECO checks on a damaged database

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
source $::env(PROJECT_DIR)/flow/scripts/parity_common.tcl
set case $::env(CASE)
stage_begin "damage $case" $build/parity_placed.odb

# read the new flops and time the design as the ECO stage does
set handle [open $build/parity_flops.txt]
set flops {}
while {[gets $handle line] >= 0} {
    lappend flops $line
}
close $handle
if {![llength $flops]} {
    puts "damage: $build/parity_flops.txt names no flop"
    exit 3
}
load_timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# damage the first new flop
set name [lindex $flops 0]
set inst [find_inst $name]
set clock [$inst findITerm CLK]
set box [$inst getBBox]
switch $case {
    intact {}
    clock_open {
        $clock disconnect
    }
    clock_on_signal {
        set net [[$inst findITerm D] getNet]
        $clock disconnect
        $clock connect $net
    }
    clock_undriven {
        set net [odb::dbNet_create $block damage_clock]
        $net setSigType CLOCK
        $clock disconnect
        $clock connect $net
    }
    scan_in_on_chain {
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect [[$inst findITerm QN] getNet]
    }
    unplaced {
        $inst setPlacementStatus NONE
    }
    outside_core {
        $inst setLocation [expr {[[$block getCoreArea] xMax] + [dbu 1.0]}] [$box yMin]
    }
    off_site {
        $inst setLocation [expr {[$box xMin] + 1}] [$box yMin]
    }
    overlap {
        # move it onto the nearest other cell of its row
        set target ""
        set distance 0
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMin] != [$box yMin] || [[$other getMaster] isBlock]} continue
            if {[$other getOrient] ne [$inst getOrient]} continue
            set step [expr {abs([$other_box xMin] - [$box xMin])}]
            if {$target eq "" || $step < $distance} {
                set target $other
                set distance $step
            }
        }
        $inst setLocation [[$target getBBox] xMin] [$box yMin]
        puts "damage: $name moved onto [$target getName]"
    }
    hold {
        set_min_delay 2000 -to [get_pins [list [sta_name $name/D]]]
    }
    false_kept {
        # an exception that the removal of the repairs' exceptions misses
        set pin [get_pins [list [sta_name $name/D]]]
        set_false_path -setup -through $pin
        set_false_path -setup -to $pin
        unset_start_endpoints_false [list $pin] {}
    }
    wired {
        odb::dbWire_create [[$inst findITerm D] getNet]
    }
    no_guides {
        foreach net [$block getNets] {
            $net clearGuides
        }
    }
    default {
        puts "damage: unknown case $case"
        exit 3
    }
}

check_new_flops $flops
check_flop_hold [lmap flop $flops {string cat $flop /D}]
check_route_start
puts "damage $case: the checks passed"
exit 0

# Flow check on a damaged input

source $::env(PROJECT_DIR)/flow/scripts/common.tcl
source $::env(PROJECT_DIR)/flow/scripts/macro_clock.tcl
source $::env(PROJECT_DIR)/flow/scripts/branches.tcl
set case $::env(CASE)
set work $::env(CHECK_WORK)
stage_begin "damage $case" $build/2_6_scan.odb

# copy an SDC without the lines that match a pattern
proc strip_sdc {source pattern target} {
    set handle [open $source]
    set lines [split [read $handle] \n]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines $pattern]
    if {[llength $kept] == [llength $lines]} {
        puts "damage: nothing in $source matches $pattern"
        exit 3
    }
    set handle [open $target w]
    puts $handle [join $kept \n]
    close $handle
    return $target
}

switch $case {
    unknown_name {
        load_timing
        set sdc $work/unknown_name.sdc
        file copy -force $::env(FUNC_SDC) $sdc
        set handle [open $sdc a]
        puts $handle "set_input_delay -clock core_clk 100 \[get_ports ret0_no_such_port\]"
        close $handle
        read_constraints $sdc
    }
    unconstrained_func {
        load_timing
        read_constraints [strip_sdc $::env(FUNC_SDC) {get_ports ret\*} $work/unconstrained_func.sdc]
        check_constraints func
    }
    unconstrained_shift {
        load_timing
        read_constraints [strip_sdc $::env(SHIFT_SDC) {get_ports ret\*} $work/unconstrained_shift.sdc]
        check_constraints shift
    }
    unbounded_crossing {
        load_timing
        read_constraints [strip_sdc $::env(FUNC_SDC) {fabric_to_core -to} $work/unbounded_crossing.sdc]
        check_crossings func
    }
    macro_outside {
        set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
        lassign [$macro getOrigin] x y
        $macro setPlacementStatus PLACED
        $macro setOrigin [expr {[[$block getCoreArea] xMin] - [dbu 2.0]}] $y
        $macro setPlacementStatus FIRM
        check_macros
    }
    macro_turned {
        set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
        $macro setPlacementStatus PLACED
        $macro setOrient R0
        $macro setPlacementStatus FIRM
        write_db $work/macro_turned.odb
        check_macros
    }
    open_supply {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                [$inst findITerm VDD] disconnect
                break
            }
        }
        check_supplies
    }
    macro_clock_open {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                [$inst findITerm rclk] disconnect
                break
            }
        }
        load_timing
        read_constraints $::env(FUNC_SDC)
        buffer_macro_clock_pins $::env(MACRO_CLOCK_BUFFER)
    }
    branches_without_tree {
        load_timing
        read_constraints $::env(FUNC_SDC)
        report_branches "without a tree" core_clk_regs
    }
    default {
        puts "damage: unknown case $case"
        exit 3
    }
}

puts "damage $case: the check passed"
exit 0

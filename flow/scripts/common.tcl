# Lestes-WS stage helpers

set build $::env(FLOW_BUILD)
file mkdir $build/reports

proc stage_begin {name input} {
    global stage_name
    set stage_name $name
    puts "== $name: reading $input"
    read_db $input
    set ::block [ord::get_db_block]
    set ::tech [[ord::get_db] getTech]
}

proc stage_end {output} {
    global build stage_name
    write_db $build/$output
    puts "== $stage_name: wrote $output"
}

proc report_file {name} {
    global build
    return $build/reports/$name
}

proc fail {message} {
    global stage_name
    puts "FAIL $stage_name: $message"
    exit 1
}

proc um {dbu} {
    return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [$::block getDbUnitsPerMicron])}]
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

proc load_timing {} {
    # The SS and FF views of a few cells differ in their arcs, and both
    # corners read the same macro views, so these warnings say nothing.
    source $::env(PLATFORM_TCL)
    suppress_message STA 1111
    suppress_message STA 1140

    # read both corners
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach file $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $file
        }
    }

    # set wire models
    source $::env(SET_RC_TCL)

    # The platform gives M8 and M9 no resistance, which stops the power
    # analysis. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_dont_use $::env(DONT_USE_CELLS)
}

# Read one mode's SDC, and stop on any name in it that matches nothing.
proc read_constraints {file} {
    puts "reading $file"
    sta::redirect_string_begin
    set code [catch {read_sdc $file} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$code} {
        fail "$file: $message"
    }
    set missing [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
    if {$missing} {
        fail "$file: $missing names match nothing"
    }
}

# Is the endpoint a pin of a register or macro behind a clock gate, or an
# output that such a register drives through buffers?
proc behind_clock_gate {endpoint} {
    set bterm [$::block findBTerm $endpoint]
    if {$bterm ne "NULL"} {
        set iterm ""
        set net [$bterm getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq ""} {
                return 0
            }
            set inst [$driver getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                set iterm $driver
                break
            }
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                return 0
            }
            set net [[$inst findITerm A] getNet]
        }
        if {$iterm eq ""} {
            return 0
        }
    } else {
        set name [file dirname $endpoint]
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            # the database keeps bus brackets in instance names escaped
            set inst [$::block findInst [regsub -all {([][])} $name {\\\1}]]
        }
        if {$inst eq "NULL"} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Is every startpoint of the endpoint's fan-in a register or macro behind a
# clock gate? Such an endpoint has no arrival while OpenSTA passes no edge
# through the gates.
proc fed_from_clock_gates {endpoint} {
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} {
        return 0
    }
    set starts [get_fanin -to $pins -startpoints_only -flat]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {![behind_clock_gate [get_full_name $start]]} {
            return 0
        }
    }
    return 1
}

# Stop on an unconstrained endpoint, an unclocked register, a port without
# a delay, a loop or a generated clock without its master.
# In shift mode scan_en holds the SE pin of every clock gate at 1, and
# OpenSTA then passes no clock edge through the gate, so the registers
# behind it read as unclocked although sign-off times them. Their endpoints,
# and those whose every startpoint is such a register, are counted apart and
# do not stop the flow.
proc check_constraints {mode} {
    set count 0
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set items [lrange $error 1 end]
        if {$mode eq "shift" && [string match "*unconstrained endpoints*" [lindex $error 0]]} {
            set gated [lmap item $items {expr {[behind_clock_gate $item] ? $item : [continue]}}]
            set items [lmap item $items {expr {[behind_clock_gate $item] ? [continue] : $item}}]
            puts "check_setup $mode: [llength $gated] endpoints behind clock gates, timed by sign-off"
            set fed [lmap item $items {expr {[fed_from_clock_gates $item] ? $item : [continue]}}]
            set items [lmap item $items {expr {[fed_from_clock_gates $item] ? [continue] : $item}}]
            puts "check_setup $mode: [llength $fed] endpoints fed only by registers behind clock gates, timed by sign-off"
            if {![llength $items]} continue
            puts "check_setup $mode: [llength $items] other unconstrained endpoints"
        } else {
            puts "check_setup $mode: [lindex $error 0]"
        }
        foreach item [lrange $items 0 19] {
            puts "  $item"
        }
        incr count
    }
    if {$count} {
        fail "check_setup found $count kinds of problem in mode $mode"
    }
    puts "check_setup $mode: clean"
}

# Stop on a path between the two clocks that no set_max_delay bounds.
proc check_crossings {mode} {
    set loose 0
    foreach {from to} {fabric_clk core_clk core_clk fabric_clk} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 100000 -endpoint_path_count 1]
        set count 0
        foreach end $ends {
            if {![$end is_path_delay]} {
                if {$loose < 20} {
                    puts "  unbounded crossing to [get_full_name [$end pin]]"
                }
                incr loose
            }
            incr count
        }
        puts "crossings $mode: $count endpoints from $from to $to"
    }
    if {$loose} {
        fail "$loose crossing endpoints have no set_max_delay in mode $mode"
    }
}

proc check_supplies {} {
    set open 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 20} {
                    puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        fail "$open supply pins are not connected"
    }
    puts "supply pins: all connected"
}

# Every macro must be fixed, inside the core, on the manufacturing grid,
# clear of the others, and face east.
proc check_macros {} {
    set core [$::block getCoreArea]
    set grid [$::tech getManufacturingGrid]
    set boxes {}
    set errors 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "  $name is [$inst getPlacementStatus], not fixed"
            incr errors
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "  $name lies outside the core"
            incr errors
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "  $name is off the manufacturing grid"
            incr errors
        }
        if {[$inst getOrient] ni {MY R180}} {
            puts "  $name has orientation [$inst getOrient], pins not east"
            incr errors
        }
        foreach {other other_box} $boxes {
            lassign $other_box x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                puts "  $name overlaps $other"
                incr errors
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$errors} {
        fail "$errors macro placement errors"
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Report slack at each corner, cells, area and the share of each threshold.
proc report_stage {name} {
    set lines {}
    foreach corner $::env(CORNERS) {
        lappend lines [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    set cells 0
    set area 0.0
    set flavours [dict create L 0 R 0 SL 0]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr cells
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set core [$::block getCoreArea]
    lappend lines [format "cells %d, cell area %.1f um2, %.1f %% of the core" $cells $area \
        [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]]
    lappend lines [format "LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" \
        {*}[lmap flavour {L R SL} {expr {100.0 * [dict get $flavours $flavour] / $cells}}]]
    set report [open [report_file $name.txt] w]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
}

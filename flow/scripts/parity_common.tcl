# Lestes-WS tag parity ECO procedures

# STA matches names with plain brackets, not the database's escaped ones.
proc sta_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        # the database keeps bus brackets in instance names escaped
        set inst [$::block findInst [regsub -all {([][])} $name {\\\1}]]
    }
    return $inst
}

# Load parasitics by the flow's extraction on a routed database, else from
# the global routes or the placement. Returns 1 when extracted.
proc parity_parasitics {name} {
    if {[design_is_routed]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set spef [report_file $name.spef]
        write_spef $spef
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
        file delete $spef
        puts "$name: parasitics extracted from the routed design"
        return 1
    }
    if {[parity_has_guides]} {
        estimate_parasitics -global_routing
        puts "$name: the design is not routed, so parasitics are estimated from its global routes"
    } else {
        estimate_parasitics -placement
        puts "$name: the design is not routed, so parasitics are estimated from its placement"
    }
    return 0
}

proc parity_has_guides {} {
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
        return [expr {[llength [$net getGuides]] > 0}]
    }
    return 0
}

# Write the worst setup paths at SS and hold paths at FF, and those
# through the added cells and from and to the new flops.
proc parity_paths {name {flops {}}} {
    set file [report_file $name.paths.txt]
    report_checks -path_delay max -corner slow -group_path_count 5 -format end > $file
    report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $file
    set parity_pins [get_pins -quiet parity_*/*]
    if {[llength $parity_pins]} {
        puts "$name: worst paths through the added cells"
        report_checks -path_delay max -corner slow -through $parity_pins -format end
        report_checks -path_delay min -corner fast -through $parity_pins -format end
        report_checks -path_delay max -corner slow -through $parity_pins >> $file
        report_checks -path_delay min -corner fast -through $parity_pins >> $file
    }
    if {[llength $flops]} {
        puts "$name: worst paths to and from the new flops"
        set data_pins [get_pins [lmap flop $flops {sta_name $flop/D}]]
        foreach {direction objects} [list -to $data_pins -from [get_cells [lmap flop $flops {sta_name $flop}]]] {
            report_checks -path_delay max -corner slow $direction $objects -group_path_count 3 -format end
            report_checks -path_delay min -corner fast $direction $objects -group_path_count 3 -format end
            report_checks -path_delay max -corner slow $direction $objects >> $file
            report_checks -path_delay min -corner fast $direction $objects >> $file
        }
    }
    puts "$name: paths in $file"
}

# Report the worst and total negative slack at the pins (database names),
# setup at SS and hold at FF, and return the worst hold slack (ps).
proc report_endpoint_slack {label names} {
    set pins [get_pins -quiet [lmap name $names {sta_name $name}]]
    if {![llength $names] || [llength $pins] != [llength $names]} {
        fail "STA finds [llength $pins] of the [llength $names] $label"
    }
    foreach {delay corner check} {max slow setup min fast hold} {
        set ends [find_timing_paths -to $pins -path_delay $delay -corner $corner \
            -group_path_count [llength $pins] -endpoint_path_count 1]
        if {![llength $ends]} {
            fail "no timed path ends at the $label"
        }
        set worst ""
        set total 0.0
        foreach end $ends {
            set slack [expr {[$end slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        puts [format "%s: %s at %s WNS %.1f ps, TNS %.1f ps, %d of %d pins timed" $label $check $corner \
            $worst $total [llength $ends] [llength $pins]]
    }
    return $worst
}

# Set every endpoint below a margin false for the repairs, setup at SS and
# hold at either corner, except the pins named (database names), so that
# repair_timing works those alone. Returns the pins set false, as STA
# objects, for unset_start_endpoints_false.
proc set_start_endpoints_false {names setup_margin_ps hold_margin_ps} {
    set own [dict create]
    set pins [get_pins -quiet [lmap name $names {sta_name $name}]]
    if {[llength $pins] != [llength $names]} {
        fail "STA finds [llength $pins] of the [llength $names] changed endpoints"
    }
    foreach pin $pins {
        dict set own [get_full_name $pin] 1
    }
    set lists {}
    foreach {delay corners margin} [list max slow $setup_margin_ps min {fast slow} $hold_margin_ps] {
        set others [dict create]
        foreach corner $corners {
            foreach end [find_timing_paths -path_delay $delay -corner $corner \
                    -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set pin [$end pin]
                set name [get_full_name $pin]
                if {[dict exists $own $name]} continue
                dict set others $name $pin
            }
        }
        lappend lists [dict values $others]
    }
    lassign $lists setup hold
    if {[llength $setup]} {
        set_false_path -setup -to $setup
    }
    if {[llength $hold]} {
        set_false_path -hold -to $hold
    }
    puts "parity: [llength $setup] endpoints of the start below $setup_margin_ps ps of setup and\
        [llength $hold] below $hold_margin_ps ps of hold set false for the repairs"
    return [list $setup $hold]
}

# Remove the exceptions of set_start_endpoints_false, and fail unless the
# first pin of each list is timed again.
proc unset_start_endpoints_false {setup hold} {
    foreach {check pins delay} [list setup $setup max hold $hold min] {
        if {![llength $pins]} continue
        unset_path_exceptions -$check -to $pins
        if {![llength [find_timing_paths -path_delay $delay -to [lindex $pins 0]]]} {
            fail "[get_full_name [lindex $pins 0]] is still false for $check after the repairs"
        }
    }
    puts "parity: the start's endpoints are timed again"
}

# The routing stage routes every net from its global route: the ECO stage
# must leave no signal net with wires, and global routes to route from.
# Global routes of the start's signal nets, as the frozen routing left them
# in the database: a dictionary from net name to the net's guides.
proc start_guides {} {
    set guides [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend list [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        if {[llength $list]} {
            dict set guides [$net getName] $list
        }
    }
    return $guides
}

# Give each net whose pins are those of the start its global routes from
# the start again, in place of the ones the ECO's global route made, so
# that the detailed router routes it along the frozen routing's guides.
# Returns the number of nets given their start guides.
proc keep_start_guides {guides nets_before nets_after} {
    set kept 0
    dict for {name pins} $nets_after {
        if {![dict exists $guides $name] || ![dict exists $nets_before $name]} continue
        if {[dict get $nets_before $name] ne $pins} continue
        set net [$::block findNet $name]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        # the database lists a net's guides newest first
        foreach item [lreverse [dict get $guides $name]] {
            lassign $item layer via_layer x0 y0 x1 y1 congested to_term jumper
            set rect [odb::new_Rect $x0 $y0 $x1 $y1]
            set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
            odb::delete_Rect $rect
            $guide setIsConnectedToTerm $to_term
            $guide setIsJumper $jumper
        }
        incr kept
    }
    return $kept
}

proc check_route_start {} {
    set wired 0
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr wired
        }
    }
    if {$wired} {
        fail "$wired signal nets have wires before the route"
    }
    if {![parity_has_guides]} {
        fail "the design has no global routes to route from"
    }
}

# Hold repair must leave no violation at the new flops' inputs, since the
# later stages repair setup only.
proc check_flop_hold {names} {
    set hold [report_endpoint_slack "new flop inputs" $names]
    if {$hold < 0} {
        fail [format "hold at the new flops' inputs is %.1f ps at FF" $hold]
    }
}

# Check each new flop: its clock pin is on a clock net that carries a
# clock, and it is placed on a row, on the row's site grid and
# orientation, inside the core and clear of every other cell.
proc check_new_flops {names} {
    set errors 0
    set flops {}
    foreach name $names {
        set inst [find_inst $name]
        if {$inst eq "NULL"} {
            puts "  new flop $name is missing"
            incr errors
            continue
        }
        lappend flops $inst

        # clock pin
        set clock_pins [lmap iterm [$inst getITerms] {
            expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}
        }]
        if {[llength $clock_pins] != 1} {
            puts "  new flop $name has [llength $clock_pins] clock pins"
            incr errors
        }
        foreach iterm $clock_pins {
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                puts "  $pin is not connected"
                incr errors
            } elseif {[$net getSigType] ne "CLOCK"} {
                puts "  $pin is on [$net getName], which is not a clock net"
                incr errors
            } elseif {![llength [get_property [get_pins [list [sta_name $pin]]] clocks]]} {
                puts "  no clock reaches $pin"
                incr errors
            }
        }

        # scan
        set scan_in [$inst findITerm SI]
        if {$scan_in ne "NULL" && [$scan_in getNet] ne [[$inst findITerm D] getNet]} {
            puts "  the SI of new flop $name is not on its D net"
            incr errors
        }

        # placement
        if {![$inst isPlaced]} {
            puts "  new flop $name is [$inst getPlacementStatus], not placed"
            incr errors
            continue
        }
        set box [$inst getBBox]
        set core [$::block getCoreArea]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "  new flop $name lies outside the core"
            incr errors
        }
        set x [$box xMin]
        set y [$box yMin]
        set on_row 0
        foreach row [$::block getRows] {
            set row_box [$row getBBox]
            set row_x [$row_box xMin]
            set site_width [[$row getSite] getWidth]
            if {$y != [$row_box yMin] || $x < $row_x || [$box xMax] > [$row_box xMax]} continue
            set orients [dict get {R0 {R0 MY} MY {MY R0} MX {MX R180} R180 {R180 MX}} [$row getOrient]]
            if {($x - $row_x) % $site_width == 0 && [$inst getOrient] in $orients} {
                set on_row 1
            }
        }
        if {!$on_row} {
            puts "  new flop $name at ([um $x], [um $y]) [$inst getOrient] is not on a row's site in its orientation"
            incr errors
        }
    }

    # overlaps with any other cell
    set boxes {}
    foreach inst $flops {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach other [$::block getInsts] {
        set other_box [$other getBBox]
        set x0 [$other_box xMin]
        set y0 [$other_box yMin]
        set x1 [$other_box xMax]
        set y1 [$other_box yMax]
        foreach item $boxes {
            lassign $item inst fx0 fy0 fx1 fy1
            if {$fx0 < $x1 && $x0 < $fx1 && $fy0 < $y1 && $y0 < $fy1 && $other ne $inst} {
                puts "  new flop [$inst getName] overlaps [$other getName]"
                incr errors
            }
        }
    }
    if {$errors} {
        fail "$errors errors on the new flops"
    }
    puts "new flops: [llength $flops] on clock nets, placed and legal, none on a scan chain"
}

# every cell's master, box and orientation, and every net's pins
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

proc net_has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

# Remove cells whose outputs drive nothing, working back from the given
# nets, and every net left without pins. Registers, clock gates and macros
# stay. Returns the names of the removed cells.
proc sweep_dead_cells {nets} {
    set removed {}
    set work [lmap net $nets {$net getName}]
    while {[llength $work]} {
        set work [lassign $work name]
        set net [$::block findNet $name]
        if {$net eq "NULL" || [net_has_load $net]} continue
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        foreach inst $drivers {
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]} continue
            set live 0
            set inputs {}
            set outputs {}
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$other isSpecial]} continue
                if {[$iterm isOutputSignal]} {
                    lappend outputs [$other getName]
                    if {[net_has_load $other]} {
                        set live 1
                    }
                } else {
                    lappend inputs [$other getName]
                }
            }
            if {$live} continue
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            foreach other $outputs {
                remove_if_bare $other
            }
            lappend work {*}$inputs
        }
        remove_if_bare $name
    }
    return $removed
}

proc remove_if_bare {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc bterm_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Place each new cell at the centroid of what it connects to. On a net of
# the start, that is the net's driver only, so that a register's other
# loads do not pull the cell away. Cells that meet only new cells settle
# over a few rounds.
# Tap each net of the start that keeps a load of the start and has gained
# new ones: a buffer at its driver takes the new loads (clock and scan
# enable pins stay on the net), so that the start's paths see one input pin
# more instead of the wire to the cones. Returns the buffers, placed at
# their drivers.
proc tap_start_nets {nets_before new_cells buffer} {
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} {
        fail "no master $buffer for the taps"
    }
    set new [dict create]
    foreach inst $new_cells {
        dict set new [$inst getName] 1
    }
    set taps {}
    set moved 0
    dict for {name pins} $nets_before {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set old_loads 0
        set new_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![dict exists $new [[$iterm getInst] getName]]} {
                incr old_loads
            } elseif {[[$iterm getMTerm] getName] ni {CLK SE}} {
                lappend new_loads $iterm
            }
        }
        if {$driver eq "" || !$old_loads || ![llength $new_loads]} continue
        set index [llength $taps]
        set inst [odb::dbInst_create $::block $master parity_tap_$index]
        set out [odb::dbNet_create $::block parity_net_tap_$index]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        foreach iterm $new_loads {
            $iterm disconnect
            $iterm connect $out
            incr moved
        }
        lassign [inst_centre $driver] x y
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        lappend taps $inst
    }
    puts "parity_eco: [llength $taps] nets of the start tapped with $buffer for $moved new loads"
    return $taps
}

proc place_at_centroids {cells} {
    set new [dict create]
    foreach inst $cells {
        dict set new [$inst getName] $inst
    }

    # collect each new cell's fixed and new neighbours
    set fixed_points [dict create]
    set neighbours [dict create]
    set all_x 0.0
    set all_y 0.0
    set all_count 0
    foreach inst $cells {
        set name [$inst getName]
        set points {}
        set others {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set fresh [string match parity_net_* [$net getName]]
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {!$fresh && ![$other isOutputSignal]} continue
                if {[dict exists $new [$other_inst getName]]} {
                    lappend others [$other_inst getName]
                } else {
                    lappend points [inst_centre $other_inst]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend points [bterm_centre $bterm]
            }
        }
        dict set fixed_points $name $points
        dict set neighbours $name $others
        foreach point $points {
            set all_x [expr {$all_x + [lindex $point 0]}]
            set all_y [expr {$all_y + [lindex $point 1]}]
            incr all_count
        }
    }
    if {!$all_count} {
        fail "the new cells connect to nothing placed"
    }

    # iterate from the centroid of every fixed neighbour
    set position [dict create]
    foreach inst $cells {
        dict set position [$inst getName] [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set next [dict create]
        dict for {name points} $fixed_points {
            set x 0.0
            set y 0.0
            set count 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
                incr count
            }
            foreach other [dict get $neighbours $name] {
                lassign [dict get $position $other] other_x other_y
                set x [expr {$x + $other_x}]
                set y [expr {$y + $other_y}]
                incr count
            }
            if {$count} {
                dict set next $name [list [expr {$x / $count}] [expr {$y / $count}]]
            } else {
                dict set next $name [dict get $position $name]
            }
        }
        set position $next
    }

    # set each cell down inside the core
    set core [$::block getCoreArea]
    foreach inst $cells {
        lassign [dict get $position [$inst getName]] x y
        set master [$inst getMaster]
        set x [expr {round($x - [$master getWidth] / 2.0)}]
        set y [expr {round($y - [$master getHeight] / 2.0)}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "parity_eco: [llength $cells] new cells placed at their centroids"
}

# Is the point in a scheduler's tag channels, between the west edge of its
# tag RAMs and the west edge of its mask RAMs?
proc tag_channel_boxes {} {
    set boxes {}
    foreach sched {0 1} {
        set tags {}
        set masks {}
        foreach inst [$::block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            if {[string match u_sched$sched.*u_rtag_ram* [$inst getName]]} {
                lappend tags [$inst getBBox]
            } elseif {[string match u_sched$sched.*u_rmask_ram* [$inst getName]]} {
                lappend masks [$inst getBBox]
            }
        }
        if {[llength $tags] != 8 || [llength $masks] != 2} {
            fail "scheduler $sched has [llength $tags] tag RAMs and [llength $masks] mask RAMs"
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $tags {$box xMin}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $tags {$box yMin}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $tags {$box yMax}]]
        set x1 [tcl::mathfunc::min {*}[lmap box $masks {$box xMin}]]
        lappend boxes [list $sched $x0 $y0 $x1 $y1]
    }
    return $boxes
}

proc cell_area {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Write the cells added and removed, their area, and where the new ones stand.
proc report_change {cells_before cells_after removed file rerouted} {
    set boxes [tag_channel_boxes]
    set added 0
    set added_area 0.0
    set inside [dict create 0 0 1 0]
    set inside_area [dict create 0 0.0 1 0.0]
    set outside 0
    set masters [dict create]
    dict for {name cell} $cells_after {
        if {[dict exists $cells_before $name]} continue
        lassign $cell master x0 y0 x1 y1
        incr added
        set area [cell_area $master]
        set added_area [expr {$added_area + $area}]
        dict incr masters $master
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set where -1
        foreach box $boxes {
            lassign $box sched bx0 by0 bx1 by1
            if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                set where $sched
            }
        }
        if {$where < 0} {
            incr outside
        } else {
            dict incr inside $where
            dict set inside_area $where [expr {[dict get $inside_area $where] + $area}]
        }
    }
    set removed_area 0.0
    foreach name $removed {
        set removed_area [expr {$removed_area + [cell_area [lindex [dict get $cells_before $name] 0]]}]
    }
    set lines {}
    lappend lines [format "cells added %d, %.2f um2" $added $added_area]
    lappend lines [format "cells removed %d, %.2f um2" [llength $removed] $removed_area]
    lappend lines [format "net cell area %+.2f um2" [expr {$added_area - $removed_area}]]
    foreach sched {0 1} {
        lappend lines [format "in the tag channels of scheduler %d: %d cells, %.2f um2" $sched \
            [dict get $inside $sched] [dict get $inside_area $sched]]
    }
    lappend lines "outside the tag channels: $outside cells"
    lappend lines "nets whose pins changed: $rerouted"
    set handle [open $file w]
    foreach line $lines {
        puts "parity_eco: $line"
        puts $handle $line
    }
    puts $handle "added masters:"
    dict for {master count} $masters {
        puts $handle "  $master $count"
    }
    puts $handle "removed cells:"
    foreach name [lsort $removed] {
        puts $handle "  $name [lindex [dict get $cells_before $name] 0]"
    }
    close $handle
    puts "parity_eco: change in $file"

    # the removed cells as the frozen table of sign-off lists them
    set handle [open [file rootname $file]_except.toml w]
    puts $handle "except = \["
    foreach name [lsort $removed] {
        puts $handle "  \"[string map {\\ {}} $name]\","
    }
    puts $handle "\]"
    close $handle
}

# Lestes-WS hold repair on paths from input ports and into macros

# The SDC times each input from a register clock pin near the mean arrival
# (-reference_pin). repair_timing -hold leaves the misses on those paths
# unrepaired while it keeps inserting buffers: after the tree it stayed at
# -29.6 ps on u_sched0.r1_mask[11] from its 800th iteration to its bound.
# Here each such endpoint gets a chain of buffers just ahead of its pin,
# sized from the measured delay of one buffer at FF, as long as the setup
# slack at SS keeps the margin.

# The register files' write clocks come through their gates, the tree's
# delay buffers and the macro clock buffer, up to 95 ps after the registers
# that drive their data pins, against a library hold time of 50 ps. After
# the tree in run rebuild_pass, repair_timing -hold stayed at -30.5 ps on
# u_sched0.u_split_table.u_split_ram1 wdata_in[61] from its 580th pass to
# its 2,410th (an hour), so those pins get the same chains.

# Endpoints at the fast corner with hold slack below below_ps whose path
# starts at an input port (kind port) or ends at a macro pin (kind macro):
# {pin seconds}.
proc port_hold_misses {below_ps {kind port}} {
    set misses {}
    set ends [find_timing_paths -path_delay min -corner fast -slack_max [slack_ui $below_ps] \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        if {$kind eq "port"} {
            set pins [[$end path] pins]
            set start [lindex $pins end]
            if {![llength [get_ports -quiet [get_full_name $start]]]} continue
        } else {
            set iterm [sta::sta_to_db_pin [$end pin]]
            if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
        }
        dict set misses [get_full_name [$end pin]] [$end slack]
    }
    return $misses
}

proc setup_slack_ps {pin} {
    set ends [find_timing_paths -path_delay max -corner slow -to [get_pins $pin] -endpoint_path_count 1]
    if {![llength $ends]} {
        return 1e6
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Only endpoints below zero get a chain, sized to the margin. Most port
# paths sit a little above zero, where sign-off passes them: on the tree
# database of run chain_pass, 755 port endpoints were below zero at FF on
# placement parasitics and 12,753 below 25 ps (run hold_trial).
proc repair_port_hold {margin_ps cell setup_keep_ps {kind port}} {
    set step ""
    set added 0
    for {set round 1} {$round <= 3} {incr round} {
        set misses [port_hold_misses 0 $kind]
        puts "$kind hold round $round: [dict size $misses] endpoints below 0 ps, chains to $margin_ps ps"
        if {![dict size $misses]} {
            break
        }
        set count 0
        set skipped 0
        dict for {name slack} $misses {
            set short [expr {$margin_ps - $slack * 1e12}]
            set pin [get_pins $name]
            if {$step eq ""} {
                # one buffer measures the step at FF and SS
                set before_hold [expr {$slack * 1e12}]
                set before_setup [setup_slack_ps $name]
                insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${kind}_hold_buf -net_name ${kind}_hold_net
                estimate_parasitics -placement
                set after [find_timing_paths -path_delay min -corner fast -to $pin -endpoint_path_count 1]
                set step [expr {[[lindex $after 0] slack] * 1e12 - $before_hold}]
                set step_slow [expr {$before_setup - [setup_slack_ps $name]}]
                puts [format "$kind hold: one %s adds %.1f ps at FF and %.1f ps at SS" $cell $step $step_slow]
                if {$step < 1} {
                    fail "a hold buffer adds no delay at FF"
                }
                set step_slow [expr {max($step_slow, $step)}]
                incr count
                set short [expr {$short - $step}]
            }
            set more [expr {int(ceil($short / $step))}]
            set room [expr {int(([setup_slack_ps $name] - $setup_keep_ps) / $step_slow)}]
            if {$more > $room} {
                incr skipped
                set more [expr {max($room, 0)}]
            }
            for {set i 0} {$i < $more} {incr i} {
                insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${kind}_hold_buf -net_name ${kind}_hold_net
            }
            incr count $more
        }
        incr added $count
        estimate_parasitics -placement
        puts "$kind hold round $round: $count buffers, $skipped endpoints short of setup room"
        if {!$count} {
            break
        }
    }
    puts "$kind hold: $added buffers"
}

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

# Endpoints at the fast corner with hold slack below the margin whose path
# starts at an input port (kind port) or ends at a macro pin (kind macro):
# {pin seconds}.
proc port_hold_misses {margin_ps {kind port}} {
    set misses {}
    set ends [find_timing_paths -path_delay min -corner fast -slack_max [expr {$margin_ps * 1e-12}] \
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

proc repair_port_hold {margin_ps cell setup_keep_ps {kind port}} {
    set step ""
    set added 0
    for {set round 1} {$round <= 3} {incr round} {
        set misses [port_hold_misses $margin_ps $kind]
        puts "$kind hold round $round: [dict size $misses] endpoints below $margin_ps ps"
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

# Hold on every other endpoint, ahead of repair_timing -hold. That repair
# works one endpoint at a time, about 2.5 s each here: in the routing stage
# of run mend_pass it worked 1,951 endpoints below its margin, most of the
# stage's 87 minutes, and stopped at its buffer bound. Here the endpoints
# below the margin are found once a round, with their setup slack at SS
# read before any buffer goes in (a chain ahead of one pin changes the
# paths of that pin only), and each pin whose setup slack has room for its
# chain gets one. repair_timing -hold then works what is left: the pins
# without setup room, whose hold must be mended on a branch of their own.
# Output ports are left to it. parasitics is the estimate_parasitics mode.
proc repair_endpoint_hold {margin_ps cell setup_keep_ps parasitics} {
    set step ""
    set added 0
    set start [clock seconds]
    for {set round 1} {$round <= 3} {incr round} {
        set misses {}
        foreach end [find_timing_paths -path_delay min -corner fast -slack_max [expr {$margin_ps * 1e-12}] \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [$end pin]
            if {[sta::sta_to_db_pin $pin] eq "NULL"} continue
            dict set misses [get_full_name $pin] [expr {[$end slack] * 1e12}]
        }
        puts "endpoint hold round $round: [dict size $misses] endpoints below $margin_ps ps"
        if {![dict size $misses]} {
            break
        }
        if {$step eq ""} {
            # one buffer measures the step at FF and SS
            set name [lindex [dict keys $misses] 0]
            set pin [get_pins $name]
            set before_setup [setup_slack_ps $name]
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name end_hold_buf -net_name end_hold_net
            estimate_parasitics -$parasitics
            set after [find_timing_paths -path_delay min -corner fast -to $pin -endpoint_path_count 1]
            set step [expr {[[lindex $after 0] slack] * 1e12 - [dict get $misses $name]}]
            set step_slow [expr {$before_setup - [setup_slack_ps $name]}]
            puts [format "endpoint hold: one %s adds %.1f ps at FF and %.1f ps at SS" $cell $step $step_slow]
            if {$step < 1} {
                fail "a hold buffer adds no delay at FF"
            }
            set step_slow [expr {max($step_slow, $step)}]
            incr added
            dict set misses $name [expr {[dict get $misses $name] + $step}]
        }
        # setup slack of every miss, read before the chains go in
        set chains {}
        set skipped 0
        dict for {name slack} $misses {
            set more [expr {int(ceil(($margin_ps - $slack) / $step))}]
            if {$more <= 0} continue
            set room [expr {int(([setup_slack_ps $name] - $setup_keep_ps) / $step_slow)}]
            if {$more > $room} {
                incr skipped
                set more [expr {max($room, 0)}]
            }
            if {$more} {
                lappend chains $name $more
            }
        }
        set count 0
        foreach {name more} $chains {
            set pin [get_pins $name]
            for {set i 0} {$i < $more} {incr i} {
                insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name end_hold_buf -net_name end_hold_net
            }
            incr count $more
        }
        incr added $count
        estimate_parasitics -$parasitics
        puts "endpoint hold round $round: $count buffers on [expr {[llength $chains] / 2}] pins, $skipped endpoints short of setup room ([expr {[clock seconds] - $start}] s)"
        if {!$count} {
            break
        }
    }
    puts "endpoint hold: $added buffers"
}

# Lestes-WS hold chains ahead of endpoints

# Hold on every other endpoint, ahead of repair_timing -hold. That repair
# works one endpoint at a time, about 2.5 s each here: in the routing stage
# of run mend_pass it worked 1,951 endpoints below its margin, most of the
# stage's 87 minutes, and stopped at its buffer bound. Here the endpoints
# below the margin at either corner are found once a round, with their
# setup slack at SS read before any buffer goes in (a chain ahead of one
# pin changes the paths of that pin only), and each pin whose setup slack
# has room for its chain gets one, long enough for both corners.
# repair_timing -hold holds the margin at both corners too, and then works
# what is left: the pins without setup room, whose hold must be mended on a
# branch of their own. Output ports are left to it. parasitics is the
# estimate_parasitics mode.
proc hold_misses_ps {corner margin_ps} {
    set misses {}
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max [slack_ui $margin_ps] \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [$end pin]
        if {[sta::sta_to_db_pin $pin] eq "NULL"} continue
        dict set misses [get_full_name $pin] [expr {[$end slack] * 1e12}]
    }
    return $misses
}

proc hold_slack_ps {pin corner} {
    set ends [find_timing_paths -path_delay min -corner $corner -to [get_pins $pin] -endpoint_path_count 1]
    if {![llength $ends]} {
        return 1e6
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc repair_endpoint_hold {margin_ps cell setup_keep_ps parasitics} {
    set step ""
    set added 0
    set start [clock seconds]
    for {set round 1} {$round <= 3} {incr round} {
        set fast [hold_misses_ps fast $margin_ps]
        set slow [hold_misses_ps slow $margin_ps]
        set names [lsort -unique [concat [dict keys $fast] [dict keys $slow]]]
        puts "endpoint hold round $round: [llength $names] endpoints below $margin_ps ps\
            ([dict size $fast] at FF, [dict size $slow] at SS)"
        if {![llength $names]} {
            break
        }
        if {$step eq ""} {
            # one buffer measures the step of hold at FF and SS and of setup at SS
            set name [lindex $names 0]
            set pin [get_pins $name]
            set before_fast [hold_slack_ps $name fast]
            set before_slow [hold_slack_ps $name slow]
            set before_setup [setup_slack_ps $name]
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name end_hold_buf -net_name end_hold_net
            estimate_parasitics -$parasitics
            set step [expr {[hold_slack_ps $name fast] - $before_fast}]
            set step_hold_slow [expr {[hold_slack_ps $name slow] - $before_slow}]
            set step_slow [expr {$before_setup - [setup_slack_ps $name]}]
            puts [format "endpoint hold: one %s adds %.1f ps of hold at FF, %.1f ps at SS, and costs %.1f ps of setup at SS" \
                $cell $step $step_hold_slow $step_slow]
            if {$step < 1 || $step_hold_slow < 1} {
                fail "a hold buffer adds no delay at FF or SS"
            }
            set property_ps [get_property $pin slack_max]
            if {abs($property_ps - [setup_slack_ps $name]) > 0.5} {
                fail "the setup slack property of $name reads $property_ps, not [setup_slack_ps $name] ps"
            }
            set step_slow [expr {max($step_slow, $step_hold_slow)}]
            incr added
            if {[dict exists $fast $name]} {
                dict set fast $name [expr {[dict get $fast $name] + $step}]
            }
            if {[dict exists $slow $name]} {
                dict set slow $name [expr {[dict get $slow $name] + $step_hold_slow}]
            }
        }
        # setup slack of every miss, read before the chains go in
        set chains {}
        set skipped 0
        foreach name $names {
            set more 0
            if {[dict exists $fast $name]} {
                set more [expr {max($more, int(ceil(($margin_ps - [dict get $fast $name]) / $step)))}]
            }
            if {[dict exists $slow $name]} {
                set more [expr {max($more, int(ceil(($margin_ps - [dict get $slow $name]) / $step_hold_slow)))}]
            }
            if {$more <= 0} continue
            set room [expr {int(([get_property [get_pins $name] slack_max] - $setup_keep_ps) / $step_slow)}]
            if {$more > $room} {
                incr skipped
                set more [expr {max($room, 0)}]
            }
            if {$more} {
                lappend chains $name $more
            }
        }
        # Insert the chains on placement parasitics. On global-route parasitics
        # every insert_buffer routes its nets again at once and then checks
        # every edge of the routing grid, about a second a call here; the
        # global router takes all the new nets together below.
        estimate_parasitics -placement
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

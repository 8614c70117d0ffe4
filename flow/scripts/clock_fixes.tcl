# Lestes-WS clock-network fixes

# find_timing_paths takes -slack_max in the library's time unit (ps here),
# not in seconds. Given seconds, it found only the endpoints below zero:
# in run chain_pass the endpoint chains took 201 endpoints and
# repair_timing -hold then found 1,863 below its 15 ps margin.
proc slack_ui {margin_ps} {
    return [sta::time_sta_ui [expr {$margin_ps * 1e-12}]]
}

# Clock pins over the slew target at the slow corner. An offending net's
# driver becomes the largest clock buffer; where it already is one, the
# loads are split in two along the net's longer side, and each half gets a
# clock buffer at its centre. With registers_only set, only the clock pins
# of registers count, not those of clock gates: sign-off limits the slew at
# register clock pins (14,097 pins in run heir_signoff), and a split above
# a clock gate delays its whole branch by a buffer. In run heir_pass the
# routing stage split trunk nets for the slew at gates' clock pins, and the
# register files' latest clock pin went from 41.2 to 64.9 ps after the
# flops' mean at SS (placement estimates). The tree stage counts the gates'
# pins: without its splits of gate nets (slews up to 104 ps at a gate's
# clock pin) that pin stood at 66.0 ps after the tree (run split_trial).
proc split_slow_clock_nets {target buffer prefix {registers_only 0}} {
    set biggest [lindex $::env(CTS_BUFFERS) end]
    set clock_nets [dict create]
    set clock_net_objects [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {$registers_only && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $target} {
            set net [get_nets -of_objects $pin]
            set name [get_full_name $net]
            dict lappend clock_nets $name [list [get_full_name $pin] $slew]
            dict set clock_net_objects $name $net
        }
    }
    # The SDC's port budgets count from a reference register at the mean clock
    # arrival, chosen when the SDC was read. A net on that register's clock path
    # is left as it is, since a buffer there would move every budget with it in
    # this session, while sign-off chooses its reference on the final tree.
    set reference_nets {}
    foreach key [array names ::clock_arrival::chosen] {
        set pin $::clock_arrival::chosen($key)
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} break
            lappend reference_nets [get_full_name $net]
            set driver ""
            foreach candidate [get_pins -quiet -of_objects $net] {
                if {[get_property $candidate direction] eq "output"} { set driver $candidate }
            }
            if {$driver eq ""} break
            set next ""
            foreach input [get_pins -of_objects [get_cells -of_objects $driver]] {
                if {[get_property $input lib_pin_name] in {A CLK}} { set next $input }
            }
            if {$next eq ""} break
            set pin $next
        }
        puts "clock slew: port budget reference $key, [llength $reference_nets] clock nets on its path so far"
    }
    set split 0
    foreach name [dict keys $clock_nets] {
        set stanet [dict get $clock_net_objects $name]
        if {$name in $reference_nets} {
            puts "clock slew: clock net $name left: it is on the port budgets' reference clock path"
            continue
        }
        set net [sta::sta_to_db_net $stanet]
        set driver ""
        set loads {}
        foreach pin [get_pins -of_objects $stanet] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                set box [$iterm getBBox]
                lappend loads [list $pin [$iterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        set pins [dict get $clock_nets $name]
        set worst [lindex [lsort -real -decreasing -index 1 $pins] 0]
        if {$driver eq ""} {
            fail "clock net $name has no driving cell"
        }
        set master [[$driver getMaster] getName]
        puts "clock slew: clock net $name, driver [$driver getName] ($master), [llength $loads] loads, [llength $pins] over, worst $worst"
        if {[regexp {^BUF} $master] && $master ne $biggest} {
            replace_cell [$driver getName] $biggest
            puts "clock slew:   $master -> $biggest"
            continue
        }
        set xs [lmap l $loads {lindex $l 2}]
        set ys [lmap l $loads {lindex $l 3}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
        set loads [lsort -integer -index $axis $loads]
        set half [expr {[llength $loads] / 2}]
        set k 0
        foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
            set sx 0
            set sy 0
            foreach l $group {
                incr sx [lindex $l 2]
                incr sy [lindex $l 3]
            }
            set gx [um [expr {$sx / [llength $group]}]]
            set gy [um [expr {$sy / [llength $group]}]]
            set bname ${prefix}_clock_split_[incr split]
            insert_buffer -buffer_cell $buffer -net $stanet -load_pins [lmap l $group {lindex $l 0}] \
                -location [list $gx $gy] -buffer_name $bname -net_name ${bname}_net
            puts "clock slew:   $bname ($buffer) at $gx $gy for [llength $group] loads"
        }
    }
    puts "clock slew: $split buffers added"
    return $split
}

# Useful skew at clock gates whose enable misses setup. A gate's clock
# pin arrives well before the registers that launch its enable, since its
# branch has the gate's own delay below it. Buffers ahead of the gate's
# clock pin move its clock later, one at a time, while the enable needs it,
# the paths that the gated clock launches keep SKEW_SETUP_MARGIN of setup
# slack, and the enable keeps SKEW_HOLD_MARGIN of hold slack (a buffer is
# taken to add 0.6 times at the fast corner what it adds at the slow one).
# Hold on the paths that the gated clock captures is left to hold repair.
# Each step is read back from the timer. Buffer names begin with the
# stage's prefix.
proc gated_sinks {gclk} {
    set sinks {}
    set frontier [list $gclk]
    while {[llength $frontier]} {
        set next {}
        foreach driver $frontier {
            foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
                if {[get_property $pin direction] ne "input"} continue
                set cell [get_cells -of_objects $pin]
                if {[regexp {^BUF} [get_property $cell ref_name]]} {
                    foreach out [get_pins -of_objects $cell] {
                        if {[get_property $out direction] eq "output"} { lappend next $out }
                    }
                } else {
                    lappend sinks $cell
                }
            }
        }
        set frontier $next
    }
    return $sinks
}
proc gate_budget {sinks ena} {
    set setup 1e9
    foreach cell $sinks {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "output"} {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $setup} { set setup $slack }
            }
        }
    }
    return [list $setup [get_property $ena slack_min]]
}
set ::skew_buffers 0
proc skew_clock_gates {prefix} {
    set skewed 0
    foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        set ena ""
        set clk ""
        set gclk ""
        foreach pin [get_pins -of_objects $cell] {
            switch [get_property $pin lib_pin_name] {
                ENA { set ena $pin }
                CLK { set clk $pin }
                GCLK { set gclk $pin }
            }
        }
        if {$ena eq "" || $clk eq "" || $gclk eq ""} {
            fail "clock gate [get_full_name $cell] lacks ENA, CLK or GCLK"
        }
        set slack [get_property $ena slack_max]
        if {$slack eq "" || $slack >= $::env(SKEW_SETUP_MARGIN)} continue
        set sinks [gated_sinks $gclk]
        set name [get_full_name $cell]
        set start $slack
        set step 0
        set k 0
        while {$slack < $::env(SKEW_SETUP_MARGIN) && $k < $::env(SKEW_MAX_BUFFERS)} {
            lassign [gate_budget $sinks $ena] setup hold
            # the next buffer adds about what the last one did (a first guess
            # of 20 ps at the slow corner)
            set guess [expr {$step > 0 ? $step : 20.0}]
            if {$setup - $guess < $::env(SKEW_SETUP_MARGIN) || $hold - 0.6 * $guess < $::env(SKEW_HOLD_MARGIN)} break
            set bname ${prefix}_clock_skew_[incr ::skew_buffers]
            insert_buffer -buffer_cell $::env(SKEW_BUFFER) -load_pins [list $clk] \
                -buffer_name $bname -net_name ${bname}_net
            incr k
            set before $slack
            set slack [get_property $ena slack_max]
            set step [expr {$slack - $before}]
        }
        if {$k} {
            incr skewed
            puts [format "skew: clock gate %s: enable slack %.1f -> %.1f ps with %d buffers, %d sinks" \
                $name $start $slack $k [llength $sinks]]
        } else {
            puts [format "skew: clock gate %s: enable slack %.1f ps, no room for skew (launch setup %.1f, enable hold %.1f ps)" \
                $name $start {*}[gate_budget $sinks $ena]]
        }
    }
    puts "skew: $skewed clock gates skewed, $::skew_buffers skew buffers in all"
    # Buffers put into the clock network leave stale slacks in the timer's
    # cache (a worst slack of -1.3 ns that no path had, in a trial); a full
    # update clears them.
    sta::delays_invalid
}

# Useful skew at capture flops. A flop whose data misses setup gets its
# clock later through a chain of SKEW_BUFFER cells ahead of its clock pin,
# as far as the paths that it launches keep the setup target and its data
# and scan inputs keep hold_keep_ps at the fast corner. The tree builder
# leaves gated branches up to 85 ps after the free flops at SS (run
# readback_pass), and the worst classes launch from gated stage registers
# into free ones. Budgets are read once and the chains go in together.
set ::capture_skew_buffers 0
proc input_hold_slack {cell} {
    set hold 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "CLK"} continue
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold} { set hold $slack }
    }
    return $hold
}
# Hold slack at FF of a register's data pin alone, in seconds. Its scan
# input is left out: a shift path has the whole period of setup room, so
# the hold repair that follows mends it with delay cells at no setup cost.
# In run capture_signoff the three failing flop-table registers had 57 to
# 112 ps of hold at their data pins on the extraction, and the worst of
# them had taken one skew buffer of the three allowed.
proc data_hold_slack {cell} {
    set hold 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold} { set hold $slack }
    }
    return $hold
}
proc skew_capture_flops {prefix below_ps target_ps hold_keep_ps max_chain} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max [slack_ui $below_ps] \
        -group_path_count 100000 -endpoint_path_count 1]
    # Slack queries below free the path ends, so read them all first.
    set endpoints {}
    foreach end $ends {
        lappend endpoints [list [get_full_name [$end pin]] [$end slack]]
    }
    set plan {}
    foreach endpoint $endpoints {
        lassign $endpoint name end_slack
        set pin [get_pins $name]
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        set clk ""
        set launch 1e9
        foreach other [get_pins -of_objects $cell] {
            set slack_max [get_property $other slack_max]
            if {[get_property $other lib_pin_name] eq "CLK"} {
                set clk $other
            } elseif {[get_property $other direction] eq "output"} {
                if {$slack_max ne "" && $slack_max < $launch} { set launch $slack_max }
            }
        }
        set hold [data_hold_slack $cell]
        if {$clk eq ""} continue
        lappend plan [list $cell $clk $pin [expr {$end_slack * 1e12}] $launch $hold]
    }
    puts "capture skew: [llength $plan] flops below $below_ps ps"

    # one buffer measures the step at SS and FF
    set step_slow 0
    set step_fast 0
    set skewed 0
    foreach entry $plan {
        lassign $entry cell clk pin slack launch hold
        if {$step_slow == 0} {
            set guess 25.0
        } else {
            set guess $step_slow
        }
        set need [expr {int(ceil(($target_ps - $slack) / $guess))}]
        set room_launch [expr {int(floor(($launch - $target_ps) / $guess))}]
        set room_hold [expr {$step_fast > 0 ? int(floor(($hold - $hold_keep_ps) / $step_fast)) : 1}]
        set chain [expr {min($need, $room_launch, $room_hold, $max_chain)}]
        if {$chain < 1} continue
        for {set k 0} {$k < $chain} {incr k} {
            set name ${prefix}_capture_skew_[incr ::capture_skew_buffers]
            insert_buffer -buffer_cell $::env(SKEW_BUFFER) -load_pins [list $clk] \
                -buffer_name $name -net_name ${name}_net
            if {$step_slow == 0} {
                set step_slow [expr {[get_property $pin slack_max] - $slack}]
                set step_fast [expr {$hold - [data_hold_slack $cell]}]
                puts [format "capture skew: one %s moves a capture clock %.1f ps at SS, %.1f ps of hold at FF" \
                    $::env(SKEW_BUFFER) $step_slow $step_fast]
                if {$step_slow < 1} {
                    fail "a capture skew buffer adds no delay"
                }
                # The worst hold at an input can come from a path that the
                # budget does not see (a port), so the FF step is taken as at
                # least 0.6 of the SS step.
                set step_fast [expr {max($step_fast, 0.6 * $step_slow)}]
                set room_hold [expr {int(floor(($hold - $hold_keep_ps) / $step_fast))}]
                set chain [expr {min($chain, $room_hold)}]
            }
        }
        incr skewed
    }
    sta::delays_invalid
    puts "capture skew: $skewed flops skewed, $::capture_skew_buffers buffers"
}

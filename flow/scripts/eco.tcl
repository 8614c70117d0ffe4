# Lestes-WS ECO on the routed database
#
# The last repairs before this stage ran on global-route parasitics. Here the
# routed design is extracted by the flow's rules and read for each corner,
# and the stage repairs what those parasitics show: a buffer at each port
# that meets a register directly, clock pins over their slew target, data
# slew and capacitance, setup, then hold. Only the changed cells move: the
# rest are locked around legalization. Each net whose pins changed or moved
# loses its wires and is routed again by incremental global routing here and
# by detailed routing in the next stage (eco_route.tcl). Supply straps on M8 and M9, which carry no signal, are
# added first (pg_straps.tcl).

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/pg_straps.tcl
stage_begin eco $build/5_1_route.odb

# supply straps
set added [pg_add_straps $::env(PG_STRAPS_PER_GAP)]
puts "eco: supply straps and vias added: $added"
connect_supplies

load_timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
unset_case_analysis [get_ports scan_en]

# Extracted parasitics, for each corner. Placement estimates are made
# first, so that the resizer estimates each net that it changes from then
# on by placement, while every other net keeps its extracted parasitics.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $build/eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
file delete $spef
report_stage eco_before

# A signature of each routed signal net: its pins, with their cells' masters,
# places and orientations. A net whose signature changes is routed again.
proc net_signature {net} {
    set parts {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend parts "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]:[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend parts "port:[$bterm getName]"
    }
    return [join [lsort $parts] " "]
}
set signatures [dict create]
foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
puts "eco: [dict size $signatures] routed signal nets recorded"

global_route -start_incremental

# 1. a buffer between each port and the cells that it meets, where there is
# none
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
set port_buffers 0
foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[is_buffer [$iterm getInst]]} {
            set buffered 1
        }
    }
    if {$buffered} continue
    set bbox [[lindex [$bterm getBPins] 0] getBBox]
    set core [$::block getCoreArea]
    set x [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
    set y [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    set x [expr {min(max($x, [um [$core xMin]] + 1.0), [um [$core xMax]] - 1.0)}]
    set y [expr {min(max($y, [um [$core yMin]] + 1.0), [um [$core yMax]] - 1.0)}]
    set name eco_port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    # with no load pins, the buffer goes right after the net's driver: the
    # port for an input, the cell for an output
    set stanet [get_nets -quiet [$net getName]]
    if {[llength $stanet] != 1} {
        fail "net [$net getName] of port [$bterm getName] not found by the timer"
    }
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net $stanet \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr port_buffers
    puts "eco: buffer $name at [$bterm getName]"
}
puts "eco: $port_buffers port buffers"

# 2. clock pins over the slew target at the slow corner. An offending net's
# driver becomes the largest clock buffer; where it already is one, the
# loads are split in two along the net's longer side, and each half gets a
# clock buffer at its centre.
set biggest [lindex $::env(CTS_BUFFERS) end]
set clock_nets [dict create]
set clock_net_objects [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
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
    puts "eco: port budget reference $key, [llength $reference_nets] clock nets on its path so far"
}
set split 0
foreach name [dict keys $clock_nets] {
    set stanet [dict get $clock_net_objects $name]
    if {$name in $reference_nets} {
        puts "eco: clock net $name left: it is on the port budgets' reference clock path"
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
    puts "eco: clock net $name, driver [$driver getName] ($master), [llength $loads] loads, [llength $pins] over, worst $worst"
    if {[regexp {^BUF} $master] && $master ne $biggest} {
        replace_cell [$driver getName] $biggest
        puts "eco:   $master -> $biggest"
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
        set bname eco_clk_[incr split]
        insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net $stanet -load_pins [lmap l $group {lindex $l 0}] \
            -location [list $gx $gy] -buffer_name $bname -net_name ${bname}_net
        puts "eco:   $bname ($::env(ECO_CLOCK_BUFFER)) at $gx $gy for [llength $group] loads"
    }
}

# 3. Useful skew at clock gates whose enable misses setup. A gate's clock
# pin arrives well before the registers that launch its enable, since its
# branch has the gate's own delay below it. Buffers ahead of the gate's
# clock pin move its clock later, one at a time, while the enable needs it,
# the paths that the gated clock launches keep ECO_SETUP_MARGIN of setup
# slack, and the enable keeps ECO_HOLD_MARGIN of hold slack (a buffer is
# taken to add 0.6 times at the fast corner what it adds at the slow one).
# Hold on the paths that the gated clock captures is left to hold repair
# below. Each step is read back from the timer.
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
proc skew_clock_gates {} {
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
        if {$slack eq "" || $slack >= $::env(ECO_SETUP_MARGIN)} continue
        set sinks [gated_sinks $gclk]
        set name [get_full_name $cell]
        set start $slack
        set step 0
        set k 0
        while {$slack < $::env(ECO_SETUP_MARGIN) && $k < $::env(ECO_SKEW_MAX_BUFFERS)} {
            lassign [gate_budget $sinks $ena] setup hold
            # the next buffer adds about what the last one did (a first guess
            # of 20 ps at the slow corner)
            set guess [expr {$step > 0 ? $step : 20.0}]
            if {$setup - $guess < $::env(ECO_SETUP_MARGIN) || $hold - 0.6 * $guess < $::env(ECO_HOLD_MARGIN)} break
            set bname eco_skew_[incr ::skew_buffers]
            insert_buffer -buffer_cell $::env(ECO_SKEW_BUFFER) -load_pins [list $clk] \
                -buffer_name $bname -net_name ${bname}_net
            incr k
            set before $slack
            set slack [get_property $ena slack_max]
            set step [expr {$slack - $before}]
        }
        if {$k} {
            incr skewed
            puts [format "eco: clock gate %s: enable slack %.1f -> %.1f ps with %d buffers, %d sinks" \
                $name $start $slack $k [llength $sinks]]
        } else {
            puts [format "eco: clock gate %s: enable slack %.1f ps, no room for skew (launch setup %.1f, enable hold %.1f ps)" \
                $name $start {*}[gate_budget $sinks $ena]]
        }
    }
    puts "eco: $skewed clock gates skewed, $::skew_buffers skew buffers in all"
    # Buffers put into the clock network leave stale slacks in the timer's
    # cache (a worst slack of -1.3 ns that no path had, in a trial); a full
    # update clears them.
    sta::delays_invalid
}
skew_clock_gates

# 4. slew and capacitance, 5. setup, 6. hold. Buffer removal is left out, so
# that the port hold buffers stay.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
report_stage eco_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
    -max_iterations $::env(ECO_REPAIR_ITERATIONS) -skip_buffer_removal -verbose
report_stage eco_setup
# Setup repair can make room at a clock gate that had none: skew once more,
# and repair the paths that this moves.
skew_clock_gates
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
    -max_iterations $::env(ECO_REPAIR_ITERATIONS) -skip_buffer_removal -verbose
report_stage eco_setup2
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ROUTE_HOLD_BUFFER_PERCENT) \
        -verbose} message]} {
    puts "eco: hold repair stopped: $message"
}
report_stage eco_hold

# legalize only what changed
set locked {}
foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# unroute the nets whose pins changed or moved
set unrouted 0
foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $signatures $name]} continue
    if {[dict get $signatures $name] ne [net_signature $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
}
puts "eco: $unrouted routed nets unrouted for rerouting"
global_route -end_incremental -congestion_report_file [report_file congestion_eco.rpt]

# Detailed routing runs in a session of its own (eco_route.tcl): in this
# one, with the timer and the extracted parasitics loaded, it ran out of the
# machine's memory.
connect_supplies
check_supplies
stage_end 5_2_eco.odb

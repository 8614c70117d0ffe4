# Lestes-WS layout figures

source [file dirname [info script]]/../flow/scripts/common.tcl
set stage_name layout_figures
set failures {}
set lines {}

proc note {line} {
    global lines
    puts $line
    lappend lines $line
}

proc judge {ok text} {
    global failures
    note [string trimright [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]]
    if {!$ok} {
        lappend failures $text
    }
}

proc write_report {} {
    global lines
    set report [open [report_file layout_figures.txt] w]
    foreach line $lines {
        puts $report $line
    }
    close $report
}

# Rise arrival of a clock pin at each scene, midway between early and late,
# in ps: {clock {scene ps}}. A pin that a clock reaches only ideally is an error.
proc rise_arrival {pin} {
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            set ok [regexp {^\d+ (\S+) [\^v](?:min|max) (\S+) (\S) \(clock (prop|ideal)\)} $tag -> scene clock edge kind]
            if {!$ok || $kind ne "prop"} {
                $paths finish
                error "[get_full_name $pin]: no propagated clock in '$tag'"
            }
            if {$edge eq "^"} {
                dict lappend times "$clock $scene" [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    set result {}
    dict for {key values} $times {
        dict set result {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
    return $result
}

# Worst slew of a pin at one scene, rise or fall, in ps.
proc worst_slew {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set worst 0.0
    foreach edge {rise fall} {
        set text [string trim [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene $scene]] max 0 3]]
        if {![string is double -strict $text]} {
            error "unreadable slew '$text' at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $text)}]
    }
    return $worst
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {[catch {
    # read the database
    if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
        error "no readable database in ODB"
    }
    note "database $::env(ODB)"
    read_db $::env(ODB)
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

    # count cells by threshold flavour
    # Fill and decap cells are CORE SPACER in the kit's LEF, taps CORE WELLTAP.
    set flavours [dict create L 0 R 0 SL 0]
    set unknown {}
    set counted 0
    set spacers 0
    set taps 0
    set cell_area 0.0
    set macro_area 0.0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set type [$master getType]
        if {$type eq "CORE_SPACER"} {
            incr spacers
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {$type eq "CORE_WELLTAP"} {
            incr taps
            continue
        }
        incr counted
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        } else {
            lappend unknown [$master getName]
        }
    }
    note [format "cells %d counted (%d taps, %d fill and decap cells left out), %d macros" \
        $counted $taps $spacers $macros]
    judge [expr {$counted > 0}] "$counted standard cells to count"
    judge [expr {![llength $unknown]}] "cells without a threshold suffix: [llength $unknown] [lrange [lsort -unique $unknown] 0 4]"
    note [format "LVT %d (%.1f %%), RVT %d (%.1f %%), SLVT %d (%.1f %%)" \
        {*}[concat {*}[lmap flavour {L R SL} {
            list [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / max($counted, 1)}]
        }]]]
    set slvt [expr {100.0 * [dict get $flavours SL] / max($counted, 1)}]
    judge [expr {$counted > 0 && $slvt <= 35.0}] [format "SLVT share %.1f %% (at most 35 %%)" $slvt]

    # utilization, cells with taps and macros over the core
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    note [format "core %.3f x %.3f um, %.1f um2; cells %.1f um2, macros %.1f um2" \
        [um [$core dx]] [um [$core dy]] $core_area $cell_area $macro_area]
    judge [expr {$utilization >= 50.0 && $utilization <= 75.0}] \
        [format "utilization %.2f %% (50 to 75 %%)" $utilization]

    # timing setup as in the flow, with the tree's own latencies
    load_timing
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)

    # Extract a routed database. Every other one gets placement estimates.
    set routed 0
    set signal_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        incr signal_nets
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed} {
        note "parasitics: extracted with $::env(RCX_RULES) ($routed of $signal_nets signal nets routed)"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set spef [report_file layout_figures.spef]
        write_spef $spef
        read_spef $spef
        file delete $spef
    } else {
        note "parasitics: estimated from placement (no net is routed)"
        estimate_parasitics -placement
    }

    # clock pins of the flops and of the register files
    set flop_pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(SDF|DFF)} $cell]} {
            lappend flop_pins $pin
        }
    }
    set macro_pins {}
    foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
        if {[string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macro_pins $pin
        }
    }
    note "clock pins: [llength $flop_pins] flops, [llength $macro_pins] register-file pins"
    judge [expr {[llength $macro_pins] == 48}] "[llength $macro_pins] register-file clock pins (48 expected)"

    # arrival at every clock pin
    puts "timing the clock pins"
    set flop_arrivals {}
    set unclocked 0
    foreach pin $flop_pins {
        set arrival [rise_arrival $pin]
        if {![dict size $arrival]} {
            incr unclocked
        }
        dict for {clock scenes} $arrival {
            dict for {scene time} $scenes {
                dict lappend flop_arrivals "$clock $scene" $time
            }
        }
    }
    judge [expr {!$unclocked}] "flops that no clock reaches: $unclocked"
    set scenes $::env(CORNERS)
    note "insertion delay: rise arrival at each flop clock pin, midway between early and late;"
    note "skew: latest minus earliest flop (ps)"
    note [format "%-10s %-5s %6s %8s %8s %8s %8s" clock corner flops min mean max skew]
    set flop_mean {}
    foreach clock {core_clk fabric_clk} {
        foreach scene $scenes {
            if {![dict exists $flop_arrivals "$clock $scene"]} {
                judge 0 "no flop reached by $clock at $scene"
                continue
            }
            set values [dict get $flop_arrivals "$clock $scene"]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            dict set flop_mean $clock $scene [mean $values]
            note [format "%-10s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $clock $scene [llength $values] \
                $low [mean $values] $high [expr {$high - $low}]]
        }
    }

    # register-file clock pins against the flops of core_clk
    note "register-file clock pins on core_clk: arrival against the flops' mean, and slew (ps)"
    note [format "%-5s %8s %8s %8s %8s" corner earliest latest worst_off worst_slew]
    set macro_arrivals [lmap pin $macro_pins {rise_arrival $pin}]
    foreach scene $scenes {
        set offsets {}
        set slews {}
        set missing 0
        foreach pin $macro_pins arrival $macro_arrivals {
            if {![dict exists $arrival core_clk $scene] || ![dict exists $flop_mean core_clk $scene]} {
                incr missing
                continue
            }
            lappend offsets [expr {[dict get $arrival core_clk $scene] - [dict get $flop_mean core_clk $scene]}]
            lappend slews [worst_slew $pin $scene]
        }
        judge [expr {!$missing}] "register-file clock pins without a core_clk arrival at $scene: $missing"
        if {![llength $offsets]} continue
        set worst_offset [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
        set worst_slew [tcl::mathfunc::max {*}$slews]
        note [format "%-5s %8.1f %8.1f %8.1f %8.1f" $scene [tcl::mathfunc::min {*}$offsets] \
            [tcl::mathfunc::max {*}$offsets] $worst_offset $worst_slew]
        judge [expr {$worst_slew <= 60.0}] [format "register-file clock slew %.1f ps at %s (at most 60)" $worst_slew $scene]
        judge [expr {$worst_offset <= 60.0}] \
            [format "register-file clock arrival within %.1f ps of the flops' mean at %s (at most 60)" $worst_offset $scene]
    }
} message]} {
    judge 0 "the figures stopped: $message"
}

if {[llength $failures]} {
    note "LAYOUT FIGURES FAIL ([llength $failures] failed)"
    write_report
    exit 1
}
note "LAYOUT FIGURES PASS"
write_report

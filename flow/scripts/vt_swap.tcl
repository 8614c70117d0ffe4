# Lestes-WS threshold swaps on the routed database
#
# The last routing moves setup by tens of picoseconds against what the ECO
# stage saw (eco_pass: -24.8 ps on the ECO's estimate, -58.0 ps once routed
# again), and every change of place or size needs routing again. The
# platform's three threshold flavours of a cell (R, L, SL) share one layout
# but for the threshold layers, so a cell can change flavour on the routed
# database with no change to placement or wiring. This stage, on parasitics
# extracted from the routed design by the flow's rules and read for each
# corner:
#   1. makes each data cell on a path with less than VT_SETUP_MARGIN of setup
#      slack at the slow corner SLVT, in rounds, leaving clock-network cells
#      alone;
#   2. makes the driver of each pin over VT_SLEW_MARGIN percent below its
#      slew limit at the slow corner SLVT;
#   3. for an endpoint that still misses setup, delays its capture clock by
#      taking its clock buffer, then the one above, to a slower flavour
#      (SL to L to R), step by step, while every register under that buffer
#      keeps VT_SETUP_MARGIN of setup slack on the paths it launches and
#      VT_HOLD_MARGIN of hold slack on the paths it captures, and the
#      endpoint gains; never on the clock path of the port budgets'
#      reference register, nor through a clock gate;
#   4. puts back the former flavour of each swapped data cell on a path with
#      less than VT_HOLD_MARGIN of hold slack, where that path had more
#      before this stage, until no such path is left.
# Every swap is checked to keep the cell's size and pins; the stage fails
# otherwise, and it fails if the design is no longer routed.

source [file dirname [info script]]/common.tcl
stage_begin vt_swap $build/5_3_eco_route.odb

load_timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
unset_case_analysis [get_ports scan_en]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $build/vt_swap.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
file delete $spef
report_stage vt_before

# margins in ps, the timer's unit for slack limits and pin properties;
# path ends give their slack in seconds
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)

# The same cell in another flavour, or "" where there is none. A twin must
# have the same size and the same pins, or the stage stops.
proc vt_twin {master flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem current]} {
        return ""
    }
    if {$current eq $flavour} {
        return ""
    }
    set twin [[ord::get_db] findMaster $stem$flavour]
    if {$twin eq "NULL"} {
        return ""
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        fail "[$twin getName] is not the size of [$master getName]"
    }
    set pins [lsort [lmap m [$master getMTerms] {$m getName}]]
    if {[lsort [lmap m [$twin getMTerms] {$m getName}]] ne $pins} {
        fail "[$twin getName] has other pins than [$master getName]"
    }
    return $twin
}
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> f]} {
        return $f
    }
    return ""
}

# former master of each swapped cell, by name
set ::former [dict create]
proc swap {inst twin} {
    set name [$inst getName]
    if {![dict exists $::former $name]} {
        dict set ::former $name [$inst getMaster]
    }
    $inst swapMaster $twin
}

# a data cell: not a macro, and no output on a clock net
proc is_data_cell {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# the cells of a path, the data part only
proc path_data_cells {pathend} {
    set cells [dict create]
    foreach pin [[$pathend path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[is_data_cell $inst]} {
            dict set cells [$inst getName] $inst
        }
    }
    return [dict values $cells]
}

proc setup_ends {margin} {
    return [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin]
}

# Hold slack of every endpoint under the margin before any swap, so that
# step 4 puts back only what this stage made worse.
proc hold_ends {margin} {
    return [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin]
}
set hold_before [dict create]
foreach pathend [hold_ends $hold_margin] {
    dict set hold_before [get_full_name [$pathend pin]] [$pathend slack]
}
puts "vt_swap: [dict size $hold_before] hold endpoints under the margin before any swap"

# 1. setup
for {set round 1} {$round <= $::env(VT_ROUNDS)} {incr round} {
    set ends [setup_ends $setup_margin]
    set swapped 0
    foreach pathend $ends {
        foreach inst [path_data_cells $pathend] {
            set twin [vt_twin [$inst getMaster] SL]
            if {$twin ne ""} {
                swap $inst $twin
                incr swapped
            }
        }
    }
    sta::delays_invalid
    puts "vt_swap: setup round $round: [llength $ends] endpoints under the margin, $swapped cells made SLVT"
    if {$swapped == 0} break
}
report_stage vt_setup

# 2. slew. The limits are lowered by the margin for the report of
# violators, whose pin names the timer prints without escapes.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)/(\w+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst pin]} {
            lappend pins [list $inst $pin]
        }
    }
    return [lsort -unique $pins]
}
set limit [expr {$::env(VT_SLEW_LIMIT) * (1.0 - $::env(VT_SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
set slew_swaps 0
set over [slew_violators]
foreach item $over {
    lassign $item name pin
    set inst [$::block findInst [regsub -all {([][])} $name {\\\1}]]
    if {$inst eq "NULL"} {
        fail "slew report names $name, which the database lacks"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "slew report names $name/$pin, which has no net"
    }
    foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} continue
        set cell [$other getInst]
        if {![is_data_cell $cell]} continue
        set twin [vt_twin [$cell getMaster] SL]
        if {$twin ne ""} {
            swap $cell $twin
            incr slew_swaps
        }
    }
}
sta::delays_invalid
set left [llength [slew_violators]]
# back to the library's limits
set_max_transition 1e6 [current_design]
puts "vt_swap: [llength $over] pins within $::env(VT_SLEW_MARGIN)% of the slew limit, $slew_swaps drivers made SLVT, $left pins left"

# 3. capture clocks of the endpoints that still miss setup
set reference_cells {}
foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} { set driver $candidate }
        }
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        lappend reference_cells [get_full_name $cell]
        set next ""
        foreach input [get_pins -of_objects $cell] {
            if {[get_property $input lib_pin_name] in {A CLK}} { set next $input }
        }
        if {$next eq ""} break
        set pin $next
    }
}
puts "vt_swap: [llength [lsort -unique $reference_cells]] cells on the port budgets' reference clock paths left alone"

proc pin_named {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    return ""
}
proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach candidate [get_pins -quiet -of_objects $net] {
        if {[get_property $candidate direction] eq "output"} {
            return $candidate
        }
    }
    return ""
}
# the registers, macros and clock gates under a clock buffer, through
# buffers and clock gates
proc clock_sinks {buffer} {
    set sinks {}
    set frontier [list [pin_named $buffer Y]]
    while {[llength $frontier]} {
        set next {}
        foreach driver $frontier {
            foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
                if {[get_property $pin direction] ne "input"} continue
                set cell [get_cells -of_objects $pin]
                set ref [get_property $cell ref_name]
                if {[regexp {^BUF} $ref]} {
                    lappend next [pin_named $cell Y]
                } else {
                    lappend sinks $cell
                    if {[regexp {^ICG} $ref]} {
                        lappend next [pin_named $cell GCLK]
                    }
                }
            }
        }
        set frontier $next
    }
    return $sinks
}
# Does every sink keep its margins: setup slack on what it launches, hold
# slack on what it captures, and the clock slew target at its clock pin?
proc sinks_keep_margins {sinks} {
    foreach cell $sinks {
        foreach pin [get_pins -of_objects $cell] {
            set direction [get_property $pin direction]
            set name [get_property $pin lib_pin_name]
            if {$direction eq "output" && $name ne "GCLK"} {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $::env(VT_SETUP_MARGIN)} { return 0 }
            } elseif {$direction eq "input" && $name eq "CLK"} {
                if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} { return 0 }
            } elseif {$direction eq "input"} {
                set slack [get_property $pin slack_min]
                if {$slack ne "" && $slack < $::env(VT_HOLD_MARGIN)} { return 0 }
            }
        }
    }
    return 1
}
set slower [dict create SL L L R]
set clock_swaps 0
set ::clock_changes {}
foreach pathend [setup_ends 0] {
    set endpoint [$pathend pin]
    set name [get_full_name $endpoint]
    set slack [get_property $endpoint slack_max]
    if {$slack eq "" || $slack >= 0} continue
    set clk [pin_named [get_cells -of_objects $endpoint] CLK]
    if {$clk eq ""} continue
    set driver [net_driver $clk]
    for {set level 1} {$level <= $::env(VT_CLOCK_LEVELS) && $driver ne "" && $slack < 0} {incr level} {
        set cell [get_cells -of_objects $driver]
        if {![regexp {^BUF} [get_property $cell ref_name]] || [get_full_name $cell] in $reference_cells} break
        set inst [sta::sta_to_db_inst $cell]
        set sinks [clock_sinks $cell]
        while {$slack < 0 && [dict exists $slower [flavour [$inst getMaster]]]} {
            set master [$inst getMaster]
            set twin [vt_twin $master [dict get $slower [flavour $master]]]
            if {$twin eq ""} break
            $inst swapMaster $twin
            sta::delays_invalid
            set after [get_property $endpoint slack_max]
            if {$after <= $slack || ![sinks_keep_margins $sinks]} {
                $inst swapMaster $master
                sta::delays_invalid
                break
            }
            lappend ::clock_changes [list [$inst getName] [$master getName] [$twin getName]]
            puts [format "vt_swap: clock buffer %s %s -> %s for %s: %.1f -> %.1f ps, %d sinks" [$inst getName] \
                [$master getName] [$twin getName] $name $slack $after [llength $sinks]]
            set slack $after
            incr clock_swaps
        }
        set driver [net_driver [pin_named $cell A]]
    }
}
puts "vt_swap: $clock_swaps clock buffer flavour steps"
report_stage vt_clock

# 4. hold: the former flavour back on each data cell of a path that this
# stage took under the hold margin
for {set round 1} {$round <= $::env(VT_ROUNDS)} {incr round} {
    set restored 0
    set worse 0
    foreach pathend [hold_ends $hold_margin] {
        set name [get_full_name [$pathend pin]]
        if {[dict exists $hold_before $name] && [$pathend slack] >= [dict get $hold_before $name] - 1e-14} continue
        incr worse
        foreach inst [path_data_cells $pathend] {
            set cell [$inst getName]
            if {[dict exists $::former $cell]} {
                $inst swapMaster [dict get $::former $cell]
                dict unset ::former $cell
                incr restored
            }
        }
    }
    sta::delays_invalid
    puts "vt_swap: hold round $round: $worse endpoints made worse than the margin, $restored cells restored"
    if {$restored == 0} break
}
if {$worse} {
    puts "vt_swap: $worse hold endpoints under the margin with no swapped data cell on their path (clock buffers)"
}

# record of every swap
set file [open [report_file vt_swap.txt] w]
puts $file "# cell, former master, new master: data cells, then clock buffers"
dict for {cell former} $::former {
    puts $file "$cell [$former getName] [[[$::block findInst $cell] getMaster] getName]"
}
foreach change $::clock_changes {
    puts $file [join $change " "]
}
close $file
puts "vt_swap: [dict size $::former] data cells and $clock_swaps clock flavour steps in [report_file vt_swap.txt]"
report_stage vt_swap
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

if {![design_is_routed]} {
    fail "the design has unrouted nets"
}
stage_end 5_4_vt_swap.odb

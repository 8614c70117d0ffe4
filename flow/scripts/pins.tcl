# Lestes-WS pin placement

source [file dirname [info script]]/common.tcl
stage_begin pins $build/2_3_taps.odb

# read the port order from the netlist header
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set text [read $netlist]
close $netlist
if {![regexp {module\s+lestes_ws\s*\(([^;]*)\);} $text -> header]} {
    fail "no lestes_ws header in the netlist"
}
set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $header]

# list a port's pins, bit 0 first
proc bits {port} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            lappend found [list 0 $name]
        } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit] && $base eq $port} {
            lappend found [list $bit $name]
        }
    }
    if {![llength $found]} {
        fail "port $port has no pin"
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# list a group's pins in port order
proc group {pattern} {
    set names {}
    foreach port $::ports {
        if {[string match $pattern $port]} {
            lappend names {*}[bits $port]
        }
    }
    return $names
}

# Spread groups over a span, from its low end, on whole tracks, with four
# pitches between groups. Returns the pitch and a dict of pin positions.
proc spread {groups low high offset pitch} {
    set count [tcl::mathop::+ {*}[lmap group $groups {llength $group}]]
    set slots [expr {$count + 4 * ([llength $groups] - 1)}]
    set step [expr {int(($high - $low) / $slots / $pitch + 1e-6) * $pitch}]
    if {$step < $pitch} {
        fail "$count pins do not fit in [format %.1f [expr {$high - $low}]] um"
    }
    set start [expr {$low + (($high - $low) - ($slots - 1) * $step) / 2}]
    set start [expr {$offset + ceil(($start - $offset) / $pitch - 1e-6) * $pitch}]
    set places {}
    set slot 0
    foreach group $groups {
        foreach name $group {
            dict set places $name [expr {$start + $slot * $step}]
            incr slot
        }
        incr slot 4
    }
    return [list $step $places]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set length $::env(PIN_LENGTH)
set placed {}

# east edge: scheduler 0 in the north half, scheduler 1 in the south half
# Scheduler 1's groups come in reverse order, so that each scheduler's issue
# port is at its outer end, beside its split RAMs. Bits run from the north
# in both halves.
set halves [list \
    [list [group iss0_*] [group ret0_*] [group sb0_*]] \
    [list [group sb1_*] [group ret1_*] [group iss1_*]]]
set layer [$tech findLayer $::env(PIN_LAYER_EAST)]
set width [um [$layer getWidth]]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] offset count pitch
set offset [um $offset]
set pitch [um $pitch]
set middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
set x [expr {[um [$die xMax]] - $length / 2}]
foreach half {0 1} groups $halves {
    if {$half == 0} {
        lassign [list $middle [um [$core yMax]]] low high
    } else {
        lassign [list [um [$core yMin]] $middle] low high
    }

    # spread from the south, so that the first pin is the northernmost
    set reversed [lreverse [lmap group $groups {lreverse $group}]]
    lassign [spread $reversed $low $high $offset $pitch] step places
    puts [format "east, scheduler %d: %d pins, pitch %.3f um" $half [dict size $places] $step]
    dict for {name y} $places {
        place_pin -pin_name $name -layer $::env(PIN_LAYER_EAST) -location [list $x $y] \
            -pin_size [list $length $width]
        lappend placed $name
    }
}

# north edge, east of the macros, west to east
set groups [list [group launch_*] [group ahb_*] [group *_clk] [group *_rst_n] [group scan_*]]
set layer [$tech findLayer $::env(PIN_LAYER_NORTH)]
set width [um [$layer getWidth]]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] offset count pitch
set offset [um $offset]
set pitch [um $pitch]
set macro_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
    }
}
set west [expr {[um $macro_east] + $::env(MACRO_HALO)}]
lassign [spread $groups $west [um [$core xMax]] $offset $pitch] step places
puts [format "north: %d pins, pitch %.3f um, from x %.3f um" [dict size $places] $step $west]
set y [expr {[um [$die yMax]] - $length / 2}]
dict for {name x} $places {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_NORTH) -location [list $x $y] \
        -pin_size [list $width $length]
    lappend placed $name
}

# check that every signal port has exactly one place
set wrong 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set count [llength [lsearch -all -exact $placed [$bterm getName]]]
    if {$count != 1} {
        puts "  [$bterm getName] placed $count times"
        incr wrong
    }
}
if {$wrong} {
    fail "$wrong ports are not placed exactly once"
}

# write the pin order
set east {}
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box xMax] == [$die xMax]} {
        lappend east [list [um [$box yMin]] [$bterm getName]]
    } else {
        lappend north [list [um [$box xMin]] [$bterm getName]]
    }
}
set report [open [report_file pins.txt] w]
foreach item [lsort -real -decreasing -index 0 $east] {
    puts $report [format "east  %9.3f  %s" {*}$item]
}
foreach item [lsort -real -index 0 $north] {
    puts $report [format "north %9.3f  %s" {*}$item]
}
close $report
puts "pins: [llength $placed] placed"

stage_end 2_4_pins.odb

# Lestes-WS floorplan and scan check

set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_BUILD)/placed.odb"}]
set synthesized $::env(RESULTS_DIR)/1_synth.odb
set failures 0

proc result {name ok text} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

puts "checking $placed"
read_db $placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]

# utilization of the synthesized netlist
set netlist [odb::dbDatabase_create]
odb::read_db $netlist $synthesized
set area 0.0
foreach inst [[[$netlist getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($width * $height)}]

# The outline is sized at the starting utilization until it is frozen.
# From then on the core must be the frozen one, and the utilization of a
# later netlist is only reported.
if {[llength $::env(CORE_OUTLINE)] == 2} {
    lassign $::env(CORE_OUTLINE) frozen_width frozen_height
    result outline [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] \
        [format "core %.3f x %.3f um (frozen %s x %s um)" $width $height $frozen_width $frozen_height]
    puts [format "     utilization            %.2f %% of the frozen core (sized at %s %%)" \
        $utilization $::env(CORE_UTILIZATION)]
} else {
    result utilization [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.0}] \
        [format "%.2f %% of %.3f x %.3f um (target %s %%)" $utilization $width $height $::env(CORE_UTILIZATION)]
}

# aspect, long side east
set aspect [expr {$height / $width}]
result aspect [expr {abs($aspect - $::env(CORE_ASPECT_RATIO)) <= 0.01 * $::env(CORE_ASPECT_RATIO)}] \
    [format "height over width %.3f (target %s)" $aspect $::env(CORE_ASPECT_RATIO)]

# macro orientation
# Every signal pin of a macro must lie on its east edge.
set macros {}
set west_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$iterm getBBox] xMax] != [$box xMax]} {
            incr west_pins
        }
    }
}
result macro_count [expr {[llength $macros] == 24}] "[llength $macros] macros"
result macro_orientation [expr {$west_pins == 0}] "$west_pins macro pins not on the east edge"

# macro columns, 67.2 um tall, flush with the west and outer edges
set tolerance [expr {[$block getDbUnitsPerMicron] / 20}]
set pattern {^u_sched([01])[./](?:.*[./])?u_(rtag|rmask|split)_ram([0-7])[./]}
set column_of {rtag,0 0 rtag,1 0 rtag,2 0 rtag,3 0 rtag,4 1 rtag,5 1 rtag,6 1 rtag,7 1
    rmask,0 2 rmask,1 2 split,0 3 split,1 3}
set misplaced 0
array set column_box {}
foreach inst $macros {
    if {![regexp $pattern [$inst getName] -> scheduler kind index]} {
        puts "     [$inst getName] matches no scheduler RAM"
        incr misplaced
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {!$inside} {
        puts "     [$inst getName] lies outside the core"
        incr misplaced
    }
    set column [dict get $column_of $kind,$index]
    set key $scheduler,$column
    if {[info exists column_box($key)]} {
        lassign $column_box($key) x0 y0 x1 y1
        set column_box($key) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        set column_box($key) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # the RAM with the lowest index sits at the scheduler's outer edge
    set row [expr {$kind eq "rtag" ? $index % 4 : $index}]
    set outer [expr {$scheduler == 0 ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    set expected [expr {$row * [[$inst getMaster] getHeight]}]
    if {abs($outer - $expected) > $tolerance} {
        puts "     [$inst getName] is [format %.3f [um $outer]] um from its outer edge, expected [format %.3f [um $expected]]"
        incr misplaced
    }
}
foreach scheduler {0 1} {
    set previous ""
    foreach column {0 1 2 3} {
        if {![info exists column_box($scheduler,$column)]} {
            puts "     scheduler $scheduler column $column is empty"
            incr misplaced
            continue
        }
        lassign $column_box($scheduler,$column) x0 y0 x1 y1
        if {abs(($y1 - $y0) - round(67.2 * [$block getDbUnitsPerMicron])) > $tolerance} {
            puts "     scheduler $scheduler column $column is [format %.3f [um [expr {$y1 - $y0}]]] um tall"
            incr misplaced
        }
        if {$column == 0 && abs($x0 - [$core xMin]) > $tolerance} {
            puts "     scheduler $scheduler is not flush with the west edge"
            incr misplaced
        }
        if {$previous ne "" && [um [expr {$x0 - $previous}]] < 8.0} {
            puts "     scheduler $scheduler channel west of column $column is [format %.3f [um [expr {$x0 - $previous}]]] um"
            incr misplaced
        }
        set previous $x1
    }
}
result macro_columns [expr {$misplaced == 0}] "$misplaced misplaced macros or columns"

# keep-outs
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
            [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            if {$intruders < 10} {
                puts "     [$inst getName] lies in the keep-out of [$macro getName]"
            }
            incr intruders
        }
    }
}
result keep_out [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a macro"

# pin sides and halves
set macro_east [$core xMin]
foreach macro $macros {
    set macro_east [expr {max($macro_east, [[$macro getBBox] xMax])}]
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set wrong 0
set counts [dict create east 0 north 0]
array set bus {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box xMax] == [$die xMax]} {
        dict incr counts east
        if {[regexp {^(iss|ret|sb)0_} $name] && [$box yMin] < $middle ||
            [regexp {^(iss|ret|sb)1_} $name] && [$box yMax] > $middle ||
            ![regexp {^(iss|ret|sb)[01]_} $name]} {
            puts "     $name is in the wrong half of the east edge"
            incr wrong
        }
        set position [expr {-[$box yMin]}]
    } elseif {[$box yMax] == [$die yMax]} {
        dict incr counts north
        if {[$box xMin] < $macro_east || [regexp {^(iss|ret|sb)[01]_} $name]} {
            puts "     $name is misplaced on the north edge"
            incr wrong
        }
        set position [$box xMin]
    } else {
        puts "     $name is on neither the east nor the north edge"
        incr wrong
        continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        lappend bus($base) [list $bit $position]
    }
}
# bit order, bit 0 from the north or the west
foreach base [array names bus] {
    set positions [lmap item [lsort -integer -index 0 $bus($base)] {lindex $item 1}]
    if {$positions ne [lsort -integer $positions]} {
        puts "     $base is not in bit order"
        incr wrong
    }
}
result pin_sides [expr {$wrong == 0}] "[dict get $counts east] east, [dict get $counts north] north, $wrong misplaced"

# routing and pin layers
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set stray 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level < 2 || $level > 7} {
                puts "     [$bterm getName] has a pin on [[$shape getTechLayer] getName]"
                incr stray
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                dict set supply_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
set supply_layers [lsort [dict keys $supply_layers]]
result routing_layers [expr {$lowest == 2 && $highest == 7 && $stray == 0 && $supply_layers eq {M8 M9}}] \
    "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $stray stray pins, supply pins on [join $supply_layers {, }]"

# scan swap and chain plan
# The scan enable reaches the flops through the port buffer and the
# repair's buffer tree, so every net below scan_en through buffers counts.
set scan_nets [list [[$block findBTerm scan_en] getNet]]
for {set k 0} {$k < [llength $scan_nets]} {incr k} {
    foreach iterm [[lindex $scan_nets $k] getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend scan_nets [$output getNet]
                }
            }
        }
    }
}
set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {[string match DFFHQN* $master] && !$excluded} {
        incr plain
    } elseif {[string match SDFH* $master]} {
        incr scan
        if {[[$inst findITerm SE] getNet] ni $scan_nets} {
            incr loose
        }
    }
}
set chains [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_FABRIC)}]
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
result scan [expr {$plain == 0 && $scan > 0 && $loose == 0 && $chains == $ports}] \
    "$scan scan flops, $plain plain DFFHQN left outside the exclusions, $loose not on scan_en, $chains chains planned for $ports scan_in ports"

# stitched chains: from each scan_in through SI and QN to its scan_out
# Every scan flop must lie on exactly one chain, and the chains of one clock
# must differ in length by one flop at most.
set visited 0
set broken 0
set lengths {}
for {set chain 0} {$chain < $ports} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ends_ok 0
    while {$net ne "NULL" && $length <= $scan} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                if {$next ne "NULL"} {
                    incr broken
                }
                set next [[[$iterm getInst] findITerm QN] getNet]
                incr length
            }
        }
        if {$next eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    set ends_ok 1
                }
            }
        }
        set net $next
    }
    if {!$ends_ok} {
        incr broken
    }
    incr visited $length
    lappend lengths $length
}
set core_lengths [lrange $lengths 0 [expr {$::env(SCAN_CHAINS_CORE) - 1}]]
set fabric_lengths [lrange $lengths $::env(SCAN_CHAINS_CORE) end]
set spread 0
foreach group [list $core_lengths $fabric_lengths] {
    if {[llength $group]} {
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group])}]
    }
}
result chains [expr {$broken == 0 && $visited == $scan && $spread <= 1}] \
    "$visited of $scan scan flops on [llength $lengths] chains, $broken broken or forked, lengths $lengths"

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures checks"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"

# Lestes-WS hand-off checks

source [file dirname [info script]]/common.tcl
set view $::env(VIEW)
set file $::env(VIEW_FILE)
set stage_name "check $view"
puts "== check $view: [file tail $file]"
if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
}

# Print the first few names of a difference and return its size.
proc differ {what found wanted} {
    set extra [lmap name [dict keys $found] {expr {[dict exists $wanted $name] ? [continue] : $name}}]
    set missing [lmap name [dict keys $wanted] {expr {[dict exists $found $name] ? [continue] : $name}}]
    foreach {kind names} [list "not in the database" $extra "missing" $missing] {
        if {[llength $names]} {
            puts "  [llength $names] $what $kind, for example:"
            foreach name [lrange $names 0 4] {
                puts "    [string range $name 0 150]"
            }
        }
    }
    return [expr {[llength $extra] + [llength $missing]}]
}

# open the source database beside the view
proc open_source {} {
    set source [odb::dbDatabase_create]
    odb::read_db $source $::env(HANDOFF_ODB)
    set block [[$source getChip] getBlock]
    set ::signals [dict create]
    set ::supplies [dict create]
    set ::untimed {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            dict set ::supplies $name [$bterm getSigType]
            continue
        }
        dict set ::signals $name [$bterm getIoType]

        # A port without a load, or driven by a tie cell, has nothing to time.
        set net [$bterm getNet]
        set cells [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]}]
        if {![llength $cells] || [lsearch -not -glob $cells TIE*] < 0} {
            lappend ::untimed $name
        }
    }
    puts "source: [dict size $::signals] signal pins, supplies [dict keys $::supplies]"
    return $block
}

# Link a netlist on the kit's LEF and the flow's Liberty of both corners.
# The netlist has no floorplan, so the routing layers of load_timing are
# left out. The register files' Liberty has no supply pins, so a netlist
# with power pins is linked on the LEF alone.
proc link_netlist {netlist {timing 1}} {
    source $::env(PLATFORM_TCL)
    suppress_message STA 1111
    suppress_message STA 1140
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    if {$timing} {
        define_corners {*}$::env(CORNERS)
        foreach corner $::env(CORNERS) {
            foreach file $::env([string toupper $corner]_LIB_FILES) {
                read_liberty -corner $corner $file
            }
        }
    } else {
        suppress_message ORD 2011
    }
    read_verilog $netlist
    link_design lestes_ws
    set ::block [ord::get_db_block]
    puts "linked: [llength [$::block getInsts]] instances, [llength [$::block getNets]] nets"
}

# Does a pin, or the register or macro that drives a port through buffers,
# take a clock from a clock gate, through any buffers of the tree? With
# fanin set, an endpoint whose every startpoint is such a pin also counts.
proc behind_gate {name {fanin 1}} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
        set inst [driver_through_buffers [$bterm getNet]]
    } else {
        set inst [$::block findInst [file dirname $name]]
        if {$inst eq "NULL"} {
            set inst [$::block findInst [regsub -all {([][])} [file dirname $name] {\\\1}]]
        }
    }
    if {$inst ne "NULL" && $inst ne ""} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set source [driver_through_buffers [$iterm getNet]]
                if {$source ne "" && [string match ICG* [[$source getMaster] getName]]} {
                    return 1
                }
            }
        }
    }
    if {!$fanin} {
        return 0
    }
    set pins [expr {$bterm ne "NULL" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {![llength $pins]} {
        return 0
    }
    set starts [get_fanin -to $pins -startpoints_only -flat]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {![behind_gate [get_full_name $start] 0]} {
            return 0
        }
    }
    return 1
}

# Return the first cell other than a buffer or inverter that drives a net.
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set errors 0
switch $view {
    lef {
        set source [open_source]
        read_lef $::env(TECH_LEF)
        read_lef $file
        set tech [[ord::get_db] getTech]
        set master [[ord::get_db] findMaster lestes_ws]
        if {$master eq "NULL"} {
            fail "no macro lestes_ws in the LEF"
        }

        # size of the die
        set scale [expr {double([$tech getDbUnitsPerMicron]) / [$source getDbUnitsPerMicron]}]
        set die [$source getDieArea]
        if {[$master getWidth] != round([$die dx] * $scale) || [$master getHeight] != round([$die dy] * $scale)} {
            puts "  size [$master getWidth] by [$master getHeight], die [$die dx] by [$die dy]"
            incr errors
        }

        # every pin, with its use and its layers
        set pins [dict create]
        foreach mterm [$master getMTerms] {
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    lappend layers [[$shape getTechLayer] getName]
                }
            }
            dict set pins [$mterm getName] [list [$mterm getSigType] [lsort -unique $layers]]
        }
        incr errors [differ pins $pins [dict merge $::signals $::supplies]]
        foreach bterm [$source getBTerms] {
            set name [$bterm getName]
            if {![dict exists $pins $name]} continue
            set layers {}
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    lappend layers [[$shape getTechLayer] getName]
                }
            }
            lassign [dict get $pins $name] use found
            if {$found ne [lsort -unique $layers]} {
                puts "  pin $name on $found, in the database on [lsort -unique $layers]"
                incr errors
            }
            if {[dict exists $::supplies $name] && $use ne [dict get $::supplies $name]} {
                puts "  pin $name is $use, not [dict get $::supplies $name]"
                incr errors
            }
        }

        # one obstruction over the whole block on every routing layer
        set covered {}
        foreach shape [$master getObstructions] {
            if {[$shape xMin] <= 0 && [$shape yMin] <= 0 &&
                [$shape xMax] >= [$master getWidth] && [$shape yMax] >= [$master getHeight]} {
                lappend covered [[$shape getTechLayer] getName]
            }
        }
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 9} continue
            if {[$layer getName] ni $covered} {
                puts "  no obstruction covers the block on [$layer getName]"
                incr errors
            }
        }
        puts "lef: [dict size $pins] pins, block covered on [lsort -unique $covered]"
    }

    liberty {
        set source [open_source]
        read_liberty $file
        set library [sta::find_liberty [file rootname [file tail $file]]]
        if {$library eq "NULL"} {
            fail "no library [file rootname [file tail $file]] in $file"
        }
        set cell [$library find_liberty_cell lestes_ws]
        if {$cell eq "NULL"} {
            fail "no cell lestes_ws in $file"
        }

        # the corner of the standard cells
        set channel [open [lindex $::env([string toupper $::env(CORNERS)]_LIB_FILES) 0] rb]
        zlib push gunzip $channel
        set header [read $channel 4000]
        close $channel
        set model [open $file]
        set text [read $model 4000]
        close $model
        foreach item {nom_voltage nom_temperature} {
            regexp "$item\\s*:\\s*(\[-0-9.\]+)" $header -> wanted
            if {![regexp "$item\\s*:\\s*(\[-0-9.\]+)" $text -> found] || $found != $wanted} {
                puts "  $item [expr {[info exists found] ? $found : {missing}}], the cells' $wanted"
                incr errors
            }
            unset -nocomplain found
        }

        # every signal pin, bits taken apart
        set ports [dict create]
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    dict set ports [[$members next] name] 1
                }
                $members finish
            } elseif {[$port name] ni [dict keys $::supplies]} {
                dict set ports [$port name] 1
            }
        }
        $iterator finish
        incr errors [differ pins $ports $::signals]

        # arcs that end at each pin
        set roles [dict create]
        foreach arcs [$cell timing_arc_sets] {
            dict lappend roles [[$arcs to] name] [$arcs role]
        }

        # Clocks need their tree's delay, outputs a clock-to-output arc and
        # inputs setup and hold. The resets have no hold check in the SDC.
        # scan_en is held at 0 in the functional mode, and pins without a
        # load or driven by a tie cell have nothing to time.
        set counts [dict create]
        puts "liberty: [llength $::untimed] pins untimed by the netlist, such as [lrange [lsort $::untimed] 0 4]"
        dict for {name direction} $::signals {
            set found [expr {[dict exists $roles $name] ? [lsort -unique [dict get $roles $name]] : {}}]
            if {$name in {core_clk fabric_clk}} {
                set wanted {{max clock tree path} {min clock tree path}}
            } elseif {$name eq "scan_en" || $name in $::untimed} {
                set wanted {}
            } elseif {$direction eq "OUTPUT"} {
                set wanted {{Reg Clk to Q}}
            } elseif {$name in {core_rst_n fabric_rst_n}} {
                set wanted {setup}
            } else {
                set wanted {hold setup}
            }
            foreach role $wanted {
                if {$role ni $found} {
                    dict incr counts $role
                    if {[dict get $counts $role] <= 5} {
                        puts "  $name has no $role arc"
                    }
                    incr errors
                }
            }
            if {$wanted eq {} && $found ne {}} {
                puts "  $name has arcs $found"
                incr errors
            }
        }
        dict for {role count} $counts {
            puts "  $count pins without a $role arc"
        }
        puts "liberty: [dict size $ports] pins, [llength [$cell timing_arc_sets]] arc sets"
    }

    netlist -
    netlist_pg {
        set source [open_source]
        link_netlist $file [expr {$view eq "netlist"}]

        # ports
        set ports [dict create]
        foreach bterm [$block getBTerms] {
            dict set ports [$bterm getName] 1
        }
        set wanted [expr {$view eq "netlist" ? $::signals : [dict merge $::signals $::supplies]}]
        incr errors [differ ports $ports $wanted]

        # instances and their masters
        set masters [dict create]
        foreach inst [$source getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        set found [dict create]
        foreach inst [$block getInsts] {
            dict set found [$inst getName] 1
            set name [$inst getName]
            if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
                if {[incr swapped] <= 5} {
                    puts "  $name is [[$inst getMaster] getName], in the database [dict get $masters $name]"
                }
                incr errors
            }
        }
        incr errors [differ instances $found $masters]

        # Compare the signal nets by the pins on each, since writing the
        # netlist may rename a net after its port.
        foreach side {source linked} design [list $source $block] {
            set nets($side) [dict create]
            foreach net [$design getNets] {
                if {[$net getSigType] in {POWER GROUND} || [dict exists $::supplies [$net getName]]} continue
                set members [lmap bterm [$net getBTerms] {$bterm getName}]
                foreach iterm [$net getITerms] {
                    lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
                if {[llength $members] > 1} {
                    dict set nets($side) [lsort $members] 1
                }
            }
        }
        incr errors [differ "signal nets" $nets(linked) $nets(source)]

        # every supply pin on its net in the netlist with power pins
        if {$view eq "netlist_pg"} {
            set open 0
            foreach inst [$block getInsts] {
                foreach iterm [$inst getITerms] {
                    set type [[$iterm getMTerm] getSigType]
                    if {$type ni {POWER GROUND}} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
                        if {[incr open] <= 5} {
                            puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
                        }
                    }
                }
            }
            if {$open} {
                puts "  $open supply pins off their nets"
                incr errors
            }
        }
        puts "$view: [dict size $found] instances, [dict size $nets(linked)] signal nets compared"
    }

    spef {
        # Define the file's corner alone, since the annotation report covers
        # only the first corner.
        link_netlist $::env(HANDOFF_DIR)/lestes_ws.v

        # read the file with its messages kept
        sta::redirect_string_begin
        set code [catch {read_spef -corner $::env(CORNERS) $file} message]
        set log [sta::redirect_string_end]
        puts -nonewline $log
        if {$code} {
            fail "read_spef: $message"
        }
        set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
        if {$warnings} {
            puts "  read_spef gave $warnings warnings"
            incr errors
        }

        # every driver with a load annotated
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set report [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
            fail "report_parasitic_annotation gave no count of unannotated drivers"
        }
        set unloaded 0
        set unannotated {}
        foreach line [lrange [split $report "\n"] 1 $count] {
            set name [string trim $line]
            set bterm [$::block findBTerm $name]
            if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
                incr unloaded
            } else {
                lappend unannotated $name
            }
        }
        puts "spef: $count unannotated drivers, $unloaded of them ports without a load"
        foreach name [lrange $unannotated 0 9] {
            puts "  $name has a load and no parasitics"
        }
        if {[llength $unannotated] || $count != $unloaded + [llength $unannotated]} {
            incr errors
        }
        set channel [open $file]
        set nets 0
        set header [read $channel 2000]
        while {[gets $channel line] >= 0} {
            if {[string match {\*D_NET *} $line]} {
                incr nets
            }
        }
        close $channel
        if {![regexp {\*DESIGN "lestes_ws"} $header]} {
            puts "  the header names another design"
            incr errors
        }
        puts "spef: $nets nets"
    }

    sdc {
        link_netlist $::env(HANDOFF_DIR)/lestes_ws.v
        set mode $::env(MODE)
        read_constraints $file
        set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
        if {$clocks ne {core_clk fabric_clk}} {
            puts "  clocks $clocks, not core_clk and fabric_clk"
            incr errors
        }

        # Every check of check_setup must be clean. In shift mode OpenSTA
        # passes no clock edge through a clock gate whose SE is held at 1,
        # so the endpoints behind a gate, and those fed only from behind
        # one, read as unconstrained although sign-off times them. They are
        # found through the clock tree's buffers, which the flow's own check
        # before the tree does not need to follow.
        foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
            set items [lrange $problem 1 end]
            if {$mode eq "shift" && [string match "*unconstrained endpoints*" [lindex $problem 0]]} {
                set items [lmap item $items {expr {[behind_gate $item] ? [continue] : $item}}]
                puts "sdc shift: [expr {[llength $problem] - 1 - [llength $items]}] unconstrained endpoints behind clock gates"
                if {![llength $items]} continue
            }
            puts "  [lindex $problem 0] [llength $items]: [lrange $items 0 4]"
            incr errors
        }
        check_crossings $mode
        puts "sdc $mode: clocks [lmap clock $clocks {format "%s %.0f ps" $clock [sta::time_sta_ui [[sta::find_clock $clock] period]]}]"
    }

    default {
        fail "no check for view $view"
    }
}

if {$errors} {
    fail "$errors errors in [file tail $file]"
}
puts "== check $view: [file tail $file] passed"

# Lestes-WS pin order

source [file dirname [info script]]/common.tcl
stage_begin "handoff pins" $::env(HANDOFF_ODB)

# read the port order from the RTL header
# Synthesis keeps the declaration order, so this is the list that pins.tcl
# reads from the netlist header.
set source [open $::env(HANDOFF_PORTS)]
set text [read $source]
close $source
if {![regexp {module\s+lestes_ws\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);} $text -> header]} {
    fail "no lestes_ws header in $::env(HANDOFF_PORTS)"
}
regsub -all -line {//.*$} $header {} header
set ports [lmap {match name} [regexp -all -inline {(?:input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)} $header] {set name}]
puts "ports: [llength $ports] in the RTL header"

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

# intended order, as pins.tcl places the pins
# East runs from the north: scheduler 0's groups, then scheduler 1's in
# reverse. North runs from the west.
set intended [dict create \
    east [concat [group iss0_*] [group ret0_*] [group sb0_*] [group sb1_*] [group ret1_*] [group iss1_*]] \
    north [concat [group launch_*] [group ahb_*] [group *_clk] [group *_rst_n] [group scan_*]]]

# find the edge, layer and centre of every signal pin
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set errors 0
set rows [dict create east {} north {} south {} west {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        puts "  $name has [llength $pins] pins, not one pin of one shape"
        incr errors
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape xMax] == [$die xMax]} {
        set edge east
        set position [expr {-$y}]
    } elseif {[$shape yMax] == [$die yMax]} {
        set edge north
        set position $x
    } elseif {[$shape xMin] == [$die xMin]} {
        set edge west
        set position $y
    } elseif {[$shape yMin] == [$die yMin]} {
        set edge south
        set position $x
    } else {
        puts "  $name lies on no edge of the die"
        incr errors
        continue
    }
    dict lappend rows $edge [list $position $name [string tolower [$bterm getIoType]] $layer [um $x] [um $y]]
}

# no signal pin on the edges that face the register file
foreach edge {south west} {
    foreach row [dict get $rows $edge] {
        puts "  [lindex $row 1] is on the $edge edge"
        incr errors
    }
}

# each edge in its intended order, on its layer
foreach edge {east north} {
    set sorted [lsort -integer -index 0 [dict get $rows $edge]]
    dict set rows $edge $sorted
    set names [lmap row $sorted {lindex $row 1}]
    set wanted [dict get $intended $edge]
    if {$names ne $wanted} {
        for {set index 0} {$index < max([llength $names], [llength $wanted])} {incr index} {
            if {[lindex $names $index] ne [lindex $wanted $index]} break
        }
        puts "  $edge edge: [llength $names] pins, [llength $wanted] intended, first difference at\
            place [expr {$index + 1}] ([lindex $names $index] where [lindex $wanted $index] was intended)"
        incr errors
    }
    set layer $::env(PIN_LAYER_[string toupper $edge])
    foreach row $sorted {
        if {[lindex $row 3] ne $layer} {
            puts "  [lindex $row 1] is on [lindex $row 3], not $layer"
            incr errors
        }
    }
    puts "$edge edge: [llength $names] pins"
}

# each scheduler's east pins in its own half
foreach row [dict get $rows east] {
    set name [lindex $row 1]
    set north_half [expr {[dbu [lindex $row 5]] > $middle}]
    if {[regexp {^(iss|ret|sb)1_} $name] == $north_half} {
        puts "  $name is in the wrong half of the east edge"
        incr errors
    }
}

if {$errors} {
    fail "$errors pin order errors"
}

# write the table, east from the north, then north from the west
set file $::env(HANDOFF_DIR)/lestes_ws_pins.csv
set table [open $file.new w]
puts $table "pin,direction,edge,order,layer,x_um,y_um"
foreach edge {east north} {
    set order 0
    foreach row [dict get $rows $edge] {
        lassign $row position name direction layer x y
        puts $table [format "%s,%s,%s,%d,%s,%.3f,%.3f" $name $direction $edge [incr order] $layer $x $y]
    }
}
close $table
file rename -force $file.new $file
puts "== handoff pins: wrote [file tail $file]"

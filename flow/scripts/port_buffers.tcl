# Lestes-WS port buffers

# Put a buffer between each port and the cells that it meets, where there is
# none. Repairs after buffer_ports can leave a port on a register or a gate
# (setup repair removes buffers, hold repair adds its own), and sign-off
# wants a buffer at every port. With no load pins, the buffer goes right
# after the net's driver: the port for an input, the cell for an output.
proc buffer_bare_ports {cell prefix} {
    set count 0
    set core [$::block getCoreArea]

    # leave the clock ports to the tree builder
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    foreach bterm [$::block getBTerms] {
        if {[$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} continue
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
        if {$buffered} continue

        # place it at the pin, inside the core
        set bbox [[lindex [$bterm getBPins] 0] getBBox]
        set x [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
        set y [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
        set x [expr {min(max($x, [um [$core xMin]] + 1.0), [um [$core xMax]] - 1.0)}]
        set y [expr {min(max($y, [um [$core yMin]] + 1.0), [um [$core yMax]] - 1.0)}]
        set name ${prefix}_port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
        set stanet [get_nets -quiet [$net getName]]
        if {[llength $stanet] != 1} {
            fail "net [$net getName] of port [$bterm getName] not found by the timer"
        }
        insert_buffer -buffer_cell $cell -net $stanet -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        incr count
        puts "port buffers: $name at [$bterm getName]"
    }
    puts "port buffers: $count added"
    return $count
}

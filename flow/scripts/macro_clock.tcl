# Lestes-WS register-file clock pin buffers

# Each register-file clock pin (25 fF) hangs on its wrapper's clock gate,
# which the tree builder leaves alone as a net with one sink. An ICGx4
# drove those pins with 78 to 102 ps of slew at SS after the tree, against
# 60 ps at the pins. A clock buffer just outside each pin's macro edge
# drives the pin instead, and the gate drives only the buffer.
proc buffer_macro_clock_pins {cell} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
            if {[$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                fail "no shape for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            # the pins are on the macro's west or east edge; step outside it
            set box [$inst getBBox]
            if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
                set x [expr {[$box xMin] - [dbu 2.0]}]
            } else {
                set x [expr {[$box xMax] + [dbu 2.0]}]
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            insert_buffer -buffer_cell $cell -load_pins $pin -location [list [um $x] [um $y]] \
                -buffer_name macro_clock_buf -net_name macro_clock_net
            incr count
        }
    }
    puts "macro clock pins: $count buffers of $cell"
    if {$count != 48} {
        fail "expected 48 register-file clock pins, found $count"
    }
}

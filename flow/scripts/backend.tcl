# Lestes-WS helpers of the scan and back-end stages

# Follow a clock pin back through clock gates and buffers to its port.
# Returns the port's name, "none", or the first other cell on the way.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return "[$inst getName] ($master)"
        }
    }
    return none
}

# The net on a pin, made if the pin has none.
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Remove cells whose outputs drive nothing, until none is left, and report
# how many went. Flops, macros, taps and fill are never removed.
proc remove_dead_cells {} {
    set removed 0
    while 1 {
        set dead {}
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV|TIE|HB)} [$master getName]]} continue
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                    set used 1
                }
            }
            if {!$used} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
    }
    return $removed
}

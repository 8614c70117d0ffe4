# Lestes-WS clock branches: the mean arrival below each clock gate

# A branch is the set of register and macro clock pins below one clock gate;
# the free registers form one more branch below the top of their tree. The
# report gives the spread of the branches' mean arrivals around the mean of
# all sinks, which the port budgets count from.

# The latency of a clock rise at a pin at one corner: the mean of its early
# and late arrival, in seconds.
proc clock_rise_latency {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) } [$path tag] -> name] || $name ne $corner} continue
            if {![string match {*(clock prop*} [$path tag]]} continue
            lappend times [$path arrival]
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# The pin where a sink's branch starts: the clock pin of the nearest clock
# gate above the sink, or the top load of the register tree.
proc branch_pin {inst pin_name clock_net_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    set previous ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            return "[$gate getName]/CLK"
        }
        if {[$net getName] eq $clock_net_name} {
            return $previous
        }
        set input [$gate findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set previous "[$gate getName]/A"
        set net [$input getNet]
    }
    return ""
}

# Group the register and macro clock pins by branch, and return
# {branch pin {sink pins}}.
proc clock_branches {top_net} {
    set branches {}
    foreach pin [sta::all_registers -clock_pins] {
        set name [get_full_name [$pin instance]]
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$::block findInst [regsub -all {([][])} $name {\\\1}]]
        }
        if {$inst eq "NULL"} continue
        # sinks of other clocks find no branch
        set branch [branch_pin $inst [lindex [split [get_full_name $pin] /] end] $top_net]
        if {$branch ne ""} {
            dict lappend branches $branch $pin
        }
    }
    return $branches
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean latency of each branch's sinks at the corner: {branch seconds}.
proc branch_means {branches corner} {
    sta::worst_slack_cmd max
    set means {}
    dict for {branch pins} $branches {
        set values {}
        foreach pin $pins {
            set value [clock_rise_latency $pin $corner]
            if {$value ne ""} {
                lappend values $value
            }
        }
        if {![llength $values]} {
            fail "no propagated clock arrival at the sinks of $branch at $corner"
        }
        dict set means $branch [mean $values]
    }
    return $means
}

proc report_branches {title top_net} {
    set branches [clock_branches $top_net]
    if {![dict size $branches]} {
        fail "no branch found below $top_net"
    }
    foreach corner {slow fast} {
        report_branch_means $title $branches $corner
    }
}

proc report_branch_means {title branches corner} {
    set means [branch_means $branches $corner]
    set all {}
    dict for {branch value} $means {
        lappend all {*}[lrepeat [llength [dict get $branches $branch]] $value]
    }
    set center [mean $all]
    set low [tcl::mathfunc::min {*}[dict values $means]]
    set high [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "%s, %s: %d branches, sink mean %.1f ps, branch means from %+.1f to %+.1f ps" \
        $title $corner [dict size $means] [expr {$center * 1e12}] \
        [expr {($low - $center) * 1e12}] [expr {($high - $center) * 1e12}]]
}

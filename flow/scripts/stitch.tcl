# Lestes-WS scan stitching

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
stage_begin stitch $build/3_3_detail.odb

# Chains follow the placement. The scan flops behind each clock gate are
# ordered along horizontal bands of SCAN_BAND rows, west to east in one
# band and east to west in the next, the gates' groups are joined, and the
# order is cut into the domain's chains with lengths that differ by one at
# most. Each flop's SI takes the QN of the one before it, so the chain
# inverts at every flop; the first SI takes scan_in[i] and scan_out[i]
# takes the last QN. Chains 0 to SCAN_CHAINS_CORE-1 shift on core_clk, the
# rest on fabric_clk, in the order of the scan_in bits.

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$::env(SCAN_BAND) * $row_height}]

# collect the scan flops by clock domain and by the gate that clocks them
array set domain {}
array set branch {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    set gate root
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [[$iterm getInst] getName]
        }
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {$y / $band}]
    set key [expr {$row * 100000000 + ($row % 2 ? 50000000 - $x : $x)}]
    lappend branch($source,$gate) [list $key $inst]
}

# Keep the flops of one clock gate together, so that few chain hops cross
# between branches of the tree. Those hops see the skew between branches and
# need hold buffers; within a branch the skew is small. The branches follow
# each other by the place of their first flop.
foreach name [array names branch] {
    lassign [split $name ,] source gate
    set members [lsort -integer -index 0 $branch($name)]
    lappend groups($source) [list [lindex $members 0 0] $members]
}
foreach source [array names groups] {
    set domain($source) {}
    foreach group [lsort -integer -index 0 $groups($source)] {
        lappend domain($source) {*}[lindex $group 1]
    }
}
set plan [list core_clk $::env(SCAN_CHAINS_CORE) fabric_clk $::env(SCAN_CHAINS_FABRIC)]
foreach source [array names domain] {
    if {![dict exists $plan $source]} {
        fail "[llength $domain($source)] scan flops are clocked from $source, which has no chain"
    }
}

# the synchronizers' first stages must not be in a chain
foreach {source entries} [array get domain] {
    foreach entry $entries {
        set name [[lindex $entry 1] getName]
        if {[regexp {_sync\.capture} $name]} {
            fail "synchronizer stage $name is a scan flop"
        }
    }
}

proc scan_port {base index} {
    set bterm [$::block findBTerm "$base\[$index\]"]
    if {$bterm eq "NULL"} {
        fail "no port $base\[$index\]"
    }
    return $bterm
}

set report [open [report_file scan_chains.txt] w]
set chain 0
set total_wire 0.0
dict for {source count} $plan {
    set entries $domain($source)
    set flops [llength $entries]
    set first 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {$flops / $count + ($index < $flops % $count)}]
        set members [lrange $entries $first [expr {$first + $length - 1}]]
        incr first $length

        # scan_in feeds the first SI
        set in_bterm [scan_port scan_in $chain]
        set net [$in_bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_net_$chain"]
            $in_bterm connect $net
        }
        set wire 0.0
        set previous ""
        foreach entry $members {
            set inst [lindex $entry 1]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            if {$previous ne ""} {
                set a [$previous getBBox]
                set b [$inst getBBox]
                set wire [expr {$wire + abs([um [$a xMin]] - [um [$b xMin]]) + abs([um [$a yMin]] - [um [$b yMin]])}]
            }
            set net [pin_net [$inst findITerm QN] "scan_chain_${chain}_[$inst getName]"]
            set previous $inst
        }

        # the last QN drives scan_out
        set out_bterm [scan_port scan_out $chain]
        set old [$out_bterm getNet]
        if {$old ne "NULL"} {
            $out_bterm disconnect
        }
        $out_bterm connect $net

        set line [format "chain %2d  %-10s %5d flops  %8.1f um  first %s  last %s" $chain $source $length $wire \
            [[lindex [lindex $members 0] 1] getName] [[lindex [lindex $members end] 1] getName]]
        puts $line
        puts $report $line
        set total_wire [expr {$total_wire + $wire}]
        incr chain
    }
}
close $report

# the full order, one flop a line, for the shift simulation
set order [open [report_file scan_order.txt] w]
foreach bterm [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]} [$a getName] -> x
    regexp {\[(\d+)\]} [$b getName] -> y
    expr {$x - $y}
}}} [lmap b [$block getBTerms] {expr {[string match scan_in* [$b getName]] ? $b : [continue]}}]] {
    set net [$bterm getNet]
    set position 0
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set inst [$iterm getInst]
                puts $order "[$bterm getName] $position [$inst getName]"
                incr position
                set next [[$inst findITerm QN] getNet]
            }
        }
        set net $next
    }
}
close $order

set ports [llength [lmap b [$block getBTerms] {expr {[string match scan_in* [$b getName]] ? 1 : [continue]}}]]
if {$chain != $ports} {
    fail "stitched $chain chains for $ports scan_in ports"
}
puts [format "stitch: %d chains, %.0f um of chain wire by distance" $chain $total_wire]
puts "stitch: [remove_dead_cells] cells left without load removed"

connect_supplies
check_supplies
stage_end 3_4_stitch.odb

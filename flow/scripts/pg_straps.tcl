# Lestes-WS supply straps added on M8 and M9 after routing
#
# The grid's M8 and M9 straps alternate VDD and VSS every STRAP_PITCH_M9 / 2,
# so each net has a strap on each layer only every STRAP_PITCH_M9. Neither
# layer carries signals (the specification's top routing layer is M7), so
# straps can be added there on the routed database without touching a signal
# wire. Into each gap between two existing straps this adds PG_STRAPS_PER_GAP
# straps of the same width, evenly spaced and alternating the nets, joins
# them to the M7 straps of their net and to the crossing straps of their net
# on the other layer with the grid's own vias, and makes them pins of their
# net like the existing ones. It fails unless it finds the grid it expects.

proc pg_strap_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

# the grid's block via of a given name, taken from an existing via box
proc pg_find_via {name} {
    foreach net {VDD VSS} {
        foreach wire [[$::block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getName] eq $name} {
                    return [$box getBlockVia]
                }
            }
        }
    }
    fail "pg_straps: no via $name in the grid"
}

proc pg_add_straps {per_gap} {
    set nets [list [$::block findNet VDD] [$::block findNet VSS]]
    set via78 [pg_find_via $::env(PG_VIA_M7_M8)]
    set via89 [pg_find_via $::env(PG_VIA_M8_M9)]

    # existing straps: M8 horizontal, M9 vertical, M7 vertical
    # centres of each layer's straps, with their net, and their extent
    set added {M8 0 M9 0 V7 0 V8 0}
    foreach layer {M8 M9} {
        set centres {}
        foreach net $nets {
            foreach box [pg_strap_boxes $net $layer] {
                if {$layer eq "M8"} {
                    lappend centres [list [expr {([$box yMin] + [$box yMax]) / 2}] $net [$box getDY] [$box xMin] [$box xMax]]
                } else {
                    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] $net [$box getDX] [$box yMin] [$box yMax]]
                }
            }
        }
        set centres [lsort -integer -index 0 $centres]
        if {[llength $centres] < 4} {
            fail "pg_straps: only [llength $centres] straps on $layer"
        }
        set new($layer) {}
        foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
            lassign $a ca na width lo hi
            lassign $b cb nb
            if {$na eq $nb} {
                fail "pg_straps: two $layer straps of one net side by side at [um $ca] and [um $cb]"
            }
            set step [expr {($cb - $ca) / ($per_gap + 1)}]
            # grid of the manufacturing step
            set step [expr {$step - $step % 4}]
            if {$step - $width < [dbu 1.0]} {
                fail "pg_straps: no room for $per_gap straps between [um $ca] and [um $cb] on $layer"
            }
            for {set k 1} {$k <= $per_gap} {incr k} {
                set c [expr {$ca + $k * $step}]
                # alternate the nets from the lower strap's net
                set net [expr {$k % 2 ? $nb : $na}]
                lappend new($layer) [list $c $net $width $lo $hi]
            }
        }
    }

    # draw the straps and make them pins
    foreach layer {M8 M9} {
        set tl [$::tech findLayer $layer]
        foreach strap $new($layer) {
            lassign $strap c net width lo hi
            set half [expr {$width / 2}]
            set wire [lindex [$net getSWires] 0]
            if {$layer eq "M8"} {
                set rect [list $lo [expr {$c - $half}] $hi [expr {$c + $half}]]
            } else {
                set rect [list [expr {$c - $half}] $lo [expr {$c + $half}] $hi]
            }
            odb::dbSBox_create $wire $tl {*}$rect STRIPE
            set bterm [lindex [$net getBTerms] 0]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $tl {*}$rect
            $pin setPlacementStatus FIRM
            dict incr added $layer
        }
    }

    # vias: new M8 straps to the M7 straps of their net; M8 to M9 wherever
    # a new strap crosses a strap of its net on the other layer
    foreach net $nets {
        set wire [lindex [$net getSWires] 0]
        set m7 {}
        foreach box [pg_strap_boxes $net M7] {
            lappend m7 [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
        set m8 {}
        set m9 {}
        foreach strap $new(M8) {
            lassign $strap c n w lo hi
            if {$n eq $net} { lappend m8 [list $c $lo $hi 1] }
        }
        foreach strap $new(M9) {
            lassign $strap c n w lo hi
            if {$n eq $net} { lappend m9 [list $c $lo $hi 1] }
        }
        # existing straps of the net, before the new ones were drawn, are the
        # ones that are not in the new lists
        foreach box [pg_strap_boxes $net M8] {
            set c [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[lsearch -index 0 $m8 $c] < 0} { lappend m8 [list $c [$box xMin] [$box xMax] 0] }
        }
        foreach box [pg_strap_boxes $net M9] {
            set c [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[lsearch -index 0 $m9 $c] < 0} { lappend m9 [list $c [$box yMin] [$box yMax] 0] }
        }
        foreach h $m8 {
            lassign $h y xlo xhi hnew
            if {$hnew} {
                foreach v $m7 {
                    lassign $v x ylo yhi
                    if {$x > $xlo && $x < $xhi && $y > $ylo && $y < $yhi} {
                        odb::dbSBox_create $wire $via78 $x $y STRIPE
                        dict incr added V7
                    }
                }
            }
            foreach v $m9 {
                lassign $v x ylo yhi vnew
                if {($hnew || $vnew) && $x > $xlo && $x < $xhi && $y > $ylo && $y < $yhi} {
                    odb::dbSBox_create $wire $via89 $x $y STRIPE
                    dict incr added V8
                }
            }
        }
    }
    return $added
}

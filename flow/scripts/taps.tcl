# Lestes-WS tap cells

source [file dirname [info script]]/common.tcl
stage_begin taps $build/2_2_macros.odb

# cut rows around macros, insert taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# collect tap centres by row
set limit [dbu $::env(TAP_DISTANCE)]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}

# check every row segment for a site too far from a tap
# A segment beside a macro can be too short for tapcell, and its cells would
# then have no tap of their own.
set bare 0
set rows 0
foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    set centres {}
    if {[dict exists $taps [$box yMin]]} {
        foreach centre [lsort -integer [dict get $taps [$box yMin]]] {
            if {$centre > [$box xMin] && $centre < [$box xMax]} {
                lappend centres $centre
            }
        }
    }
    if {![llength $centres]} {
        set worst [$box dx]
    } else {
        set worst [expr {max([lindex $centres 0] - [$box xMin], [$box xMax] - [lindex $centres end])}]
        foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
            set worst [expr {max($worst, ($right - $left) / 2)}]
        }
    }
    if {$worst > $limit} {
        puts "  row [$row getName] at y [um [$box yMin]] has a site [um $worst] um from its nearest tap"
        incr bare
    }
}
if {$bare} {
    fail "$bare of $rows rows lack taps"
}
puts "taps: [llength [join [dict values $taps]]] in $rows rows, every row covered"

stage_end 2_3_taps.odb

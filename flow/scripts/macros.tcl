# Lestes-WS macro placement

source [file dirname [info script]]/common.tcl
stage_begin macros $build/2_1_floorplan.odb

# find the RAMs by master and instance path
set pattern {^u_sched([01])[./](?:.*[./])?u_(rtag|rmask|split)_ram([0-7])[./]}
array set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_MASTERS)} continue
    if {![regexp $pattern [$inst getName] -> scheduler kind index]} {
        fail "macro [$inst getName] is no scheduler RAM"
    }
    if {[info exists found($scheduler,$kind,$index)]} {
        fail "two macros for scheduler $scheduler $kind RAM $index"
    }
    set found($scheduler,$kind,$index) $inst
}

# check that each scheduler has all twelve
foreach scheduler {0 1} {
    foreach {kind count} {rtag 8 rmask 2 split 2} {
        for {set index 0} {$index < $count} {incr index} {
            if {![info exists found($scheduler,$kind,$index)]} {
                fail "scheduler $scheduler has no $kind RAM $index"
            }
        }
    }
}
if {[array size found] != 24} {
    fail "found [array size found] macros, expected 24"
}

# columns from the west edge, each listed from the scheduler's outer edge
set columns {
    {rtag 0 1 2 3}
    {rtag 4 5 6 7}
    {rmask 0 1}
    {split 0 1}
}

# place both schedulers
# Scheduler 0 hangs from the north edge in MY and scheduler 1 stands on the
# south edge in R180. Both turn the LEF's west-edge pins east, and scheduler
# 1 mirrors scheduler 0 about the horizontal centre line.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [dbu $::env(MACRO_CHANNEL)]
set report [open [report_file macros.txt] w]
foreach scheduler {0 1} {
    set x [$core xMin]
    foreach column $columns {
        set kind [lindex $column 0]
        set width 0
        set offset 0
        foreach index [lrange $column 1 end] {
            set inst $found($scheduler,$kind,$index)
            set master [$inst getMaster]
            if {$scheduler == 0} {
                set orient MY
                set y [expr {[$core yMax] - $offset - [$master getHeight]}]
            } else {
                set orient R180
                set y [expr {[$core yMin] + $offset}]
            }
            place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] \
                -orientation $orient -exact
            set width [expr {max($width, [$master getWidth])}]
            set offset [expr {$offset + [$master getHeight]}]
            set line [format "%-48s %-20s %4s %8.3f %8.3f" [$inst getName] [$master getName] \
                $orient [um $x] [um $y]]
            puts $line
            puts $report $line
        }

        # leave the channel east of the column, rounded up to the site grid
        set x [expr {$x + $width + $channel - [$core xMin]}]
        set x [expr {[$core xMin] + (($x + $site_width - 1) / $site_width) * $site_width}]
    }
}
close $report

check_macros
stage_end 2_2_macros.odb

# Lestes-WS floorplan

source [file dirname [info script]]/common.tcl
stage_begin floorplan $::env(RESULTS_DIR)/1_synth.odb

# sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# size the core
# The width is a multiple of the site and of the M5 pitch. The height is an
# odd multiple of half the height step (four rows), so that with a 1.08 um
# margin the north edge lies on the M4 track grid and the south edge half a
# pitch off it. A macro flush with either edge then has its pins on tracks,
# unflipped in the north half and flipped in the south half.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width_step $::env(CORE_WIDTH_STEP)
set height_step $::env(CORE_HEIGHT_STEP)
set width [expr {round(sqrt($core_area / $aspect) / $width_step) * $width_step}]
set height [expr {(round($aspect * $width / $height_step - 0.5) + 0.5) * $height_step}]
set margin $::env(CORE_MARGIN)

# take the outline fixed at RTL freeze, once there is one
if {[info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) ne ""} {
    lassign $::env(CORE_OUTLINE) width height
}

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(MAKE_TRACKS)

# report the outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set report [open [report_file floorplan.txt] w]
foreach line [list \
    [format "cells          %d" $cells] \
    [format "cell area      %.1f um2" $cell_area] \
    [format "macros         %d" $macros] \
    [format "macro area     %.1f um2" $macro_area] \
    [format "core           %.3f x %.3f um" $core_width $core_height] \
    [format "die            %.3f x %.3f um" [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]] \
    [format "utilization    %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
    [format "aspect         %.3f" [expr {$core_height / $core_width}]]] {
    puts $line
    puts $report $line
}
close $report

stage_end 2_1_floorplan.odb

# Layout dump for the floorplan picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(PICTURE_DUMP) w]

# core and die
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
        [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}

# macros and standard cells, fill left out
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
        [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}

# signal pins
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $out [format "pin %.3f %.3f %.3f %.3f" [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
            [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
    }
}
close $out
puts "layout dump: wrote $::env(PICTURE_DUMP)"

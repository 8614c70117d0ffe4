# Lestes-WS tag parity ECO: cones, placement and global routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parity_common.tcl
stage_begin parity_eco $::env(PARITY_START)

load_timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints $::env(FUNC_SCAN_SDC)
unset_case_analysis [get_ports scan_en]

# record the start
lassign [layout_record] cells_before nets_before
set status_before [dict create]
foreach inst [$::block getInsts] {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
}
set guides_before [start_guides]
puts "parity_eco: global routes of [dict size $guides_before] start nets read"
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers

# read the changed cones
set cones $::env(PARITY_CONES)
puts "parity_eco: reading $cones"
set endpoints {}
set leaves [dict create]
set ports [dict create]
set reused [dict create]
set inverted [dict create]
set gates {}
set flops {}
set handle [open $cones]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set kind [lindex $line 0]
    switch -- $kind {
        endpoint { lappend endpoints [lrange $line 1 3] }
        leaf { dict set leaves [lindex $line 1] [lrange $line 2 3] }
        port { dict set ports [lindex $line 1] [lindex $line 2] }
        net { dict set reused [lindex $line 1] [lindex $line 2] }
        inverted { dict set inverted [lindex $line 1] [lrange $line 2 3] }
        cell { lappend gates [lrange $line 1 end] }
        flop { lappend flops [lrange $line 1 5] }
        default { fail "$cones: cannot read the line '$line'" }
    }
}
close $handle
puts "parity_eco: [llength $endpoints] endpoints, [llength $flops] new flops, [llength $gates] gates,\
    [dict size $leaves] register or macro outputs, [dict size $ports] ports, [dict size $reused] nets of the start,\
    [dict size $inverted] inverted"
if {![llength $endpoints]} {
    fail "$cones names no changed endpoint"
}

# Create the new flops. Each takes the flow's scan twin of its master and
# the clock net and scan enable of the start register that the cones file
# names, which it feeds. Its SI shares its D net, as before stitching,
# because the chains of the start stay as they are.
set new_cells {}
set new_flops {}
foreach flop $flops {
    lassign $flop name master_name clock_pin reference reference_pin
    if {[find_inst $name] ne "NULL"} {
        fail "the start already has a cell $name"
    }
    set reference_inst [find_inst $reference]
    if {$reference_inst eq "NULL"} {
        fail "the database has no register $reference"
    }
    set clock_net [[$reference_inst findITerm $reference_pin] getNet]
    if {$clock_net eq "NULL"} {
        fail "$reference has no clock net on $reference_pin"
    }
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {!$excluded && [regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        set master_name SDFHx${drive}_ASAP7_75t_$flavour
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    [$inst findITerm $clock_pin] connect $clock_net
    set enable [$inst findITerm SE]
    if {$enable ne "NULL"} {
        set reference_enable [$reference_inst findITerm SE]
        if {$reference_enable eq "NULL" || [$reference_enable getNet] eq "NULL"} {
            fail "$reference has no scan enable for $name"
        }
        $enable connect [$reference_enable getNet]
    }
    lappend new_cells $inst
    lappend new_flops $inst
    puts "parity_eco: new flop $name $master_name on clock net [$clock_net getName] of $reference, not on a scan chain"
}

# map cone nets to the database
set net_of [dict create]
dict for {id leaf} $leaves {
    lassign $leaf name pin
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        fail "the database has no register or macro $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL" && $inst in $new_flops} {
        $iterm connect [odb::dbNet_create $::block parity_net_$id]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "$name has no connected pin $pin"
    }
    dict set net_of $id [$iterm getNet]
}
dict for {id port} $ports {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "the database has no connected port $port"
    }
    dict set net_of $id [$bterm getNet]
    puts "parity_eco: port $port feeds a changed cone directly"
}
dict for {id name} $reused {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "the database has no net $name"
    }
    dict set net_of $id $net
}
set end_iterms {}
foreach endpoint $endpoints {
    lassign $endpoint name pin id
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        fail "the database has no register or macro $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$name has no pin $pin"
    }
    lappend end_iterms [list $iterm $id]
}

# create the cones' cells and nets
set count 0
foreach gate $gates {
    set connections [lassign $gate source master_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name for $source"
    }
    set inst [odb::dbInst_create $::block $master parity_cell_$count]
    incr count
    lappend new_cells $inst
    foreach {pin id} $connections {
        if {![dict exists $net_of $id]} {
            dict set net_of $id [odb::dbNet_create $::block parity_net_$id]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$master_name has no pin $pin"
        }
        $iterm connect [dict get $net_of $id]
    }
}

# invert the nets of the start that the cones need inverted
dict for {id item} $inverted {
    lassign $item name master_name
    set net [$::block findNet $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$net eq "NULL" || $master eq "NULL"} {
        fail "the database has no net $name or no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master parity_cell_$count]
    incr count
    lappend new_cells $inst
    [$inst findITerm A] connect $net
    if {![dict exists $net_of $id]} {
        dict set net_of $id [odb::dbNet_create $::block parity_net_$id]
    }
    [$inst findITerm Y] connect [dict get $net_of $id]
}

# move each endpoint onto its new cone
set old_nets {}
foreach end $end_iterms {
    lassign $end iterm id
    if {![dict exists $net_of $id]} {
        fail "cone net $id reaches no cell"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets $old
        $iterm disconnect
    }
    $iterm connect [dict get $net_of $id]
}
foreach inst $new_flops {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL"} {
        $scan_in connect [[$inst findITerm D] getNet]
    }
}
puts "parity_eco: [llength $new_cells] cells added, [llength $end_iterms] endpoints moved onto them"

# name the changed endpoints and the new flops' inputs for the slack report
set changed_pins {}
set flop_pins {}
foreach end $end_iterms {
    set iterm [lindex $end 0]
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm getInst] in $new_flops} {
        lappend flop_pins $pin
    } else {
        lappend changed_pins $pin
    }
}
foreach inst $new_flops {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend flop_pins [$inst getName]/SI
    }
}

# sweep the gates that drive nothing now
set removed [sweep_dead_cells $old_nets]
puts "parity_eco: [llength $removed] cells removed"

# Tap the start's nets that feed new cells. In the first run on the
# database of run heir_pass the cones loaded start nets directly (the net
# of _149994_ went from 1 load to 3, 28.6 fF and a slew of 235 ps at SS),
# and the start's worst endpoint read -175 ps on global-route parasitics,
# against -27.5 ps extracted before the change.
set taps [tap_start_nets $nets_before $new_cells $::env(PARITY_TAP_BUFFER)]

# place each new cell at the centroid of its connections; the taps stand
# at their drivers
place_at_centroids $new_cells
lappend new_cells {*}$taps

# Legalize with every start cell locked, so that only new cells move.
proc legalize {status_before} {
    set held 0
    foreach inst [$::block getInsts] {
        if {[dict exists $status_before [$inst getName]] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
            incr held
        }
    }
    puts "parity_eco: $held start cells locked for legalization"
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $status_before $name]} {
            $inst setPlacementStatus [dict get $status_before $name]
        }
    }
}
legalize $status_before

# Every signal net is routed again from its global route by the next
# stage: the detailed router given a routed database of this design needs
# more memory than the machine has (run route_memory). So the start's
# wires are removed here and the whole design is routed globally, as in
# the frozen routing stage, before the repairs time on its parasitics. An
# incremental global route of the changed nets on the routed start had not
# ended after more than an hour in run chain_pass. Parasitics are loaded
# only after the sweep, because the estimator loses track of nets that the
# sweep removes (EST-0104).
set unwired 0
foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unwired
}
puts "parity_eco: wires of $unwired nets removed, every net is routed again"
pin_access
global_route -congestion_iterations 50 -congestion_report_file [report_file parity_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage parity_global
global_route -start_incremental

# Repair on global-route parasitics, with the start's nets and cells held,
# so that only new cells are sized and only new nets buffered. The
# endpoints stay free, because a held load pin stops buffering of its net
# (RSZ-3006), and the check below fails the stage if one of them changed.
# Threshold swaps follow detailed routing, on extracted parasitics. Pin
# swaps and clones are left out, since they would reconnect held nets.
set free_insts [lsort -unique [lmap end $end_iterms {[[lindex $end 0] getInst] getName}]]
set held_insts {}
foreach inst [$::block getInsts] {
    if {[dict exists $status_before [$inst getName]] && [$inst getName] ni $free_insts} {
        lappend held_insts $inst
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$::block getNets] {
    if {[dict exists $nets_before [$net getName]]} {
        lappend held_nets $net
        $net setDoNotTouch 1
    }
}
puts "parity_eco: [llength $held_insts] cells and [llength $held_nets] nets of the start held for repair"
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
# The timing repairs work the change's endpoints only: the start's
# endpoints below the margins are set false while they run, since the held
# start cannot mend them (in run chain_pass hold repair spent 1,340
# iterations on one of them).
lassign [set_start_endpoints_false [concat $changed_pins $flop_pins] \
    $::env(PARITY_SETUP_MARGIN) $::env(PARITY_HOLD_MARGIN)] false_setup false_hold
repair_timing -setup -setup_margin $::env(PARITY_SETUP_MARGIN) -repair_tns 100 \
    -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
if {[catch {repair_timing -hold -hold_margin $::env(PARITY_HOLD_MARGIN) -verbose} message]} {
    puts "hold repair stopped: $message"
}
unset_start_endpoints_false $false_setup $false_hold
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalize $status_before

# check the start cells: none moved or changed, and only the swept ones are gone
lassign [layout_record] cells_after nets_after
set gone {}
dict for {name before} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend gone $name
    } elseif {[dict get $cells_after $name] ne $before} {
        fail "start cell $name changed: $before -> [dict get $cells_after $name]"
    }
}
if {[lsort $gone] ne [lsort $removed]} {
    fail "[llength $gone] start cells are gone, but the sweep removed [llength $removed]"
}
puts "parity_eco: no start cell moved or changed, [llength $gone] were removed"
set flop_names [lmap inst $new_flops {$inst getName}]
check_new_flops $flop_names

# count the nets whose pins changed, and route what the repairs added
set changed_nets 0
dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    incr changed_nets
}
global_route -end_incremental -congestion_report_file [report_file parity_congestion_repair.rpt]

# The fresh global route of the whole design detours some start nets far
# beyond their cells (in run parity_heir a NOR2 drove 43.3 fF to cells
# within 12 um, and the start's worst endpoint fell to -415 ps), and the
# held start cannot mend them. The detailed router therefore routes every
# net whose pins are those of the start along the frozen routing's global
# routes, and only the changed and new nets along this stage's. The timing
# below is still read on this stage's global routes.
set kept_guides [keep_start_guides $guides_before $nets_before $nets_after]
puts "parity_eco: $kept_guides nets keep the frozen routing's global routes, $changed_nets changed nets and the new nets take this stage's"

# report the change, on global-route parasitics as for the repair
estimate_parasitics -global_routing
report_stage parity_placed
parity_paths parity_placed $flop_names
report_change $cells_before $cells_after $removed [report_file parity_eco.txt] $changed_nets
check_placement -verbose

# slack at the changed endpoints and the new flops' inputs
report_endpoint_slack "changed endpoints" $changed_pins
if {[llength $new_flops]} {
    check_flop_hold $flop_pins
}

# list the new flops for the routing stage
set handle [open $build/parity_flops.txt w]
foreach name $flop_names {
    puts $handle $name
}
close $handle

connect_supplies
check_supplies
stage_end parity_placed.odb

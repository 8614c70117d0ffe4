# Lestes-WS scan flop replacement

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
stage_begin scan $build/2_5_pdn.odb

# find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    fail "scan_en drives no net"
}

# swap plain flops for scan flops
# Each DFFHQN becomes the SDFH of the same drive and threshold and keeps its
# name. DFFASRHQN has no scan twin and stays. Until the chains are stitched
# after placement, SI shares the D net, which keeps every SI pin on a timed
# net without adding wire.
set swapped 0
set kept {}
array set domain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {$excluded || ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            dict incr kept $master
        }
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        fail "no SDFHx${drive}_ASAP7_75t_$flavour for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set source [clock_source [$inst findITerm CLK]]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {[dict get $nets D] ne "NULL"} {
        [$scan_inst findITerm SI] connect [dict get $nets D]
    }
    lappend domain($source) $name
    incr swapped
}
puts "scan: $swapped flops swapped"
dict for {master count} $kept {
    puts "scan: $count $master kept"
}

# connect the new flops' supplies
connect_supplies
check_supplies

# plan one clock domain a chain, balanced within the domain
set chains [dict create core_clk $::env(SCAN_CHAINS_CORE) fabric_clk $::env(SCAN_CHAINS_FABRIC)]
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {[tcl::mathop::+ {*}[dict values $chains]] != $ports} {
    fail "the plan has [tcl::mathop::+ {*}[dict values $chains]] chains for $ports scan_in ports"
}
set report [open [report_file scan.txt] w]
set chain 0
foreach source [lsort [array names domain]] {
    if {![dict exists $chains $source]} {
        fail "[llength $domain($source)] flops are clocked from $source, which has no chain"
    }
}
dict for {source count} $chains {
    set flops [expr {[info exists domain($source)] ? [llength $domain($source)] : 0}]
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {$flops / $count + ($index < $flops % $count)}]
        set line [format "chain %2d  %-10s %5d flops" $chain $source $length]
        puts $line
        puts $report $line
        incr chain
    }
}
close $report

stage_end 2_6_scan.odb

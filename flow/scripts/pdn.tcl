# Lestes-WS power grid

source [file dirname [info script]]/common.tcl
stage_begin pdn $build/2_4_pins.odb

# connect supply pins
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with M8 and M9 as the block's supply pins
# The M7 to M9 straps alternate VDD and VSS at half their pitch.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH_M5) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH_M5) -offset 0.513
set pitch $::env(STRAP_PITCH_M7)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$pitch / 2 - 0.544}] -pitch $pitch -offset 1.0
set pitch $::env(STRAP_PITCH_M9)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$pitch / 2 - 1.6}] -pitch $pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$pitch / 2 - 1.6}] -pitch $pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space out the cuts between M6 and M7 and between M8 and M9, since the
# default via arrays break the cut spacing rules there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# add M5 straps across the macros' M4 rails
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTERS) -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# check every supply pin and both nets
check_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [report_file grid_$net.rpt]} message]} {
        fail "power grid $net: $message"
    }
}

stage_end 2_5_pdn.odb

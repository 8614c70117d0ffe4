# Database with most cells swapped to SLVT

# read ODB, write OUT
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap each RVT cell to its SLVT twin, which puts the SLVT share well over
# the specification's 35 %.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        puts "no master $twin"
        exit 1
    }
    $inst swapMaster $master
    incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(OUT)

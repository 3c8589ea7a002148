read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]

# EVERY RVT CELL TO SLVT
# Each flavour has the same pins, so the swap keeps every connection.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "damaged: $swapped RVT cells swapped to SLVT"
write_db $::env(BAD_DB)

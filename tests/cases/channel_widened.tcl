read_db $::env(DB)
set block [ord::get_db_block]

# The south partitions move 2 um further south, so the spine between them and the north
# partitions is about 12 um wide.
set step [ord::microns_to_dbu 2.0]
foreach name {u_part2 u_part3} {
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - $step}]
}
write_db $::env(BAD_DB)

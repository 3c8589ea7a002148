source flow/tmr_top/common.tcl
open_stage -dont_use

# ROUTING LAYERS
# The top routes on M2 to M7, and only M7 crosses a partition.
set_routing_layers -signal M2-M7 -clock M4-M7

# FENCES
# The west and east strips are fences for their own cells, so that the centre column's cells,
# which belong to no fence, stay outside them. The density force otherwise pushed cells of the
# centre across a partition into the emptier east strip, and a credit counter's loop then ran
# 200 um around the partition through the spine, where no buffer can stand. The fences go
# again after global placement, so that repair and legalization may use every row.
set block [ord::get_db_block]
set core [$block getCoreArea]
set west_part [[$block findInst u_part0] getBBox]
set east_part [[$block findInst u_part1] getBBox]
set fences [dict create]
foreach {strip left right} [list east [$east_part xMax] [$core xMax]] {
    set region [odb::dbRegion_create $block $strip]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left [$core yMin] $right [$core yMax]
    dict set fences $strip [odb::dbGroup_create $region $strip]
}
dict for {name strip} [strip_assignment] {
    if {[dict exists $fences $strip]} { [dict get $fences $strip] addInst [$block findInst $name] }
}

# GLOBAL PLACEMENT
# The strips are sized for 60% of their rows, so the target density sits a little above that
# to let the placer settle without spilling from the centre column into the strips. The
# routability mode is left off: its estimate spreads each net over its bounding box, and the
# partitions, open only on M7, then read as 64% of overflowed tiles. Global routing judges
# the placement instead.
global_placement -timing_driven -density 0.70
global_connect
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}
estimate_parasitics -placement

write_figures 5_global_place [dict merge [design_figures] [timing_figures]]
close_stage

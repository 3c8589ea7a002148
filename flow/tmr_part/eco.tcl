source flow/common/stages.tcl
open_stage -clock_tree_built
set reports $::env(LEVEL_BUILD)/reports

# TIMING ON EXTRACTED PARASITICS
# The fill stage extracted the routed database.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(LEVEL_BUILD)/12_fill.spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: routed worst setup %.1f ps, worst hold %.1f ps, over both corners" $setup $hold]

# THRESHOLD SWAPS
# Endpoints within 15 ps of a miss are mended, since sign-off's extraction read up to 11 ps
# worse on the reset input. Rerouting two hold buffers and three nets still had 412 markers
# after two passes of the detailed router, ten minutes each, so the ECO swaps flavours alone.
# A pass swaps at most four cells a path, so passes repeat until the worst setup and hold
# endpoints are both 5 ps clear, with the parasitics read again after each, as the top's ECO
# does. Flat timing read partition endpoints up to 3.6 ps worse in hold than the partition
# alone. A pass that leaves the worse of the two worse is undone: on one build a second pass
# of 458 swaps took setup from -4.0 to -5.8 ps, since a faster cell loads the stage ahead of
# it more.
set block [ord::get_db_block]
for {set pass 1} {$pass <= 4} {incr pass} {
    set before [expr {min([sta::worst_slack -max], [sta::worst_slack -min])}]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set swaps [swap_thresholds 15.0]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(LEVEL_BUILD)/12_fill.spef
    }
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco: pass %d, %d threshold swaps, worst setup %.1f ps, worst hold %.1f ps" $pass $swaps $setup $hold]
    if {min($setup, $hold) < $before} {
        foreach inst [$block getInsts] {
            set master [dict get $masters [$inst getName]]
            if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
        }
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(LEVEL_BUILD)/12_fill.spef
        }
        puts [format "eco: pass %d undone, worst setup %.1f ps, worst hold %.1f ps" $pass \
            [sta::worst_slack -max] [sta::worst_slack -min]]
        break
    }
    if {!$swaps || ($setup >= 5.0 && $hold >= 5.0)} break
}
close_stage

source flow/common/stages.tcl
source flow/common/eco.tcl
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

# SLEW BUFFERS
# On one build the extracted wires of a 64-load net in a heap stage put 28 pins up to 354 ps
# at SS, over the 320 ps limit, after repair_design had passed it on its estimate. Each such
# net's loads move behind a buffer, only the new buffers are legalized, and only the changed
# nets are routed again. An attempt whose router stops on a pin without an access point starts
# the stage again (flow/common/eco_attempts.sh).
set slow_pins [slew_violators]
puts "eco: [llength $slow_pins] pins over the slew limit on the extracted nets"
if {[llength $slow_pins]} {
    remove_fillers
    set before [instance_state]
    set_routing_layers -signal M2-M6 -clock M4-M6
    global_route -start_incremental
    buffer_slow_pins $slow_pins
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    foreach name [access_list_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set nets $name $net }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    route_eco_rounds $reports/13_eco_drc.rpt
    fill_rows
}
close_stage

source flow/common/libraries.tcl
source flow/common/reports.tcl
set clock_tree_built 1
source flow/tmr_top/common.tcl
open_top_stage
set reports $::env(LEVEL_BUILD)/reports

set placed_views [hold_into_placed_partitions]

# TIMING ON EXTRACTED PARASITICS
# The fill stage extracted the routed database.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(LEVEL_BUILD)/12_fill.spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: routed worst setup %.1f ps, worst hold %.1f ps, over both corners" $setup $hold]

# NETS WITH ROUTING MARKERS
# The detailed router can leave a few markers at the dense SRAM and partition pins. Those
# nets are ripped up and routed again here.
set marked_nets {}
set report [open $reports/11_route_drc.rpt]
foreach line [split [read $report] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend marked_nets [string map {\\ {}} $name]
    }
}
close $report
set marked_nets [lsort -unique $marked_nets]
puts "eco: [llength $marked_nets] nets with routing markers: $marked_nets"

# REPAIR
# Slack under 5 ps is repaired, since sign-off's extraction reads a few ps worse. Setup is
# repaired by sizing alone: rebuffering needs global routes that a routed database lacks
# (RSZ-0074). New and resized cells are legalized with every other cell locked, their nets and
# the marked ones are routed again, and the rows filled again.
proc destroy_wire {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# On the placed partition views the top's misses are the model's, so the routed database is kept
# as it is until the routed views arrive.
set margin 5.0
if {$placed_views} {
    puts "eco: placed partition views, the routed database is kept as it is"
} elseif {$setup < $margin || $hold < $margin || [llength $marked_nets]} {
    set_dont_use $::env(DONT_USE)
    set block [ord::get_db_block]
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set_routing_layers -signal M2-M7 -clock M5-M7
    global_route -start_incremental
    if {$setup < $margin} {
        repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
            -skip_buffer_removal
    }
    if {$hold < $margin} {
        repair_timing -hold -hold_margin $margin
    }

    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement -max_displacement {140 60}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            destroy_wire [$iterm getNet]
        }
    }
    foreach name $marked_nets {
        destroy_wire [$block findNet $name]
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/13_eco_drc.rpt -verbose 1

    fill_rows
    puts "eco: [llength $changed] cells added or resized"
} else {
    puts "eco: no slack under $margin ps and no routing marker, the routed database is kept as it is"
}
close_stage

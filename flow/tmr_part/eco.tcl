source flow/common/libraries.tcl
source flow/common/reports.tcl
set clock_tree_built 1
open_stage
set reports $::env(LEVEL_BUILD)/reports
set eco $::env(LEVEL_BUILD)/eco
file mkdir $eco

# TIMING ON EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/routed.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco/routed.spef
}
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
puts [format "eco: routed WNS %.1f ps at SS, worst hold %.1f ps at FF" $setup $hold]

# REPAIR
# Only a miss is repaired. New and resized cells are legalized with every other cell locked,
# their nets rerouted, and the rows filled again.
if {$setup < 0 || $hold < 0} {
    set_dont_use $::env(DONT_USE)
    set block [ord::get_db_block]
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set_routing_layers -signal M2-M6 -clock M4-M6
    global_route -start_incremental
    repair_timing -setup -setup_margin 5 -skip_pin_swap
    repair_timing -hold -hold_margin 5
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route \
        -output_drc $reports/13_eco_drc.rpt -verbose 1
    set fill_cells {}
    foreach flavor {L R SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$flavor
        }
    }
    filler_placement $fill_cells
    global_connect
    puts "eco: [llength $changed] cells added or resized"
} else {
    puts "eco: no setup or hold miss at either corner, the routed database is kept as it is"
}
close_stage

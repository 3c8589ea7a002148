source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/threshold_swap.tcl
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

# THRESHOLD SWAPS
# Endpoints within 5 ps of a miss are mended at both corners, since sign-off's extraction reads
# a few ps worse. On the placed partition views the top's misses are the model's, so the
# database is then kept as it is. A repair with buffers on the routed database needs the
# detailed router over the whole die again (run record of the top's routing).
set margin 5.0
if {$placed_views} {
    puts "eco: placed partition views, no swaps"
} else {
    set swaps [swap_thresholds $margin]
    puts [format "eco: %d threshold swaps, worst setup %.1f ps, worst hold %.1f ps" $swaps \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}

# NETS WITH ROUTING MARKERS
# The detailed router can leave a few markers at the dense SRAM and partition pins. Those
# nets are ripped up and routed again, and nothing else moves.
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

if {[llength $marked_nets]} {
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M7 -clock M5-M7
    global_route -start_incremental
    foreach name $marked_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/13_eco_drc.rpt -verbose 1
}
close_stage

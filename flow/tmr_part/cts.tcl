source flow/common/stages.tcl
open_stage -dont_use
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# SRAM CLOCK PINS
# The tree builder would put the twelve SRAM clock pins on a macro tree of their own and clock
# them well ahead of the flops. They leave the clock net here and join the register tree below.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clocks $iterm
    }
}
foreach iterm $sram_clocks {
    $iterm disconnect
}
puts "tree: [llength $sram_clocks] SRAM clock pins held apart"

# TREE
# LVT buffers throughout, BUFx12 at the root. Clusters of at most 20 sinks within 30 um keep
# the leaf slew under the 60 ps that sign-off allows at the typical corner.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
    -balance_levels -repair_clock_nets

# Each SRAM then gets a leaf of its own (flow/common/clock_tree.tcl).
clock_srams $clock_net $sram_clocks

# CONSTRAINTS AFTER THE TREE
# The SDC is read again with the tree built, so that clocks are propagated and the port
# delays count from the mean arrival at the registers.
set clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
detailed_placement
global_connect
estimate_parasitics -placement

set reports $::env(LEVEL_BUILD)/reports
file mkdir $reports
report_clock_skew > $reports/9_cts_skew.txt
report_clock_latency -include_internal_latency > $reports/9_cts_latency.txt
write_figures 9_cts_tree [dict merge [design_figures] [timing_figures]]

# TIMING REPAIR
# Both corners are loaded, so setup repair sees the slow corner and hold repair the fast one.
# Hold keeps 10 ps in hand for the top's flat timing, which reads a few ps worse inside a
# partition than the partition does alone.
repair_timing -setup -setup_margin 20 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage_timing 9_cts
write_figures 9_cts [dict merge [design_figures] [timing_figures]]
close_stage

source flow/common/libraries.tcl
source flow/common/reports.tcl
open_stage
set_dont_use $::env(DONT_USE)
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

# An SRAM clock pin loads 25 fF, as much as about forty flops, so no leaf can take one. Each
# macro gets a BUFx12 leaf of its own instead, fed from the net of the nearest leaf buffer of
# the ungated register tree. The macro is then clocked at the depth of
# the flops that feed it and read it. The walk from the clock port passes only through tree
# buffers, never through a clock gate.
proc ungated_leaf_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        # Dummy loads that balance the tree drive nothing.
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        foreach load [$out getITerms] {
            if {![$load isOutputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]]} {
                lappend found $inst
                break
            }
        }
        lappend found {*}[ungated_leaf_buffers $out]
    }
    return [lsort -unique $found]
}

set leaf_buffers [ungated_leaf_buffers $clock_net]
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_macros {}
foreach iterm $sram_clocks {
    dict lappend sram_macros [[$iterm getInst] getName] $iterm
}
set index 0
dict for {macro pins} $sram_macros {
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best_distance 1e12
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $leaf
        }
    }
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    # Halfway between the leaf buffer and the clock pin, the long wire is shared out.
    lassign [$nearest getLocation] x y
    $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "tree: %s clocked by %s, fed beside %s, %.1f um from its clock pin" $macro \
        [$buffer getName] [$nearest getName] [expr {$best_distance / 1e3}]]
    incr index
}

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
report_worst_paths $reports/9_cts_setup.txt 20
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/9_cts_hold.txt
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_figures 9_cts [dict merge [design_figures] [timing_figures]]
close_stage

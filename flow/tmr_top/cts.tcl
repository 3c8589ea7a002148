source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/tmr_top/common.tcl
open_top_stage
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set reports $::env(LEVEL_BUILD)/reports
file mkdir $reports

# Clock wires stay on M5 to M7, above the strips' dense lower layers. M7 is the only layer
# open over the partitions, which the trunk must cross to reach the north pair.
set_routing_layers -signal M2-M7 -clock M5-M7

# PARTITION INSERTION DELAY
# The partition's model gives the delay from its clock pin to its flops as a max_clock_tree_path
# arc. The tree builder would balance it with delay buffers of its own, and at the placed
# partition's 761 ps it put the top's flops 900 ps after the partition's. The partition pins
# leave the clock net here instead and are fed apart below.
set model [open $::env(PART_LIB_SLOW)]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $model] -> insertion
close $model
puts [format "tree: partition insertion delay %.1f ps in its slow model" $insertion]

# SRAM CLOCK PINS
# The tree builder would put the cookie and FIFO macros on a macro tree and clock them well
# ahead of their flops. Their clock pins leave the clock net here and join the register tree
# below.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
set part_clocks {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "tmr_part"} {
        lappend part_clocks $iterm
    } else {
        lappend sram_clocks $iterm
    }
}
foreach iterm [concat $sram_clocks $part_clocks] {
    $iterm disconnect
}
puts "tree: [llength $sram_clocks] SRAM and [llength $part_clocks] partition clock pins held apart"

# TREE
# LVT buffers throughout, BUFx12 at the root, the same clusters as in the partition.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
    -repair_clock_nets

# Each SRAM gets a BUFx12 leaf of its own, fed from the net of the nearest leaf buffer of the
# ungated register tree, and is then clocked at the depth of the flops that feed and read it.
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
set index 0
foreach iterm $sram_clocks {
    set macro [[$iterm getInst] getName]
    set box [$iterm getBBox]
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
    $iterm connect $net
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
hold_into_placed_partitions
estimate_parasitics -placement
detailed_placement -max_displacement {140 60}
global_connect
estimate_parasitics -placement

report_clock_skew > $reports/9_cts_skew.txt
report_clock_latency -include_internal_latency > $reports/9_cts_latency.txt

# PARTITION FEED
# One BUFx12 at the centre of the four partition clock pins, in the centre column at the spine,
# is fed from the clock port ahead of the register tree's root. The trunk then runs up the
# centre column, and the four pins are clocked alike.
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed [odb::dbInst_create $block $feed_master clkbuf_part]
set feed_net [odb::dbNet_create $block clknet_part]
$feed_net setSigType CLOCK
[$feed findITerm Y] connect $feed_net
set sum_x 0
set sum_y 0
foreach iterm $part_clocks {
    $iterm connect $feed_net
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
[$feed findITerm A] connect $clock_net
$feed setLocation [expr {$sum_x / [llength $part_clocks]}] [expr {$sum_y / [llength $part_clocks]}]
$feed setPlacementStatus PLACED

# BALANCE
# A partition flop is clocked at its pin's arrival plus the model's insertion delay. Buffers
# are added one at a time near the clock pin, ahead of the register tree's root when the
# partitions are later, ahead of the partition feed when they are earlier, until the two
# differ by less than 15 ps at the slow corner.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] clock_pin_box
set chain_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set chain_y [ord::microns_to_dbu 4.0]

proc partition_gap {} {
    global insertion
    set part [expr {[get_property [get_pins clkbuf_part/Y] arrival_max_rise] + $insertion}]
    return [expr {$part - [mean_clock_arrival clk slow]}]
}

# The new buffer takes the named loads of the port net, or every load but those named.
proc insert_root_buffer {name loads keep} {
    global block clock_net delay_master chain_x chain_y
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$clock_net getITerms] {
        set load [[$iterm getInst] getName]
        if {[llength $loads] ? $load in $loads : $load ni $keep} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $chain_x $chain_y
    $buffer setPlacementStatus PLACED
    return $name
}

estimate_parasitics -placement
set gap [partition_gap]
puts [format "tree: partitions %.1f ps after the top's mean register arrival" $gap]
set register_head {}
set part_head clkbuf_part
for {set count 0} {abs($gap) > 15 && $count < 40} {incr count} {
    if {$gap > 0} {
        set register_head [insert_root_buffer clkbuf_delay_regs_$count {} [list $part_head]]
    } else {
        set part_head [insert_root_buffer clkbuf_delay_part_$count [list $part_head] {}]
    }
    estimate_parasitics -placement
    set gap [partition_gap]
}
puts [format "tree: %d delay buffers, partitions %.1f ps after the top's mean register arrival" $count $gap]

set latency_report [open $reports/9_cts_partitions.txt w]
puts $latency_report [format "partition insertion delay, slow model: %.1f ps" $insertion]
puts $latency_report [format "delay buffers at the root: %d" $count]
foreach corner {slow fast} {
    puts $latency_report [format "%s: mean register arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
puts $latency_report [format "partition clock pins: arrival %.1f ps (rise, latest corner)" \
    [get_property [get_pins clkbuf_part/Y] arrival_max_rise]]
puts $latency_report [format "partition flops after the mean register arrival, slow: %.1f ps" $gap]
close $latency_report
detailed_placement -max_displacement {140 60}
global_connect
estimate_parasitics -placement

write_figures 9_cts_tree [dict merge [design_figures] [timing_figures]]

# TIMING REPAIR
# Both corners are loaded, so setup repair sees the slow corner and hold repair the fast one.
repair_timing -setup -setup_margin 20 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 15
detailed_placement -max_displacement {140 60}
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

report_stage 9_cts
close_stage

source flow/tmr_top/common.tcl
open_stage -dont_use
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

# STRIP TAPS
# The port registers stand in the west and east strips, 100 um and more from the centre column.
# Built as branches of one tree, their arrival at SS came out 50 to 70 ps after the mean once
# routed (118 of 176 port registers past the 58.8 ps limit). Each strip's clock pins move to a tap
# of their own at the centre of its sinks, and every other register to a tap in the centre column.
# The tree is built below the three taps only, and the strip taps are fed from the clock port and
# balanced below, as the partition pins are.
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set strip_of [register_strips]
set tap_loads [dict create core {} west {} east {}]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    dict lappend tap_loads [dict get $strip_of [$inst getName]] $iterm
}
set tap_nets {}
foreach strip {core west east} {
    set tap [odb::dbInst_create $block $tap_master clkbuf_tap_$strip]
    set net [odb::dbNet_create $block clknet_tap_$strip]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm [dict get $tap_loads $strip] {
        lassign [iterm_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
    }
    set count [llength [dict get $tap_loads $strip]]
    [$tap findITerm A] connect $clock_net
    [$tap findITerm Y] connect $net
    $tap setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $tap setPlacementStatus PLACED
    lappend tap_nets clknet_tap_$strip
    puts "tree: $count clock pins on the $strip tap"
}
lappend tap_nets [[[$block findBTerm hclk] getNet] getName]

# TREE
# LVT buffers throughout, BUFx12 at the root, the same clusters as in the partition.
repair_clock_inverters
clock_tree_synthesis -clk_nets $tap_nets -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
    -repair_clock_nets

# Each SRAM then gets a leaf of its own (flow/common/clock_tree.tcl).
clock_srams $clock_net $sram_clocks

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
# A partition flop is clocked at its pin's arrival plus the model's insertion delay, and a strip
# at the mean arrival of its own registers. Buffers are added one at a time near the clock pin,
# ahead of a branch that is early, or ahead of every other branch when one is late, until each
# partition is within 15 ps of the top's mean register arrival and each strip within 10 ps at
# the slow corner.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] clock_pin_box
set chain_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set chain_y [ord::microns_to_dbu 4.0]

proc branch_gaps {} {
    global insertion strip_of
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means slow]
    set sums [dict create west 0.0 east 0.0]
    set counts [dict create west 0 east 0]
    dict for {pin corners} $pins {
        set strip [dict get $strip_of [[sta::sta_to_db_inst [$pin instance]] getName]]
        if {$strip eq "core"} continue
        dict set sums $strip [expr {[dict get $sums $strip] + [dict get $corners slow]}]
        dict incr counts $strip
    }
    set part [expr {[get_property [get_pins clkbuf_part/Y] arrival_max_rise] + $insertion}]
    set gaps [dict create part [expr {$part - [sta::time_sta_ui $mean]}]]
    foreach strip {west east} {
        set strip_mean [expr {[dict get $sums $strip] / [dict get $counts $strip]}]
        dict set gaps $strip [sta::time_sta_ui [expr {$strip_mean - $mean}]]
    }
    return $gaps
}

# A new buffer, at the clock pin unless placed elsewhere, goes ahead of the branch's first
# buffer on the port net.
proc delay_branch {branch name {master ""} {location ""}} {
    global block clock_net delay_master chain_x chain_y heads
    if {$master eq ""} { set master $delay_master }
    if {$location eq ""} { set location [list $chain_x $chain_y] }
    set input [[$block findInst [dict get $heads $branch]] findITerm A]
    set buffer [insert_buffer $master $name $location $clock_net [list $input]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    dict set heads $branch $name
}

set heads [dict create core clkbuf_tap_core part clkbuf_part west clkbuf_tap_west east clkbuf_tap_east]

# Each strip's trunk runs up the centre column to the spine and along it, with a BUFx12 at the
# centre column's edge and one at the strip's edge. Driven from the clock pin in one piece, the
# east trunk (57 fF) alone took 218 ps.
lassign [partition_edges] part_left part_right spine_y
set trunk_points [dict create \
    west [list [lindex $part_right 0] [lindex $part_left 0]] \
    east [list [lindex $part_left end] [lindex $part_right end]]]
foreach strip {west east} {
    lassign [dict get $trunk_points $strip] centre_edge strip_edge
    delay_branch $strip clkbuf_trunk_${strip}_1 $tap_master [list $strip_edge $spine_y]
    delay_branch $strip clkbuf_trunk_${strip}_0 $tap_master [list $centre_edge $spine_y]
}

# The partitions set the mean register arrival, since every other branch is delayed to meet
# their flops. A BUFx12 at the clock pin drives their feed, so that the port itself drives
# only buffers beside it.
delay_branch part clkbuf_trunk_part $tap_master
set tolerance [dict create part 15.0 west 10.0 east 10.0]
set delays [dict create core 0 part 0 west 0 east 0]
estimate_parasitics -placement
set gaps [branch_gaps]
puts [format "tree: partitions %.1f, west strip %.1f, east strip %.1f ps after the top's mean register arrival" \
    {*}[dict values $gaps]]
for {set count 0} {$count < 40} {incr count} {
    set early {}
    set late {}
    dict for {branch gap} $gaps {
        if {$gap < -[dict get $tolerance $branch]} { lappend early $branch }
        if {$gap > [dict get $tolerance $branch]} { lappend late $branch }
    }
    if {[llength $late]} {
        set slower {}
        foreach branch {core part west east} {
            if {$branch ni $late} { lappend slower $branch }
        }
    } elseif {[llength $early]} {
        set slower $early
    } else {
        break
    }
    foreach branch $slower {
        delay_branch $branch clkbuf_delay_${branch}_$count
        dict incr delays $branch
    }
    estimate_parasitics -placement
    set gaps [branch_gaps]
}
set gap [dict get $gaps part]
puts [format "tree: %d rounds, partitions %.1f, west strip %.1f, east strip %.1f ps after the top's mean register arrival" \
    $count {*}[dict values $gaps]]

set latency_report [open $reports/9_cts_partitions.txt w]
puts $latency_report [format "partition insertion delay, slow model: %.1f ps" $insertion]
dict for {branch number} $delays {
    puts $latency_report [format "delay buffers ahead of the %s branch: %d" $branch $number]
}
foreach corner {slow fast} {
    puts $latency_report [format "%s: mean register arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
puts $latency_report [format "partition clock pins: arrival %.1f ps (rise, latest corner)" \
    [get_property [get_pins clkbuf_part/Y] arrival_max_rise]]
puts $latency_report [format "partition flops after the mean register arrival, slow: %.1f ps" $gap]
foreach strip {west east} {
    puts $latency_report [format "%s strip registers after the mean register arrival, slow: %.1f ps" $strip [dict get $gaps $strip]]
}
close $latency_report
detailed_placement -max_displacement {140 60}
global_connect
estimate_parasitics -placement

port_register_skew slow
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

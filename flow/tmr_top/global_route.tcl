source flow/tmr_top/common.tcl
open_stage -clock_tree_built -dont_use

hold_into_placed_partitions

# RESET DISTRIBUTION
# The core reset register drives about 2,000 synchronous reset gates over the whole die, and
# placement buffered that net as a chain in which each buffer feeds its neighbours and the
# next one. After global routing the chain read 1,180 ps from the register to the AHB counters.
# Its buffers are removed, and the gates are fed again by a tree: one buffer for every 20 um
# tile of loads, one for every 80 um tile of those and one for every 200 um tile of the
# trunk buffers, each standing on the load nearest the centre of its tile. With the inverter
# driving the dozen trunk buffers directly, their net ran 597 um and its far pins read 470 ps of
# slew at SS once extracted. The root level splits it at the die's middle.
proc rebuild_reset_tree {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {core_rst_n*} [$inst getName]] && [is_register $inst]} { lappend registers $inst }
    }
    if {[llength $registers] != 1} { error "reset tree: [llength $registers] core reset registers" }
    set root_net [[[lindex $registers 0] findITerm QN] getNet]
    # The register drives an inverter, directly or through a buffer, and the inverter drives
    # the buffered net.
    set driver ""
    foreach iterm [lindex [buffered_loads $root_net] 1] {
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]]} {
            set driver [$inst findITerm Y]
        }
    }
    if {$driver eq ""} { error "reset tree: no inverter after the core reset register" }
    lassign [buffered_loads [$driver getNet]] buffers loads
    set names {}
    foreach buffer $buffers { lappend names [$buffer getName] }
    if {![llength $names]} { error "reset tree: no buffers below [[$driver getInst] getName]" }
    remove_buffers {*}$names
    set db [ord::get_db]
    set level1 [feed_tiles $loads 20.0 [$db findMaster BUFx4f_ASAP7_75t_L] reset_leaf]
    set level2 [feed_tiles $level1 80.0 [$db findMaster BUFx12f_ASAP7_75t_L] reset_trunk]
    set level3 [feed_tiles $level2 200.0 [$db findMaster BUFx12f_ASAP7_75t_L] reset_root]
    set net [$driver getNet]
    foreach iterm $level3 { $iterm connect $net }
    puts "reset tree: [llength $names] chain buffers removed, [llength $loads] loads on [llength $level1] leaf,\
        [llength $level2] trunk and [llength $level3] root buffers"
}

# SPINE LEGS
# The legs between the strips and the centre column cross the spine, which holds no rows, so
# no buffer can stand on them. They were driven by the placer's BUFx2 and BUFx3 or by a register
# of the strip, and their far pins read up to 592 ps of slew at SS once extracted, against
# 261 ps at global route. The driver of every net that spans over 100 um in x is made a BUFx12f,
# by swapping a buffer or by a BUFx12f beside any other driver, so that the wire's own RC sets
# the slew.
proc strengthen_spine_legs {} {
    set block [ord::get_db_block]
    set span [ord::microns_to_dbu 100.0]
    set swapped 0
    set inserted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match clk* [$net getName]]} continue
        set driver ""
        set x_min 1e12
        set x_max -1e12
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set x_min [expr {min($x_min, $x)}]
            set x_max [expr {max($x_max, $x)}]
        }
        if {$driver eq "" || [llength [$net getBTerms]] || $x_max - $x_min < $span} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor
        set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavor]
        if {[string match BUF* [$master getName]]} {
            if {![string match BUFx1?f_* [$master getName]]} {
                $inst swapMaster $strong
                incr swapped
            }
            continue
        }
        insert_leg_buffer $net $driver $strong spine_drive_$inserted [$inst getLocation]
        incr inserted
    }
    puts "spine legs: $swapped drivers made BUFx12f, $inserted BUFx12f inserted"
}

# A new buffer takes every load of the net, at the given location.
proc insert_leg_buffer {net driver master name location} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} { lappend loads $iterm }
    }
    return [insert_buffer $master $name $location $net $loads]
}

# SPINE REPEATERS
# Even from a BUFx12f, a leg of 240 um (105 um of spine and the rest in the columns) read 350 to
# 380 ps of slew at SS after global route, and a repeater where the spine meets the column
# still left 132 um of spine ahead of it: 322 to 340 ps once extracted. The loads of a net that
# stand in another column than its driver, across the spine, move to a BUFx12f in the spine's
# repeater band halfway along each spine segment that they cross (flow/tmr_top/common.tcl,
# spine_band), one chain for each such column. The loads in the driver's own column stay. A
# scan hop from the west strip to the centre column, with two loads beside its driver, read
# 333 ps at global route when only nets with all their loads across the spine were repeated.
# The spine's placement blockages are lifted first, so that the legalizer can stand the
# repeaters in the band.
proc repeat_in_spine {} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        if {[is_spine_blockage $blockage]} { odb::dbBlockage_destroy $blockage }
    }
    tap_spine_band
    lassign [partition_edges] part_left part_right
    lassign $part_left west_edge centre_right
    lassign $part_right centre_left east_edge
    lassign [spine_band] band_bottom band_top
    set band_y [expr {($band_bottom + $band_top) / 2}]
    set west_middle [expr {($west_edge + $centre_left) / 2}]
    set east_middle [expr {($centre_right + $east_edge) / 2}]
    set crossings [dict create {core west} [list $west_middle] {west core} [list $west_middle] \
        {core east} [list $east_middle] {east core} [list $east_middle] \
        {west east} [list $west_middle $east_middle] {east west} [list $east_middle $west_middle]]
    set count 0
    set chains 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        if {[string match clk* [$net getName]]} continue
        set driver ""
        set groups [dict create]
        set mixed 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { set mixed 1; break }
            lassign [$inst getLocation] x
            set column [expr {$x < $centre_left ? "west" : $x >= $centre_right ? "east" : "core"}]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                set driver_column $column
            } else {
                dict lappend groups $column $iterm
            }
        }
        if {$mixed || $driver eq ""} continue
        regexp {_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName] -> flavor
        set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavor]
        dict for {column loads} $groups {
            if {$column eq $driver_column} continue
            # Each repeater takes the group's loads from the one before it, from the driver outward.
            set source $net
            foreach x [dict get $crossings [list $driver_column $column]] {
                set buffer [insert_buffer $master spine_repeater_$count [list $x $band_y] $source $loads]
                set source [[$buffer findITerm Y] getNet]
                incr count
            }
            incr chains
        }
    }
    puts "spine legs: $count BUFx12f repeaters in the spine's band on $chains legs"
}

# STATIC TEST PORT
# scan_mode is held constant in both of the flow's modes, and repair leaves constant nets as
# they are, so the port pin drove its eight loads unbuffered: the reset gates at both ends of
# the centre column and the four partition pins beside the spine. Its far pins read 365 ps of
# slew at SS. The loads are grouped by 100 um tiles, and each group gets a BUFx12f on the load
# nearest its centre. A BUFx12f at the port pin starts a chain that feeds each group's buffer
# from the nearest buffer already fed, with a relay BUFx12f every 60 um on the way, so that no
# leg runs over 60 um. The relays stand on the straight line between the two, which for these
# loads runs inside the centre column.
proc buffer_static_port {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set inputs [feed_tiles $loads 100.0 $master ${port}_group]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set root_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set root_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set root [insert_buffer $master ${port}_root [list $root_x $root_y] $net {}]
    set root_net [[$root findITerm Y] getNet]
    set fed [list [list $root_net $root_x $root_y]]
    set waiting {}
    foreach input $inputs {
        lassign [[$input getInst] getLocation] x y
        lappend waiting [list $input $x $y [expr {abs($x - $root_x) + abs($y - $root_y)}]]
    }
    set step [ord::microns_to_dbu 60.0]
    set relays 0
    foreach entry [lsort -real -index 3 $waiting] {
        lassign $entry input x y
        set best 1e18
        foreach source $fed {
            set distance [expr {abs($x - [lindex $source 1]) + abs($y - [lindex $source 2])}]
            if {$distance < $best} {
                set best $distance
                set feeder $source
            }
        }
        lassign $feeder feeder_net feeder_x feeder_y
        set hops [expr {int(ceil($best / double($step)))}]
        for {set hop 1} {$hop < $hops} {incr hop} {
            set relay_x [expr {round($feeder_x + ($x - $feeder_x) * $hop / double($hops))}]
            set relay_y [expr {round($feeder_y + ($y - $feeder_y) * $hop / double($hops))}]
            set relay [insert_buffer $master ${port}_relay_$relays [list $relay_x $relay_y] $feeder_net {}]
            set feeder_net [[$relay findITerm Y] getNet]
            incr relays
        }
        $input connect $feeder_net
        lappend fed [list [[[$input getInst] findITerm Y] getNet] $x $y]
        puts [format "static port: %s fed from %.1f um away in %d legs" [[$input getInst] getName] \
            [expr {$best / 1e3}] [expr {max($hops, 1)}]]
    }
    puts "static port: $port drives [llength $loads] loads through [expr {[llength $inputs] + 1}] BUFx12f and $relays relays"
}

rebuild_reset_tree
strengthen_spine_legs
repeat_in_spine
buffer_static_port scan_mode
detailed_placement -max_displacement {140 60}
global_connect

# GLOBAL ROUTE
# Signals route on M2 to M7 and the clock on M5 to M7, while M8 and M9 carry only the grid.
route_globally M2-M7 M5-M7

# REPAIR ON ROUTED PARASITICS
# Repair up to hold runs on one thread. On eight, builds from the same clock tree database
# inserted one of the last 17 hold buffers in another order, renaming buffers and nets, or
# gave two cells other pin access points and a clock net another route, and the detailed
# router differed from there on.
set_thread_count 1
global_route -start_incremental

# A long net from the east strip to the AHB registers runs round partition P1 through the die's
# north margin, which holds no rows, and the buffer that repair puts on its middle can't be
# legalized there (DPL-0036). Each such buffer is legalized from further away, into the
# nearest strip, and the nets are repaired again.
# Repair aims 20% under the slew limit, since extraction read the long nets slower than this
# estimate (median 1.11 times on the pins over the limit), and 20% under the capacitance limit,
# since sign-off's extraction read a min-tree AOI21x1 with 23 loads at 23.24 fF, against 23.04,
# where the flow's own read 20.3.
proc repair_slew {} {
    for {set round 1} {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {incr round} {
        if {$round == 4} { error "repair_design: $message" }
        puts "repair_design, round $round: $message"
        detailed_placement -max_displacement {140 60}
    }
}
repair_slew
repair_timing -setup -setup_margin 10 -skip_pin_swap

# Endpoint by endpoint at FF, the routed and extracted top read hold up to 19.4 ps worse than
# this estimate outside the strips (7.8 ps at the 1st percentile). The strips' 40 ps were their
# late clock branches, which the tree now balances.
repair_timing -hold -hold_margin 20 -max_buffer_percent 10
set_thread_count $::env(THREADS)

# Hold buffers split nets and add load, and after them 30 pins read over the slew limit, the
# scan enables of the command input registers at 444 ps among them. Slew is repaired again.
repair_slew
end_incremental_route -max_displacement {140 60}

report_stage 10_global_route
close_stage

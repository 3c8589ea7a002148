source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/tmr_top/common.tcl
set clock_tree_built 1
open_top_stage
set_dont_use $::env(DONT_USE)
set reports $::env(LEVEL_BUILD)/reports

hold_into_placed_partitions

# RESET DISTRIBUTION
# The core reset register drives about 2,000 synchronous reset gates over the whole die, and
# placement buffered that net as a chain in which each buffer feeds its neighbours and the
# next one. After global routing the chain read 1,180 ps from the register to the AHB counters.
# Its buffers are removed, and the gates are fed again by a tree: one buffer for every 20 um
# tile of loads, and one for every 80 um tile of those, each standing on the load nearest the
# centre of its tile.
proc buffered_loads {net} {
    set buffers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lassign [buffered_loads [[$inst findITerm Y] getNet]] more_buffers more_loads
            lappend buffers {*}$more_buffers
            lappend loads {*}$more_loads
        } else {
            lappend loads $iterm
        }
    }
    return [list $buffers $loads]
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each tile of the given size gets one buffer on the load nearest its centre. The buffers'
# input pins are returned as the loads of the next level.
proc feed_tiles {loads tile master prefix} {
    set block [ord::get_db_block]
    set size [ord::microns_to_dbu $tile]
    set tiles [dict create]
    foreach iterm $loads {
        lassign [iterm_centre $iterm] x y
        dict lappend tiles "[expr {$x / $size}] [expr {$y / $size}]" [list $iterm $x $y]
    }
    set inputs {}
    set index 0
    dict for {key members} $tiles {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set centre_x [expr {$sum_x / [llength $members]}]
        set centre_y [expr {$sum_y / [llength $members]}]
        set best 1e18
        foreach member $members {
            set distance [expr {abs([lindex $member 1] - $centre_x) + abs([lindex $member 2] - $centre_y)}]
            if {$distance < $best} {
                set best $distance
                set site [lrange $member 1 2]
            }
        }
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        [$buffer findITerm Y] connect $net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation {*}$site
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

proc rebuild_reset_tree {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {part_rst_n*} [$inst getName]]} { lappend registers $inst }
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
    set net [$driver getNet]
    foreach iterm $level2 { $iterm connect $net }
    puts "reset tree: [llength $names] chain buffers removed, [llength $loads] loads on [llength $level1] leaf and [llength $level2] trunk buffers"
}

rebuild_reset_tree
detailed_placement -max_displacement {140 60}
global_connect

# GLOBAL ROUTE
# Signals route on M2 to M7 and the clock on M5 to M7, while M8 and M9 carry only the grid. A
# quarter of each layer is held back for the detailed router, as the kit's own setting does.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $reports/10_congestion.rpt -verbose
estimate_parasitics -global_routing
write_figures 10_global_route_first [dict merge [design_figures] [timing_figures]]

# REPAIR ON ROUTED PARASITICS
global_route -start_incremental

# A long net from the east strip to the AHB registers runs round partition P1 through the die's
# north margin, which holds no rows, and the buffer that repair puts on its middle can't be
# legalized there (DPL-0036). Each such buffer is legalized from further away, into the
# nearest strip, and the nets are repaired again.
for {set round 1} {[catch {repair_design} message]} {incr round} {
    if {$round == 4} { error "repair_design: $message" }
    puts "repair_design, round $round: $message"
    detailed_placement -max_displacement {140 60}
}
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement -max_displacement {140 60}
global_connect
global_route -end_incremental -congestion_report_file $reports/10_congestion_repair.rpt
estimate_parasitics -global_routing

report_stage 10_global_route
close_stage

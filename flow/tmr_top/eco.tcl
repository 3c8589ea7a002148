source flow/tmr_top/common.tcl
source flow/common/eco.tcl
open_stage -clock_tree_built -dont_use
set reports $::env(LEVEL_BUILD)/reports
set block [ord::get_db_block]
set placed_views [hold_into_placed_partitions]

# TIMING ON EXTRACTED PARASITICS
# The ECO runs twice, each time on the parasitics extracted after the stage before it: the fill
# stage's, then the first round's. A repair reads the new and changed nets with no parasitics,
# and in one round the sizing that the repair counted +5.1 ps for read -1.3 ps once routed and
# extracted, and slew repair left eight pins over, so the second round judges the first.
set spef $::env(ECO_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: routed worst setup %.1f ps, worst hold %.1f ps, over both corners" $setup $hold]

# CLOCK BRANCHES
# The tree stage balances the branches on the placement estimate, and once routed they drift.
# On the build at 283b1f2 the east strip's registers came 60.0 ps before the mean register
# arrival at SS on average and its earliest 66.6 ps, against 58.8 ps of port register skew, and
# the west strip's 24.5 ps. A strip more than 20 ps early at SS gets BUFx4 delays ahead of its
# branch at the clock pin, one at a time, until it is within 20 ps.
# On the build at 0f9d5a1 the partitions' registers, at their clock pins plus the middle of the
# fast model's clock tree paths, came 12.7 ps before the mean at FF, and the root and result
# outputs reached the top's registers up to 32.4 ps under the partition's hold budget of
# -20 ps. The partitions' branch is delayed in the same way until it is 5 ps after the mean
# at FF.
set strip_of [register_strips]
set model [open $::env(PART_LIB_FAST)]
set text [read $model]
close $model
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early_insertion
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> late_insertion
set part_latency [expr {($early_insertion + $late_insertion) / 2}]

proc branch_gap {branch} {
    global strip_of part_latency
    lassign [::clock_arrival::measure clk] name pins means
    if {$branch eq "part"} {
        set sum 0.0
        foreach index {0 1 2 3} {
            set sum [expr {$sum + [get_property [get_pins u_part$index/clk] arrival_min_rise]}]
        }
        return [expr {$sum / 4 + $part_latency - [sta::time_sta_ui [dict get $means fast]]}]
    }
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[dict exists $strip_of [$inst getName]] && [dict get $strip_of [$inst getName]] eq $branch} {
            set sum [expr {$sum + [dict get $corners slow]}]
            incr count
        }
    }
    return [sta::time_sta_ui [expr {$sum / $count - [dict get $means slow]}]]
}
set least_gaps [dict create west -20.0 east -20.0 part 5.0]
set early_branches {}
foreach branch {west east part} {
    set gap [branch_gap $branch]
    puts [format "eco: %s branch %+.1f ps after the mean register arrival" $branch $gap]
    if {!$placed_views && $gap < [dict get $least_gaps $branch]} { lappend early_branches $branch }
}

proc delay_branch {branch} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    set head [$block findInst [dict get {west clkbuf_tap_west east clkbuf_tap_east part clkbuf_part} $branch]]
    while {[[[$head findITerm A] getNet] getName] ne [$clock_net getName]} {
        set head [[[[$head findITerm A] getNet] getFirstOutput] getInst]
    }
    lassign [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] pin_box
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [ord::microns_to_dbu 4.0]]
    set index 0
    while {[$block findInst clkbuf_eco_${branch}_$index] ne "NULL"} { incr index }
    set buffer [insert_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_eco_${branch}_$index \
        $location $clock_net [list [$head findITerm A]]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
}

# THRESHOLD SWAPS
# Endpoints within 5 ps of a miss are mended at both corners, since sign-off's extraction reads
# a few ps worse. On the placed partition views the top's misses are the model's, so the
# database is then kept as it is.
set margin 5.0
if {$placed_views} {
    puts "eco: placed partition views, no swaps"
} else {
    # Each pass swaps at most four cells a path. Three passes took the routed top from -36.7 ps
    # to -19.8, -15.6 and -11.9 ps. After a batch of swaps the incremental update read
    # -1480.5 ps where the same swaps one at a time gave -19.8 ps, so the parasitics are read
    # again before the slack is trusted.
    for {set pass 1} {$pass <= 3} {incr pass} {
        set swaps [swap_thresholds $margin]
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        puts [format "eco: pass %d, %d threshold swaps, worst setup %.1f ps, worst hold %.1f ps" $pass \
            $swaps [sta::worst_slack -max] [sta::worst_slack -min]]
        if {!$swaps || [sta::worst_slack -max] >= 0} break
    }
    report_checks -path_delay max -format end -group_path_count 5
}

# SLEW AND HOLD REPAIR
# The last slew and hold misses are repaired with buffers, and only the new and resized cells
# move: every other cell is locked around legalization. The fillers leave first and return
# once the new cells stand.
set slow_pins [expr {$placed_views ? {} : [slew_violators]}]
puts "eco: [llength $slow_pins] pins over the slew limit on the extracted nets"

# CAPACITANCE MARGIN
# Sign-off's extraction read a min-tree AOI21x1 with 23 loads at 23.24 fF against 23.04, 14%
# above this extraction, so the driver nearest its limit, once within 15% of it, has the
# farther half of its loads moved behind a buffer with the slow pins. The second round takes
# the next such driver.
proc heavy_driver_loads {margin} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -digits 4
    set report [sta::redirect_string_end]
    set loads {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit cap slack]} continue
        puts [format "eco: %s drives %.2f fF of %.2f fF" $pin $cap $limit]
        if {$slack >= $margin * $limit} break
        set driver [find_iterm $pin]
        lassign [iterm_centre $driver] x y
        set distances {}
        foreach iterm [[$driver getNet] getITerms] {
            if {$iterm eq $driver} continue
            lassign [iterm_centre $iterm] load_x load_y
            lappend distances [list [expr {abs($load_x - $x) + abs($load_y - $y)}] \
                "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set distances [lsort -integer -decreasing -index 0 $distances]
        foreach entry [lrange $distances 0 [expr {[llength $distances] / 2 - 1}]] {
            lappend loads [lindex $entry 1]
        }
        break
    }
    return $loads
}
set heavy_loads [expr {$placed_views ? {} : [heavy_driver_loads 0.15]}]
puts "eco: [llength $heavy_loads] loads leave a driver within 15% of its capacitance limit"

# Setup counts too: after the swaps the routed top still missed by 19.8 ps on min-tree paths
# whose buffers drive 29 and 44 loads, which only resizing mends.
set misses [expr {!$placed_views && ([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
    || [sta::max_slew_violation_count] > 0 || [llength $heavy_loads] > 0 || [llength $early_branches] > 0)}]
set touched {}
if {$misses} {
    remove_fillers
    set before [instance_state]
    set_routing_layers -signal M2-M7 -clock M5-M7
    global_route -start_incremental
    foreach branch $early_branches {
        for {set count 1} {$count <= 6} {incr count} {
            delay_branch $branch
            set gap [branch_gap $branch]
            puts [format "eco: %d delays ahead of the %s branch, %+.1f ps" $count $branch $gap]
            if {$gap >= [dict get $least_gaps $branch]} break
        }
    }
    repair_design -slew_margin 10 -cap_margin 20
    # Setup is mended by sizing alone. A clone that repair added as a NAND2x1 with ten loads, and
    # the detours of rerouted neighbours, left the routed result 43 ps worse than its estimate.
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering
    repair_timing -hold -hold_margin 5 -max_buffer_percent 2
    buffer_slow_pins [concat $slow_pins $heavy_loads]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Wires of every net on a new, resized or moved cell are destroyed. A neighbour's pin that
    # this leaves without an access point (DRT-1231) ends the attempt, as described below.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $inst }
    }
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set touched [dict keys $nets]
    puts "eco: [llength $changed] new or changed cells, wires of [llength $touched] nets destroyed"
    global_route -end_incremental
}

# PINS WITHOUT ACCESS FROM EARLIER ATTEMPTS
set earlier [access_list_nets]
set_routing_layers -signal M2-M7 -clock M5-M7
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set pending [lsort -unique [concat [marked_nets $::env(ECO_DRC)] $earlier]]
if {[llength $pending]} { release_nets $pending }
# A round whose repair changed no cell and that finds no marker routes nothing: the router's
# set-up alone takes about 20 minutes on the top.
if {[llength $touched] || [llength $pending]} {
    route_eco_rounds $reports/${stage}_drc.rpt
}

if {$misses} {
    fill_rows
}
close_stage

# EXTRACTION
# As in the fill stage, once the database is written, since extraction drops the router's
# patches from the session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_BUILD)/$stage.spef

set level $::env(LEVEL)
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$::env(DB) holds no design" }
set failures 0

proc um {dbu} { return [expr {$dbu / 1000.0}] }

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc is_macro {inst} { return [[$inst getMaster] isBlock] }

proc is_tap {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc bounds {rect} { return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }

# Boxes are lists {x1 y1 x2 y2} in database units.
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# TARGETS
# The specification's floorplan and scan targets for each level.
set channel_max 10.0                 ;# plain channel between macros, um
set utilization_target 52.0          ;# partition, percent of the core
set utilization_tolerance 4.0        ;# held before the tree and repair add their cells
set flush_distance 5.0               ;# a macro this close to a core edge faces away from it
set centre_fill 60.0                 ;# top centre column, percent of its rows after the tree
set centre_fill_margin 8.0           ;# taken up by the tree and hold repair still to come
if {$level eq "tmr_top"} {
    set top_signal_layer M7
    set chain_ports {16 17 18 19}
    set pin_sides {
        west  {cmd_* rsp_*}
        east  {evt_*}
        north {ahb_*}
        south {clk rst_n hclk hresetn scan_*}
    }
    set orientations {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}
} elseif {$level eq "tmr_part"} {
    set top_signal_layer M6
    set chain_ports {0 1 2 3}
    set pin_sides {east *}
    set orientations {}
} else {
    error "LEVEL must be tmr_top or tmr_part, not $level"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        verdict placed 0 "[$inst getName] is not placed"
        continue
    }
    if {[is_macro $inst]} { lappend macros $inst } elseif {![is_tap $inst]} { lappend cells $inst }
}
if {![llength $cells]} { error "no standard cells in the design" }

# UTILIZATION
if {$level eq "tmr_part"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set utilization [expr {100.0 * $area / $core_area}]
    verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "%.1f%% of %.0f um2 against %.0f%% +/- %.0f" $utilization $core_area $utilization_target $utilization_tolerance]
}

if {$level eq "tmr_top"} {
    set west_part [[$block findInst u_part0] getBBox]
    set east_part [[$block findInst u_part1] getBBox]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [$west_part xMax] && [$box xMax] <= [$east_part xMin]} {
            set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
        }
    }
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock] || [$master isFiller] || [$box xMin] < [$west_part xMax] || [$box xMax] > [$east_part xMin]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set fill [expr {$row_area > 0 ? 100.0 * $area / $row_area : 100.0}]
    verdict utilization/centre [expr {$fill <= $centre_fill && $fill >= $centre_fill - $centre_fill_margin}] \
        [format "%.1f%% of the centre column's %.0f um2 of rows, wanted %.0f%% less at most %.0f" $fill $row_area $centre_fill $centre_fill_margin]
}

# PARTITION ORIENTATION AND QUADRANTS
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach {name orientation} $orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        verdict orientation/$name 0 "instance missing"
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set quadrant [expr {$y > $die_middle_y ? "north" : "south"}][expr {$x > $die_middle_x ? "east" : "west"}]
    set wanted [dict get {u_part0 northwest u_part1 northeast u_part2 southwest u_part3 southeast} $name]
    verdict orientation/$name [expr {[$inst getOrient] eq $orientation && $quadrant eq $wanted}] \
        "[$inst getOrient] in the $quadrant quadrant, wanted $orientation in the $wanted"
}

# MACRO LEGALITY AND PIN FACING
# Macro pins must face the logic: a macro near a core edge has its pins on the far side.
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set clear 1
    foreach other $macros {
        if {$other ne $inst && [overlaps [bounds $box] [bounds [$other getBBox]]]} { set clear 0 }
    }
    verdict macro/[$inst getName] [expr {$inside && $clear}] "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), inside the core [expr {$inside ? "yes" : "no"}], clear of other macros [expr {$clear ? "yes" : "no"}]"

    set pin_x 0.0
    set pin_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {!$count} continue
    set offset_x [expr {$pin_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set offset_y [expr {$pin_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    set facing [expr {abs($offset_x) > abs($offset_y) ? ($offset_x > 0 ? "east" : "west") : ($offset_y > 0 ? "north" : "south")}]
    set limit [ord::microns_to_dbu $flush_distance]
    set near {}
    if {[$box xMin] - [$core xMin] <= $limit} { lappend near west }
    if {[$core xMax] - [$box xMax] <= $limit} { lappend near east }
    if {[$box yMin] - [$core yMin] <= $limit} { lappend near south }
    if {[$core yMax] - [$box yMax] <= $limit} { lappend near north }
    if {[llength $near]} {
        verdict pins_facing/[$inst getName] [expr {$facing ni $near}] "pins face $facing, core edges within $flush_distance um: $near"
    }
}

# PLAIN CHANNELS
# A gap between two facing macros that holds no standard cell is a plain channel. In the top, a
# gap that holds only buffers, fillers and decaps is one too: the spine keeps a band of
# repeater rows and is still measured.
set widest 0.0
foreach a $macros {
    foreach b $macros {
        if {[$a getId] >= [$b getId]} continue
        set p [$a getBBox]
        set q [$b getBBox]
        set gap_box ""
        if {[$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            set low [expr {max([$p yMin], [$q yMin])}]
            set high [expr {min([$p yMax], [$q yMax])}]
            if {[$p xMax] <= [$q xMin]} { set gap_box [list [$p xMax] $low [$q xMin] $high] }
            if {[$q xMax] <= [$p xMin]} { set gap_box [list [$q xMax] $low [$p xMin] $high] }
        } elseif {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax]} {
            set low [expr {max([$p xMin], [$q xMin])}]
            set high [expr {min([$p xMax], [$q xMax])}]
            if {[$p yMax] <= [$q yMin]} { set gap_box [list $low [$p yMax] $high [$q yMin]] }
            if {[$q yMax] <= [$p yMin]} { set gap_box [list $low [$q yMax] $high [$p yMin]] }
        }
        if {$gap_box eq ""} continue
        lassign $gap_box x1 y1 x2 y2
        if {$x2 - $x1 <= 0 || $y2 - $y1 <= 0} continue
        set gap [list $x1 $y1 $x2 $y2]
        set between 0
        foreach other $macros {
            if {$other ne $a && $other ne $b && [overlaps $gap [bounds [$other getBBox]]]} { set between 1 }
        }
        if {$between} continue
        set occupied 0
        foreach inst $cells {
            if {$level eq "tmr_top" && [regexp {^(BUF|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
            if {[overlaps $gap [bounds [$inst getBBox]]]} { set occupied 1; break }
        }
        if {$occupied} continue
        set width [um [expr {min($x2 - $x1, $y2 - $y1)}]]
        set widest [expr {max($widest, $width)}]
        verdict channel/[$a getName]/[$b getName] [expr {$width <= $channel_max}] [format "%.2f um plain channel, at most %.0f" $width $channel_max]
    }
}

# KEEP-OUTS
# No standard cell has its centre in a hard placement blockage or on a macro. Soft and partial
# blockages only thin the placement out, and a cell's edge may still overhang a macro before
# legalization.
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { lappend hard_blockages [bounds [$blockage getBBox]] }
}
set obstacles [concat $hard_blockages [lmap macro $macros {bounds [$macro getBBox]}]]
set intruders {}
foreach inst $cells {
    lassign [bounds [$inst getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    foreach box $obstacles {
        if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $box]} { lappend intruders [$inst getName]; break }
    }
}
verdict keepouts [expr {![llength $intruders]}] "[llength $intruders] cells in hard blockages or on macros [lrange $intruders 0 4]"
if {$level eq "tmr_top"} {
    set spine_blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set part0 [[$block findInst u_part0] getBBox]
        set part2 [[$block findInst u_part2] getBBox]
        if {[$box yMin] <= [$part2 yMax] && [$box yMax] >= [$part0 yMin] && [$box xMin] <= [$part0 xMin] && [$box xMax] >= [$part0 xMax]} {
            set spine_blocked 1
        }
    }
    verdict keepouts/spine $spine_blocked "a placement blockage covers the spine between the west partitions"
}

# PIN SIDES AND LAYERS
set max_layer [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set misplaced {}
set too_high {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {$side eq "" && [string match $pattern $name]} { set side $edge }
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set level_number [[$box getTechLayer] getRoutingLevel]
            if {$level_number > $max_layer} { lappend too_high $name }
            set at [dict create west [expr {[$box xMin] <= [$die xMin]}] east [expr {[$box xMax] >= [$die xMax]}] \
                south [expr {[$box yMin] <= [$die yMin]}] north [expr {[$box yMax] >= [$die yMax]}]]
            if {$side eq "" || ![dict get $at $side]} { lappend misplaced "$name (wanted [expr {$side eq "" ? "a listed side" : $side}])" }
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
verdict routing_layers/pins [expr {![llength $too_high]}] "[llength $too_high] signal pins above $top_signal_layer [lrange $too_high 0 4]"
if {$level eq "tmr_top"} {
    set clk [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set clk_x [expr {([$clk xMin] + [$clk xMax]) / 2}]
    set part0 [[$block findInst u_part0] getBBox]
    set part1 [[$block findInst u_part1] getBBox]
    verdict clock_pin [expr {$clk_x > [$part0 xMax] && $clk_x < [$part1 xMin]}] "clk at x = [um $clk_x] um, centre column from [um [$part0 xMax]] to [um [$part1 xMin]] um"
}

# ROUTING LAYERS OF WIRES
# A routed net's wire is read with the database's decoder, path by path; vias and pins carry
# no layer of their own here.
set high_wires {}
set decoder [odb::dbWireDecoder]
set layerless [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_ITERM \
    $::odb::dbWireDecoder_BTERM $::odb::dbWireDecoder_RULE]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $layerless} continue
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_layer} {
            lappend high_wires [$net getName]
            break
        }
    }
}
verdict routing_layers/wires [expr {![llength $high_wires]}] "[llength [lsort -unique $high_wires]] signal nets above $top_signal_layer"
if {$level eq "tmr_top"} {
    set crossing_blocked {}
    foreach master [lsort -unique [lmap inst $macros {$inst getMaster}]] {
        if {[$master getName] ne "tmr_part"} continue
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq $top_signal_layer} { lappend crossing_blocked [$master getName] }
        }
    }
    verdict routing_layers/partition [expr {![llength $crossing_blocked]}] "the partition abstract leaves $top_signal_layer free for crossing wires"
}

# A chain link runs from a net to the SI pin of the next scan flop or to the scan_out port,
# possibly through buffers and inverters that repair put on the way, or a lockup latch. The nets behind them are
# searched breadth first, since a buffered QN net also feeds functional logic. Returns the
# next flop's QN net (or "out" at the port) and NULL where the chain breaks.
proc chain_step {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} { return out }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [[$inst findITerm QN] getNet]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]]} continue
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
                }
            }
        }
        set nets $next
    }
    return NULL
}

# The ports that drive a net, directly or through buffers and inverters.
proc driving_ports {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {[llength $ports]} { return $ports }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return {} }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return {}
}

# SCAN CHAINS
# Every flop is a scan flop except the asynchronous reset synchronizers, and each chain runs
# from its scan_in port through SI pins to its scan_out port.
set plain_flops {}
set asynchronous_flops {}
set scan_flops 0
set open_inputs {}
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match DFFASRH* $name]} {
        lappend asynchronous_flops [$inst getName]
    } elseif {[string match SDFH* $name]} {
        incr scan_flops
        if {[[$inst findITerm SI] getNet] eq "NULL"} { lappend open_inputs [$inst getName] }
    } elseif {[string match DFF* $name]} {
        lappend plain_flops [$inst getName]
    }
}
verdict scan/flops [expr {$scan_flops > 0 && ![llength $plain_flops]}] "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4], [llength $asynchronous_flops] asynchronous reset synchronizer flops left out"
verdict scan/stitched [expr {![llength $open_inputs]}] "[llength $open_inputs] scan flops with SI open [lrange $open_inputs 0 4]"
foreach chain $chain_ports {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        verdict scan/chain$chain 0 "ports missing"
        continue
    }
    set length 0
    set net [$scan_in getNet]
    set seen [dict create]
    set ok 0
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set net [chain_step $net "scan_out\[$chain\]"]
        if {$net eq "out"} {
            set ok 1
            break
        }
        if {$net ne "NULL"} { incr length }
    }
    verdict scan/chain$chain [expr {$ok && $length > 0}] "$length flops from scan_in\[$chain\] [expr {$ok ? "to" : "never reach"}] scan_out\[$chain\]"
}
if {$level eq "tmr_top"} {
    set wrong {}
    foreach part {0 1 2 3} {
        set inst [$block findInst u_part$part]
        foreach bit {0 1 2 3} {
            set chain [expr {4 * $part + $bit}]
            set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
            if {$net eq "NULL" || "scan_in\[$chain\]" ni [driving_ports $net]} { lappend wrong "u_part$part/scan_in\[$bit\]" }
            set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            if {$net eq "NULL" || [chain_step $net "scan_out\[$chain\]"] ne "out"} { lappend wrong "u_part$part/scan_out\[$bit\]" }
        }
    }
    verdict scan/partitions [expr {![llength $wrong]}] "[llength $wrong] partition chain pins off their top port [lrange $wrong 0 4]"
}

puts "check_floorplan $level: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]

source flow/common/stages.tcl

# PLACED PARTITION VIEWS
# A model written from the placed partition times its clock pin as one unbuffered net (647 fF),
# so its input hold arcs run 600 ps long. Hold into the partition pins is then left to the
# routed views, and every other hold path is repaired as usual.
proc hold_into_placed_partitions {} {
    set model [open $::env(PART_LIB_FAST)]
    regexp {pin\("clk"\)\s*\{\s*direction : input;\s*clock : true;\s*capacitance : ([0-9.]+)} [read $model] -> clock_pin_load
    close $model
    if {$clock_pin_load > 100} {
        set inputs {}
        foreach pin [get_pins -of_objects [get_cells u_part*]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} {
                lappend inputs $pin
            }
        }
        set_false_path -hold -to $inputs
        puts [format "hold into the partitions left out: placed views, clock pin %.0f fF" $clock_pin_load]
        return 1
    }
    return 0
}

# REPORTS
# The stage's timing reports, and figures that add hold TNS and the port registers' skew.
proc report_stage {stage} {
    report_stage_timing $stage
    set figures [dict merge [design_figures] [timing_figures]]
    dict set figures hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner fast]]
    lassign [port_register_skew slow] count worst over
    dict set figures port_skew_ps [format %.1f [expr {abs($worst)}]]
    dict set figures port_registers_over $over
    write_figures $stage $figures
}

# BUFFERS
# A new buffer at the given location, fed from the source net, takes the given loads onto a
# net of its own, which is returned with it as the buffer's output.
proc insert_buffer {master name location source loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# QUERIES
# The partitions' distinct left and right edges, each list in increasing order, the middle of
# the spine between the lower and the upper row of partitions, and the spine's lower and upper
# edges.
proc partition_edges {} {
    set left {}
    set right {}
    set bottom {}
    set top {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "tmr_part"} continue
        set box [$inst getBBox]
        lappend left [$box xMin]
        lappend right [$box xMax]
        lappend bottom [$box yMin]
        lappend top [$box yMax]
    }
    set spine_bottom [lindex [lsort -integer $top] 0]
    set spine_top [lindex [lsort -integer $bottom] end]
    set spine_y [expr {($spine_bottom + $spine_top) / 2}]
    return [list [lsort -integer -unique $left] [lsort -integer -unique $right] $spine_y $spine_bottom $spine_top]
}

proc master_width {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name in the libraries read" }
    return [ord::dbu_to_microns [$master getWidth]]
}

proc master_height {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name in the libraries read" }
    return [ord::dbu_to_microns [$master getHeight]]
}

proc macro_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    if {![llength $found]} { error "no instance of $master_name" }
    return [lsort $found]
}

proc instance_area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# The cells within a few levels of the named ports, up to and including the first registers.
proc port_cone {patterns direction depth} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
        }
    }
    set found [dict create]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [dict exists $found [$inst getName]]} continue
                dict set found [$inst getName] $inst
                if {[is_register $inst]} continue
                foreach pin [$inst getITerms] {
                    set onward [expr {$direction eq "input" ? [$pin isOutputSignal] : [$pin isInputSignal]}]
                    if {$onward && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
                }
            }
        }
        set nets $next
    }
    return [dict values $found]
}

proc get_port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return [lsort -dictionary $names]
}

# STRIPS
# Each standard cell belongs to the strip of the unit that holds it. The cookie table and the
# expiry FIFO stand in the east strip, and the port registers of the west edge, with the cells
# between them and their ports, in the west strip. Everything else, the glue at the top level
# (partition operation and result registers, the release leg) included, is in the centre column.
proc strip_assignment {} {
    set strip_of [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
        set unit [lindex [split [$inst getName] /] 0]
        dict set strip_of [$inst getName] [expr {$unit in {u_cookie u_fifo} ? "east" : "centre"}]
    }
    foreach inst [port_cone {cmd_valid cmd_data[*]} input 3] { dict set strip_of [$inst getName] west }
    foreach inst [port_cone {cmd_ready rsp_valid rsp_data[*]} output 3] { dict set strip_of [$inst getName] west }
    return $strip_of
}

# The west edge of the western partitions and the east edge of the eastern ones, which bound
# the west and east strips.
proc strip_edges {block} {
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tmr_part"} { lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax] }
    }
    set edges [lsort -integer $edges]
    return [list [lindex $edges 1] [lindex $edges end-1]]
}

# CLOCK BRANCHES
# Each standard cell by its column: west of the centre column, east of it, or in it (core).
proc register_strips {} {
    set block [ord::get_db_block]
    lassign [strip_edges $block] centre_left centre_right
    set strip_of [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set x [lindex [$inst getLocation] 0]
        dict set strip_of [$inst getName] [expr {$x < $centre_left ? "west" : $x >= $centre_right ? "east" : "core"}]
    }
    return $strip_of
}

# PORT REGISTERS
# The core clock's registers that a west or east port or a scan port reaches or is fed from, and
# their largest distance from the mean register arrival at one corner, in ps.
proc port_register_skew {corner} {
    set registers [dict create]
    foreach {ports direction} {{cmd_valid cmd_data* evt_ready scan_in*} input
                               {cmd_ready rsp_valid rsp_data* evt_valid evt_data* scan_out*} output} {
        foreach inst [port_cone $ports $direction 16] {
            if {[is_register $inst]} { dict set registers [$inst getName] 1 }
        }
    }
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means $corner]
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
    dict for {pin corners} $pins {
        if {![dict exists $registers [[sta::sta_to_db_inst [$pin instance]] getName]]} continue
        incr count
        set offset [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
        if {abs($offset) > $limit} { incr over }
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "port registers at %s: %d, worst %+.1f ps at %s, %d over %.1f ps" $corner $count $worst $worst_pin $over $limit]
    return [list $count $worst $over]
}

# SCAN CHAINS
# The clock port behind a flop's clock pin, through buffers, inverters and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {[llength $ports]} { return [lindex $ports 0] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
            }
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# The top's flops lie in three columns apart: the west strip, the centre column and the east
# strip. Within each clock the order runs up the west strip, down the centre column and up the
# east strip, so that no chain link crosses a partition more than twice. The core clock's
# flops come first, and the order is cut into equal chains, so that a chain changes clock at
# most once. With the fabric clock's first, chain 16 began at an AHB register at the north end
# of the centre column, 230 um from its scan_in pin, and the functional mode times that hop
# against the 1,176 ps bound from clk to hclk after the pin's input delay: -17.2 ps in the
# fourth build. The fabric clock's flops now end the last chain, where the hop to scan_out
# starts at the fabric clock's edge. A lockup latch, open while the launching clock is low, stands at that change and
# gives the shift path half a period of hold margin across the two trees. A chain that would
# end on the first stage of a synchronizer takes one flop more.
proc ordered_top_flops {} {
    set block [ord::get_db_block]
    lassign [strip_edges $block] centre_left centre_right
    set domain_order {clk hclk}
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} { error "[$inst getName] is already stitched" }
        set domain [lsearch -exact $domain_order [clock_port [[$inst findITerm CLK] getNet]]]
        if {$domain < 0} { error "[$inst getName] is clocked by neither of $domain_order" }
        lassign [$inst getLocation] x y
        if {$x < $centre_left} {
            lappend flops [list $domain 0 $y [$inst getName] $inst]
        } elseif {$x < $centre_right} {
            lappend flops [list $domain 1 [expr {-$y}] [$inst getName] $inst]
        } else {
            lappend flops [list $domain 2 $y [$inst getName] $inst]
        }
    }
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]
    return [lsort -integer -index 0 $flops]
}

proc stitch_top_chains {first_chain chain_count report_file} {
    set flops [ordered_top_flops]
    set total [llength $flops]

    # The last chain can take no flop more, so the last flop that is no synchronizer's first
    # stage moves to the end. With the fabric reset synchronizer in scan, its first stage came
    # last and would have driven scan_out[19].
    set index [expr {$total - 1}]
    while {$index > 0 && [string match *meta* [lindex $flops $index 3]]} { incr index -1 }
    if {$index < $total - 1} {
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
    if {$total < $chain_count} { error "only $total scan flops for $chain_count chains" }
    set out [open $report_file w]
    set first 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [expr {$first_chain + $chain}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        while {$last < $total - 1 && [string match *meta* [lindex $flops $last 3]]} { incr last }
        set members [lrange $flops $first $last]
        set first [expr {$last + 1}]

        set previous [chain_head $port]
        set previous_inst NULL
        set previous_domain ""
        foreach member $members {
            lassign $member domain - - - inst
            if {$previous_inst ne "NULL" && $domain != $previous_domain} {
                set previous [insert_lockup_latch $previous_inst $previous "scan_lockup_$port"]
                puts "scan chain $port: lockup latch after [$previous_inst getName]"
            }
            set previous [link_scan_flop $inst $previous]
            set previous_inst $inst
            set previous_domain $domain
            puts $out "$port [$inst getName]"
        }
        close_chain $port $previous
        puts "scan chain $port: [llength $members] flops"
    }
    close $out
}

# A low-transparent latch of the launching flop's flavour, on its clock net and beside it.
proc insert_lockup_latch {launch data_net name} {
    set block [ord::get_db_block]
    regexp {_ASAP7_75t_(L|R|SL)$} [[$launch getMaster] getName] -> flavor
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavor]
    if {$master eq "NULL"} { error "no DLLx1_ASAP7_75t_$flavor for the lockup latch" }
    set latch [odb::dbInst_create $block $master $name]
    lassign [$launch getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set q [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $q
    return $q
}

# GRID
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc add_blockage {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

# SPINE REPEATER BAND
# The legs between the strips and the centre column cross the spine over a partition's width,
# 132 um, and with no row there, no buffer could stand on them. Driven by BUFx12f, such legs
# read 322 to 381 ps of slew at SS once routed and extracted (limit 320 ps), and the command
# registers' scan enables 456 ps at global route. Four rows in the middle of the spine, 1.08 um,
# hold repeaters. The spine's placement blockages stay over them through placement, so that no
# other cell goes there, and the rows get their rails with the grid but no taps, since the
# placement check takes a tap under a blockage for one off its row. The global route stage
# lifts the blockages, taps the band and then puts a repeater halfway along each leg. The band
# is the four rows nearest the spine's middle, over 4 um from either partition row.
proc spine_band {} {
    set block [ord::get_db_block]
    lassign [partition_edges] - - spine_y
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set middle_row [expr {([$core yMin] + (($spine_y - [$core yMin]) / $row_height) * $row_height)}]
    return [list [expr {$middle_row - $row_height}] [expr {$middle_row + 3 * $row_height}]]
}

# The band's rows over each spine segment, made after the taps and before the grid, in line
# with the rows that the strips and the centre column keep at the same height. Each stops ten
# sites short of those rows: where the rows abutted, pdngen gave the joined M1 and M2 rails a
# via array over the band's piece only, and the strip's and the centre column's pieces of the
# band's five rails had none. The centre column's cells there then hung on M1 fed from its
# ends, and the fourth build's top read 8.3% of static drop at SS (58 mV at clkbuf_part).
proc add_spine_band_rows {} {
    set block [ord::get_db_block]
    lassign [spine_band] band_bottom band_top
    set count 0
    foreach blockage [$block getBlockages] {
        if {![is_spine_blockage $blockage]} continue
        set area [$blockage getBBox]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] < $band_bottom || [$box yMax] > $band_top || [$box xMax] != [$area xMin]} continue
            set site [$row getSite]
            set step [$site getWidth]
            set inset [expr {10 * $step}]
            set sites [expr {([$area xMax] - [$area xMin] - 2 * $inset) / $step}]
            odb::dbRow_create $block SPINE_BAND_$count $site [expr {[$area xMin] + $inset}] [$box yMin] \
                [$row getOrient] HORIZONTAL $sites $step
            incr count
        }
    }
    if {$count != 8} { error "spine band: $count rows made, 8 expected" }
}

# Taps in the band's rows every 25 um, as tapcell spaces them elsewhere.
proc tap_spine_band {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
    set pitch [ord::microns_to_dbu 25.0]
    set count 0
    foreach row [$block getRows] {
        if {![string match SPINE_BAND_* [$row getName]]} continue
        set box [$row getBBox]
        set step [[$row getSite] getWidth]
        for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax]} {incr x $pitch} {
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
            set tap [odb::dbInst_create $block $master TAP_SPINE_BAND_$count]
            $tap setOrient [$row getOrient]
            $tap setLocation $x [$box yMin]
            $tap setPlacementStatus FIRM
            incr count
        }
    }
    puts "spine band: $count taps"
}

# A blockage of the spine spans it from one partition row to the other.
proc is_spine_blockage {blockage} {
    lassign [partition_edges] - - - spine_bottom spine_top
    set box [$blockage getBBox]
    set tolerance [ord::microns_to_dbu 0.1]
    return [expr {abs([$box yMin] - $spine_bottom) <= $tolerance && abs([$box yMax] - $spine_top) <= $tolerance}]
}

# cut_rows leaves rows through placement blockages, where they would only hold taps and end
# caps. Each such row is split at the blockage, and pieces under 1 um are dropped.
proc cut_rows_at_blockages {} {
    set block [ord::get_db_block]
    set minimum [ord::microns_to_dbu 1.0]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] >= [$area yMax] || [$box yMax] <= [$area yMin]} continue
            if {[$box xMin] >= [$area xMax] || [$box xMax] <= [$area xMin]} continue
            set site [$row getSite]
            set step [$site getWidth]
            set name [$row getName]
            set orient [$row getOrient]
            set y [$box yMin]
            set left_sites [expr {([$area xMin] - [$box xMin]) / $step}]
            set right_start [expr {[$box xMin] + (([$area xMax] - [$box xMin] + $step - 1) / $step) * $step}]
            set right_sites [expr {([$box xMax] - $right_start) / $step}]
            odb::dbRow_destroy $row
            if {$left_sites * $step >= $minimum} {
                odb::dbRow_create $block ${name}_a $site [$box xMin] $y $orient HORIZONTAL $left_sites $step
            }
            if {$right_sites * $step >= $minimum} {
                odb::dbRow_create $block ${name}_b $site $right_start $y $orient HORIZONTAL $right_sites $step
            }
        }
    }
}

# PINS
# A row runs along the north or south edge, a column along the west or east edge, from the first
# position by the step (negative steps run west or south).
proc place_pin_row {names layer y start step} {
    set x $start
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

proc place_pin_column {names layer x start step} {
    set y $start
    set size [expr {$layer eq "M6" ? {0.4 0.032} : {0.4 0.024}}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

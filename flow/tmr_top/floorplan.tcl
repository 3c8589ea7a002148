source flow/tmr_top/common.tcl
open_netlist tmr_top

# NETLIST CLEAN-UP
# ABC's fanout buffers go before the strips are sized, and placement rebuilds them from real
# distances.
remove_buffers
set tie_lo [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tie_hi [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 [lindex $tie_lo 0]
repair_tie_fanout -separation 0 [lindex $tie_hi 0]

# SIZES FROM THE VIEWS
set part_width [master_width tmr_part]
set part_height [master_height tmr_part]
set cookie_width [master_width fakeram7_2048x39]
set cookie_height [master_height fakeram7_2048x39]
set fifo_width [master_width fakeram_256x64]
set fifo_height [master_height fakeram_256x64]
puts "partition $part_width x $part_height um, cookie macro $cookie_width x $cookie_height um"

# CONTENT OF EACH STRIP
set strip_of [strip_assignment]
set content [dict create west 0.0 centre 0.0 east 0.0]
set registers [dict create west 0 centre 0 east 0]
set unit_area [dict create]
dict for {name strip} $strip_of {
    set inst [[ord::get_db_block] findInst $name]
    dict set content $strip [expr {[dict get $content $strip] + [instance_area $inst]}]
    if {[is_register $inst]} { dict incr registers $strip }
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [instance_area $inst]}]
}
dict for {unit area} $unit_area {
    puts [format "unit %-16s %7.1f um2" $unit $area]
}

# STRIP WIDTHS
# Each strip holds its synthesized cells grown by a fifth for scan, repair and the clock
# tree, at 60% of the rows that the halos beside the macros leave. The partition's placer
# targets the same density, and the centre column can't go higher, because the four root
# buses and the 928-bit key bus to the command checks meet there. Each strip carries a 1 um
# halo on every side that faces a macro. The west strip keeps at least 7.56 um, since its
# routing on M2 to M6 ends at the partitions and carries the 114 west port nets with their
# buffers. At 5.4 um the global route after repair overflowed at the die edge beside the
# command pins, and the detoured nets read up to 3.2 ns of slew. The east logic column is at least as wide
# as the FIFO macro with its halos, and its rows run beside the macro over the rest of the height.
# The centre column is (centre area x 1.2) / (0.60 x core height) + 2 um; the log gives each width.
# The west strip's 40 um2 and the east's 253 um2 need under 1 and 3 um, so their minimums hold.
set growth 1.2
set fill 0.60
set halo 1.0
set spine 10.0
set core_height [snap_up [expr {2 * $part_height + $spine}] 0.27]
set west_strip [snap_up [expr {max(7.56, [dict get $content west] * $growth / ($fill * $core_height) + $halo)}] 0.054]
set centre_column [snap_up [expr {[dict get $content centre] * $growth / ($fill * $core_height) + 2 * $halo}] 0.054]
set east_rows [expr {$core_height - $fifo_height - 2 * $halo}]
set logic_column [snap_up [expr {max($fifo_width + 2 * $halo, [dict get $content east] * $growth / ($fill * $east_rows) + 2 * $halo)}] 0.054]
foreach {strip width} [list west $west_strip centre $centre_column east $logic_column] {
    puts [format "strip %-6s %6.1f um2 of cells, %4d registers: %6.3f um wide" $strip [dict get $content $strip] [dict get $registers $strip] $width]
}
set cookie_gap 3.0                   ;# pin escape for the second cookie macro
set die_margin 1.08

set core_width [expr {$west_strip + 2 * $part_width + $centre_column + $logic_column + 2 * $cookie_width + $cookie_gap}]
set core_width [snap_up $core_width 0.054]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "die %.2f x %.2f um (%.2f:1), core %.2f x %.2f um" $die_width $die_height \
    [expr {$die_width / $die_height}] $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# COLUMN EDGES
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]
set west_part_left [expr {$core_left + $west_strip}]
set centre_left [expr {$west_part_left + $part_width}]
set centre_right [expr {$centre_left + $centre_column}]
set east_part_right [expr {$centre_right + $part_width}]
set logic_right [expr {$east_part_right + $logic_column}]
set centre_middle [expr {($centre_left + $centre_right) / 2}]

# PARTITIONS
# Each copy keeps its pin edge toward the centre column and its pin corner toward the spine.
# Every partition pin is on M4 (48 nm pitch, 12 nm offset), and place_macro can't align a
# mirrored copy by itself, so each copy is placed exactly with its pins on that grid. The north
# row stands just low enough to keep the spine within its width.
proc place_partition {name x y orientation} {
    set height [expr {round([master_height tmr_part] * 1000)}]
    set y [expr {round($y * 1000)}]
    if {$orientation in {MX R180}} {
        set y [expr {$y + (24 - $height - $y) % 48}]
    } else {
        set y [expr {$y + (-$y) % 48}]
    }
    place_macro -macro_name $name -location [list [snap_up $x 0.054] [expr {$y / 1000.0}]] -orientation $orientation -exact
}
place_partition u_part2 $west_part_left $core_bottom MX
place_partition u_part3 $centre_right $core_bottom R180
set south_top [um [[[[ord::get_db_block] findInst u_part2] getBBox] yMax]]
set north_bottom [snap_down [expr {$south_top + $spine}] 0.048]
place_partition u_part0 $west_part_left $north_bottom R0
place_partition u_part1 $centre_right $north_bottom MY
set spine_bottom $south_top
set spine_top [um [[[[ord::get_db_block] findInst u_part0] getBBox] yMin]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
if {$spine_top - $spine_bottom > $spine} {
    error [format "spine %.3f um wide after placement, over %.1f" [expr {$spine_top - $spine_bottom}] $spine]
}
puts [format "spine from %.3f to %.3f um" $spine_bottom $spine_top]

# COOKIE MACROS
# Both stand in R0 with their pins toward the logic column, the second flush with the east core edge.
set cookie_bottom [snap_down [expr {$core_bottom + ($core_height - $cookie_height) / 2}] 0.27]
set cookie_macros [macro_instances fakeram7_2048x39]
set cookie_second_left [expr {$core_right - $cookie_width}]
set cookie_first_left [expr {$cookie_second_left - $cookie_gap - $cookie_width}]
place_macro -macro_name [lindex $cookie_macros 0] -location [list $cookie_first_left $cookie_bottom] -orientation R0
place_macro -macro_name [lindex $cookie_macros 1] -location [list $cookie_second_left $cookie_bottom] -orientation R0

# EXPIRY FIFO MACRO
# At the north end of the logic column, against the partitions' outer edge and flush with the
# north core edge, mirrored so that its pins face the cookie macros. Beside the spine it stood
# between the spine's east end and the event pins, and pushed their port buffers and the
# FIFO's own control 20 to 60 um away from both.
set fifo_macro [macro_instances fakeram_256x64]
place_macro -macro_name $fifo_macro -location [list $east_part_right [snap_down [expr {$core_top - $fifo_height}] 0.27]] -orientation MY

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# PLACEMENT BLOCKAGES
# The spine is a plain channel, and the gap between the cookie macros only serves their pins.
add_blockage $west_part_left $spine_bottom $centre_left $spine_top
add_blockage $centre_right $spine_bottom $east_part_right $spine_top
add_blockage [expr {$cookie_first_left + $cookie_width}] $cookie_bottom $cookie_second_left [expr {$cookie_bottom + $cookie_height}]

# WEST PINS
# Commands enter south of the spine line and responses leave north of it, on M4 every 0.48 um.
set west_x 0.0
place_pin_column [get_port_names {cmd_valid cmd_ready cmd_data[*]}] M4 $west_x [expr {$spine_middle - 0.5}] -0.48
place_pin_column [get_port_names {rsp_valid rsp_data[*]}] M4 $west_x [expr {$spine_middle + 0.5}] 0.48

# EAST PINS
# Events leave on M6, which crosses the cookie macros above their M1-M4 obstruction.
place_pin_column [get_port_names {evt_valid evt_ready evt_data[*]}] M6 $die_width [expr {$spine_top + 2.0}] 0.32

# NORTH PINS
# The AHB registers sit at the north end of the centre column, so the bus enters over it on M5.
set ahb_ports [get_port_names {ahb_hsel ahb_hready ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_haddr[*] ahb_hwdata[*] ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
place_pin_row $ahb_ports M5 $die_height [expr {$centre_middle - 0.288 * ([llength $ahb_ports] - 1) / 2}] 0.288

# SOUTH PINS
# clk enters at the centre of the south edge, under the centre column and its clock trunk.
# Scan and reset pins fan out from it on both sides.
place_pin_row clk M5 0.0 $centre_middle 0
place_pin_row [get_port_names {scan_in[*] hclk hresetn}] M5 0.0 [expr {$centre_middle - 0.48}] -0.48
place_pin_row [get_port_names {scan_out[*] rst_n scan_en scan_mode}] M5 0.0 [expr {$centre_middle + 0.48}] 0.48

close_stage

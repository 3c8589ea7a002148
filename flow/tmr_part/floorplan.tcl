source flow/common/stages.tcl
open_netlist tmr_part
set block [ord::get_db_block]

# OUTLINE
# P0 is drawn in R0 as the north-west partition: the east edge faces the centre column and
# the spine runs along the south edge. The outline holds 52% of cells, taps and macros, with
# the synthesized area grown by a fifth for scan, repair and the clock tree, and 200 um2 of
# hold buffers. The synthesized area leaves out ABC's fanout buffers, which are removed below
# and rebuilt by repair. At six tenants that is (3517 x 1.2 + 200 + 95 + 2848) / 0.52 =
# 14160 um2, kept at the 1.22 aspect ratio of the first estimate.
# The core sits two rows and eight sites inside the die, so that the outer rails keep their
# full width and their vias.
set width 131.328
set height 108.000
set margin_x 0.432
set margin_y 0.540
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $width}]
set core_y1 [expr {$margin_y + $height}]

# The die height is a whole number of M4 pitches (48 nm), so that a copy mirrored about the
# x axis has every M4 pin on the top's track grid too. The north margin takes the remainder.
set m4_pitch_nm 48
set die_height_nm [expr {$m4_pitch_nm * int(ceil(round(($core_y1 + $margin_y) * 1000) / double($m4_pitch_nm)))}]
set die_height [expr {$die_height_nm / 1000.0}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# No tap or filler stands yet, so every cell but the macros counts.
set totals [cell_totals $block]
set cell_area [dict get $totals cell_area]
set macro_area [dict get $totals macro_area]
set tap_area [expr {($height / 0.27) * (2 + $width / 25.0) * 0.108 * 0.27}]
set hold_area 200.0
set planned [expr {($cell_area * 1.2 + $hold_area + $tap_area + $macro_area) / ($width * $height)}]
puts [format "outline %.3f x %.3f um: cells %.0f um2, macros %.0f um2, taps %.0f um2, planned utilization %.1f%%" \
    $width $height $cell_area $macro_area $tap_area [expr {100 * $planned}]]

# NETLIST CLEAN-UP
# ABC's fanout buffers are removed here. Placement rebuilds the trees from real distances.
remove_buffers
set tie_lo [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tie_hi [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 [lindex $tie_lo 0]
repair_tie_fanout -separation 0 [lindex $tie_hi 0]

# MACROS
# The banks follow the level order along the two outer edges: level 6 up the west edge from
# the spine, then levels 5, 4 and 3 along the north edge toward the pin edge, so that level 3
# lies nearest the flops of levels 0 to 2 by the east edge. Macro pins are all on one side on
# M4, so the orientation picks the side that faces the logic. The two banks of each north
# level face each other across a channel that holds that level's stage, and the channels
# share out what the macros leave of the north edge.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

# Pins of the kit macros lie on the M4 grid of 48 nm from the macro origin, so each origin
# sits on that grid. In x, 432 nm keeps both the site and the M4 grid.
proc snap {value step} {
    return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

proc snap_up {value step} {
    return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc place {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set level3 [macros_of fakeram_32x46]
set level4 [macros_of fakeram7_64x28]
set level5 [macros_of fakeram7_128x64]
set level6 [macros_of fakeram_256x64]
set handle_state [macros_of fakeregfile_64x64]
if {[llength $level3] != 2 || [llength $level4] != 4 || [llength $level5] != 2 || [llength $level6] != 2 || [llength $handle_state] != 1} {
    error "expected 2, 4, 2, 2 and 1 macros of levels 3 to 6 and the handle state, found [llength $level3], [llength $level4], [llength $level5], [llength $level6] and [llength $handle_state]"
}

# Stacked macros stand two M4 pitches apart. Each one's first read-data pin lies 48 nm inside
# its edge, and the M4 obstruction of an abutting macro counts as wide metal, which wants
# 72 nm: abutted, those pins broke M4 spacing with no route able to mend it.
set stack_gap 0.096

# Sorted names put bank 0 (left children) first.
set y [snap_up $core_y0 0.048]
foreach name $level6 {
    place $name $core_x0 $y MY
    lassign [macro_size $name] macro_width macro_height
    set y [expr {$y + $macro_height + $stack_gap}]
}

set north_width 0.0
foreach name [concat [lrange $level5 0 0] [lrange $level4 0 0] [lrange $level3 0 0]] {
    set north_width [expr {$north_width + 2 * [lindex [macro_size $name] 0]}]
}
set channel [snap [expr {($width - $north_width) / 3}] 0.432]
puts [format "north edge: %.2f um of macros, three channels of %.3f um" $north_width $channel]

set pairs [list \
    [list [lrange $level5 0 0] [lrange $level5 1 1]] \
    [list [lrange $level4 0 1] [lrange $level4 2 3]] \
    [list [lrange $level3 0 0] [lrange $level3 1 1]]]
set x $core_x0
foreach pair $pairs {
    lassign $pair left right
    set y [expr {$core_y1 + $stack_gap}]
    foreach name $left {
        lassign [macro_size $name] macro_width macro_height
        set y [snap [expr {$y - $stack_gap - $macro_height}] 0.048]
        place $name $x $y MY
    }
    set x [expr {$x + $macro_width + $channel}]
    if {$pair eq [lindex $pairs end]} {
        set x [expr {$core_x1 - [lindex [macro_size [lindex $right 0]] 0]}]
    }
    set y [expr {$core_y1 + $stack_gap}]
    foreach name $right {
        lassign [macro_size $name] macro_width macro_height
        set y [snap [expr {$y - $stack_gap - $macro_height}] 0.048]
        place $name $x $y R0
    }
    set x [expr {$x + $macro_width}]
}

# The handle state serves the operation pipeline by the pins. It sits on the south edge,
# 16 um in from the pin edge so that the rows beside it keep their taps, facing west.
lassign [macro_size $handle_state] macro_width macro_height
place $handle_state [snap [expr {$core_x1 - 16.0 - $macro_width}] 0.432] [snap_up $core_y0 0.048] R0

# KEEP-OUTS
# Rows are cut 2 um around every macro by the tap stage. Beyond that, a strip along each pin
# edge is held to 40% so that about five hold buffers per macro input fit next to the pins.
set halo 2.0
set strip 5.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1e3}]
    set y0 [expr {[$box yMin] / 1e3}]
    set x1 [expr {[$box xMax] / 1e3}]
    set y1 [expr {[$box yMax] / 1e3}]
    if {[$inst getOrient] in {MY R180}} {
        set region [list $x1 $y0 [expr {min($core_x1, $x1 + $halo + $strip)}] $y1]
    } else {
        set region [list [expr {max($core_x0, $x0 - $halo - $strip)}] $y0 $x0 $y1]
    }
    create_blockage -region $region -max_density 40
}

report_macro_placement
close_stage

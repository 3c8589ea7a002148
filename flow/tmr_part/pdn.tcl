source flow/common/stages.tcl
open_stage

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under every row, M5 and M6 straps over the whole partition. The M6 straps
# are the supply pins that the top reaches through M7, whose straps stand 21.6 um apart.
# The small SRAMs draw about 4 mA each through the V5 and V4 cuts right above them, and the
# M6 straps carry it up to 14 um from the nearest M7 strap. With 0.12 and 0.288 um straps,
# a 32x46 macro had 16 V5 and 56 V4 cuts a rail and the static drop read 1.8%. The straps
# are now 0.408 um on M5 and 0.544 um on M6, the widest width in M6's table. At a pitch of
# 1.35 um the drop fell further, but the M6 pair then left no signal track, and global
# routing overflowed around the level 2 flops.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
# Each rail reaches M5 through a via stack, which pdngen would draw as wide as the strap on
# M3 and M4. Two columns of cuts keep those shapes under 0.07 um, where full width took
# more than half of M3 at the finer pitch.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The SRAMs bring their supplies out as M4 bars, which the core M5 straps pick up over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# SRAM SUPPLY VIAS
# pdngen encloses its V4 cuts on an SRAM's M4 supply bar with the bar's whole height, 0.096 um.
# M4 may not be an even multiple of its 0.024 um minimum width tall (rule M4.W.3), and the SRAMs
# are black boxes, so that enclosure stands alone. Each such via is drawn again with an M4 one
# track tall, as the kit's VIA45 has, and it ends 0.024 um short of the bar's ends, where an
# SRAM's signal pins sit on the same track: a wire on such a pin then keeps the 0.040 um tip
# spacing of rule M4.S.2. The connect options -max_rows, -max_columns, -fixed_vias and
# -split_cuts leave the enclosure as tall as the bar.
proc sram_supply_bars {block} {
    set bars {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "M4"} continue
                    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                    if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                    if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                    if {$orient ni {R0 MY MX R180}} { error "SRAM [$inst getName] in orientation $orient" }
                    lappend bars [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                                       [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
                }
            }
        }
    }
    return $bars
}

# An M4-M5 via of the supply grid as its M4 rect, M5 rect and V4 cuts, relative to its
# origin, or nothing where it is another via or already one track tall.
proc tall_m4_via {via} {
    set lower ""
    set upper ""
    set cuts {}
    foreach box [$via getBoxes] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        switch [[$box getTechLayer] getName] { M4 { set lower $rect } M5 { set upper $rect } V4 { lappend cuts $rect } }
    }
    if {$lower eq "" || $upper eq "" || ![llength $cuts]} { return "" }
    if {[lindex $lower 3] - [lindex $lower 1] <= 24} { return "" }
    return [list $lower $upper $cuts]
}

# The cuts that keep 11 nm of end enclosure and stay 24 nm inside the ends of the SRAM bar
# under the via at (x, y), and the one-track M4 rect over them.
proc narrowed_cuts {bars x y lower cuts} {
    set bottom [expr {$y + [lindex $lower 1]}]
    set bar ""
    if {[dict exists $bars $bottom]} {
        foreach candidate [dict get $bars $bottom] {
            if {$x >= [lindex $candidate 0] && $x <= [lindex $candidate 2]} { set bar $candidate }
        }
    }
    if {$bar eq ""} { error "M4-M5 via at ($x, $y) on no SRAM supply bar" }
    set left [expr {[lindex $bar 0] + 24 - $x}]
    set right [expr {[lindex $bar 2] - 24 - $x}]
    set kept {}
    foreach cut $cuts {
        if {[lindex $cut 0] - 11 >= $left && [lindex $cut 2] + 11 <= $right} { lappend kept $cut }
    }
    if {![llength $kept]} { error "M4-M5 via at ($x, $y) keeps no cut" }
    set xs [concat {*}[lmap cut $kept { list [lindex $cut 0] [lindex $cut 2] }]]
    set ys [concat {*}[lmap cut $kept { list [lindex $cut 1] [lindex $cut 3] }]]
    set rect [list [expr {[tcl::mathfunc::min {*}$xs] - 11}] [tcl::mathfunc::min {*}$ys] \
                   [expr {[tcl::mathfunc::max {*}$xs] + 11}] [tcl::mathfunc::max {*}$ys]]
    return [list $kept $rect]
}

proc narrow_sram_supply_vias {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    # Bars indexed by their lower edge; a via sits on the bar whose height it spans.
    set bars [dict create]
    foreach bar [sram_supply_bars $block] {
        dict lappend bars [lindex $bar 1] $bar
    }
    set made [dict create]
    set swaps {}
    set cuts_before 0
    set cuts_after 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
                set shape [tall_m4_via [$sbox getBlockVia]]
                if {$shape eq ""} continue
                lassign $shape lower upper cuts
                lassign [$sbox getViaXY] x y
                lassign [narrowed_cuts $bars $x $y $lower $cuts] kept new_lower
                incr cuts_before [llength $cuts]
                incr cuts_after [llength $kept]
                # One via definition for each shape.
                set key [join [concat $new_lower $upper {*}$kept] _]
                if {![dict exists $made $key]} {
                    set new [odb::dbVia_create $block "SRAM_VIA45_[dict size $made]"]
                    odb::dbBox_create $new [$tech findLayer M4] {*}$new_lower
                    odb::dbBox_create $new [$tech findLayer M5] {*}$upper
                    foreach cut $kept { odb::dbBox_create $new [$tech findLayer V4] {*}$cut }
                    dict set made $key $new
                }
                lappend swaps [list $swire $sbox [dict get $made $key] $x $y [$sbox getWireShapeType]]
            }
        }
    }
    foreach swap $swaps {
        lassign $swap swire sbox new x y wire_shape
        odb::dbSBox_create $swire $new $x $y $wire_shape
        odb::dbSBox_destroy $sbox
    }
    puts [format "SRAM supply vias: %d drawn again in %d shapes, %d of %d V4 cuts kept" \
        [llength $swaps] [dict size $made] $cuts_after $cuts_before]
}

narrow_sram_supply_vias

# PINS
# Every signal pin sits on the east edge next to the south-east corner, where the spine meets
# the centre column. All of them are on M4, on every second track, and each bus keeps its bit
# order up the edge. One horizontal layer lets the top put mirrored copies (MX, R180) on its
# track grid, which no height allows with pins on both M4 and M6.
set pin_order {
    clk rst_n scan_en scan_mode scan_in[*] scan_out[*]
    op_slot op_valid op_code[*] op_tenant[*] op_index[*] op_gen[*] op_deadline[*]
    rel_valid rel_tenant[*] rel_index[*]
    res_valid res_code[*] res_tenant[*] res_index[*] res_gen[*] res_deadline[*]
    init_done purge_req root_live[*] root_held[*] root_deadline[*]
}
set pins {}
foreach pattern $pin_order {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    lappend pins {*}[lsort -dictionary $names]
}
set block [ord::get_db_block]
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}
if {[lsort $pins] ne [lsort -unique $signal_ports]} {
    error "pin order lists [llength $pins] pins for [llength $signal_ports] signal ports"
}

set edge [expr {[[$block getDieArea] xMax] / 1e3}]
set m4_track 0.048
set y [expr {0.012 + 42 * $m4_track}]
foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -location [list $edge $y] -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y + 2 * $m4_track}]
}
puts [format "pins: %d on the east edge on M4, up to %.3f um" [llength $pins] $y]

close_stage

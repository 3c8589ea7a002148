read_db $::env(DB)
set block [ord::get_db_block]

# FEED POINTS
# The top feeds the partition from its M7 straps, one pair every 21.6 um across the die, with
# VSS 0.928 um east of VDD. Each crossing of an M7 strap with an M6 strap of its own net is a
# via stack, so each one is a source point on that M6 strap. The first pair sits half a pitch
# in from the west edge.
set pitch 21.6
set first {VDD 10.8 VSS 11.728}
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set lines {}
set counts {}
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            set low [expr {[$box xMin] / 1000.0}]
            set high [expr {[$box xMax] / 1000.0}]
            for {set x [dict get $first $net]} {$x < $width} {set x [expr {$x + $pitch}]} {
                if {$x < $low || $x > $high} continue
                lappend points [format {["M6", %.3f, %.3f]} $x $y]
            }
        }
    }
    lappend counts "# $net: [llength $points] source points"
    lappend lines "sources.$net = \[\n    [join [lsort -unique $points] ",\n    "],\n\]"
}
set out [open $::env(OUT) w]
puts $out [join $counts "\n"]
puts $out "\[power\]"
puts $out [join $lines "\n"]
close $out

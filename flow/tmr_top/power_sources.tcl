read_db $::env(DB)
set block [ord::get_db_block]

# BUMPS
# Each rail has a bump every second M9 strap of its own, 43.2 um apart both ways, with the two
# rails staggered by one strap pitch. A bump is a 16 um pad, and the strap under it is fed at
# nine points along its length, 2 um apart.
set bump_span 16.0
set point_step 2.0
proc strap_centres {net_name} {
    set block [ord::get_db_block]
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        }
    }
    return [lsort -real -index 0 -unique $centres]
}

set die [$block getDieArea]
set height [expr {[$die yMax] / 1000.0}]
set lines {}
set counts {}
foreach {net first_strap first_row} {VDD 0 0 VSS 1 1} {
    set straps [strap_centres $net]
    if {[llength $straps] < 2} { error "$net has [llength $straps] M9 straps" }
    set points {}
    set bumps 0
    for {set index $first_strap} {$index < [llength $straps]} {incr index 2} {
        lassign [lindex $straps $index] x low high
        for {set y [expr {21.6 * (1 + $first_row) - 10.8}]} {$y < $height} {set y [expr {$y + 43.2}]} {
            if {$y - $bump_span / 2 < $low || $y + $bump_span / 2 > $high} continue
            incr bumps
            for {set step 0} {$step <= $bump_span} {set step [expr {$step + $point_step}]} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y - $bump_span / 2 + $step}]]
            }
        }
    }
    lappend counts "# $net: $bumps bumps, [llength $points] source points"
    lappend lines "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
set out [open $::env(OUT) w]
puts $out [join $counts "\n"]
puts $out "\[power\]"
puts $out [join $lines "\n"]
close $out

source scripts/cell_kinds.tcl
set block [open_checked_db]

# TARGET
# The partition is sized for 52% of its core. The final layout may stray 2 points from it,
# since repair and the clock tree add cells after the outline is fixed.
set target_pct 52.0
set tolerance_pct 2.0

# AREAS
# Cells, taps and macros count, fill does not, as in the floorplan check.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind eq "fill"} continue
    if {![$inst isPlaced]} { incr unplaced }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    switch $kind {
        block { set macro_area [expr {$macro_area + $area}] }
        tap { set tap_area [expr {$tap_area + $area}] }
        default { set cell_area [expr {$cell_area + $area}] }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
if {$core_area <= 0 || $cell_area <= 0} { error "[$block getName] has no core or no cells" }
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts [format "core %.1f x %.1f um, %.0f um2" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}] $core_area]
puts [format "cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
set ok [expr {abs($utilization - $target_pct) <= $tolerance_pct && $unplaced == 0}]
puts [format "%s utilization [$block getName]: %.1f%%, target %.0f%% +/- %.0f, %d cells unplaced" \
    [expr {$ok ? "PASS" : "FAIL"}] $utilization $target_pct $tolerance_pct $unplaced]
if {!$ok} { exit 1 }

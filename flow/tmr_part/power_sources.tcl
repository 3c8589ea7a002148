# FEED POINTS
# The top feeds each partition copy through via stacks where its M7 straps cross the copy's
# M6 supply pins, so each crossing is a source point on that M6 strap. The M7 straps are read
# from the top's grid database and moved into the frame of one copy, named by COPY. The copies
# see the straps at two offsets, since the east column is mirrored, so the sign-off points are
# those of the copy with the larger drop.
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_DB)
set top [[$top_db getChip] getBlock]
set copy [$top findInst $::env(COPY)]
if {$copy eq "NULL"} { error "no instance $::env(COPY) in $::env(TOP_DB)" }
set frame [$copy getBBox]
set orient [$copy getOrient]
set mirrored [expr {$orient in {MY R180}}]

set columns [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$top findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            if {[$box xMax] <= [$frame xMin] || [$box xMin] >= [$frame xMax]} continue
            if {$mirrored} {
                set low [expr {[$frame xMax] - [$box xMax]}]
                set high [expr {[$frame xMax] - [$box xMin]}]
            } else {
                set low [expr {[$box xMin] - [$frame xMin]}]
                set high [expr {[$box xMax] - [$frame xMin]}]
            }
            dict lappend columns $net [list $low $high]
        }
    }
    dict set columns $net [lsort -unique -integer -index 0 [dict get $columns $net]]
}

# CROSSINGS
# The partition's own database gives the M6 straps, so that a change of the partition grid
# moves the points as the top's grid stage will.
read_db $::env(DB)
set block [ord::get_db_block]
set lines {}
set counts {}
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            foreach column [dict get $columns $net] {
                lassign $column low high
                if {$low < [$box xMin] || $high > [$box xMax]} continue
                lappend points [format {["M6", %.3f, %.3f]} [expr {($low + $high) / 2000.0}] $y]
            }
        }
    }
    set xs {}
    foreach column [dict get $columns $net] {
        lappend xs [format %.3f [expr {([lindex $column 0] + [lindex $column 1]) / 2000.0}]]
    }
    lappend counts "# $net: [llength $points] source points, M7 straps at x = [join $xs {, }] um in $::env(COPY) ($orient)"
    lappend lines "sources.$net = \[\n    [join [lsort -unique $points] ",\n    "],\n\]"
}
set out [open $::env(OUT) w]
puts $out [join $counts "\n"]
puts $out "\[power\]"
puts $out [join $lines "\n"]
close $out

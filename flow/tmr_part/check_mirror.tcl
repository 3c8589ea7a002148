source flow/common/libraries.tcl

# The abstract is placed in a scratch block in every orientation that the top uses, and each
# signal pin of each copy is queried for its layer and its place on the top's M4 grid (48 nm
# pitch, 12 nm offset from the die origin). Each copy is first moved by the offset of its
# first pin, as the top does, so the check fails when the pins of one copy need different
# offsets.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(ABSTRACT)
set db [ord::get_db]
set master [$db findMaster tmr_part]
set pitch 48
set offset 12
set height [$master getHeight]
set failures {}
if {$height % $pitch} {
    lappend failures "height [expr {$height / 1e3}] um is not a whole number of M4 pitches"
}

set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] mirror_check]
foreach orientation {R0 MY MX R180} {
    set inst [odb::dbInst_create $block $master copy_$orientation]
    $inst setOrient $orientation
    $inst setLocation 0 0
    set first [lindex [$inst getITerms] 0]
    set box [$first getBBox]
    set shift [expr {(($offset - ([$box yMin] + [$box yMax]) / 2) % $pitch + $pitch) % $pitch}]
    $inst setLocation 0 $shift

    set count 0
    set off_grid {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M4"} {
                    lappend off_grid "[[$iterm getMTerm] getName] on [[$geometry getTechLayer] getName]"
                }
            }
        }
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($centre - $offset) % $pitch} {
            lappend off_grid "[[$iterm getMTerm] getName] at [expr {$centre / 1e3}] um"
        }
        incr count
    }
    puts [format "mirror check: %s copy at y = %.3f um, %d signal pins, %d off the M4 grid" \
        $orientation [expr {$shift / 1e3}] $count [llength $off_grid]]
    if {[llength $off_grid]} {
        lappend failures "$orientation copy: [llength $off_grid] pins off the M4 grid, first [lrange $off_grid 0 2]"
    }
}

foreach failure $failures {
    puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
    error "[llength $failures] mirror checks failed"
}
puts "CHECK PASS: every signal pin on the M4 grid in R0, MY, MX and R180"

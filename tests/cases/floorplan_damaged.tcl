read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# MACRO TURNED TO ITS EDGE
# The macro nearest the west or east core edge is mirrored about its vertical axis, so that its
# pins face that edge.
set chosen ""
set best 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set distance [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax])}]
    if {$distance < $best} {
        set best $distance
        set chosen $inst
    }
}
set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} [$chosen getOrient]]
lassign [$chosen getLocation] x y
$chosen setPlacementStatus PLACED
$chosen setOrient $flipped
$chosen setLocation $x $y
puts "damaged: [$chosen getName] turned to $flipped"

# PIN ON THE WRONG EDGE
# The first signal pin moves to the middle of the edge opposite its own.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} break
}
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : "north"}]
odb::dbBox_destroy $box
if {$edge eq "west"} {
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $middle_y [$die xMax] [expr {$middle_y + $height}]
} elseif {$edge eq "east"} {
    odb::dbBox_create $bpin $layer [$die xMin] $middle_y [expr {[$die xMin] + $width}] [expr {$middle_y + $height}]
} elseif {$edge eq "south"} {
    odb::dbBox_create $bpin $layer $middle_x [expr {[$die yMax] - $height}] [expr {$middle_x + $width}] [$die yMax]
} else {
    odb::dbBox_create $bpin $layer $middle_x [$die yMin] [expr {$middle_x + $width}] [expr {[$die yMin] + $height}]
}
puts "damaged: [$bterm getName] moved to the opposite edge"

# BROKEN CHAIN
set stitched ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        set stitched $inst
        break
    }
}
if {$stitched eq ""} { error "no stitched scan flop to break" }
[$stitched findITerm SI] disconnect
puts "damaged: [$stitched getName] SI disconnected"

# CELL ON A MACRO
# The first standard cell moves onto the middle of the first macro.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} break
}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} break
}
set box [$macro getBBox]
$inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
puts "damaged: [$inst getName] moved onto [$macro getName]"

write_db $::env(BAD_DB)

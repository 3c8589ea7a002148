read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# MACRO ON TOP OF ANOTHER
# The first macro moves onto the second and is left unfixed.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign $macros moved kept
lassign [$kept getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1000}] [expr {$y + 1000}]
puts "damaged: [$moved getName] moved onto [$kept getName]"

# OPEN SUPPLY
# One flop loses its VDD pin's net.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} break
}
[$inst findITerm VDD] disconnect
puts "damaged: [$inst getName]/VDD disconnected"

# UNCONSTRAINED ENDPOINT
# Another flop loses its clock, so its D and SI pins have no required time.
foreach other [$block getInsts] {
    if {$other ne $inst && [string match SDFH* [[$other getMaster] getName]]} break
}
[$other findITerm CLK] disconnect
puts "damaged: [$other getName]/CLK disconnected"

write_db $::env(BAD_DB)

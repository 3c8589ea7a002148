if {[catch {read_db $::env(DB)} message]} {
    puts "BUDGET FAIL: database not read: $message"
    exit 1
}
set block [ord::get_db_block]
set handle [open $::env(OUT) w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tmr_part"} continue
    set box [$inst getBBox]
    puts $handle "[$inst getName]\t[$inst getOrient]\t[expr {[$box xMin] / 1000.0}]\t[expr {[$box yMin] / 1000.0}]"
}
close $handle
exit 0

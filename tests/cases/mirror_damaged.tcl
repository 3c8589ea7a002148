# Writes a copy of the partition abstract with two faults that the mirror check must find:
# the pin op_slot moved 24 nm off its track, and the pin op_valid put on M6.
set source [open $::env(ABSTRACT)]
set text [read $source]
close $source

set lines [split $text "\n"]
set pin ""
set damaged {}
foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} { set pin $name }
    if {$pin eq "op_slot" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set line [format "%s%s %.3f %s %.3f%s" $head $x0 [expr {$y0 + 0.024}] $x1 [expr {$y1 + 0.024}] $tail]
    }
    if {$pin eq "op_valid" && [regexp {LAYER M4} $line]} {
        regsub {M4} $line {M6} line
    }
    lappend damaged $line
}

set out [open $::env(BAD_ABSTRACT) w]
puts -nonewline $out [join $damaged "\n"]
close $out

# The clock gate's arc to GCLK holds only when "(ENA) + (!ENA * SE)", and OpenSTA passes no
# edge through it once SE is held at 1, which leaves every gated register without a clock in
# shift mode. A copy of each sequential view without that condition is read instead, as flat
# timing does.
proc ungated_copy {file folder} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regsub -all {(timing_type : combinational_(?:rise|fall);\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    file mkdir $folder
    set copy $folder/[file tail $file]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    return [list $copy $count]
}

proc read_cell_libraries {corner folder} {
    set arcs 0
    foreach file [cell_libraries $corner] {
        if {[string match *_SEQ_* $file]} {
            lassign [ungated_copy $file $folder] file count
            incr arcs $count
        }
        read_liberty $file
    }
    if {!$arcs} { error "no clock gate arc found to take the condition off" }
}

proc stop {message} {
    puts "BUDGET FAIL: $message"
    exit 1
}

# Each input must be a readable file that is not empty, and its date is printed.
proc check_inputs {names} {
    foreach name $names {
        if {![file readable $::env($name)] || ![file size $::env($name)]} { stop "missing $name: $::env($name)" }
        puts "BUDGET INPUT $name $::env($name) [clock format [file mtime $::env($name)] -format {%Y-%m-%d %H:%M}]"
    }
}

# LEVEL AT ONE CORNER
# The cells of the corner, with the clock gate's condition taken off, then the extra views,
# the netlist and its parasitics. The SDC reads the mode and corner from the environment, as
# in sign-off.
proc read_level {top netlist spef libraries} {
    global corner mode out
    if {[catch {
        read_cell_libraries $corner [file rootname $out]_liberty
        foreach file $libraries { read_liberty $file }
        read_verilog $netlist
        link_design $top
        read_spef $spef
    } message]} { stop "$top not read: $message" }

    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
    set ::clock_tree_built 1
}

set out $::env(OUT)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set side [dict get {SS max FF min} $corner]
file mkdir [file dirname $out]

source scripts/port_budgets/inputs.tcl
check_inputs {TOP_NETLIST TOP_SPEF PART_LIB SDC BUDGETS}

# TOP WITH THE PARTITION'S MODELS
# The top's own timing sees each partition as its timing model, so every partition pin is a
# pin of a leaf cell. The arrival and required time there are the top's own share, on the
# top's parasitics up to the pin, which the flat sessions can't give: there the pin lies
# inside one joined net and no time is reported for it.
source flow/common/libraries.tcl
source scripts/port_budgets/ungated.tcl
suppress_msg 1212
read_level tmr_top $::env(TOP_NETLIST) $::env(TOP_SPEF) [concat [macro_libraries] [list $::env(PART_LIB)]]

# The top's port budgets count from the mean arrival at its own registers, and its sign-off
# leaves the SRAMs out, so their clock pins are held still while the SDC picks its reference
# pins, as in flat timing.
set hidden {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACROS)} { lappend hidden $pin }
}
if {[catch {
    if {[llength $hidden]} { set_case_analysis 0 $hidden }
    read_sdc $::env(SDC)
    if {[llength $hidden]} { unset_case_analysis $hidden }
} message]} { stop "$::env(SDC) not read: $message" }

# BUDGETS OF THE PARTITION
set ports {}
set held {}
set handle [open $::env(BUDGETS)]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        port { lappend ports [lindex $fields 1] [lindex $fields 2] }
        held { lappend held [lindex $fields 1] }
    }
}
close $handle
if {![llength $ports]} { stop "no port in $::env(BUDGETS)" }

# Scan data moves in shift mode only, and the functional ports are held still there.
proc timed {port} {
    global mode
    set scan [string match scan_* $port]
    return [expr {$mode eq "shift" ? $scan && ![string match {scan_en} $port] && ![string match {scan_mode} $port] : !$scan}]
}

proc figure {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
    return $value
}

# Midway between early and late, as the mean arrival is taken.
proc clock_arrival {pin} {
    set early [figure $pin arrival_min_rise]
    set late [figure $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    return [expr {($early + $late) / 2.0}]
}

# PINS
# Arrivals and required times are searched in full before the first pin is read, since a
# pin read first can come back without its arrival.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set handle [open $out w]
puts $handle "copy\tport\tdirection\tclock_pin_ps\tarrival_ps\trequired_ps\tstartpoint\tendpoint"
set copies 0
set names {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "tmr_part"} { lappend names [get_full_name $cell] }
}
foreach copy [lsort $names] {
    incr copies
    set clock [clock_arrival [get_pins $copy/clk]]
    if {$clock eq ""} { stop "no clock arrival at $copy/clk" }
    foreach {port direction} $ports {
        if {$port in $held || ![timed $port]} continue
        set pin [get_pins $copy/$port]
        if {![llength $pin]} { stop "no pin $copy/$port" }

        # Input pins end the top's paths. At an output pin the required time is the arrival
        # plus the slack of the worst path through it, edge by edge.
        set arrival ""
        set required ""
        foreach edge {rise fall} {
            set value [figure $pin arrival_${side}_$edge]
            if {$value eq ""} continue
            if {$arrival eq "" || ($side eq "max" ? $value > $arrival : $value < $arrival)} { set arrival $value }
            if {$direction eq "output"} {
                set slack [figure $pin slack_${side}_$edge]
                if {$slack eq ""} continue
                set time [expr {$side eq "max" ? $value + $slack : $value - $slack}]
                if {$required eq "" || ($side eq "max" ? $time < $required : $time > $required)} { set required $time }
            }
        }
        set start ""
        set end ""
        if {$arrival ne "" && ($direction eq "input" || $required ne "")} {
            set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths]} {
                set path [lindex [lsort -command {apply {{a b} {
                    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
                }}} $paths] 0]
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
            }
        }
        puts $handle [join [list $copy $port $direction [format %.2f $clock] $arrival $required $start $end] \t]
    }
}
close $handle
if {$copies != 4} { stop "$copies partition copies, not 4" }
puts "BUDGET PINS $mode $corner: written to $out"
exit 0

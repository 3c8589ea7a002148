# THRESHOLD SWAPS
# Threshold flavours share footprints and pins, so a swap moves no wire and a routed database
# only needs its GDS streamed again. A rebuffering repair needs global routes that a routed
# database lacks (RSZ-0074).

# The same cell in the next flavour of the table, if the libraries hold it.
proc flavour_target {inst table} {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} { return "" }
    if {![dict exists $table $flavour]} { return "" }
    set target $stem[dict get $table $flavour]
    if {[get_lib_cells -quiet */$target] eq ""} { return "" }
    return $target
}

proc swap_all {picks} {
    dict for {name target} $picks {
        replace_cell [get_cells $name] $target
    }
    return [dict size $picks]
}

# The cells' output pins along each path within the margin, as names: a slack query of the
# other kind starts a new search, which frees the paths found.
proc path_outputs {kind margin} {
    set found {}
    foreach end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        set pins {}
        foreach point [lrange [get_property $end points] 0 end-1] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
                lappend pins [get_full_name $pin]
            }
        }
        lappend found $pins
    }
    return $found
}

# On each path, the first cell whose slack of the other kind is to spare.
proc pick_cells {paths spare_kind spare table} {
    set picks {}
    foreach pins $paths {
        foreach name $pins {
            set pin [get_pins $name]
            if {[get_property $pin $spare_kind] < $spare} continue
            set inst [get_cells -of_objects $pin]
            set target [flavour_target $inst $table]
            if {$target ne ""} {
                dict set picks [get_full_name $inst] $target
                break
            }
        }
    }
    return $picks
}

# Hold: the last cell before each endpoint that has setup to spare becomes slower. Setup: the
# first cell on each failing path that has hold to spare becomes faster. Paths found before a
# swap are stale after it, so each round picks its cells first and swaps them afterwards.
proc swap_thresholds {margin} {
    set slower {SL L L R}
    set faster {R L L SL}
    set swaps 0
    for {set round 0} {$round < 4} {incr round} {
        set paths {}
        foreach pins [path_outputs min $margin] {
            lappend paths [lreverse $pins]
        }
        set picks [pick_cells $paths slack_max 40.0 $slower]
        if {![dict size $picks]} break
        incr swaps [swap_all $picks]
    }
    for {set round 0} {$round < 4} {incr round} {
        set picks [pick_cells [path_outputs max $margin] slack_min 10.0 $faster]
        if {![dict size $picks]} break
        incr swaps [swap_all $picks]
    }
    return $swaps
}

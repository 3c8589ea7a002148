source flow/common/libraries.tcl
source flow/common/reports.tcl
set clock_tree_built 1
open_stage
set reports $::env(LEVEL_BUILD)/reports

# TIMING ON EXTRACTED PARASITICS
# The fill stage extracted the routed database.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(LEVEL_BUILD)/12_fill.spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: routed worst setup %.1f ps, worst hold %.1f ps, over both corners" $setup $hold]

# THRESHOLD SWAPS
# The ECO changes only threshold flavours, which share footprints and pins, so no wire moves
# and the GDS is streamed again. Endpoints within 15 ps of a miss are mended, since sign-off's
# extraction read up to 11 ps worse on the reset input. A rebuffering repair needs global routes that a routed
# database lacks (RSZ-0074), and rerouting two hold buffers and three nets still had 412
# markers after two passes of the detailed router, ten minutes each.
set margin 15.0
set slower {SL L L R}
set faster {R L L SL}
set swaps 0

# Paths found before a swap are stale after it, so each round picks its cells first and
# swaps them afterwards.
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

# The cells' output pins along each path, as names: a slack query of the other kind starts a
# new search, which frees the paths found.
proc path_outputs {kind} {
    set found {}
    foreach end [find_timing_paths -path_delay $kind -slack_max $::margin -group_path_count 200 -endpoint_path_count 1] {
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

# Each round picks, on each path, one cell whose other slack is to spare.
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

# Hold: the last cell before each endpoint that has setup to spare becomes slower.
for {set round 0} {$round < 4} {incr round} {
    set paths {}
    foreach pins [path_outputs min] {
        lappend paths [lreverse $pins]
    }
    set picks [pick_cells $paths slack_max 40.0 $slower]
    if {![dict size $picks]} break
    incr swaps [swap_all $picks]
}

# Setup: the first cell on each failing path that has hold to spare becomes faster.
for {set round 0} {$round < 4} {incr round} {
    set picks [pick_cells [path_outputs max] slack_min 10.0 $faster]
    if {![dict size $picks]} break
    incr swaps [swap_all $picks]
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: %d threshold swaps, worst setup %.1f ps, worst hold %.1f ps" $swaps $setup $hold]
close_stage

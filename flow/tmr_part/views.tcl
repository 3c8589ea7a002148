source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

# One corner a session: with both loaded, the fast model gets the slow clock-to-output.
set kit_corner [dict get {slow SS fast FF} $::env(VIEW_CORNER)]
foreach file [concat [cell_libraries $kit_corner] [macro_libraries]] {
    read_liberty $file
}
read_db $::env(STAGE_INPUT)

# A routed database brings its tree and its extracted parasitics, so its models carry the
# partition's own clock latency. A placed one is timed with ideal clocks and estimates.
if {[info exists ::env(VIEW_SPEF)]} {
    set clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc $::env(SDC)
    set_wire_estimates
}

set views $::env(LEVEL_BUILD)/views
file mkdir $views
write_timing_model -library_name tmr_part_$::env(VIEW_CORNER) $views/tmr_part_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tmr_part.lef
    write_verilog $views/tmr_part.v
}

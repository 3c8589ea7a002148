source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

# One corner a session: with both loaded, the fast model gets the slow clock-to-output.
set kit_corner [dict get {slow SS fast FF} $::env(VIEW_CORNER)]
foreach file [concat [cell_libraries $kit_corner] [macro_libraries]] {
    read_liberty $file
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC)
set_wire_estimates

set views $::env(LEVEL_BUILD)/views
file mkdir $views
write_timing_model -library_name tmr_part_$::env(VIEW_CORNER) $views/tmr_part_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tmr_part.lef
    write_verilog $views/tmr_part.v
}

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

# TYPICAL VIEW OF THE PARTITION
# The partition's own views cover the slow and fast corners. Sign-off also times the top at
# the typical corner, so this model is written from the same database as the other two, in a
# session of its own. A routed database brings its tree and extracted parasitics.
foreach file [concat [cell_libraries TT] [macro_libraries]] {
    read_liberty $file
}
read_db $::env(STAGE_INPUT)
if {[info exists ::env(VIEW_SPEF)]} {
    set clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc $::env(SDC)
    set_wire_estimates
}
write_timing_model -library_name tmr_part_typical $::env(VIEW_FILE)

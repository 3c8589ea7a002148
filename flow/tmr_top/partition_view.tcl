source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

# TYPICAL VIEW OF THE PARTITION
# The partition's own views cover the slow and fast corners. Sign-off also times the top at
# the typical corner, so this model is written from the partition's placed database in a
# session of its own, as the partition writes the other two.
foreach file [concat [cell_libraries TT] [macro_libraries]] {
    read_liberty $file
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC)
set_wire_estimates
write_timing_model -library_name tmr_part_typical $::env(VIEW_FILE)

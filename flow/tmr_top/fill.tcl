source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/tmr_top/common.tcl
set clock_tree_built 1
open_top_stage

# FILL
# Decaps and plain fillers of all three flavours, since a gap takes the implant of the cells
# beside it. Every row is filled.
set fill_cells {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
close_stage

# EXTRACTION
# The parasitics for the ECO are extracted once the database is written, since extraction
# drops the router's patches from the session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_BUILD)/12_fill.spef

source flow/common/libraries.tcl
source flow/common/reports.tcl
set clock_tree_built 1
open_stage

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

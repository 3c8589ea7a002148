source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/stages.tcl
set clock_tree_built 1
open_stage
write_final tmr_part

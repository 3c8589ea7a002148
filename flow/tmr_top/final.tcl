source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/stages.tcl
set clock_tree_built 1
source flow/tmr_top/common.tcl
open_top_stage
write_final tmr_top

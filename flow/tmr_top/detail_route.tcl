source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/stages.tcl
source flow/tmr_top/common.tcl
set clock_tree_built 1
open_top_stage
route_in_detail M2-M7 M5-M7
close_stage

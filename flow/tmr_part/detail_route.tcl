source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/stages.tcl
set clock_tree_built 1
open_stage
route_in_detail M2-M6 M4-M6
close_stage

source flow/common/stages.tcl
open_stage -clock_tree_built
route_in_detail M2-M6 M4-M6
close_stage

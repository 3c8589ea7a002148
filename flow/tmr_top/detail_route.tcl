source flow/tmr_top/common.tcl
open_stage -clock_tree_built
route_in_detail M2-M7 M5-M7
close_stage

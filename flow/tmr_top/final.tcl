source flow/tmr_top/common.tcl
open_stage -clock_tree_built
write_final tmr_top

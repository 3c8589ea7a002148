source flow/common/stages.tcl
open_stage -clock_tree_built
write_final tmr_part

source flow/tmr_top/common.tcl
open_stage

swap_scan_flops scan_en

close_stage

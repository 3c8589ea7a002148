source flow/common/stages.tcl
open_stage

swap_scan_flops scan_en
global_connect

close_stage

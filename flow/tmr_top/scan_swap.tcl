source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/tmr_top/common.tcl
open_top_stage

swap_scan_flops scan_en

close_stage

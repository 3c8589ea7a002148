source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
open_stage

swap_scan_flops scan_en
global_connect

close_stage

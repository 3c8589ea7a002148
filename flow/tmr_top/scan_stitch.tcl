source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/tmr_top/common.tcl
open_top_stage

# Chains 0 to 15 belong to the partitions, so the top's own flops fill chains 16 to 19.
stitch_top_chains 16 4 $::env(LEVEL_BUILD)/scan_chains.txt

close_stage

source flow/tmr_top/common.tcl
open_stage

# Chains 0 to 15 belong to the partitions, so the top's own flops fill chains 16 to 19.
stitch_top_chains 16 4 $::env(LEVEL_BUILD)/scan_chains.txt

close_stage

source flow/common/libraries.tcl
source flow/common/reports.tcl
set clock_tree_built 1
open_stage
set reports $::env(LEVEL_BUILD)/reports

# TIMING ON EXTRACTED PARASITICS
# The fill stage extracted the routed database.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(LEVEL_BUILD)/12_fill.spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: routed worst setup %.1f ps, worst hold %.1f ps, over both corners" $setup $hold]

# THRESHOLD SWAPS
# Endpoints within 15 ps of a miss are mended, since sign-off's extraction read up to 11 ps
# worse on the reset input. Rerouting two hold buffers and three nets still had 412 markers
# after two passes of the detailed router, ten minutes each, so the ECO swaps flavours alone.
source flow/common/threshold_swap.tcl
set swaps [swap_thresholds 15.0]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: %d threshold swaps, worst setup %.1f ps, worst hold %.1f ps" $swaps $setup $hold]
close_stage

source flow/common/stages.tcl
open_stage -clock_tree_built -dont_use

# RESET INPUT
# rst_n reaches about 2,000 synchronous reset gates. Placement buffered it as a chain of
# BUFx16f, up to 450 ps at SS after the input buffer, which left the reset input at -4.0 ps
# after the ECO with 588 ps outside and took 689.6 of the 701 ps that the top now leaves
# (flow/common/trees.tcl).
rebuild_input_tree rst_n
detailed_placement
global_connect

# GLOBAL ROUTE
# The partition routes on M2 to M6, the clock on M4 to M6.
route_globally M2-M6 M4-M6

# REPAIR ON ROUTED PARASITICS
# Slew is repaired to 75% of the limit. A 64-load net in heap stage 1 read 263 ps here and
# 354 ps once routed and extracted, over the 320 ps limit, and rerouting a buffer into the
# routed partition did not converge (447 markers after three passes of the detailed router).
global_route -start_incremental
repair_design -slew_margin 25
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
end_incremental_route

# REPORTS
report_stage_timing 10_global_route -setup_only
write_figures 10_global_route [dict merge [design_figures] [timing_figures]]
close_stage

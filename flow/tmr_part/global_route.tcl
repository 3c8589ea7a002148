source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/trees.tcl
set clock_tree_built 1
open_stage
set_dont_use $::env(DONT_USE)
set reports $::env(LEVEL_BUILD)/reports

# RESET INPUT
# rst_n reaches about 2,000 synchronous reset gates. Placement buffered it as a chain of
# BUFx16f, up to 450 ps at SS after the input buffer, which left the reset input at -4.0 ps
# after the ECO with 588 ps outside and took 689.6 of the 701 ps that the top now leaves
# (flow/common/trees.tcl).
rebuild_input_tree rst_n
detailed_placement
global_connect

# GLOBAL ROUTE
# The partition routes on M2 to M6, the clock on M4 to M6. A quarter of each layer is held
# back for the detailed router, as the kit's own setting does.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_report_file $reports/10_congestion.rpt -verbose
estimate_parasitics -global_routing
write_figures 10_global_route_first [dict merge [design_figures] [timing_figures]]

# REPAIR ON ROUTED PARASITICS
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/10_congestion_repair.rpt
estimate_parasitics -global_routing

# REPORTS
report_worst_paths $reports/10_global_route_setup.txt 20
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_figures 10_global_route [dict merge [design_figures] [timing_figures]]
close_stage

source flow/tmr_top/common.tcl
open_stage

# GLOBAL ROUTE
# The placed top is routed globally on M2 to M7 to judge its congestion. The database is not
# kept, since the clock tree comes first in the real flow.
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(LEVEL_BUILD)/reports
file mkdir $reports
global_route -allow_congestion -congestion_report_file $reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_paths $reports/8_route_setup.txt 10
report_wns
report_tns
write_figures 8_route_estimate [dict merge [design_figures] [timing_figures]]

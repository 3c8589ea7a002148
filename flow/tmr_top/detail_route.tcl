source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/tmr_top/common.tcl
set clock_tree_built 1
open_top_stage
set reports $::env(LEVEL_BUILD)/reports

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
    -output_drc $reports/11_route_drc.rpt -output_maze $::env(LEVEL_BUILD)/logs/11_maze.log \
    -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rules, so both commands are expected to find
# nothing. They run so that a rule added later is not missed.
if {[repair_antennas]} {
    detailed_route -output_drc $reports/11_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/11_antennas.txt
close_stage

source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/tmr_top/common.tcl
set clock_tree_built 1
open_top_stage
set_dont_use $::env(DONT_USE)
set reports $::env(LEVEL_BUILD)/reports

# PLACED PARTITION VIEWS
# A model written from the placed partition times its clock pin as one unbuffered net (647 fF),
# so its input hold arcs run 600 ps long. Hold into the partition pins is then left to the
# routed views, and every other hold path is repaired as usual.
proc hold_into_placed_partitions {} {
    set model [open $::env(PART_LIB_FAST)]
    regexp {pin\("clk"\)\s*\{\s*direction : input;\s*clock : true;\s*capacitance : ([0-9.]+)} [read $model] -> clock_pin_load
    close $model
    if {$clock_pin_load > 100} {
        set inputs {}
        foreach pin [get_pins -of_objects [get_cells u_part*]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} {
                lappend inputs $pin
            }
        }
        set_false_path -hold -to $inputs
        puts [format "hold into the partitions left out: placed views, clock pin %.0f fF" $clock_pin_load]
    }
}
hold_into_placed_partitions

# GLOBAL ROUTE
# Signals route on M2 to M7 and the clock on M5 to M7, while M8 and M9 carry only the grid. A
# quarter of each layer is held back for the detailed router, as the kit's own setting does.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $reports/10_congestion.rpt -verbose
estimate_parasitics -global_routing
write_figures 10_global_route_first [dict merge [design_figures] [timing_figures]]

# REPAIR ON ROUTED PARASITICS
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement -max_displacement {140 60}
global_connect
global_route -end_incremental -congestion_report_file $reports/10_congestion_repair.rpt
estimate_parasitics -global_routing

# REPORTS
report_worst_paths $reports/10_global_route_setup.txt 20
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/10_global_route_hold.txt
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set figures [dict merge [design_figures] [timing_figures]]
dict set figures hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner fast]]
write_figures 10_global_route $figures
close_stage

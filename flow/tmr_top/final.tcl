source flow/common/libraries.tcl
source flow/common/reports.tcl
set clock_tree_built 1
source flow/tmr_top/common.tcl
open_top_stage
set reports $::env(LEVEL_BUILD)/reports
set final $::env(LEVEL_BUILD)/final
file mkdir $final

# DATABASE AND NETLIST
# The database, DEF and netlist are written before extraction, which drops the router's
# patches.
close_stage
write_def $final/tmr_top.def
write_verilog $final/tmr_top.v

# EXTRACTION
# One set of rules serves both corners. Each corner reads the SPEF on its own, since a
# single read leaves the fast corner's hold some ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/tmr_top.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final/tmr_top.spef
}

# REPORTS
report_worst_paths $reports/14_final_setup.txt 20
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/14_final_hold.txt
report_clock_skew > $reports/14_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/14_final_electrical.txt
set figures [dict merge [design_figures] [timing_figures]]
dict set figures hold_slow_ps [format %.1f [sta::worst_slack -min -corner slow]]
dict set figures setup_fast_ps [format %.1f [sta::worst_slack -max -corner fast]]
dict set figures hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner fast]]
write_figures 14_final $figures

# The parts of the placement, routing and final stages that both levels run alike.

# LEGALIZATION
# Legalizes with the given options, mirrors cells where that shortens their nets, and writes
# the stage's setup report and figures.
proc legalize_and_report {stage args} {
    detailed_placement {*}$args
    optimize_mirroring
    global_connect
    check_placement -verbose
    estimate_parasitics -placement
    set reports $::env(LEVEL_BUILD)/reports
    file mkdir $reports
    report_worst_paths $reports/${stage}_setup.txt 20
    report_tns
    report_wns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    write_figures $stage [dict merge [design_figures] [timing_figures]]
}

# FILL
# Decaps and plain fillers of all three flavours, since a gap takes the implant of the cells
# beside it. Every row is filled.
proc fill_rows {} {
    set fill_cells {}
    foreach flavor {L R SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$flavor
        }
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# DETAILED ROUTE
# The kit's technology LEF states no antenna rules, so both antenna commands are expected to
# find nothing. They run so that a rule added later is not missed.
proc route_in_detail {signal_layers clock_layers} {
    set reports $::env(LEVEL_BUILD)/reports
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route \
        -output_drc $reports/11_route_drc.rpt -output_maze $::env(LEVEL_BUILD)/logs/11_maze.log \
        -verbose 1
    if {[repair_antennas]} {
        detailed_route -output_drc $reports/11_route_drc.rpt -verbose 1
    }
    check_antennas -report_file $reports/11_antennas.txt
}

# FINAL DATABASE, NETLIST, PARASITICS AND REPORTS
# The database, DEF and netlist are written before extraction, which drops the router's
# patches. One set of rules serves both corners. Each corner reads the SPEF on its own, since
# a single read leaves the fast corner's hold some ps off.
proc write_final {design} {
    set reports $::env(LEVEL_BUILD)/reports
    set final $::env(LEVEL_BUILD)/final
    file mkdir $final
    close_stage
    write_def $final/$design.def
    write_verilog $final/$design.v

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $final/$design.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $final/$design.spef
    }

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
}

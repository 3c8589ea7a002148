source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/common/clock_tree.tcl
source flow/common/trees.tcl
source flow/common/threshold_swap.tcl

# OPENING AND CLOSING
# The floorplan opens the synthesized netlist, and every later stage the database of the
# stage before it.
proc open_netlist {design} {
    set_thread_count $::env(THREADS)
    read_physical
    read_libraries
    read_verilog $::env(NETLIST)
    link_design $design
    read_sdc $::env(SDC)
}

# From the clock tree on, the constraints are read with propagated clocks. Stages that size
# or insert cells take -dont_use.
proc open_stage {args} {
    foreach option $args {
        if {$option ni {-clock_tree_built -dont_use}} { error "open_stage: unknown option $option" }
    }
    if {"-clock_tree_built" in $args} {
        set ::clock_tree_built 1
    }
    set_thread_count $::env(THREADS)
    read_libraries
    read_db $::env(STAGE_INPUT)
    read_sdc $::env(SDC)
    set_wire_estimates
    if {"-dont_use" in $args} {
        set_dont_use $::env(DONT_USE)
    }
}

proc close_stage {} {
    write_db $::env(STAGE_OUTPUT)
}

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

# GLOBAL ROUTE
# A quarter of each signal layer is held back for the detailed router, as the kit's own
# setting does.
proc route_globally {signal_layers clock_layers} {
    set reports $::env(LEVEL_BUILD)/reports
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    pin_access
    global_route -congestion_report_file $reports/10_congestion.rpt -verbose
    estimate_parasitics -global_routing
    write_figures 10_global_route_first [dict merge [design_figures] [timing_figures]]
}

# Legalizes the repaired cells with the given options and routes their nets again, ending
# the incremental route that the repair started.
proc end_incremental_route {args} {
    set reports $::env(LEVEL_BUILD)/reports
    detailed_placement {*}$args
    global_connect
    global_route -end_incremental -congestion_report_file $reports/10_congestion_repair.rpt
    estimate_parasitics -global_routing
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

# EXTRACTION
# One set of rules serves both corners. Extraction drops the router's patches from the
# session, so the database is written first.
proc extract_to {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
}

# FINAL DATABASE, NETLIST, PARASITICS AND REPORTS
# Each corner reads the SPEF on its own, since a single read leaves the fast corner's hold
# some ps off.
proc write_final {design} {
    set reports $::env(LEVEL_BUILD)/reports
    set final $::env(LEVEL_BUILD)/final
    file mkdir $final
    close_stage
    write_def $final/$design.def
    write_verilog $final/$design.v

    extract_to $final/$design.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $final/$design.spef
    }

    report_worst_paths $reports/14_final_setup.txt 20
    report_hold_paths $reports/14_final_hold.txt 20
    report_clock_skew > $reports/14_final_skew.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/14_final_electrical.txt
    set figures [dict merge [design_figures] [timing_figures]]
    dict set figures hold_slow_ps [format %.1f [sta::worst_slack -min -corner slow]]
    dict set figures setup_fast_ps [format %.1f [sta::worst_slack -max -corner fast]]
    dict set figures hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner fast]]
    write_figures 14_final $figures
}

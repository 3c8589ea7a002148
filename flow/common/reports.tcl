proc report_macro_placement {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        puts [format "macro %-40s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [$inst getOrient]]
    }
}

# CELL FIGURES
# Taps, fill and macros are left out of the cell count and area; macros are reported apart.
# Areas are in um2.
proc cell_totals {block} {
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
    }
    return [dict create cells $cells slvt $slvt cell_area $cell_area macro_area $macro_area tap_area $tap_area]
}

proc design_figures {} {
    set block [ord::get_db_block]
    set totals [cell_totals $block]
    dict with totals {}
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    return [dict create cells $cells cell_area [format %.1f $cell_area] macro_area [format %.1f $macro_area] \
        tap_area [format %.1f $tap_area] core_area [format %.1f $core_area] \
        utilization [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
        slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]
}

# TIMING FIGURES
# Setup at the slow corner and hold at the fast one, in ps as the SDC gives them.
proc timing_figures {} {
    set figures [dict create]
    dict set figures wns_ps [format %.1f [sta::worst_slack -max -corner slow]]
    dict set figures tns_ps [format %.1f [sta::total_negative_slack -max -corner slow]]
    dict set figures hold_ps [format %.1f [sta::worst_slack -min -corner fast]]
    return $figures
}

# One line of key=value pairs per stage, read by the run table.
proc write_figures {stage figures} {
    set folder $::env(LEVEL_BUILD)/figures
    file mkdir $folder
    set out [open $folder/$stage.txt w]
    dict for {key value} $figures {
        puts $out "$key=$value"
    }
    close $out
    puts "figures $stage: $figures"
}

# PATH REPORTS
# Setup paths at the slow corner, hold paths at the fast one.
proc report_worst_paths {file count} {
    report_checks -path_delay max -corner slow -group_path_count $count -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $file
}

proc report_hold_paths {file count} {
    report_checks -path_delay min -corner fast -group_path_count $count -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $file
}

# The worst paths, hold paths left out with -setup_only, then slack and electrical limits.
proc report_stage_timing {stage args} {
    foreach option $args {
        if {$option ne "-setup_only"} { error "report_stage_timing: unknown option $option" }
    }
    set reports $::env(LEVEL_BUILD)/reports
    report_worst_paths $reports/${stage}_setup.txt 20
    if {"-setup_only" ni $args} {
        report_hold_paths $reports/${stage}_hold.txt 20
    }
    report_tns
    report_wns
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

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
proc design_figures {} {
    set block [ord::get_db_block]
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

proc report_worst_paths {file count} {
    report_checks -path_delay max -corner slow -group_path_count $count -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $file
}

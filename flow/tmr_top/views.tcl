source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, the fast model gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach file [concat [cell_libraries $kit_corner] [macro_libraries]] {
    read_liberty $file
}
read_liberty $::env(PART_LIB)
read_db $::env(STAGE_INPUT)

# CONSTRAINTS
# The functional constraints give every input the port driver, both clocks included, and
# write_timing_model would count that driver into every arc. The views read a copy whose
# driving cell leaves out the clock ports.
set views $::env(VIEW_DIR)
file mkdir $views $::env(VIEW_WORK)
set file [open $::env(SDC)]
set constraints [read $file]
close $file
set edits [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$edits != 1} {
    error "expected one set_driving_cell on \[all_inputs\] in $::env(SDC), found $edits"
}
set view_sdc $::env(VIEW_WORK)/tmr_top_func_views_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file

set clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(VIEW_SPEF)

# Check that no clock port kept a driver.
write_sdc -no_timestamp $::env(VIEW_WORK)/tmr_top_func_read_$corner.sdc
set file [open $::env(VIEW_WORK)/tmr_top_func_read_$corner.sdc]
foreach line [split [read $file] \n] {
    if {[string match set_driving_cell* $line] && [regexp {get_ports \{(clk|hclk)\}} $line]} {
        error "clock port still driven in the views' constraints: $line"
    }
}
close $file

# VIEWS
write_timing_model -library_name tmr_top_$corner $views/tmr_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tmr_top.lef
}

source flow/tmr_top/common.tcl
open_stage -dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs

# PORT BUFFERS BESIDE THE COOKIE MACROS
# The event pins leave over the cookie macros, so their port buffers start on a macro, and the
# legalizer moved them up to 80 um along it. Each goes west of the macros, level with its pin.
set block [ord::get_db_block]
set cookie_left [lindex [lsort -integer [lmap name [macro_instances fakeram7_2048x39] {[[$block findInst $name] getBBox] xMin}]] 0]
foreach port [get_port_names {evt_valid evt_ready evt_data[*]}] {
    set bterm [$block findBTerm $port]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        set width [[$buffer getMaster] getWidth]
        $buffer setLocation [expr {$cookie_left - [ord::microns_to_dbu 1.5] - $width}] [$pin yMin]
    }
}
repair_design
global_connect
estimate_parasitics -placement
write_figures 7_repair_design [dict merge [design_figures] [timing_figures]]
# Repair aims 40 ps past zero, as in the partition, to leave room for the skew of the clock
# tree still to come.
repair_timing -setup -setup_margin 40 -skip_pin_swap

# LEGALIZATION
# Global placement leaves a few cells that tie the west strip to the centre column on top of a
# partition, up to 60 um from either edge, so the legalizer may move a cell that far.
legalize_and_report 7_place -max_displacement {140 60}
close_stage

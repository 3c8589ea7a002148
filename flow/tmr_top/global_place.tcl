source flow/common/libraries.tcl
source flow/tmr_top/common.tcl
open_top_stage
set_dont_use $::env(DONT_USE)

# GLOBAL PLACEMENT
# The strips hold little logic for their area, so a moderate target density keeps the port
# registers near their pins instead of spreading them over the centre column.
global_placement -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
close_stage

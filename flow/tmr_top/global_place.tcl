source flow/common/libraries.tcl
source flow/tmr_top/common.tcl
open_top_stage
set_dont_use $::env(DONT_USE)

# GLOBAL PLACEMENT
# The strips between the macros are narrow and fairly full, so the target density sits above
# their mean fill to leave the placer room to settle.
global_placement -density 0.75

estimate_parasitics -placement
report_design_area
close_stage

source flow/common/libraries.tcl
source flow/tmr_top/common.tcl
open_top_stage
set_dont_use $::env(DONT_USE)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

# TIMING
# Setup binds at the slow corner and hold at the fast one, so the worst over both is reported.
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout}
close_stage

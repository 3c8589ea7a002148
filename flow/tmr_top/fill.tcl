source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/stages.tcl
source flow/tmr_top/common.tcl
set clock_tree_built 1
open_top_stage

# FILL
fill_rows
close_stage

# EXTRACTION
# The parasitics for the ECO are extracted once the database is written, since extraction
# drops the router's patches from the session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_BUILD)/12_fill.spef

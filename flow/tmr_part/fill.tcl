source flow/common/stages.tcl
open_stage -clock_tree_built
fill_rows
close_stage

# PARASITICS FOR THE ECO
extract_to $::env(LEVEL_BUILD)/12_fill.spef

source flow/common/stages.tcl
open_stage

# Strips of 5.4 um, two M5 strap pitches, keep neighbours in a chain a few microns apart.
stitch_scan_chains 4 5.4 $::env(LEVEL_BUILD)/scan_chains.txt

close_stage

source flow/common/stages.tcl
open_stage

# TAPS
# Taps every 25 um keep every cell within the kit's 30 um of a tap along both wells. Rows
# stop 2 um short of each macro. The macros sit flush with the outline, so no row is left in
# a sliver between a macro and the edge.
tapcell -distance 25 -halo_width_x 2 -halo_width_y 2 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr taps }
}
puts "taps and end caps: $taps"
close_stage

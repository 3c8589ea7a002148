source flow/common/stages.tcl
open_stage -dont_use

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect
estimate_parasitics -placement
write_figures 8_repair_design [dict merge [design_figures] [timing_figures]]
# Repair aims 40 ps past zero, to leave room for the skew of the clock tree still to come.
repair_timing -setup -setup_margin 40 -skip_pin_swap

# LEGALIZATION
# The density strips by the macro pins only steer global placement. The legalizer takes them
# for hard blockages, so they go before it and leave their room to hold repair.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
legalize_and_report 8_place
close_stage

source flow/common/stages.tcl
open_stage -dont_use

# ROUTING LAYERS
# The partition routes on M1 to M6, and the top crosses it on M7.
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL PLACEMENT
# A target density of 60% keeps each heap stage compact. The strips by the macro pins are
# held lower by their own blockages.
global_placement -timing_driven -routability_driven -density 0.60
global_connect
estimate_parasitics -placement

write_figures 6_global_place [dict merge [design_figures] [timing_figures]]
close_stage

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry a wider derate.
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram7_64x28 */fakeram7_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# BOUNDARY ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# Sign-off drives the clock port too. The flow leaves it undriven for the timing views.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# SCAN PORTS
# The chain ends pass through the top without a register, so the shift period is split
# evenly between the top and the partition.
set_input_delay {*}$core_outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# Held still during shift. They keep half the period as well, so that no input of a scan flop
# is left unconstrained.
set core_inputs [get_ports {scan_mode rst_n op_slot op_valid op_code[*] op_tenant[*] op_deadline[*] op_index[*] op_gen[*] rel_valid rel_tenant[*] rel_index[*]}]
set core_outputs [get_ports {init_done root_deadline[*] root_live[*] root_held[*] purge_req res_valid res_code[*] res_tenant[*] res_index[*] res_gen[*] res_deadline[*]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

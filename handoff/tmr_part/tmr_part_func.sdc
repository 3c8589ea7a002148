# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS
# Sign-off holds scan_en low in functional mode. The flow reads this file with it free, so that
# the shift paths get hold repair alongside the functional ones. scan_en then changes only
# between shift and capture, under the 10 ns tester clock, so its paths get eight core cycles
# there. scan_mode has no load here.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_multicycle_path 8 -setup -from [get_ports scan_en]
    set_multicycle_path 7 -hold -from [get_ports scan_en]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry a wider derate.
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram7_64x28 */fakeram7_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# BOUNDARY ELECTRICALS
# Every pin faces a register of the centre column a few microns away, so the top's usual
# port driver and load serve here too. The clock port has no driving cell, because
# write_timing_model would count it into every arc of the partition's timing views.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# Sign-off drives the clock port too. The flow leaves it undriven for the timing views.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# OPERATION AND RELEASE PORTS
# Each input is launched by a register in the centre column and reaches a boundary register
# here through one top leg, so the cycle is split evenly: 588 ps outside, 588 ps inside.
set op_inputs [get_ports {op_slot op_valid op_code[*] op_tenant[*] op_deadline[*] op_index[*] op_gen[*]}]
set release_inputs [get_ports {rel_valid rel_tenant[*] rel_index[*]}]
set_input_delay {*}$core_outside -max 588 [concat $op_inputs $release_inputs]
set_input_delay {*}$core_outside -min 0 [concat $op_inputs $release_inputs]

# CORE RESET
# rst_n comes from the top's partition reset register, and inside it reaches the synchronous
# reset gates of every register, about 2,000, through a buffer tree that alone takes up to
# 450 ps at SS. The top takes 440 ps and the partition the other 701 ps.
set_input_delay {*}$core_outside -max 440 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# ROOT BUS AND RESULT PORTS
# Outputs leave a register through at most two gates, about 220 ps at SS from the mean clock
# arrival, and cross to the min tree and the result registers of the centre column over the
# top's longest legs, 706 to 752 ps on the root bus and 596 to 626 ps on the result bus in the
# top's routed timing. So the top takes 820 ps and the partition the other 321 ps. For hold,
# the partition holds its outputs 20 ps past the hold time, which the top's shortest legs use.
set root_outputs [get_ports {init_done root_deadline[*] root_live[*] root_held[*] purge_req}]
set result_outputs [get_ports {res_valid res_code[*] res_tenant[*] res_index[*] res_gen[*] res_deadline[*]}]
set_output_delay {*}$core_outside -max 820 [concat $root_outputs $result_outputs]
set_output_delay {*}$core_outside -min -20 [concat $root_outputs $result_outputs]

# SCAN PORTS
# Scan data only moves in shift mode. The ports keep half a core period each way here, so
# that the flow, which leaves scan_en free, still constrains the chain ends.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 588 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 588 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

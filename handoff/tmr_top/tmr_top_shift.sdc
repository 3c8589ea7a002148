# CLOCKS
# Both clocks come from one tester source in phase during shift, so transfers between them are
# timed as ordinary single-cycle paths.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS
# Shift: every scan flop takes SI, and each reset synchronizer passes its raw reset pin.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]

# BOUNDARY ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# The tester strobes scan_out and drives scan_in within a fifth of the shift period. Every chain
# starts on clk flops. Chain 19 ends on hclk flops, behind its lockup latch, so scan_out[19] is
# timed against hclk, whose tree the chip balances to the block's own as it does clk's.
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]
set scan_fabric_output [get_ports {scan_out[19]}]
set scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
    if {[get_full_name $port] ne "scan_out\[19\]"} { lappend scan_outputs $port }
}
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$fabric_outside -max 2000 $scan_fabric_output
set_output_delay {*}$fabric_outside -min 0 $scan_fabric_output

# FUNCTIONAL PORTS
# Held by the tester during shift. They keep the same fifth of the period, so that no input of a
# scan flop is left unconstrained.
set core_inputs [get_ports {cmd_valid cmd_data[*] evt_ready}]
set core_outputs [get_ports {cmd_ready rsp_valid rsp_data[*] evt_valid evt_data[*]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 2000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 2000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# RESETS
# With scan_mode high the raw reset pins drive the synchronous resets of the whole design. They
# stay asynchronous to the tester clocks, so each keeps a bound of one shift period and no hold
# relation. Each pin also gets its own clock's input delay, because the reset registers and
# ahb_hreadyout are reached from these pins alone and would otherwise count as unconstrained.
set_input_delay {*}$core_outside -max 2000 [get_ports rst_n]
set_input_delay {*}$fabric_outside -max 2000 [get_ports hresetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLOCK CROSSINGS
# In shift every scan flop captures SI, so the data pins of the registers that take the
# configuration and status images and of the handshake synchronizers capture nothing. Their
# hold from the other clock, which the functional mode leaves to the handshakes, is left out
# here too. The chains keep their checks: chain 19, the one chain that changes clock, passes
# from its clk flops to its hclk flops through a lockup latch and SI pins.
set core_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
set fabric_data_pins [get_pins -of_objects [all_registers -clock hclk -edge_triggered] -filter "name == D"]
set_false_path -hold -from [get_clocks hclk] -to $core_data_pins
set_false_path -hold -from [get_clocks clk] -to $fabric_data_pins

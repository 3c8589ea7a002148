# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS
# scan_mode only selects the raw reset pins inside the reset synchronizers, and those paths
# carry no hold check in shift mode, so the flow holds it low here as sign-off does.
set_case_analysis 0 [get_ports scan_mode]

# Sign-off holds scan_en low in functional mode. The flow reads this file with it free, so that
# the shift paths get hold repair alongside the functional ones. scan_en then changes only
# between shift and capture, under the 10 ns tester clock, so its paths get eight core cycles
# there, and the same time into the fabric clock's registers.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_multicycle_path 8 -setup -from [get_ports scan_en]
    set_multicycle_path 7 -hold -from [get_ports scan_en]
    set_max_delay 9408 -from [get_ports scan_en] -to [get_clocks hclk]
}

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

# WEST PORTS
set core_outside [at_mean_arrival clk]
set west_inputs [get_ports {cmd_valid cmd_data[*]}]
set west_outputs [get_ports {cmd_ready rsp_valid rsp_data[*]}]
set_input_delay {*}$core_outside -max 470 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 470 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# EAST PORTS
set east_inputs [get_ports evt_ready]
set east_outputs [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core_outside -max 530 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 530 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# SCAN PORTS
# Scan data only moves in shift mode. Here the ports get half a core period each way, so that
# the flow, which leaves scan_en free, still constrains the chain ends. Chain 19 passes from
# clk to hclk through its lockup latch and ends on hclk flops, so scan_out[19] is timed against
# hclk, and every other chain end against clk.
set fabric_outside [at_mean_arrival hclk]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_fabric_output [get_ports {scan_out[19]}]
set scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
    if {[get_full_name $port] ne "scan_out\[19\]"} { lappend scan_outputs $port }
}
set_input_delay {*}$core_outside -max 588 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 588 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$fabric_outside -max 588 $scan_fabric_output
set_output_delay {*}$fabric_outside -min 0 $scan_fabric_output

# AHB PORTS
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# RESETS
# rst_n and hresetn are asynchronous to every clock, and no port follows either without a clock
# edge. rst_n clears the core reset synchronizer, and through its clear arcs the assertion reaches
# the partitions' reset register, the partitions' synchronous reset gates and the first flop of
# the port reset synchronizer, in any cycle. hresetn reaches the first flop of the fabric reset
# synchronizer, the AHB capture register, which reads it only while the master drives IDLE, and
# the write enables of the register file and the image flags, which it closes in the two hclk
# cycles before the synchronizer clears them. A flop that goes metastable on the assertion is
# cleared at a later edge inside the minimum reset length, and the release reaches these flops
# only through the synchronizers. One period of the reset's own clock bounds each path, and hold
# is meaningless against an unrelated edge. hresetn also reaches data pins, the fabric reset
# synchronizer's first flop among them, so it gets an input delay of zero on hclk, without which
# those pins would count as unconstrained.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. The configuration and status images are held stable while their
# request passes a two-flop synchronizer, so one core period bounds the skew across each image bus
# and the synchronizer's first stage, and no hold relation exists between the two clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

`verilator_config

// The leaf stage passes nothing down, and only the root stage drives the roots
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmr_part.sv" -match "*'pass_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmr_part.sv" -match "*'stage_roots'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmr_part.sv" -match "*'carry_kept'*"

// Stage ports that some levels leave unused: the root level has no read port, flop levels are
// cleared without an address, and the leaf has no children, pass-down flops or clock gate
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmr_heap_stage.sv" -match "*'init_address'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmr_heap_stage.sv" -match "*'read_enable'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmr_heap_stage.sv" -match "*'read_tenant'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmr_heap_stage.sv" -match "*'read_node'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmr_heap_stage.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmr_heap_stage.sv" -match "*'left_current'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmr_heap_stage.sv" -match "*'right_current'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmr_heap_stage.sv" -match "*'direction'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tmr_heap_stage.sv" -match "*'proceed'*"

// The shared package serves the top as well
lint_off -rule UNUSEDPARAM -file "*rtl/tmr_pkg.sv"

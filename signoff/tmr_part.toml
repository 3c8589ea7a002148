include = ["signoff/tmr_part.limits.toml", "signoff/tmr_part.power.toml"]
design = "designs/tmr_part.json"

[[macro]]
name = "fakeram_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib"
model = ["rtl/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v", "tb/models/fakeram7_2048x39_upset.sv"]

# LAYOUT
[files]
synth = "build/tmr_part/1_synth.v"
odb = "build/tmr_part/14_final.odb"
gds = "build/tmr_part/final/tmr_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmr_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmr_part_shift.sdc"]

# Every pin faces a register of the top's centre column a few microns away: half a core period
# each way in functional mode and half the tester period in shift mode, with the top's port
# driver and load. The core reset input leaves the top 440 ps, and the root bus and result
# outputs 820 ps and 20 ps of hold below zero (the specification, section Port budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "root_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [-0.020, 0.820]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "init_done"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [-0.020, 0.820]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "purge_req"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [-0.020, 0.820]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [-0.020, 0.820]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The layout swaps every flop for a scan flop and stitches four chains from scan_in to
# scan_out, which the RTL ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The partition's own testbench drives operation sequences that the top cannot order at will,
# such as a pop in the slot after a purge of the same tenant at every level of the heap.
[[extra_bench]]
top = "tmr_part_unit_tb"
files = ["tests/unit/tmr_part_unit_tb.sv"]
plusargs = ["+test=random +seed=1 +slots=20000", "+test=ties +seed=2 +slots=12000", "+test=reset +seed=3 +slots=20000", "+test=wide +seed=4 +slots=20000", "+test=near +seed=5 +slots=20000"]

# The partition keeps the scan_mode pin of the interface so that its abstract and RTL match the
# top's test plan; inside the partition nothing depends on it, since only the top's reset
# synchronizers switch with scan_mode.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "interface test pin; only the top's reset synchronizers use scan_mode"

# HAND-OFF VIEWS
# The views committed in handoff/ against those that make handoff-copy writes from the final
# databases. A check of views built elsewhere names their folder with -D handoff_build.
[vars]
handoff_build = "build/handoff"

[[rebuilt]]
committed = "handoff/tmr_part/*.lef"
built = "$handoff_build/tmr_part/*.lef"

[[rebuilt]]
committed = "handoff/tmr_part/*.lib"
built = "$handoff_build/tmr_part/*.lib"

[[rebuilt]]
committed = "handoff/tmr_part/*.sdc"
built = "$handoff_build/tmr_part/*.sdc"

include = ["signoff/tmr_top.limits.toml", "signoff/tmr_top.power.toml"]
design = "designs/tmr_top.json"

# The top's gate simulations and decks run on four routed partitions beside its own cells.
patience = 3

# Views of the partition: the abstract, GDS and the slow and fast models from its own flow, the
# typical model from the top's. A run on a copy of the layout names its folders with -D.
[vars]
part_views = "build/tmr_part/views"
part_typical = "build/tmr_top/part_views"
top_build = "build/tmr_top"
part_run = "build/tmr_part/signoff_full"
handoff_build = "build/handoff"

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
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib"
model = ["rtl/models/fakeram7_2048x39.v", "tb/models/fakeram7_2048x39_upset.sv"]

# The partition's GDS passed drc and lvs in its own whole run, which the levels check reads too.
[[macro]]
name = "tmr_part"
lef = "$part_views/tmr_part.lef"
gds = "$part_views/tmr_part.gds"
report = "$part_run/report.json"
lib = { slow = "$part_views/tmr_part_slow.lib", typical = "$part_typical/tmr_part_typical.lib", fast = "$part_views/tmr_part_fast.lib" }

# COVERAGE
# The saturating key leaves its normal range only for a root that has waited 2^26 ticks or more
# past its deadline, over 67 million cycles at one tick a cycle, far beyond a bench run. The
# key's wrap and floor are proved instead by formal/key_unit.sby.
[[coverage.exclude]]
module = "tmr_min_tree"
text = ["end else if (key_q == KEY_FLOOR) begin", "end else if (deep || wrap) begin"]
reason = "a key reaches -2^27 only after a root has been overdue for 2^27 ticks; floor and wrap are proved by formal/key_unit.sby"

[[coverage.exclude]]
module = "tmr_pop_sched"
text = ["pick_deadline[p] = (pick_key[p] == KEY_FLOOR)"]
reason = "a key sits at the floor only after its root has been overdue for 2^28 ticks"

[[coverage.exclude]]
module = "tmr_cmd_intake"
text = ["assign k_final = (k_reason == 4'd0 && k_far)"]
reason = "an arm within the 2^26 window lies 2^27 past the root only when the root has been overdue for 2^26 ticks"

# An age that reaches one below its limit (PURGE_WAIT for held_age, DEFER_WAIT for defer_age)
# requests the bubble, or finds the guard of one already requested, and that empty slot
# arrives two slots later and clears every age. Neither age can therefore stand at its limit
# in a slot that still carries a command. starve_age also holds in slots with another pop, so
# its hold branch is reached.
[[coverage.exclude]]
module = "tmr_pop_sched"
text = ["end else if (held_age[p] < AGE_W'(PURGE_WAIT)) begin", "end else if (defer_age[p] < DEFER_W'(DEFER_WAIT)) begin"]
reason = "the bubble's empty slot clears held_age and defer_age before either can hold at its limit"

# LAYOUT
[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/14_final.odb"
gds = "$top_build/final/tmr_top.gds"

# The layout swaps every flop for a scan flop and stitches the top's four chains from scan_in to
# scan_out, which the RTL ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE
# The specification answers every transfer with OKAY, supports only 32-bit word accesses and
# ignores the reserved command bits. No register is wider than 16 bits.
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers every transfer with OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "only 32-bit word accesses are supported, so the byte address and size are not read, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register holds more than 16 writable bits"

[[allow]]
what = "unread_input"
names = ["cmd_data[83]", "cmd_data[84]", "cmd_data[85]", "cmd_data[86]", "cmd_data[87]", "cmd_data[88]", "cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]"]
reason = "the command's reserved field is ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs.ack_core"]
reason = "request and acknowledge of the configuration and status handshakes, one tmr_sync each"

[[crossing]]
scheme = "qualified"
from = ["u_regs.image"]
to = ["u_regs.credit_period", "u_regs.tick_div", "u_regs.tick_enable", "u_regs.weight_flat", "u_regs.weight_load"]
reason = "the configuration image is held from its capture until the acknowledge, and the core takes it on the synchronized request; weight_load compares each weight of the image with the core's copy in the cycle that the core takes it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status"]
to = ["u_regs.status_fabric"]
reason = "the status image is held until its acknowledge, and the fabric side takes it on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.stable"]
reason = "the core reset pin, through its own tmr_reset_sync, which asserts at once and releases after two flops"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.meta"]
reason = "the fabric reset pin, through its own tmr_reset_sync, whose two flops assert and release it at hclk edges"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.cap_valid"]
reason = "the raw fabric reset pin clears a captured AHB transfer, since ahb_hready may be this block's own ahb_hreadyout, low in reset; around the pin's release the master drives IDLE, so either value of the sample leaves no transfer captured"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.reg_enable", "u_regs.reg_div", "u_regs.reg_period", "u_regs.reg_weight", "u_regs.image_clean", "u_regs.image_taken"]
reason = "the raw fabric reset pin abandons a write in its data phase, which the synchronizer would otherwise let land; only a write whose data phase ends at the edge where the pin falls can land in part, and around the pin's release the synchronizer still holds these enables low"

# Chain 19 runs from the core clock's flops into the fabric clock's through a lockup latch, so
# that shift hold does not rest on the skew between the two trees.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latch between the hclk and clk parts of a chain, which carries only scan data"

# Test ports have no budget in the specification. In functional mode the chain ends keep half a
# core period, as the flow's constraints give them, and in shift mode every port keeps the
# tester's fifth of the 10 ns period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["constraints/tmr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmr_top_shift.sdc"]

# HAND-OFF VIEWS
# The views committed in handoff/ against those that make handoff-copy writes from the final
# databases. A check of views built elsewhere names their folder with -D handoff_build.
[[rebuilt]]
committed = "handoff/tmr_top/*.lef"
built = "$handoff_build/tmr_top/*.lef"

[[rebuilt]]
committed = "handoff/tmr_top/*.lib"
built = "$handoff_build/tmr_top/*.lib"

[[rebuilt]]
committed = "handoff/tmr_top/*.sdc"
built = "$handoff_build/tmr_top/*.sdc"

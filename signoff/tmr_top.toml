include = "signoff/tmr_top.limits.toml"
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
model = ["tb/models/fakeram7_2048x39.v"]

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

# An age that reaches PURGE_WAIT - 1 requests the bubble, or finds the guard of one already
# requested, and that empty slot arrives two slots later and clears every age. No age can
# therefore stand at PURGE_WAIT in a slot that still carries a command.
[[coverage.exclude]]
module = "tmr_pop_sched"
text = ["end else if (held_age[p] < AGE_W'(PURGE_WAIT)) begin", "end else if (starve_age[p] < AGE_W'(PURGE_WAIT)) begin"]
reason = "the bubble's empty slot clears every age before one can hold at PURGE_WAIT"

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
to = ["u_credit.credit", "u_regs.credit_period", "u_regs.tick_div", "u_regs.tick_enable", "u_regs.weight_flat"]
reason = "the configuration image is held from its capture until the acknowledge, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status"]
to = ["u_regs.status_fabric"]
reason = "the status image is held until its acknowledge, and the fabric side takes it on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
reason = "the core reset pin, through its own tmr_reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.stage"]
reason = "the fabric reset pin, through its own tmr_reset_sync"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.cap_valid"]
reason = "the raw fabric reset pin clears a captured AHB transfer, since ahb_hready may be this block's own ahb_hreadyout, low in reset; around the pin's release the master drives IDLE, so either value of the sample leaves no transfer captured"

# The chain that runs from the fabric clock's flops into the core clock's holds a lockup latch
# at that change, so that shift hold does not rest on the skew between the two trees.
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

# VDD: 36 bumps, 324 source points
# VSS: 45 bumps, 405 source points
[power]
sources.VDD = [
    ["M9", 8.280, 46.000],
    ["M9", 8.280, 48.000],
    ["M9", 8.280, 50.000],
    ["M9", 8.280, 52.000],
    ["M9", 8.280, 54.000],
    ["M9", 8.280, 56.000],
    ["M9", 8.280, 58.000],
    ["M9", 8.280, 60.000],
    ["M9", 8.280, 62.000],
    ["M9", 8.280, 89.200],
    ["M9", 8.280, 91.200],
    ["M9", 8.280, 93.200],
    ["M9", 8.280, 95.200],
    ["M9", 8.280, 97.200],
    ["M9", 8.280, 99.200],
    ["M9", 8.280, 101.200],
    ["M9", 8.280, 103.200],
    ["M9", 8.280, 105.200],
    ["M9", 8.280, 132.400],
    ["M9", 8.280, 134.400],
    ["M9", 8.280, 136.400],
    ["M9", 8.280, 138.400],
    ["M9", 8.280, 140.400],
    ["M9", 8.280, 142.400],
    ["M9", 8.280, 144.400],
    ["M9", 8.280, 146.400],
    ["M9", 8.280, 148.400],
    ["M9", 8.280, 175.600],
    ["M9", 8.280, 177.600],
    ["M9", 8.280, 179.600],
    ["M9", 8.280, 181.600],
    ["M9", 8.280, 183.600],
    ["M9", 8.280, 185.600],
    ["M9", 8.280, 187.600],
    ["M9", 8.280, 189.600],
    ["M9", 8.280, 191.600],
    ["M9", 51.480, 46.000],
    ["M9", 51.480, 48.000],
    ["M9", 51.480, 50.000],
    ["M9", 51.480, 52.000],
    ["M9", 51.480, 54.000],
    ["M9", 51.480, 56.000],
    ["M9", 51.480, 58.000],
    ["M9", 51.480, 60.000],
    ["M9", 51.480, 62.000],
    ["M9", 51.480, 89.200],
    ["M9", 51.480, 91.200],
    ["M9", 51.480, 93.200],
    ["M9", 51.480, 95.200],
    ["M9", 51.480, 97.200],
    ["M9", 51.480, 99.200],
    ["M9", 51.480, 101.200],
    ["M9", 51.480, 103.200],
    ["M9", 51.480, 105.200],
    ["M9", 51.480, 132.400],
    ["M9", 51.480, 134.400],
    ["M9", 51.480, 136.400],
    ["M9", 51.480, 138.400],
    ["M9", 51.480, 140.400],
    ["M9", 51.480, 142.400],
    ["M9", 51.480, 144.400],
    ["M9", 51.480, 146.400],
    ["M9", 51.480, 148.400],
    ["M9", 51.480, 175.600],
    ["M9", 51.480, 177.600],
    ["M9", 51.480, 179.600],
    ["M9", 51.480, 181.600],
    ["M9", 51.480, 183.600],
    ["M9", 51.480, 185.600],
    ["M9", 51.480, 187.600],
    ["M9", 51.480, 189.600],
    ["M9", 51.480, 191.600],
    ["M9", 94.680, 46.000],
    ["M9", 94.680, 48.000],
    ["M9", 94.680, 50.000],
    ["M9", 94.680, 52.000],
    ["M9", 94.680, 54.000],
    ["M9", 94.680, 56.000],
    ["M9", 94.680, 58.000],
    ["M9", 94.680, 60.000],
    ["M9", 94.680, 62.000],
    ["M9", 94.680, 89.200],
    ["M9", 94.680, 91.200],
    ["M9", 94.680, 93.200],
    ["M9", 94.680, 95.200],
    ["M9", 94.680, 97.200],
    ["M9", 94.680, 99.200],
    ["M9", 94.680, 101.200],
    ["M9", 94.680, 103.200],
    ["M9", 94.680, 105.200],
    ["M9", 94.680, 132.400],
    ["M9", 94.680, 134.400],
    ["M9", 94.680, 136.400],
    ["M9", 94.680, 138.400],
    ["M9", 94.680, 140.400],
    ["M9", 94.680, 142.400],
    ["M9", 94.680, 144.400],
    ["M9", 94.680, 146.400],
    ["M9", 94.680, 148.400],
    ["M9", 94.680, 175.600],
    ["M9", 94.680, 177.600],
    ["M9", 94.680, 179.600],
    ["M9", 94.680, 181.600],
    ["M9", 94.680, 183.600],
    ["M9", 94.680, 185.600],
    ["M9", 94.680, 187.600],
    ["M9", 94.680, 189.600],
    ["M9", 94.680, 191.600],
    ["M9", 137.880, 46.000],
    ["M9", 137.880, 48.000],
    ["M9", 137.880, 50.000],
    ["M9", 137.880, 52.000],
    ["M9", 137.880, 54.000],
    ["M9", 137.880, 56.000],
    ["M9", 137.880, 58.000],
    ["M9", 137.880, 60.000],
    ["M9", 137.880, 62.000],
    ["M9", 137.880, 89.200],
    ["M9", 137.880, 91.200],
    ["M9", 137.880, 93.200],
    ["M9", 137.880, 95.200],
    ["M9", 137.880, 97.200],
    ["M9", 137.880, 99.200],
    ["M9", 137.880, 101.200],
    ["M9", 137.880, 103.200],
    ["M9", 137.880, 105.200],
    ["M9", 137.880, 132.400],
    ["M9", 137.880, 134.400],
    ["M9", 137.880, 136.400],
    ["M9", 137.880, 138.400],
    ["M9", 137.880, 140.400],
    ["M9", 137.880, 142.400],
    ["M9", 137.880, 144.400],
    ["M9", 137.880, 146.400],
    ["M9", 137.880, 148.400],
    ["M9", 137.880, 175.600],
    ["M9", 137.880, 177.600],
    ["M9", 137.880, 179.600],
    ["M9", 137.880, 181.600],
    ["M9", 137.880, 183.600],
    ["M9", 137.880, 185.600],
    ["M9", 137.880, 187.600],
    ["M9", 137.880, 189.600],
    ["M9", 137.880, 191.600],
    ["M9", 181.080, 46.000],
    ["M9", 181.080, 48.000],
    ["M9", 181.080, 50.000],
    ["M9", 181.080, 52.000],
    ["M9", 181.080, 54.000],
    ["M9", 181.080, 56.000],
    ["M9", 181.080, 58.000],
    ["M9", 181.080, 60.000],
    ["M9", 181.080, 62.000],
    ["M9", 181.080, 89.200],
    ["M9", 181.080, 91.200],
    ["M9", 181.080, 93.200],
    ["M9", 181.080, 95.200],
    ["M9", 181.080, 97.200],
    ["M9", 181.080, 99.200],
    ["M9", 181.080, 101.200],
    ["M9", 181.080, 103.200],
    ["M9", 181.080, 105.200],
    ["M9", 181.080, 132.400],
    ["M9", 181.080, 134.400],
    ["M9", 181.080, 136.400],
    ["M9", 181.080, 138.400],
    ["M9", 181.080, 140.400],
    ["M9", 181.080, 142.400],
    ["M9", 181.080, 144.400],
    ["M9", 181.080, 146.400],
    ["M9", 181.080, 148.400],
    ["M9", 181.080, 175.600],
    ["M9", 181.080, 177.600],
    ["M9", 181.080, 179.600],
    ["M9", 181.080, 181.600],
    ["M9", 181.080, 183.600],
    ["M9", 181.080, 185.600],
    ["M9", 181.080, 187.600],
    ["M9", 181.080, 189.600],
    ["M9", 181.080, 191.600],
    ["M9", 224.280, 46.000],
    ["M9", 224.280, 48.000],
    ["M9", 224.280, 50.000],
    ["M9", 224.280, 52.000],
    ["M9", 224.280, 54.000],
    ["M9", 224.280, 56.000],
    ["M9", 224.280, 58.000],
    ["M9", 224.280, 60.000],
    ["M9", 224.280, 62.000],
    ["M9", 224.280, 89.200],
    ["M9", 224.280, 91.200],
    ["M9", 224.280, 93.200],
    ["M9", 224.280, 95.200],
    ["M9", 224.280, 97.200],
    ["M9", 224.280, 99.200],
    ["M9", 224.280, 101.200],
    ["M9", 224.280, 103.200],
    ["M9", 224.280, 105.200],
    ["M9", 224.280, 132.400],
    ["M9", 224.280, 134.400],
    ["M9", 224.280, 136.400],
    ["M9", 224.280, 138.400],
    ["M9", 224.280, 140.400],
    ["M9", 224.280, 142.400],
    ["M9", 224.280, 144.400],
    ["M9", 224.280, 146.400],
    ["M9", 224.280, 148.400],
    ["M9", 224.280, 175.600],
    ["M9", 224.280, 177.600],
    ["M9", 224.280, 179.600],
    ["M9", 224.280, 181.600],
    ["M9", 224.280, 183.600],
    ["M9", 224.280, 185.600],
    ["M9", 224.280, 187.600],
    ["M9", 224.280, 189.600],
    ["M9", 224.280, 191.600],
    ["M9", 267.480, 46.000],
    ["M9", 267.480, 48.000],
    ["M9", 267.480, 50.000],
    ["M9", 267.480, 52.000],
    ["M9", 267.480, 54.000],
    ["M9", 267.480, 56.000],
    ["M9", 267.480, 58.000],
    ["M9", 267.480, 60.000],
    ["M9", 267.480, 62.000],
    ["M9", 267.480, 89.200],
    ["M9", 267.480, 91.200],
    ["M9", 267.480, 93.200],
    ["M9", 267.480, 95.200],
    ["M9", 267.480, 97.200],
    ["M9", 267.480, 99.200],
    ["M9", 267.480, 101.200],
    ["M9", 267.480, 103.200],
    ["M9", 267.480, 105.200],
    ["M9", 267.480, 132.400],
    ["M9", 267.480, 134.400],
    ["M9", 267.480, 136.400],
    ["M9", 267.480, 138.400],
    ["M9", 267.480, 140.400],
    ["M9", 267.480, 142.400],
    ["M9", 267.480, 144.400],
    ["M9", 267.480, 146.400],
    ["M9", 267.480, 148.400],
    ["M9", 267.480, 175.600],
    ["M9", 267.480, 177.600],
    ["M9", 267.480, 179.600],
    ["M9", 267.480, 181.600],
    ["M9", 267.480, 183.600],
    ["M9", 267.480, 185.600],
    ["M9", 267.480, 187.600],
    ["M9", 267.480, 189.600],
    ["M9", 267.480, 191.600],
    ["M9", 310.680, 46.000],
    ["M9", 310.680, 48.000],
    ["M9", 310.680, 50.000],
    ["M9", 310.680, 52.000],
    ["M9", 310.680, 54.000],
    ["M9", 310.680, 56.000],
    ["M9", 310.680, 58.000],
    ["M9", 310.680, 60.000],
    ["M9", 310.680, 62.000],
    ["M9", 310.680, 89.200],
    ["M9", 310.680, 91.200],
    ["M9", 310.680, 93.200],
    ["M9", 310.680, 95.200],
    ["M9", 310.680, 97.200],
    ["M9", 310.680, 99.200],
    ["M9", 310.680, 101.200],
    ["M9", 310.680, 103.200],
    ["M9", 310.680, 105.200],
    ["M9", 310.680, 132.400],
    ["M9", 310.680, 134.400],
    ["M9", 310.680, 136.400],
    ["M9", 310.680, 138.400],
    ["M9", 310.680, 140.400],
    ["M9", 310.680, 142.400],
    ["M9", 310.680, 144.400],
    ["M9", 310.680, 146.400],
    ["M9", 310.680, 148.400],
    ["M9", 310.680, 175.600],
    ["M9", 310.680, 177.600],
    ["M9", 310.680, 179.600],
    ["M9", 310.680, 181.600],
    ["M9", 310.680, 183.600],
    ["M9", 310.680, 185.600],
    ["M9", 310.680, 187.600],
    ["M9", 310.680, 189.600],
    ["M9", 310.680, 191.600],
    ["M9", 353.880, 46.000],
    ["M9", 353.880, 48.000],
    ["M9", 353.880, 50.000],
    ["M9", 353.880, 52.000],
    ["M9", 353.880, 54.000],
    ["M9", 353.880, 56.000],
    ["M9", 353.880, 58.000],
    ["M9", 353.880, 60.000],
    ["M9", 353.880, 62.000],
    ["M9", 353.880, 89.200],
    ["M9", 353.880, 91.200],
    ["M9", 353.880, 93.200],
    ["M9", 353.880, 95.200],
    ["M9", 353.880, 97.200],
    ["M9", 353.880, 99.200],
    ["M9", 353.880, 101.200],
    ["M9", 353.880, 103.200],
    ["M9", 353.880, 105.200],
    ["M9", 353.880, 132.400],
    ["M9", 353.880, 134.400],
    ["M9", 353.880, 136.400],
    ["M9", 353.880, 138.400],
    ["M9", 353.880, 140.400],
    ["M9", 353.880, 142.400],
    ["M9", 353.880, 144.400],
    ["M9", 353.880, 146.400],
    ["M9", 353.880, 148.400],
    ["M9", 353.880, 175.600],
    ["M9", 353.880, 177.600],
    ["M9", 353.880, 179.600],
    ["M9", 353.880, 181.600],
    ["M9", 353.880, 183.600],
    ["M9", 353.880, 185.600],
    ["M9", 353.880, 187.600],
    ["M9", 353.880, 189.600],
    ["M9", 353.880, 191.600],
]
sources.VSS = [
    ["M9", 26.680, 24.400],
    ["M9", 26.680, 26.400],
    ["M9", 26.680, 28.400],
    ["M9", 26.680, 30.400],
    ["M9", 26.680, 32.400],
    ["M9", 26.680, 34.400],
    ["M9", 26.680, 36.400],
    ["M9", 26.680, 38.400],
    ["M9", 26.680, 40.400],
    ["M9", 26.680, 67.600],
    ["M9", 26.680, 69.600],
    ["M9", 26.680, 71.600],
    ["M9", 26.680, 73.600],
    ["M9", 26.680, 75.600],
    ["M9", 26.680, 77.600],
    ["M9", 26.680, 79.600],
    ["M9", 26.680, 81.600],
    ["M9", 26.680, 83.600],
    ["M9", 26.680, 110.800],
    ["M9", 26.680, 112.800],
    ["M9", 26.680, 114.800],
    ["M9", 26.680, 116.800],
    ["M9", 26.680, 118.800],
    ["M9", 26.680, 120.800],
    ["M9", 26.680, 122.800],
    ["M9", 26.680, 124.800],
    ["M9", 26.680, 126.800],
    ["M9", 26.680, 154.000],
    ["M9", 26.680, 156.000],
    ["M9", 26.680, 158.000],
    ["M9", 26.680, 160.000],
    ["M9", 26.680, 162.000],
    ["M9", 26.680, 164.000],
    ["M9", 26.680, 166.000],
    ["M9", 26.680, 168.000],
    ["M9", 26.680, 170.000],
    ["M9", 26.680, 197.200],
    ["M9", 26.680, 199.200],
    ["M9", 26.680, 201.200],
    ["M9", 26.680, 203.200],
    ["M9", 26.680, 205.200],
    ["M9", 26.680, 207.200],
    ["M9", 26.680, 209.200],
    ["M9", 26.680, 211.200],
    ["M9", 26.680, 213.200],
    ["M9", 69.880, 24.400],
    ["M9", 69.880, 26.400],
    ["M9", 69.880, 28.400],
    ["M9", 69.880, 30.400],
    ["M9", 69.880, 32.400],
    ["M9", 69.880, 34.400],
    ["M9", 69.880, 36.400],
    ["M9", 69.880, 38.400],
    ["M9", 69.880, 40.400],
    ["M9", 69.880, 67.600],
    ["M9", 69.880, 69.600],
    ["M9", 69.880, 71.600],
    ["M9", 69.880, 73.600],
    ["M9", 69.880, 75.600],
    ["M9", 69.880, 77.600],
    ["M9", 69.880, 79.600],
    ["M9", 69.880, 81.600],
    ["M9", 69.880, 83.600],
    ["M9", 69.880, 110.800],
    ["M9", 69.880, 112.800],
    ["M9", 69.880, 114.800],
    ["M9", 69.880, 116.800],
    ["M9", 69.880, 118.800],
    ["M9", 69.880, 120.800],
    ["M9", 69.880, 122.800],
    ["M9", 69.880, 124.800],
    ["M9", 69.880, 126.800],
    ["M9", 69.880, 154.000],
    ["M9", 69.880, 156.000],
    ["M9", 69.880, 158.000],
    ["M9", 69.880, 160.000],
    ["M9", 69.880, 162.000],
    ["M9", 69.880, 164.000],
    ["M9", 69.880, 166.000],
    ["M9", 69.880, 168.000],
    ["M9", 69.880, 170.000],
    ["M9", 69.880, 197.200],
    ["M9", 69.880, 199.200],
    ["M9", 69.880, 201.200],
    ["M9", 69.880, 203.200],
    ["M9", 69.880, 205.200],
    ["M9", 69.880, 207.200],
    ["M9", 69.880, 209.200],
    ["M9", 69.880, 211.200],
    ["M9", 69.880, 213.200],
    ["M9", 113.080, 24.400],
    ["M9", 113.080, 26.400],
    ["M9", 113.080, 28.400],
    ["M9", 113.080, 30.400],
    ["M9", 113.080, 32.400],
    ["M9", 113.080, 34.400],
    ["M9", 113.080, 36.400],
    ["M9", 113.080, 38.400],
    ["M9", 113.080, 40.400],
    ["M9", 113.080, 67.600],
    ["M9", 113.080, 69.600],
    ["M9", 113.080, 71.600],
    ["M9", 113.080, 73.600],
    ["M9", 113.080, 75.600],
    ["M9", 113.080, 77.600],
    ["M9", 113.080, 79.600],
    ["M9", 113.080, 81.600],
    ["M9", 113.080, 83.600],
    ["M9", 113.080, 110.800],
    ["M9", 113.080, 112.800],
    ["M9", 113.080, 114.800],
    ["M9", 113.080, 116.800],
    ["M9", 113.080, 118.800],
    ["M9", 113.080, 120.800],
    ["M9", 113.080, 122.800],
    ["M9", 113.080, 124.800],
    ["M9", 113.080, 126.800],
    ["M9", 113.080, 154.000],
    ["M9", 113.080, 156.000],
    ["M9", 113.080, 158.000],
    ["M9", 113.080, 160.000],
    ["M9", 113.080, 162.000],
    ["M9", 113.080, 164.000],
    ["M9", 113.080, 166.000],
    ["M9", 113.080, 168.000],
    ["M9", 113.080, 170.000],
    ["M9", 113.080, 197.200],
    ["M9", 113.080, 199.200],
    ["M9", 113.080, 201.200],
    ["M9", 113.080, 203.200],
    ["M9", 113.080, 205.200],
    ["M9", 113.080, 207.200],
    ["M9", 113.080, 209.200],
    ["M9", 113.080, 211.200],
    ["M9", 113.080, 213.200],
    ["M9", 156.280, 24.400],
    ["M9", 156.280, 26.400],
    ["M9", 156.280, 28.400],
    ["M9", 156.280, 30.400],
    ["M9", 156.280, 32.400],
    ["M9", 156.280, 34.400],
    ["M9", 156.280, 36.400],
    ["M9", 156.280, 38.400],
    ["M9", 156.280, 40.400],
    ["M9", 156.280, 67.600],
    ["M9", 156.280, 69.600],
    ["M9", 156.280, 71.600],
    ["M9", 156.280, 73.600],
    ["M9", 156.280, 75.600],
    ["M9", 156.280, 77.600],
    ["M9", 156.280, 79.600],
    ["M9", 156.280, 81.600],
    ["M9", 156.280, 83.600],
    ["M9", 156.280, 110.800],
    ["M9", 156.280, 112.800],
    ["M9", 156.280, 114.800],
    ["M9", 156.280, 116.800],
    ["M9", 156.280, 118.800],
    ["M9", 156.280, 120.800],
    ["M9", 156.280, 122.800],
    ["M9", 156.280, 124.800],
    ["M9", 156.280, 126.800],
    ["M9", 156.280, 154.000],
    ["M9", 156.280, 156.000],
    ["M9", 156.280, 158.000],
    ["M9", 156.280, 160.000],
    ["M9", 156.280, 162.000],
    ["M9", 156.280, 164.000],
    ["M9", 156.280, 166.000],
    ["M9", 156.280, 168.000],
    ["M9", 156.280, 170.000],
    ["M9", 156.280, 197.200],
    ["M9", 156.280, 199.200],
    ["M9", 156.280, 201.200],
    ["M9", 156.280, 203.200],
    ["M9", 156.280, 205.200],
    ["M9", 156.280, 207.200],
    ["M9", 156.280, 209.200],
    ["M9", 156.280, 211.200],
    ["M9", 156.280, 213.200],
    ["M9", 199.480, 24.400],
    ["M9", 199.480, 26.400],
    ["M9", 199.480, 28.400],
    ["M9", 199.480, 30.400],
    ["M9", 199.480, 32.400],
    ["M9", 199.480, 34.400],
    ["M9", 199.480, 36.400],
    ["M9", 199.480, 38.400],
    ["M9", 199.480, 40.400],
    ["M9", 199.480, 67.600],
    ["M9", 199.480, 69.600],
    ["M9", 199.480, 71.600],
    ["M9", 199.480, 73.600],
    ["M9", 199.480, 75.600],
    ["M9", 199.480, 77.600],
    ["M9", 199.480, 79.600],
    ["M9", 199.480, 81.600],
    ["M9", 199.480, 83.600],
    ["M9", 199.480, 110.800],
    ["M9", 199.480, 112.800],
    ["M9", 199.480, 114.800],
    ["M9", 199.480, 116.800],
    ["M9", 199.480, 118.800],
    ["M9", 199.480, 120.800],
    ["M9", 199.480, 122.800],
    ["M9", 199.480, 124.800],
    ["M9", 199.480, 126.800],
    ["M9", 199.480, 154.000],
    ["M9", 199.480, 156.000],
    ["M9", 199.480, 158.000],
    ["M9", 199.480, 160.000],
    ["M9", 199.480, 162.000],
    ["M9", 199.480, 164.000],
    ["M9", 199.480, 166.000],
    ["M9", 199.480, 168.000],
    ["M9", 199.480, 170.000],
    ["M9", 199.480, 197.200],
    ["M9", 199.480, 199.200],
    ["M9", 199.480, 201.200],
    ["M9", 199.480, 203.200],
    ["M9", 199.480, 205.200],
    ["M9", 199.480, 207.200],
    ["M9", 199.480, 209.200],
    ["M9", 199.480, 211.200],
    ["M9", 199.480, 213.200],
    ["M9", 242.680, 24.400],
    ["M9", 242.680, 26.400],
    ["M9", 242.680, 28.400],
    ["M9", 242.680, 30.400],
    ["M9", 242.680, 32.400],
    ["M9", 242.680, 34.400],
    ["M9", 242.680, 36.400],
    ["M9", 242.680, 38.400],
    ["M9", 242.680, 40.400],
    ["M9", 242.680, 67.600],
    ["M9", 242.680, 69.600],
    ["M9", 242.680, 71.600],
    ["M9", 242.680, 73.600],
    ["M9", 242.680, 75.600],
    ["M9", 242.680, 77.600],
    ["M9", 242.680, 79.600],
    ["M9", 242.680, 81.600],
    ["M9", 242.680, 83.600],
    ["M9", 242.680, 110.800],
    ["M9", 242.680, 112.800],
    ["M9", 242.680, 114.800],
    ["M9", 242.680, 116.800],
    ["M9", 242.680, 118.800],
    ["M9", 242.680, 120.800],
    ["M9", 242.680, 122.800],
    ["M9", 242.680, 124.800],
    ["M9", 242.680, 126.800],
    ["M9", 242.680, 154.000],
    ["M9", 242.680, 156.000],
    ["M9", 242.680, 158.000],
    ["M9", 242.680, 160.000],
    ["M9", 242.680, 162.000],
    ["M9", 242.680, 164.000],
    ["M9", 242.680, 166.000],
    ["M9", 242.680, 168.000],
    ["M9", 242.680, 170.000],
    ["M9", 242.680, 197.200],
    ["M9", 242.680, 199.200],
    ["M9", 242.680, 201.200],
    ["M9", 242.680, 203.200],
    ["M9", 242.680, 205.200],
    ["M9", 242.680, 207.200],
    ["M9", 242.680, 209.200],
    ["M9", 242.680, 211.200],
    ["M9", 242.680, 213.200],
    ["M9", 285.880, 24.400],
    ["M9", 285.880, 26.400],
    ["M9", 285.880, 28.400],
    ["M9", 285.880, 30.400],
    ["M9", 285.880, 32.400],
    ["M9", 285.880, 34.400],
    ["M9", 285.880, 36.400],
    ["M9", 285.880, 38.400],
    ["M9", 285.880, 40.400],
    ["M9", 285.880, 67.600],
    ["M9", 285.880, 69.600],
    ["M9", 285.880, 71.600],
    ["M9", 285.880, 73.600],
    ["M9", 285.880, 75.600],
    ["M9", 285.880, 77.600],
    ["M9", 285.880, 79.600],
    ["M9", 285.880, 81.600],
    ["M9", 285.880, 83.600],
    ["M9", 285.880, 110.800],
    ["M9", 285.880, 112.800],
    ["M9", 285.880, 114.800],
    ["M9", 285.880, 116.800],
    ["M9", 285.880, 118.800],
    ["M9", 285.880, 120.800],
    ["M9", 285.880, 122.800],
    ["M9", 285.880, 124.800],
    ["M9", 285.880, 126.800],
    ["M9", 285.880, 154.000],
    ["M9", 285.880, 156.000],
    ["M9", 285.880, 158.000],
    ["M9", 285.880, 160.000],
    ["M9", 285.880, 162.000],
    ["M9", 285.880, 164.000],
    ["M9", 285.880, 166.000],
    ["M9", 285.880, 168.000],
    ["M9", 285.880, 170.000],
    ["M9", 285.880, 197.200],
    ["M9", 285.880, 199.200],
    ["M9", 285.880, 201.200],
    ["M9", 285.880, 203.200],
    ["M9", 285.880, 205.200],
    ["M9", 285.880, 207.200],
    ["M9", 285.880, 209.200],
    ["M9", 285.880, 211.200],
    ["M9", 285.880, 213.200],
    ["M9", 329.080, 24.400],
    ["M9", 329.080, 26.400],
    ["M9", 329.080, 28.400],
    ["M9", 329.080, 30.400],
    ["M9", 329.080, 32.400],
    ["M9", 329.080, 34.400],
    ["M9", 329.080, 36.400],
    ["M9", 329.080, 38.400],
    ["M9", 329.080, 40.400],
    ["M9", 329.080, 67.600],
    ["M9", 329.080, 69.600],
    ["M9", 329.080, 71.600],
    ["M9", 329.080, 73.600],
    ["M9", 329.080, 75.600],
    ["M9", 329.080, 77.600],
    ["M9", 329.080, 79.600],
    ["M9", 329.080, 81.600],
    ["M9", 329.080, 83.600],
    ["M9", 329.080, 110.800],
    ["M9", 329.080, 112.800],
    ["M9", 329.080, 114.800],
    ["M9", 329.080, 116.800],
    ["M9", 329.080, 118.800],
    ["M9", 329.080, 120.800],
    ["M9", 329.080, 122.800],
    ["M9", 329.080, 124.800],
    ["M9", 329.080, 126.800],
    ["M9", 329.080, 154.000],
    ["M9", 329.080, 156.000],
    ["M9", 329.080, 158.000],
    ["M9", 329.080, 160.000],
    ["M9", 329.080, 162.000],
    ["M9", 329.080, 164.000],
    ["M9", 329.080, 166.000],
    ["M9", 329.080, 168.000],
    ["M9", 329.080, 170.000],
    ["M9", 329.080, 197.200],
    ["M9", 329.080, 199.200],
    ["M9", 329.080, 201.200],
    ["M9", 329.080, 203.200],
    ["M9", 329.080, 205.200],
    ["M9", 329.080, 207.200],
    ["M9", 329.080, 209.200],
    ["M9", 329.080, 211.200],
    ["M9", 329.080, 213.200],
    ["M9", 372.280, 24.400],
    ["M9", 372.280, 26.400],
    ["M9", 372.280, 28.400],
    ["M9", 372.280, 30.400],
    ["M9", 372.280, 32.400],
    ["M9", 372.280, 34.400],
    ["M9", 372.280, 36.400],
    ["M9", 372.280, 38.400],
    ["M9", 372.280, 40.400],
    ["M9", 372.280, 67.600],
    ["M9", 372.280, 69.600],
    ["M9", 372.280, 71.600],
    ["M9", 372.280, 73.600],
    ["M9", 372.280, 75.600],
    ["M9", 372.280, 77.600],
    ["M9", 372.280, 79.600],
    ["M9", 372.280, 81.600],
    ["M9", 372.280, 83.600],
    ["M9", 372.280, 110.800],
    ["M9", 372.280, 112.800],
    ["M9", 372.280, 114.800],
    ["M9", 372.280, 116.800],
    ["M9", 372.280, 118.800],
    ["M9", 372.280, 120.800],
    ["M9", 372.280, 122.800],
    ["M9", 372.280, 124.800],
    ["M9", 372.280, 126.800],
    ["M9", 372.280, 154.000],
    ["M9", 372.280, 156.000],
    ["M9", 372.280, 158.000],
    ["M9", 372.280, 160.000],
    ["M9", 372.280, 162.000],
    ["M9", 372.280, 164.000],
    ["M9", 372.280, 166.000],
    ["M9", 372.280, 168.000],
    ["M9", 372.280, 170.000],
    ["M9", 372.280, 197.200],
    ["M9", 372.280, 199.200],
    ["M9", 372.280, 201.200],
    ["M9", 372.280, 203.200],
    ["M9", 372.280, 205.200],
    ["M9", 372.280, 207.200],
    ["M9", 372.280, 209.200],
    ["M9", 372.280, 211.200],
    ["M9", 372.280, 213.200],
]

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

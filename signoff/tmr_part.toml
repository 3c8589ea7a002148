include = "signoff/tmr_part.limits.toml"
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
model = ["tb/models/fakeram7_2048x39.v"]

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
# driver and load.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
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

# The top feeds the partition through via stacks where its M7 straps, a pair every 21.6 um,
# cross the M6 straps. Each crossing is a source point (flow/tmr_part/power_sources.tcl).
# VDD: 240 source points
# VSS: 240 source points
[power]
sources.VDD = [
    ["M6", 10.800, 1.437],
    ["M6", 10.800, 101.337],
    ["M6", 10.800, 104.037],
    ["M6", 10.800, 106.737],
    ["M6", 10.800, 12.237],
    ["M6", 10.800, 14.937],
    ["M6", 10.800, 17.637],
    ["M6", 10.800, 20.337],
    ["M6", 10.800, 23.037],
    ["M6", 10.800, 25.737],
    ["M6", 10.800, 28.437],
    ["M6", 10.800, 31.137],
    ["M6", 10.800, 33.837],
    ["M6", 10.800, 36.537],
    ["M6", 10.800, 39.237],
    ["M6", 10.800, 4.137],
    ["M6", 10.800, 41.937],
    ["M6", 10.800, 44.637],
    ["M6", 10.800, 47.337],
    ["M6", 10.800, 50.037],
    ["M6", 10.800, 52.737],
    ["M6", 10.800, 55.437],
    ["M6", 10.800, 58.137],
    ["M6", 10.800, 6.837],
    ["M6", 10.800, 60.837],
    ["M6", 10.800, 63.537],
    ["M6", 10.800, 66.237],
    ["M6", 10.800, 68.937],
    ["M6", 10.800, 71.637],
    ["M6", 10.800, 74.337],
    ["M6", 10.800, 77.037],
    ["M6", 10.800, 79.737],
    ["M6", 10.800, 82.437],
    ["M6", 10.800, 85.137],
    ["M6", 10.800, 87.837],
    ["M6", 10.800, 9.537],
    ["M6", 10.800, 90.537],
    ["M6", 10.800, 93.237],
    ["M6", 10.800, 95.937],
    ["M6", 10.800, 98.637],
    ["M6", 118.800, 1.437],
    ["M6", 118.800, 101.337],
    ["M6", 118.800, 104.037],
    ["M6", 118.800, 106.737],
    ["M6", 118.800, 12.237],
    ["M6", 118.800, 14.937],
    ["M6", 118.800, 17.637],
    ["M6", 118.800, 20.337],
    ["M6", 118.800, 23.037],
    ["M6", 118.800, 25.737],
    ["M6", 118.800, 28.437],
    ["M6", 118.800, 31.137],
    ["M6", 118.800, 33.837],
    ["M6", 118.800, 36.537],
    ["M6", 118.800, 39.237],
    ["M6", 118.800, 4.137],
    ["M6", 118.800, 41.937],
    ["M6", 118.800, 44.637],
    ["M6", 118.800, 47.337],
    ["M6", 118.800, 50.037],
    ["M6", 118.800, 52.737],
    ["M6", 118.800, 55.437],
    ["M6", 118.800, 58.137],
    ["M6", 118.800, 6.837],
    ["M6", 118.800, 60.837],
    ["M6", 118.800, 63.537],
    ["M6", 118.800, 66.237],
    ["M6", 118.800, 68.937],
    ["M6", 118.800, 71.637],
    ["M6", 118.800, 74.337],
    ["M6", 118.800, 77.037],
    ["M6", 118.800, 79.737],
    ["M6", 118.800, 82.437],
    ["M6", 118.800, 85.137],
    ["M6", 118.800, 87.837],
    ["M6", 118.800, 9.537],
    ["M6", 118.800, 90.537],
    ["M6", 118.800, 93.237],
    ["M6", 118.800, 95.937],
    ["M6", 118.800, 98.637],
    ["M6", 32.400, 1.437],
    ["M6", 32.400, 101.337],
    ["M6", 32.400, 104.037],
    ["M6", 32.400, 106.737],
    ["M6", 32.400, 12.237],
    ["M6", 32.400, 14.937],
    ["M6", 32.400, 17.637],
    ["M6", 32.400, 20.337],
    ["M6", 32.400, 23.037],
    ["M6", 32.400, 25.737],
    ["M6", 32.400, 28.437],
    ["M6", 32.400, 31.137],
    ["M6", 32.400, 33.837],
    ["M6", 32.400, 36.537],
    ["M6", 32.400, 39.237],
    ["M6", 32.400, 4.137],
    ["M6", 32.400, 41.937],
    ["M6", 32.400, 44.637],
    ["M6", 32.400, 47.337],
    ["M6", 32.400, 50.037],
    ["M6", 32.400, 52.737],
    ["M6", 32.400, 55.437],
    ["M6", 32.400, 58.137],
    ["M6", 32.400, 6.837],
    ["M6", 32.400, 60.837],
    ["M6", 32.400, 63.537],
    ["M6", 32.400, 66.237],
    ["M6", 32.400, 68.937],
    ["M6", 32.400, 71.637],
    ["M6", 32.400, 74.337],
    ["M6", 32.400, 77.037],
    ["M6", 32.400, 79.737],
    ["M6", 32.400, 82.437],
    ["M6", 32.400, 85.137],
    ["M6", 32.400, 87.837],
    ["M6", 32.400, 9.537],
    ["M6", 32.400, 90.537],
    ["M6", 32.400, 93.237],
    ["M6", 32.400, 95.937],
    ["M6", 32.400, 98.637],
    ["M6", 54.000, 1.437],
    ["M6", 54.000, 101.337],
    ["M6", 54.000, 104.037],
    ["M6", 54.000, 106.737],
    ["M6", 54.000, 12.237],
    ["M6", 54.000, 14.937],
    ["M6", 54.000, 17.637],
    ["M6", 54.000, 20.337],
    ["M6", 54.000, 23.037],
    ["M6", 54.000, 25.737],
    ["M6", 54.000, 28.437],
    ["M6", 54.000, 31.137],
    ["M6", 54.000, 33.837],
    ["M6", 54.000, 36.537],
    ["M6", 54.000, 39.237],
    ["M6", 54.000, 4.137],
    ["M6", 54.000, 41.937],
    ["M6", 54.000, 44.637],
    ["M6", 54.000, 47.337],
    ["M6", 54.000, 50.037],
    ["M6", 54.000, 52.737],
    ["M6", 54.000, 55.437],
    ["M6", 54.000, 58.137],
    ["M6", 54.000, 6.837],
    ["M6", 54.000, 60.837],
    ["M6", 54.000, 63.537],
    ["M6", 54.000, 66.237],
    ["M6", 54.000, 68.937],
    ["M6", 54.000, 71.637],
    ["M6", 54.000, 74.337],
    ["M6", 54.000, 77.037],
    ["M6", 54.000, 79.737],
    ["M6", 54.000, 82.437],
    ["M6", 54.000, 85.137],
    ["M6", 54.000, 87.837],
    ["M6", 54.000, 9.537],
    ["M6", 54.000, 90.537],
    ["M6", 54.000, 93.237],
    ["M6", 54.000, 95.937],
    ["M6", 54.000, 98.637],
    ["M6", 75.600, 1.437],
    ["M6", 75.600, 101.337],
    ["M6", 75.600, 104.037],
    ["M6", 75.600, 106.737],
    ["M6", 75.600, 12.237],
    ["M6", 75.600, 14.937],
    ["M6", 75.600, 17.637],
    ["M6", 75.600, 20.337],
    ["M6", 75.600, 23.037],
    ["M6", 75.600, 25.737],
    ["M6", 75.600, 28.437],
    ["M6", 75.600, 31.137],
    ["M6", 75.600, 33.837],
    ["M6", 75.600, 36.537],
    ["M6", 75.600, 39.237],
    ["M6", 75.600, 4.137],
    ["M6", 75.600, 41.937],
    ["M6", 75.600, 44.637],
    ["M6", 75.600, 47.337],
    ["M6", 75.600, 50.037],
    ["M6", 75.600, 52.737],
    ["M6", 75.600, 55.437],
    ["M6", 75.600, 58.137],
    ["M6", 75.600, 6.837],
    ["M6", 75.600, 60.837],
    ["M6", 75.600, 63.537],
    ["M6", 75.600, 66.237],
    ["M6", 75.600, 68.937],
    ["M6", 75.600, 71.637],
    ["M6", 75.600, 74.337],
    ["M6", 75.600, 77.037],
    ["M6", 75.600, 79.737],
    ["M6", 75.600, 82.437],
    ["M6", 75.600, 85.137],
    ["M6", 75.600, 87.837],
    ["M6", 75.600, 9.537],
    ["M6", 75.600, 90.537],
    ["M6", 75.600, 93.237],
    ["M6", 75.600, 95.937],
    ["M6", 75.600, 98.637],
    ["M6", 97.200, 1.437],
    ["M6", 97.200, 101.337],
    ["M6", 97.200, 104.037],
    ["M6", 97.200, 106.737],
    ["M6", 97.200, 12.237],
    ["M6", 97.200, 14.937],
    ["M6", 97.200, 17.637],
    ["M6", 97.200, 20.337],
    ["M6", 97.200, 23.037],
    ["M6", 97.200, 25.737],
    ["M6", 97.200, 28.437],
    ["M6", 97.200, 31.137],
    ["M6", 97.200, 33.837],
    ["M6", 97.200, 36.537],
    ["M6", 97.200, 39.237],
    ["M6", 97.200, 4.137],
    ["M6", 97.200, 41.937],
    ["M6", 97.200, 44.637],
    ["M6", 97.200, 47.337],
    ["M6", 97.200, 50.037],
    ["M6", 97.200, 52.737],
    ["M6", 97.200, 55.437],
    ["M6", 97.200, 58.137],
    ["M6", 97.200, 6.837],
    ["M6", 97.200, 60.837],
    ["M6", 97.200, 63.537],
    ["M6", 97.200, 66.237],
    ["M6", 97.200, 68.937],
    ["M6", 97.200, 71.637],
    ["M6", 97.200, 74.337],
    ["M6", 97.200, 77.037],
    ["M6", 97.200, 79.737],
    ["M6", 97.200, 82.437],
    ["M6", 97.200, 85.137],
    ["M6", 97.200, 87.837],
    ["M6", 97.200, 9.537],
    ["M6", 97.200, 90.537],
    ["M6", 97.200, 93.237],
    ["M6", 97.200, 95.937],
    ["M6", 97.200, 98.637],
]
sources.VSS = [
    ["M6", 11.728, 1.053],
    ["M6", 11.728, 100.953],
    ["M6", 11.728, 103.653],
    ["M6", 11.728, 106.353],
    ["M6", 11.728, 11.853],
    ["M6", 11.728, 14.553],
    ["M6", 11.728, 17.253],
    ["M6", 11.728, 19.953],
    ["M6", 11.728, 22.653],
    ["M6", 11.728, 25.353],
    ["M6", 11.728, 28.053],
    ["M6", 11.728, 3.753],
    ["M6", 11.728, 30.753],
    ["M6", 11.728, 33.453],
    ["M6", 11.728, 36.153],
    ["M6", 11.728, 38.853],
    ["M6", 11.728, 41.553],
    ["M6", 11.728, 44.253],
    ["M6", 11.728, 46.953],
    ["M6", 11.728, 49.653],
    ["M6", 11.728, 52.353],
    ["M6", 11.728, 55.053],
    ["M6", 11.728, 57.753],
    ["M6", 11.728, 6.453],
    ["M6", 11.728, 60.453],
    ["M6", 11.728, 63.153],
    ["M6", 11.728, 65.853],
    ["M6", 11.728, 68.553],
    ["M6", 11.728, 71.253],
    ["M6", 11.728, 73.953],
    ["M6", 11.728, 76.653],
    ["M6", 11.728, 79.353],
    ["M6", 11.728, 82.053],
    ["M6", 11.728, 84.753],
    ["M6", 11.728, 87.453],
    ["M6", 11.728, 9.153],
    ["M6", 11.728, 90.153],
    ["M6", 11.728, 92.853],
    ["M6", 11.728, 95.553],
    ["M6", 11.728, 98.253],
    ["M6", 119.728, 1.053],
    ["M6", 119.728, 100.953],
    ["M6", 119.728, 103.653],
    ["M6", 119.728, 106.353],
    ["M6", 119.728, 11.853],
    ["M6", 119.728, 14.553],
    ["M6", 119.728, 17.253],
    ["M6", 119.728, 19.953],
    ["M6", 119.728, 22.653],
    ["M6", 119.728, 25.353],
    ["M6", 119.728, 28.053],
    ["M6", 119.728, 3.753],
    ["M6", 119.728, 30.753],
    ["M6", 119.728, 33.453],
    ["M6", 119.728, 36.153],
    ["M6", 119.728, 38.853],
    ["M6", 119.728, 41.553],
    ["M6", 119.728, 44.253],
    ["M6", 119.728, 46.953],
    ["M6", 119.728, 49.653],
    ["M6", 119.728, 52.353],
    ["M6", 119.728, 55.053],
    ["M6", 119.728, 57.753],
    ["M6", 119.728, 6.453],
    ["M6", 119.728, 60.453],
    ["M6", 119.728, 63.153],
    ["M6", 119.728, 65.853],
    ["M6", 119.728, 68.553],
    ["M6", 119.728, 71.253],
    ["M6", 119.728, 73.953],
    ["M6", 119.728, 76.653],
    ["M6", 119.728, 79.353],
    ["M6", 119.728, 82.053],
    ["M6", 119.728, 84.753],
    ["M6", 119.728, 87.453],
    ["M6", 119.728, 9.153],
    ["M6", 119.728, 90.153],
    ["M6", 119.728, 92.853],
    ["M6", 119.728, 95.553],
    ["M6", 119.728, 98.253],
    ["M6", 33.328, 1.053],
    ["M6", 33.328, 100.953],
    ["M6", 33.328, 103.653],
    ["M6", 33.328, 106.353],
    ["M6", 33.328, 11.853],
    ["M6", 33.328, 14.553],
    ["M6", 33.328, 17.253],
    ["M6", 33.328, 19.953],
    ["M6", 33.328, 22.653],
    ["M6", 33.328, 25.353],
    ["M6", 33.328, 28.053],
    ["M6", 33.328, 3.753],
    ["M6", 33.328, 30.753],
    ["M6", 33.328, 33.453],
    ["M6", 33.328, 36.153],
    ["M6", 33.328, 38.853],
    ["M6", 33.328, 41.553],
    ["M6", 33.328, 44.253],
    ["M6", 33.328, 46.953],
    ["M6", 33.328, 49.653],
    ["M6", 33.328, 52.353],
    ["M6", 33.328, 55.053],
    ["M6", 33.328, 57.753],
    ["M6", 33.328, 6.453],
    ["M6", 33.328, 60.453],
    ["M6", 33.328, 63.153],
    ["M6", 33.328, 65.853],
    ["M6", 33.328, 68.553],
    ["M6", 33.328, 71.253],
    ["M6", 33.328, 73.953],
    ["M6", 33.328, 76.653],
    ["M6", 33.328, 79.353],
    ["M6", 33.328, 82.053],
    ["M6", 33.328, 84.753],
    ["M6", 33.328, 87.453],
    ["M6", 33.328, 9.153],
    ["M6", 33.328, 90.153],
    ["M6", 33.328, 92.853],
    ["M6", 33.328, 95.553],
    ["M6", 33.328, 98.253],
    ["M6", 54.928, 1.053],
    ["M6", 54.928, 100.953],
    ["M6", 54.928, 103.653],
    ["M6", 54.928, 106.353],
    ["M6", 54.928, 11.853],
    ["M6", 54.928, 14.553],
    ["M6", 54.928, 17.253],
    ["M6", 54.928, 19.953],
    ["M6", 54.928, 22.653],
    ["M6", 54.928, 25.353],
    ["M6", 54.928, 28.053],
    ["M6", 54.928, 3.753],
    ["M6", 54.928, 30.753],
    ["M6", 54.928, 33.453],
    ["M6", 54.928, 36.153],
    ["M6", 54.928, 38.853],
    ["M6", 54.928, 41.553],
    ["M6", 54.928, 44.253],
    ["M6", 54.928, 46.953],
    ["M6", 54.928, 49.653],
    ["M6", 54.928, 52.353],
    ["M6", 54.928, 55.053],
    ["M6", 54.928, 57.753],
    ["M6", 54.928, 6.453],
    ["M6", 54.928, 60.453],
    ["M6", 54.928, 63.153],
    ["M6", 54.928, 65.853],
    ["M6", 54.928, 68.553],
    ["M6", 54.928, 71.253],
    ["M6", 54.928, 73.953],
    ["M6", 54.928, 76.653],
    ["M6", 54.928, 79.353],
    ["M6", 54.928, 82.053],
    ["M6", 54.928, 84.753],
    ["M6", 54.928, 87.453],
    ["M6", 54.928, 9.153],
    ["M6", 54.928, 90.153],
    ["M6", 54.928, 92.853],
    ["M6", 54.928, 95.553],
    ["M6", 54.928, 98.253],
    ["M6", 76.528, 1.053],
    ["M6", 76.528, 100.953],
    ["M6", 76.528, 103.653],
    ["M6", 76.528, 106.353],
    ["M6", 76.528, 11.853],
    ["M6", 76.528, 14.553],
    ["M6", 76.528, 17.253],
    ["M6", 76.528, 19.953],
    ["M6", 76.528, 22.653],
    ["M6", 76.528, 25.353],
    ["M6", 76.528, 28.053],
    ["M6", 76.528, 3.753],
    ["M6", 76.528, 30.753],
    ["M6", 76.528, 33.453],
    ["M6", 76.528, 36.153],
    ["M6", 76.528, 38.853],
    ["M6", 76.528, 41.553],
    ["M6", 76.528, 44.253],
    ["M6", 76.528, 46.953],
    ["M6", 76.528, 49.653],
    ["M6", 76.528, 52.353],
    ["M6", 76.528, 55.053],
    ["M6", 76.528, 57.753],
    ["M6", 76.528, 6.453],
    ["M6", 76.528, 60.453],
    ["M6", 76.528, 63.153],
    ["M6", 76.528, 65.853],
    ["M6", 76.528, 68.553],
    ["M6", 76.528, 71.253],
    ["M6", 76.528, 73.953],
    ["M6", 76.528, 76.653],
    ["M6", 76.528, 79.353],
    ["M6", 76.528, 82.053],
    ["M6", 76.528, 84.753],
    ["M6", 76.528, 87.453],
    ["M6", 76.528, 9.153],
    ["M6", 76.528, 90.153],
    ["M6", 76.528, 92.853],
    ["M6", 76.528, 95.553],
    ["M6", 76.528, 98.253],
    ["M6", 98.128, 1.053],
    ["M6", 98.128, 100.953],
    ["M6", 98.128, 103.653],
    ["M6", 98.128, 106.353],
    ["M6", 98.128, 11.853],
    ["M6", 98.128, 14.553],
    ["M6", 98.128, 17.253],
    ["M6", 98.128, 19.953],
    ["M6", 98.128, 22.653],
    ["M6", 98.128, 25.353],
    ["M6", 98.128, 28.053],
    ["M6", 98.128, 3.753],
    ["M6", 98.128, 30.753],
    ["M6", 98.128, 33.453],
    ["M6", 98.128, 36.153],
    ["M6", 98.128, 38.853],
    ["M6", 98.128, 41.553],
    ["M6", 98.128, 44.253],
    ["M6", 98.128, 46.953],
    ["M6", 98.128, 49.653],
    ["M6", 98.128, 52.353],
    ["M6", 98.128, 55.053],
    ["M6", 98.128, 57.753],
    ["M6", 98.128, 6.453],
    ["M6", 98.128, 60.453],
    ["M6", 98.128, 63.153],
    ["M6", 98.128, 65.853],
    ["M6", 98.128, 68.553],
    ["M6", 98.128, 71.253],
    ["M6", 98.128, 73.953],
    ["M6", 98.128, 76.653],
    ["M6", 98.128, 79.353],
    ["M6", 98.128, 82.053],
    ["M6", 98.128, 84.753],
    ["M6", 98.128, 87.453],
    ["M6", 98.128, 9.153],
    ["M6", 98.128, 90.153],
    ["M6", 98.128, 92.853],
    ["M6", 98.128, 95.553],
    ["M6", 98.128, 98.253],
]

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

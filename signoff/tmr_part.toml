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

# The top feeds each copy through via stacks where its M7 straps, a pair every 21.6 um, cross
# the M6 supply pins, and each crossing is a source point (flow/tmr_part/power_sources.tcl on
# the top's grid database). The mirrored copies P1 and P3 see the straps 9.3 um further west
# than P0 and P2, and their points give the larger drop, so they stand here.
# VDD: 240 source points, M7 straps at x = 9.816, 31.416, 53.016, 74.616, 96.216, 117.816 um in u_part1 (MY)
# VSS: 240 source points, M7 straps at x = 10.744, 32.344, 53.944, 75.544, 97.144, 118.744 um in u_part1 (MY)
[power]
sources.VDD = [
    ["M6", 117.816, 1.437],
    ["M6", 117.816, 101.337],
    ["M6", 117.816, 104.037],
    ["M6", 117.816, 106.737],
    ["M6", 117.816, 12.237],
    ["M6", 117.816, 14.937],
    ["M6", 117.816, 17.637],
    ["M6", 117.816, 20.337],
    ["M6", 117.816, 23.037],
    ["M6", 117.816, 25.737],
    ["M6", 117.816, 28.437],
    ["M6", 117.816, 31.137],
    ["M6", 117.816, 33.837],
    ["M6", 117.816, 36.537],
    ["M6", 117.816, 39.237],
    ["M6", 117.816, 4.137],
    ["M6", 117.816, 41.937],
    ["M6", 117.816, 44.637],
    ["M6", 117.816, 47.337],
    ["M6", 117.816, 50.037],
    ["M6", 117.816, 52.737],
    ["M6", 117.816, 55.437],
    ["M6", 117.816, 58.137],
    ["M6", 117.816, 6.837],
    ["M6", 117.816, 60.837],
    ["M6", 117.816, 63.537],
    ["M6", 117.816, 66.237],
    ["M6", 117.816, 68.937],
    ["M6", 117.816, 71.637],
    ["M6", 117.816, 74.337],
    ["M6", 117.816, 77.037],
    ["M6", 117.816, 79.737],
    ["M6", 117.816, 82.437],
    ["M6", 117.816, 85.137],
    ["M6", 117.816, 87.837],
    ["M6", 117.816, 9.537],
    ["M6", 117.816, 90.537],
    ["M6", 117.816, 93.237],
    ["M6", 117.816, 95.937],
    ["M6", 117.816, 98.637],
    ["M6", 31.416, 1.437],
    ["M6", 31.416, 101.337],
    ["M6", 31.416, 104.037],
    ["M6", 31.416, 106.737],
    ["M6", 31.416, 12.237],
    ["M6", 31.416, 14.937],
    ["M6", 31.416, 17.637],
    ["M6", 31.416, 20.337],
    ["M6", 31.416, 23.037],
    ["M6", 31.416, 25.737],
    ["M6", 31.416, 28.437],
    ["M6", 31.416, 31.137],
    ["M6", 31.416, 33.837],
    ["M6", 31.416, 36.537],
    ["M6", 31.416, 39.237],
    ["M6", 31.416, 4.137],
    ["M6", 31.416, 41.937],
    ["M6", 31.416, 44.637],
    ["M6", 31.416, 47.337],
    ["M6", 31.416, 50.037],
    ["M6", 31.416, 52.737],
    ["M6", 31.416, 55.437],
    ["M6", 31.416, 58.137],
    ["M6", 31.416, 6.837],
    ["M6", 31.416, 60.837],
    ["M6", 31.416, 63.537],
    ["M6", 31.416, 66.237],
    ["M6", 31.416, 68.937],
    ["M6", 31.416, 71.637],
    ["M6", 31.416, 74.337],
    ["M6", 31.416, 77.037],
    ["M6", 31.416, 79.737],
    ["M6", 31.416, 82.437],
    ["M6", 31.416, 85.137],
    ["M6", 31.416, 87.837],
    ["M6", 31.416, 9.537],
    ["M6", 31.416, 90.537],
    ["M6", 31.416, 93.237],
    ["M6", 31.416, 95.937],
    ["M6", 31.416, 98.637],
    ["M6", 53.016, 1.437],
    ["M6", 53.016, 101.337],
    ["M6", 53.016, 104.037],
    ["M6", 53.016, 106.737],
    ["M6", 53.016, 12.237],
    ["M6", 53.016, 14.937],
    ["M6", 53.016, 17.637],
    ["M6", 53.016, 20.337],
    ["M6", 53.016, 23.037],
    ["M6", 53.016, 25.737],
    ["M6", 53.016, 28.437],
    ["M6", 53.016, 31.137],
    ["M6", 53.016, 33.837],
    ["M6", 53.016, 36.537],
    ["M6", 53.016, 39.237],
    ["M6", 53.016, 4.137],
    ["M6", 53.016, 41.937],
    ["M6", 53.016, 44.637],
    ["M6", 53.016, 47.337],
    ["M6", 53.016, 50.037],
    ["M6", 53.016, 52.737],
    ["M6", 53.016, 55.437],
    ["M6", 53.016, 58.137],
    ["M6", 53.016, 6.837],
    ["M6", 53.016, 60.837],
    ["M6", 53.016, 63.537],
    ["M6", 53.016, 66.237],
    ["M6", 53.016, 68.937],
    ["M6", 53.016, 71.637],
    ["M6", 53.016, 74.337],
    ["M6", 53.016, 77.037],
    ["M6", 53.016, 79.737],
    ["M6", 53.016, 82.437],
    ["M6", 53.016, 85.137],
    ["M6", 53.016, 87.837],
    ["M6", 53.016, 9.537],
    ["M6", 53.016, 90.537],
    ["M6", 53.016, 93.237],
    ["M6", 53.016, 95.937],
    ["M6", 53.016, 98.637],
    ["M6", 74.616, 1.437],
    ["M6", 74.616, 101.337],
    ["M6", 74.616, 104.037],
    ["M6", 74.616, 106.737],
    ["M6", 74.616, 12.237],
    ["M6", 74.616, 14.937],
    ["M6", 74.616, 17.637],
    ["M6", 74.616, 20.337],
    ["M6", 74.616, 23.037],
    ["M6", 74.616, 25.737],
    ["M6", 74.616, 28.437],
    ["M6", 74.616, 31.137],
    ["M6", 74.616, 33.837],
    ["M6", 74.616, 36.537],
    ["M6", 74.616, 39.237],
    ["M6", 74.616, 4.137],
    ["M6", 74.616, 41.937],
    ["M6", 74.616, 44.637],
    ["M6", 74.616, 47.337],
    ["M6", 74.616, 50.037],
    ["M6", 74.616, 52.737],
    ["M6", 74.616, 55.437],
    ["M6", 74.616, 58.137],
    ["M6", 74.616, 6.837],
    ["M6", 74.616, 60.837],
    ["M6", 74.616, 63.537],
    ["M6", 74.616, 66.237],
    ["M6", 74.616, 68.937],
    ["M6", 74.616, 71.637],
    ["M6", 74.616, 74.337],
    ["M6", 74.616, 77.037],
    ["M6", 74.616, 79.737],
    ["M6", 74.616, 82.437],
    ["M6", 74.616, 85.137],
    ["M6", 74.616, 87.837],
    ["M6", 74.616, 9.537],
    ["M6", 74.616, 90.537],
    ["M6", 74.616, 93.237],
    ["M6", 74.616, 95.937],
    ["M6", 74.616, 98.637],
    ["M6", 9.816, 1.437],
    ["M6", 9.816, 101.337],
    ["M6", 9.816, 104.037],
    ["M6", 9.816, 106.737],
    ["M6", 9.816, 12.237],
    ["M6", 9.816, 14.937],
    ["M6", 9.816, 17.637],
    ["M6", 9.816, 20.337],
    ["M6", 9.816, 23.037],
    ["M6", 9.816, 25.737],
    ["M6", 9.816, 28.437],
    ["M6", 9.816, 31.137],
    ["M6", 9.816, 33.837],
    ["M6", 9.816, 36.537],
    ["M6", 9.816, 39.237],
    ["M6", 9.816, 4.137],
    ["M6", 9.816, 41.937],
    ["M6", 9.816, 44.637],
    ["M6", 9.816, 47.337],
    ["M6", 9.816, 50.037],
    ["M6", 9.816, 52.737],
    ["M6", 9.816, 55.437],
    ["M6", 9.816, 58.137],
    ["M6", 9.816, 6.837],
    ["M6", 9.816, 60.837],
    ["M6", 9.816, 63.537],
    ["M6", 9.816, 66.237],
    ["M6", 9.816, 68.937],
    ["M6", 9.816, 71.637],
    ["M6", 9.816, 74.337],
    ["M6", 9.816, 77.037],
    ["M6", 9.816, 79.737],
    ["M6", 9.816, 82.437],
    ["M6", 9.816, 85.137],
    ["M6", 9.816, 87.837],
    ["M6", 9.816, 9.537],
    ["M6", 9.816, 90.537],
    ["M6", 9.816, 93.237],
    ["M6", 9.816, 95.937],
    ["M6", 9.816, 98.637],
    ["M6", 96.216, 1.437],
    ["M6", 96.216, 101.337],
    ["M6", 96.216, 104.037],
    ["M6", 96.216, 106.737],
    ["M6", 96.216, 12.237],
    ["M6", 96.216, 14.937],
    ["M6", 96.216, 17.637],
    ["M6", 96.216, 20.337],
    ["M6", 96.216, 23.037],
    ["M6", 96.216, 25.737],
    ["M6", 96.216, 28.437],
    ["M6", 96.216, 31.137],
    ["M6", 96.216, 33.837],
    ["M6", 96.216, 36.537],
    ["M6", 96.216, 39.237],
    ["M6", 96.216, 4.137],
    ["M6", 96.216, 41.937],
    ["M6", 96.216, 44.637],
    ["M6", 96.216, 47.337],
    ["M6", 96.216, 50.037],
    ["M6", 96.216, 52.737],
    ["M6", 96.216, 55.437],
    ["M6", 96.216, 58.137],
    ["M6", 96.216, 6.837],
    ["M6", 96.216, 60.837],
    ["M6", 96.216, 63.537],
    ["M6", 96.216, 66.237],
    ["M6", 96.216, 68.937],
    ["M6", 96.216, 71.637],
    ["M6", 96.216, 74.337],
    ["M6", 96.216, 77.037],
    ["M6", 96.216, 79.737],
    ["M6", 96.216, 82.437],
    ["M6", 96.216, 85.137],
    ["M6", 96.216, 87.837],
    ["M6", 96.216, 9.537],
    ["M6", 96.216, 90.537],
    ["M6", 96.216, 93.237],
    ["M6", 96.216, 95.937],
    ["M6", 96.216, 98.637],
]
sources.VSS = [
    ["M6", 10.744, 1.053],
    ["M6", 10.744, 100.953],
    ["M6", 10.744, 103.653],
    ["M6", 10.744, 106.353],
    ["M6", 10.744, 11.853],
    ["M6", 10.744, 14.553],
    ["M6", 10.744, 17.253],
    ["M6", 10.744, 19.953],
    ["M6", 10.744, 22.653],
    ["M6", 10.744, 25.353],
    ["M6", 10.744, 28.053],
    ["M6", 10.744, 3.753],
    ["M6", 10.744, 30.753],
    ["M6", 10.744, 33.453],
    ["M6", 10.744, 36.153],
    ["M6", 10.744, 38.853],
    ["M6", 10.744, 41.553],
    ["M6", 10.744, 44.253],
    ["M6", 10.744, 46.953],
    ["M6", 10.744, 49.653],
    ["M6", 10.744, 52.353],
    ["M6", 10.744, 55.053],
    ["M6", 10.744, 57.753],
    ["M6", 10.744, 6.453],
    ["M6", 10.744, 60.453],
    ["M6", 10.744, 63.153],
    ["M6", 10.744, 65.853],
    ["M6", 10.744, 68.553],
    ["M6", 10.744, 71.253],
    ["M6", 10.744, 73.953],
    ["M6", 10.744, 76.653],
    ["M6", 10.744, 79.353],
    ["M6", 10.744, 82.053],
    ["M6", 10.744, 84.753],
    ["M6", 10.744, 87.453],
    ["M6", 10.744, 9.153],
    ["M6", 10.744, 90.153],
    ["M6", 10.744, 92.853],
    ["M6", 10.744, 95.553],
    ["M6", 10.744, 98.253],
    ["M6", 118.744, 1.053],
    ["M6", 118.744, 100.953],
    ["M6", 118.744, 103.653],
    ["M6", 118.744, 106.353],
    ["M6", 118.744, 11.853],
    ["M6", 118.744, 14.553],
    ["M6", 118.744, 17.253],
    ["M6", 118.744, 19.953],
    ["M6", 118.744, 22.653],
    ["M6", 118.744, 25.353],
    ["M6", 118.744, 28.053],
    ["M6", 118.744, 3.753],
    ["M6", 118.744, 30.753],
    ["M6", 118.744, 33.453],
    ["M6", 118.744, 36.153],
    ["M6", 118.744, 38.853],
    ["M6", 118.744, 41.553],
    ["M6", 118.744, 44.253],
    ["M6", 118.744, 46.953],
    ["M6", 118.744, 49.653],
    ["M6", 118.744, 52.353],
    ["M6", 118.744, 55.053],
    ["M6", 118.744, 57.753],
    ["M6", 118.744, 6.453],
    ["M6", 118.744, 60.453],
    ["M6", 118.744, 63.153],
    ["M6", 118.744, 65.853],
    ["M6", 118.744, 68.553],
    ["M6", 118.744, 71.253],
    ["M6", 118.744, 73.953],
    ["M6", 118.744, 76.653],
    ["M6", 118.744, 79.353],
    ["M6", 118.744, 82.053],
    ["M6", 118.744, 84.753],
    ["M6", 118.744, 87.453],
    ["M6", 118.744, 9.153],
    ["M6", 118.744, 90.153],
    ["M6", 118.744, 92.853],
    ["M6", 118.744, 95.553],
    ["M6", 118.744, 98.253],
    ["M6", 32.344, 1.053],
    ["M6", 32.344, 100.953],
    ["M6", 32.344, 103.653],
    ["M6", 32.344, 106.353],
    ["M6", 32.344, 11.853],
    ["M6", 32.344, 14.553],
    ["M6", 32.344, 17.253],
    ["M6", 32.344, 19.953],
    ["M6", 32.344, 22.653],
    ["M6", 32.344, 25.353],
    ["M6", 32.344, 28.053],
    ["M6", 32.344, 3.753],
    ["M6", 32.344, 30.753],
    ["M6", 32.344, 33.453],
    ["M6", 32.344, 36.153],
    ["M6", 32.344, 38.853],
    ["M6", 32.344, 41.553],
    ["M6", 32.344, 44.253],
    ["M6", 32.344, 46.953],
    ["M6", 32.344, 49.653],
    ["M6", 32.344, 52.353],
    ["M6", 32.344, 55.053],
    ["M6", 32.344, 57.753],
    ["M6", 32.344, 6.453],
    ["M6", 32.344, 60.453],
    ["M6", 32.344, 63.153],
    ["M6", 32.344, 65.853],
    ["M6", 32.344, 68.553],
    ["M6", 32.344, 71.253],
    ["M6", 32.344, 73.953],
    ["M6", 32.344, 76.653],
    ["M6", 32.344, 79.353],
    ["M6", 32.344, 82.053],
    ["M6", 32.344, 84.753],
    ["M6", 32.344, 87.453],
    ["M6", 32.344, 9.153],
    ["M6", 32.344, 90.153],
    ["M6", 32.344, 92.853],
    ["M6", 32.344, 95.553],
    ["M6", 32.344, 98.253],
    ["M6", 53.944, 1.053],
    ["M6", 53.944, 100.953],
    ["M6", 53.944, 103.653],
    ["M6", 53.944, 106.353],
    ["M6", 53.944, 11.853],
    ["M6", 53.944, 14.553],
    ["M6", 53.944, 17.253],
    ["M6", 53.944, 19.953],
    ["M6", 53.944, 22.653],
    ["M6", 53.944, 25.353],
    ["M6", 53.944, 28.053],
    ["M6", 53.944, 3.753],
    ["M6", 53.944, 30.753],
    ["M6", 53.944, 33.453],
    ["M6", 53.944, 36.153],
    ["M6", 53.944, 38.853],
    ["M6", 53.944, 41.553],
    ["M6", 53.944, 44.253],
    ["M6", 53.944, 46.953],
    ["M6", 53.944, 49.653],
    ["M6", 53.944, 52.353],
    ["M6", 53.944, 55.053],
    ["M6", 53.944, 57.753],
    ["M6", 53.944, 6.453],
    ["M6", 53.944, 60.453],
    ["M6", 53.944, 63.153],
    ["M6", 53.944, 65.853],
    ["M6", 53.944, 68.553],
    ["M6", 53.944, 71.253],
    ["M6", 53.944, 73.953],
    ["M6", 53.944, 76.653],
    ["M6", 53.944, 79.353],
    ["M6", 53.944, 82.053],
    ["M6", 53.944, 84.753],
    ["M6", 53.944, 87.453],
    ["M6", 53.944, 9.153],
    ["M6", 53.944, 90.153],
    ["M6", 53.944, 92.853],
    ["M6", 53.944, 95.553],
    ["M6", 53.944, 98.253],
    ["M6", 75.544, 1.053],
    ["M6", 75.544, 100.953],
    ["M6", 75.544, 103.653],
    ["M6", 75.544, 106.353],
    ["M6", 75.544, 11.853],
    ["M6", 75.544, 14.553],
    ["M6", 75.544, 17.253],
    ["M6", 75.544, 19.953],
    ["M6", 75.544, 22.653],
    ["M6", 75.544, 25.353],
    ["M6", 75.544, 28.053],
    ["M6", 75.544, 3.753],
    ["M6", 75.544, 30.753],
    ["M6", 75.544, 33.453],
    ["M6", 75.544, 36.153],
    ["M6", 75.544, 38.853],
    ["M6", 75.544, 41.553],
    ["M6", 75.544, 44.253],
    ["M6", 75.544, 46.953],
    ["M6", 75.544, 49.653],
    ["M6", 75.544, 52.353],
    ["M6", 75.544, 55.053],
    ["M6", 75.544, 57.753],
    ["M6", 75.544, 6.453],
    ["M6", 75.544, 60.453],
    ["M6", 75.544, 63.153],
    ["M6", 75.544, 65.853],
    ["M6", 75.544, 68.553],
    ["M6", 75.544, 71.253],
    ["M6", 75.544, 73.953],
    ["M6", 75.544, 76.653],
    ["M6", 75.544, 79.353],
    ["M6", 75.544, 82.053],
    ["M6", 75.544, 84.753],
    ["M6", 75.544, 87.453],
    ["M6", 75.544, 9.153],
    ["M6", 75.544, 90.153],
    ["M6", 75.544, 92.853],
    ["M6", 75.544, 95.553],
    ["M6", 75.544, 98.253],
    ["M6", 97.144, 1.053],
    ["M6", 97.144, 100.953],
    ["M6", 97.144, 103.653],
    ["M6", 97.144, 106.353],
    ["M6", 97.144, 11.853],
    ["M6", 97.144, 14.553],
    ["M6", 97.144, 17.253],
    ["M6", 97.144, 19.953],
    ["M6", 97.144, 22.653],
    ["M6", 97.144, 25.353],
    ["M6", 97.144, 28.053],
    ["M6", 97.144, 3.753],
    ["M6", 97.144, 30.753],
    ["M6", 97.144, 33.453],
    ["M6", 97.144, 36.153],
    ["M6", 97.144, 38.853],
    ["M6", 97.144, 41.553],
    ["M6", 97.144, 44.253],
    ["M6", 97.144, 46.953],
    ["M6", 97.144, 49.653],
    ["M6", 97.144, 52.353],
    ["M6", 97.144, 55.053],
    ["M6", 97.144, 57.753],
    ["M6", 97.144, 6.453],
    ["M6", 97.144, 60.453],
    ["M6", 97.144, 63.153],
    ["M6", 97.144, 65.853],
    ["M6", 97.144, 68.553],
    ["M6", 97.144, 71.253],
    ["M6", 97.144, 73.953],
    ["M6", 97.144, 76.653],
    ["M6", 97.144, 79.353],
    ["M6", 97.144, 82.053],
    ["M6", 97.144, 84.753],
    ["M6", 97.144, 87.453],
    ["M6", 97.144, 9.153],
    ["M6", 97.144, 90.153],
    ["M6", 97.144, 92.853],
    ["M6", 97.144, 95.553],
    ["M6", 97.144, 98.253],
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

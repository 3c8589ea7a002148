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
# than P0 and P2. With the wide straps, P0's points give the larger drop, so they stand here.
# VDD: 240 source points, M7 straps at x = 19.128, 40.728, 62.328, 83.928, 105.528, 127.128 um in u_part0 (R0)
# VSS: 240 source points, M7 straps at x = 18.200, 39.800, 61.400, 83.000, 104.600, 126.200 um in u_part0 (R0)
[power]
sources.VDD = [
    ["M6", 105.528, 1.693],
    ["M6", 105.528, 101.593],
    ["M6", 105.528, 104.293],
    ["M6", 105.528, 106.993],
    ["M6", 105.528, 12.493],
    ["M6", 105.528, 15.193],
    ["M6", 105.528, 17.893],
    ["M6", 105.528, 20.593],
    ["M6", 105.528, 23.293],
    ["M6", 105.528, 25.993],
    ["M6", 105.528, 28.693],
    ["M6", 105.528, 31.393],
    ["M6", 105.528, 34.093],
    ["M6", 105.528, 36.793],
    ["M6", 105.528, 39.493],
    ["M6", 105.528, 4.393],
    ["M6", 105.528, 42.193],
    ["M6", 105.528, 44.893],
    ["M6", 105.528, 47.593],
    ["M6", 105.528, 50.293],
    ["M6", 105.528, 52.993],
    ["M6", 105.528, 55.693],
    ["M6", 105.528, 58.393],
    ["M6", 105.528, 61.093],
    ["M6", 105.528, 63.793],
    ["M6", 105.528, 66.493],
    ["M6", 105.528, 69.193],
    ["M6", 105.528, 7.093],
    ["M6", 105.528, 71.893],
    ["M6", 105.528, 74.593],
    ["M6", 105.528, 77.293],
    ["M6", 105.528, 79.993],
    ["M6", 105.528, 82.693],
    ["M6", 105.528, 85.393],
    ["M6", 105.528, 88.093],
    ["M6", 105.528, 9.793],
    ["M6", 105.528, 90.793],
    ["M6", 105.528, 93.493],
    ["M6", 105.528, 96.193],
    ["M6", 105.528, 98.893],
    ["M6", 127.128, 1.693],
    ["M6", 127.128, 101.593],
    ["M6", 127.128, 104.293],
    ["M6", 127.128, 106.993],
    ["M6", 127.128, 12.493],
    ["M6", 127.128, 15.193],
    ["M6", 127.128, 17.893],
    ["M6", 127.128, 20.593],
    ["M6", 127.128, 23.293],
    ["M6", 127.128, 25.993],
    ["M6", 127.128, 28.693],
    ["M6", 127.128, 31.393],
    ["M6", 127.128, 34.093],
    ["M6", 127.128, 36.793],
    ["M6", 127.128, 39.493],
    ["M6", 127.128, 4.393],
    ["M6", 127.128, 42.193],
    ["M6", 127.128, 44.893],
    ["M6", 127.128, 47.593],
    ["M6", 127.128, 50.293],
    ["M6", 127.128, 52.993],
    ["M6", 127.128, 55.693],
    ["M6", 127.128, 58.393],
    ["M6", 127.128, 61.093],
    ["M6", 127.128, 63.793],
    ["M6", 127.128, 66.493],
    ["M6", 127.128, 69.193],
    ["M6", 127.128, 7.093],
    ["M6", 127.128, 71.893],
    ["M6", 127.128, 74.593],
    ["M6", 127.128, 77.293],
    ["M6", 127.128, 79.993],
    ["M6", 127.128, 82.693],
    ["M6", 127.128, 85.393],
    ["M6", 127.128, 88.093],
    ["M6", 127.128, 9.793],
    ["M6", 127.128, 90.793],
    ["M6", 127.128, 93.493],
    ["M6", 127.128, 96.193],
    ["M6", 127.128, 98.893],
    ["M6", 19.128, 1.693],
    ["M6", 19.128, 101.593],
    ["M6", 19.128, 104.293],
    ["M6", 19.128, 106.993],
    ["M6", 19.128, 12.493],
    ["M6", 19.128, 15.193],
    ["M6", 19.128, 17.893],
    ["M6", 19.128, 20.593],
    ["M6", 19.128, 23.293],
    ["M6", 19.128, 25.993],
    ["M6", 19.128, 28.693],
    ["M6", 19.128, 31.393],
    ["M6", 19.128, 34.093],
    ["M6", 19.128, 36.793],
    ["M6", 19.128, 39.493],
    ["M6", 19.128, 4.393],
    ["M6", 19.128, 42.193],
    ["M6", 19.128, 44.893],
    ["M6", 19.128, 47.593],
    ["M6", 19.128, 50.293],
    ["M6", 19.128, 52.993],
    ["M6", 19.128, 55.693],
    ["M6", 19.128, 58.393],
    ["M6", 19.128, 61.093],
    ["M6", 19.128, 63.793],
    ["M6", 19.128, 66.493],
    ["M6", 19.128, 69.193],
    ["M6", 19.128, 7.093],
    ["M6", 19.128, 71.893],
    ["M6", 19.128, 74.593],
    ["M6", 19.128, 77.293],
    ["M6", 19.128, 79.993],
    ["M6", 19.128, 82.693],
    ["M6", 19.128, 85.393],
    ["M6", 19.128, 88.093],
    ["M6", 19.128, 9.793],
    ["M6", 19.128, 90.793],
    ["M6", 19.128, 93.493],
    ["M6", 19.128, 96.193],
    ["M6", 19.128, 98.893],
    ["M6", 40.728, 1.693],
    ["M6", 40.728, 101.593],
    ["M6", 40.728, 104.293],
    ["M6", 40.728, 106.993],
    ["M6", 40.728, 12.493],
    ["M6", 40.728, 15.193],
    ["M6", 40.728, 17.893],
    ["M6", 40.728, 20.593],
    ["M6", 40.728, 23.293],
    ["M6", 40.728, 25.993],
    ["M6", 40.728, 28.693],
    ["M6", 40.728, 31.393],
    ["M6", 40.728, 34.093],
    ["M6", 40.728, 36.793],
    ["M6", 40.728, 39.493],
    ["M6", 40.728, 4.393],
    ["M6", 40.728, 42.193],
    ["M6", 40.728, 44.893],
    ["M6", 40.728, 47.593],
    ["M6", 40.728, 50.293],
    ["M6", 40.728, 52.993],
    ["M6", 40.728, 55.693],
    ["M6", 40.728, 58.393],
    ["M6", 40.728, 61.093],
    ["M6", 40.728, 63.793],
    ["M6", 40.728, 66.493],
    ["M6", 40.728, 69.193],
    ["M6", 40.728, 7.093],
    ["M6", 40.728, 71.893],
    ["M6", 40.728, 74.593],
    ["M6", 40.728, 77.293],
    ["M6", 40.728, 79.993],
    ["M6", 40.728, 82.693],
    ["M6", 40.728, 85.393],
    ["M6", 40.728, 88.093],
    ["M6", 40.728, 9.793],
    ["M6", 40.728, 90.793],
    ["M6", 40.728, 93.493],
    ["M6", 40.728, 96.193],
    ["M6", 40.728, 98.893],
    ["M6", 62.328, 1.693],
    ["M6", 62.328, 101.593],
    ["M6", 62.328, 104.293],
    ["M6", 62.328, 106.993],
    ["M6", 62.328, 12.493],
    ["M6", 62.328, 15.193],
    ["M6", 62.328, 17.893],
    ["M6", 62.328, 20.593],
    ["M6", 62.328, 23.293],
    ["M6", 62.328, 25.993],
    ["M6", 62.328, 28.693],
    ["M6", 62.328, 31.393],
    ["M6", 62.328, 34.093],
    ["M6", 62.328, 36.793],
    ["M6", 62.328, 39.493],
    ["M6", 62.328, 4.393],
    ["M6", 62.328, 42.193],
    ["M6", 62.328, 44.893],
    ["M6", 62.328, 47.593],
    ["M6", 62.328, 50.293],
    ["M6", 62.328, 52.993],
    ["M6", 62.328, 55.693],
    ["M6", 62.328, 58.393],
    ["M6", 62.328, 61.093],
    ["M6", 62.328, 63.793],
    ["M6", 62.328, 66.493],
    ["M6", 62.328, 69.193],
    ["M6", 62.328, 7.093],
    ["M6", 62.328, 71.893],
    ["M6", 62.328, 74.593],
    ["M6", 62.328, 77.293],
    ["M6", 62.328, 79.993],
    ["M6", 62.328, 82.693],
    ["M6", 62.328, 85.393],
    ["M6", 62.328, 88.093],
    ["M6", 62.328, 9.793],
    ["M6", 62.328, 90.793],
    ["M6", 62.328, 93.493],
    ["M6", 62.328, 96.193],
    ["M6", 62.328, 98.893],
    ["M6", 83.928, 1.693],
    ["M6", 83.928, 101.593],
    ["M6", 83.928, 104.293],
    ["M6", 83.928, 106.993],
    ["M6", 83.928, 12.493],
    ["M6", 83.928, 15.193],
    ["M6", 83.928, 17.893],
    ["M6", 83.928, 20.593],
    ["M6", 83.928, 23.293],
    ["M6", 83.928, 25.993],
    ["M6", 83.928, 28.693],
    ["M6", 83.928, 31.393],
    ["M6", 83.928, 34.093],
    ["M6", 83.928, 36.793],
    ["M6", 83.928, 39.493],
    ["M6", 83.928, 4.393],
    ["M6", 83.928, 42.193],
    ["M6", 83.928, 44.893],
    ["M6", 83.928, 47.593],
    ["M6", 83.928, 50.293],
    ["M6", 83.928, 52.993],
    ["M6", 83.928, 55.693],
    ["M6", 83.928, 58.393],
    ["M6", 83.928, 61.093],
    ["M6", 83.928, 63.793],
    ["M6", 83.928, 66.493],
    ["M6", 83.928, 69.193],
    ["M6", 83.928, 7.093],
    ["M6", 83.928, 71.893],
    ["M6", 83.928, 74.593],
    ["M6", 83.928, 77.293],
    ["M6", 83.928, 79.993],
    ["M6", 83.928, 82.693],
    ["M6", 83.928, 85.393],
    ["M6", 83.928, 88.093],
    ["M6", 83.928, 9.793],
    ["M6", 83.928, 90.793],
    ["M6", 83.928, 93.493],
    ["M6", 83.928, 96.193],
    ["M6", 83.928, 98.893],
]
sources.VSS = [
    ["M6", 104.600, 1.053],
    ["M6", 104.600, 100.953],
    ["M6", 104.600, 103.653],
    ["M6", 104.600, 106.353],
    ["M6", 104.600, 11.853],
    ["M6", 104.600, 14.553],
    ["M6", 104.600, 17.253],
    ["M6", 104.600, 19.953],
    ["M6", 104.600, 22.653],
    ["M6", 104.600, 25.353],
    ["M6", 104.600, 28.053],
    ["M6", 104.600, 3.753],
    ["M6", 104.600, 30.753],
    ["M6", 104.600, 33.453],
    ["M6", 104.600, 36.153],
    ["M6", 104.600, 38.853],
    ["M6", 104.600, 41.553],
    ["M6", 104.600, 44.253],
    ["M6", 104.600, 46.953],
    ["M6", 104.600, 49.653],
    ["M6", 104.600, 52.353],
    ["M6", 104.600, 55.053],
    ["M6", 104.600, 57.753],
    ["M6", 104.600, 6.453],
    ["M6", 104.600, 60.453],
    ["M6", 104.600, 63.153],
    ["M6", 104.600, 65.853],
    ["M6", 104.600, 68.553],
    ["M6", 104.600, 71.253],
    ["M6", 104.600, 73.953],
    ["M6", 104.600, 76.653],
    ["M6", 104.600, 79.353],
    ["M6", 104.600, 82.053],
    ["M6", 104.600, 84.753],
    ["M6", 104.600, 87.453],
    ["M6", 104.600, 9.153],
    ["M6", 104.600, 90.153],
    ["M6", 104.600, 92.853],
    ["M6", 104.600, 95.553],
    ["M6", 104.600, 98.253],
    ["M6", 126.200, 1.053],
    ["M6", 126.200, 100.953],
    ["M6", 126.200, 103.653],
    ["M6", 126.200, 106.353],
    ["M6", 126.200, 11.853],
    ["M6", 126.200, 14.553],
    ["M6", 126.200, 17.253],
    ["M6", 126.200, 19.953],
    ["M6", 126.200, 22.653],
    ["M6", 126.200, 25.353],
    ["M6", 126.200, 28.053],
    ["M6", 126.200, 3.753],
    ["M6", 126.200, 30.753],
    ["M6", 126.200, 33.453],
    ["M6", 126.200, 36.153],
    ["M6", 126.200, 38.853],
    ["M6", 126.200, 41.553],
    ["M6", 126.200, 44.253],
    ["M6", 126.200, 46.953],
    ["M6", 126.200, 49.653],
    ["M6", 126.200, 52.353],
    ["M6", 126.200, 55.053],
    ["M6", 126.200, 57.753],
    ["M6", 126.200, 6.453],
    ["M6", 126.200, 60.453],
    ["M6", 126.200, 63.153],
    ["M6", 126.200, 65.853],
    ["M6", 126.200, 68.553],
    ["M6", 126.200, 71.253],
    ["M6", 126.200, 73.953],
    ["M6", 126.200, 76.653],
    ["M6", 126.200, 79.353],
    ["M6", 126.200, 82.053],
    ["M6", 126.200, 84.753],
    ["M6", 126.200, 87.453],
    ["M6", 126.200, 9.153],
    ["M6", 126.200, 90.153],
    ["M6", 126.200, 92.853],
    ["M6", 126.200, 95.553],
    ["M6", 126.200, 98.253],
    ["M6", 18.200, 1.053],
    ["M6", 18.200, 100.953],
    ["M6", 18.200, 103.653],
    ["M6", 18.200, 106.353],
    ["M6", 18.200, 11.853],
    ["M6", 18.200, 14.553],
    ["M6", 18.200, 17.253],
    ["M6", 18.200, 19.953],
    ["M6", 18.200, 22.653],
    ["M6", 18.200, 25.353],
    ["M6", 18.200, 28.053],
    ["M6", 18.200, 3.753],
    ["M6", 18.200, 30.753],
    ["M6", 18.200, 33.453],
    ["M6", 18.200, 36.153],
    ["M6", 18.200, 38.853],
    ["M6", 18.200, 41.553],
    ["M6", 18.200, 44.253],
    ["M6", 18.200, 46.953],
    ["M6", 18.200, 49.653],
    ["M6", 18.200, 52.353],
    ["M6", 18.200, 55.053],
    ["M6", 18.200, 57.753],
    ["M6", 18.200, 6.453],
    ["M6", 18.200, 60.453],
    ["M6", 18.200, 63.153],
    ["M6", 18.200, 65.853],
    ["M6", 18.200, 68.553],
    ["M6", 18.200, 71.253],
    ["M6", 18.200, 73.953],
    ["M6", 18.200, 76.653],
    ["M6", 18.200, 79.353],
    ["M6", 18.200, 82.053],
    ["M6", 18.200, 84.753],
    ["M6", 18.200, 87.453],
    ["M6", 18.200, 9.153],
    ["M6", 18.200, 90.153],
    ["M6", 18.200, 92.853],
    ["M6", 18.200, 95.553],
    ["M6", 18.200, 98.253],
    ["M6", 39.800, 1.053],
    ["M6", 39.800, 100.953],
    ["M6", 39.800, 103.653],
    ["M6", 39.800, 106.353],
    ["M6", 39.800, 11.853],
    ["M6", 39.800, 14.553],
    ["M6", 39.800, 17.253],
    ["M6", 39.800, 19.953],
    ["M6", 39.800, 22.653],
    ["M6", 39.800, 25.353],
    ["M6", 39.800, 28.053],
    ["M6", 39.800, 3.753],
    ["M6", 39.800, 30.753],
    ["M6", 39.800, 33.453],
    ["M6", 39.800, 36.153],
    ["M6", 39.800, 38.853],
    ["M6", 39.800, 41.553],
    ["M6", 39.800, 44.253],
    ["M6", 39.800, 46.953],
    ["M6", 39.800, 49.653],
    ["M6", 39.800, 52.353],
    ["M6", 39.800, 55.053],
    ["M6", 39.800, 57.753],
    ["M6", 39.800, 6.453],
    ["M6", 39.800, 60.453],
    ["M6", 39.800, 63.153],
    ["M6", 39.800, 65.853],
    ["M6", 39.800, 68.553],
    ["M6", 39.800, 71.253],
    ["M6", 39.800, 73.953],
    ["M6", 39.800, 76.653],
    ["M6", 39.800, 79.353],
    ["M6", 39.800, 82.053],
    ["M6", 39.800, 84.753],
    ["M6", 39.800, 87.453],
    ["M6", 39.800, 9.153],
    ["M6", 39.800, 90.153],
    ["M6", 39.800, 92.853],
    ["M6", 39.800, 95.553],
    ["M6", 39.800, 98.253],
    ["M6", 61.400, 1.053],
    ["M6", 61.400, 100.953],
    ["M6", 61.400, 103.653],
    ["M6", 61.400, 106.353],
    ["M6", 61.400, 11.853],
    ["M6", 61.400, 14.553],
    ["M6", 61.400, 17.253],
    ["M6", 61.400, 19.953],
    ["M6", 61.400, 22.653],
    ["M6", 61.400, 25.353],
    ["M6", 61.400, 28.053],
    ["M6", 61.400, 3.753],
    ["M6", 61.400, 30.753],
    ["M6", 61.400, 33.453],
    ["M6", 61.400, 36.153],
    ["M6", 61.400, 38.853],
    ["M6", 61.400, 41.553],
    ["M6", 61.400, 44.253],
    ["M6", 61.400, 46.953],
    ["M6", 61.400, 49.653],
    ["M6", 61.400, 52.353],
    ["M6", 61.400, 55.053],
    ["M6", 61.400, 57.753],
    ["M6", 61.400, 6.453],
    ["M6", 61.400, 60.453],
    ["M6", 61.400, 63.153],
    ["M6", 61.400, 65.853],
    ["M6", 61.400, 68.553],
    ["M6", 61.400, 71.253],
    ["M6", 61.400, 73.953],
    ["M6", 61.400, 76.653],
    ["M6", 61.400, 79.353],
    ["M6", 61.400, 82.053],
    ["M6", 61.400, 84.753],
    ["M6", 61.400, 87.453],
    ["M6", 61.400, 9.153],
    ["M6", 61.400, 90.153],
    ["M6", 61.400, 92.853],
    ["M6", 61.400, 95.553],
    ["M6", 61.400, 98.253],
    ["M6", 83.000, 1.053],
    ["M6", 83.000, 100.953],
    ["M6", 83.000, 103.653],
    ["M6", 83.000, 106.353],
    ["M6", 83.000, 11.853],
    ["M6", 83.000, 14.553],
    ["M6", 83.000, 17.253],
    ["M6", 83.000, 19.953],
    ["M6", 83.000, 22.653],
    ["M6", 83.000, 25.353],
    ["M6", 83.000, 28.053],
    ["M6", 83.000, 3.753],
    ["M6", 83.000, 30.753],
    ["M6", 83.000, 33.453],
    ["M6", 83.000, 36.153],
    ["M6", 83.000, 38.853],
    ["M6", 83.000, 41.553],
    ["M6", 83.000, 44.253],
    ["M6", 83.000, 46.953],
    ["M6", 83.000, 49.653],
    ["M6", 83.000, 52.353],
    ["M6", 83.000, 55.053],
    ["M6", 83.000, 57.753],
    ["M6", 83.000, 6.453],
    ["M6", 83.000, 60.453],
    ["M6", 83.000, 63.153],
    ["M6", 83.000, 65.853],
    ["M6", 83.000, 68.553],
    ["M6", 83.000, 71.253],
    ["M6", 83.000, 73.953],
    ["M6", 83.000, 76.653],
    ["M6", 83.000, 79.353],
    ["M6", 83.000, 82.053],
    ["M6", 83.000, 84.753],
    ["M6", 83.000, 87.453],
    ["M6", 83.000, 9.153],
    ["M6", 83.000, 90.153],
    ["M6", 83.000, 92.853],
    ["M6", 83.000, 95.553],
    ["M6", 83.000, 98.253],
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

# SYNTHESIS
# Both levels synthesize at the slow corner. LVT comes first, so flops and tie cells are LVT.
# The stock adder map and ABC's own pass inside synth gave slower logic on ASAP7 at this size.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

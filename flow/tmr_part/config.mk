export DESIGN_NAME = tmr_part
export DESIGN_NICKNAME = tmr_part
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TMR_PART_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tmr_part_func.sdc

# MACROS
export ADDITIONAL_LEFS = $(foreach macro,$(TMR_PART_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TMR_PART_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# SYNTHESIS
# LVT comes first, so flops and tie cells are LVT. The stock adder map and ABC's
# own pass inside synth gave slower logic on ASAP7 at this size.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export DESIGN_NAME = tmr_top
export DESIGN_NICKNAME = tmr_top
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(TMR_TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tmr_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# The partition is hardened on its own and enters the top as a macro.
export SYNTH_BLACKBOXES = tmr_part

# MACROS
# The partition's SRAMs are listed too: the front end elaborates every module it reads, the
# partition's wrappers included, and a listed macro becomes a black box.
export ADDITIONAL_LEFS = $(foreach macro,$(TMR_TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(sort $(TMR_TOP_MACROS) $(TMR_PART_MACROS)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include $(PROJECT_ROOT)/flow/common/synth.mk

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

include $(PROJECT_ROOT)/flow/common/synth.mk

export PROJECT_ROOT := $(abspath .)
export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
THREADS := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
LEVELS :=
comma := ,
empty :=
space := $(empty) $(empty)
tab := $(empty)	$(empty)
define newline


endef

# A stage is keyed on its command line and on the ordered list of its inputs, so a change
# to either rebuilds that stage and every stage after it.
STAGE := flow/common/stage.sh

# ORFS synthesis of a level from its config.mk. Arguments: level, build folder, variables that
# the config.mk reads, cells left out, thread count
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(2))/orfs \
	$(strip $(3)) \
	DONT_USE_CELLS="$(strip $(4))" \
	NUM_CORES=$(strip $(5))

# Every stage script sources flow/common/stages.tcl, which sources the other common files.
FLOW_COMMON := flow/common/stages.tcl flow/common/libraries.tcl flow/common/reports.tcl \
	flow/common/scan.tcl flow/common/clock_tree.tcl flow/common/trees.tcl flow/common/threshold_swap.tcl

# A backslash, a newline and two tabs, of which make drops the first as it does in a written
# recipe. The functions that write stage commands put it where a written recipe would break
# its line, so that make echoes each stage over the same lines.
line_continuation := \$(newline)$(tab)$(tab)

.PHONY: all
all: place

include $(sort $(wildcard flow/*/rules.mk))

# FLOW
.PHONY: synth floorplan place views
synth: $(LEVELS:%=%-synth)
floorplan: $(LEVELS:%=%-floorplan)
place: $(LEVELS:%=%-place)

# Only the partition has placed views. The top's views come from its final database (make handoff).
views: tmr_part-views

# CI
# The main partition through global placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
.PHONY: ci-place
ci-place: tmr_part-ci-place

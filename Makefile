export PROJECT_ROOT := $(abspath .)
export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
THREADS := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE := flow/common/stage.sh
LEVELS :=
comma := ,
empty :=
space := $(empty) $(empty)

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

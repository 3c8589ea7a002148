LEVELS += tmr_top

TMR_TOP_BUILD ?= $(BUILD)/tmr_top
TMR_TOP_THREADS := 4
TMR_TOP_MACROS := fakeram7_2048x39 fakeram_256x64
TMR_TOP_SDC := constraints/tmr_top_func.sdc
TMR_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# PARTITION VIEWS
# The abstract and one timing model a corner, written from the partition's placed database.
TMR_TOP_PART_LEF ?= $(TMR_PART_BUILD)/views/tmr_part.lef
TMR_TOP_PART_LIB_SLOW ?= $(TMR_PART_BUILD)/views/tmr_part_slow.lib
TMR_TOP_PART_LIB_FAST ?= $(TMR_PART_BUILD)/views/tmr_part_fast.lib
TMR_TOP_PART_VIEWS := $(TMR_TOP_PART_LEF) $(TMR_TOP_PART_LIB_SLOW) $(TMR_TOP_PART_LIB_FAST)

# The partition enters synthesis as a black box, so every RTL file but the macro models is read.
TMR_TOP_RTL ?= rtl/tmr_pkg.sv $(filter-out rtl/tmr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

tmr_top_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/tmr_top/config.mk \
	WORK_HOME=$(abspath $(TMR_TOP_BUILD))/orfs \
	TMR_TOP_RTL="$(abspath $(TMR_TOP_RTL))" \
	TMR_TOP_MACROS="$(TMR_TOP_MACROS)" \
	TMR_PART_MACROS="$(TMR_PART_MACROS)" \
	DONT_USE_CELLS="$(TMR_TOP_DONT_USE)" \
	NUM_CORES=$(TMR_TOP_THREADS)

tmr_top_stage = env LEVEL_BUILD=$(TMR_TOP_BUILD) MACROS="$(TMR_TOP_MACROS)" SDC=$(TMR_TOP_SDC) \
	THREADS=$(TMR_TOP_THREADS) DONT_USE="$(filter-out SDF*,$(TMR_TOP_DONT_USE))" \
	PART_LEF=$(TMR_TOP_PART_LEF) PART_LIB_SLOW=$(TMR_TOP_PART_LIB_SLOW) \
	PART_LIB_FAST=$(TMR_TOP_PART_LIB_FAST) \
	STAGE_INPUT=$(TMR_TOP_BUILD)/$(1).odb STAGE_OUTPUT=$(TMR_TOP_BUILD)/$(2).odb \
	openroad -no_init -no_splash -exit -threads $(TMR_TOP_THREADS) \
	-log $(TMR_TOP_BUILD)/logs/$(2).log flow/tmr_top/$(3).tcl

TMR_TOP_COMMON := flow/common/libraries.tcl flow/common/reports.tcl flow/common/scan.tcl \
	flow/tmr_top/common.tcl $(TMR_TOP_SDC)

.PHONY: tmr_top-synth tmr_top-floorplan tmr_top-global-place tmr_top-place

# SYNTHESIS
# The front end hands the black box the partition's local parameters, which the timer's
# Verilog reader refuses, so they are stripped from the four instances.
tmr_top-synth:
	@mkdir -p $(TMR_TOP_BUILD)/logs
	$(STAGE) $(TMR_TOP_BUILD)/1_synth.stamp $(TMR_TOP_BUILD)/1_synth.v -- \
		$(TMR_TOP_RTL) flow/tmr_top/config.mk $(TMR_TOP_SDC) -- \
		sh -c 'rm -rf $(TMR_TOP_BUILD)/orfs && \
		$(tmr_top_orfs) $(abspath $(TMR_TOP_BUILD))/orfs/results/asap7/tmr_top/base/1_2_yosys.v > $(TMR_TOP_BUILD)/logs/1_synth.log 2>&1 && \
		sed -E "/^ *tmr_part #\($$/,/^ *\) /{ s/ #\($$//; /^ *\./d; s/^( *)\) /\1/; }" \
			$(TMR_TOP_BUILD)/orfs/results/asap7/tmr_top/base/1_2_yosys.v > $(TMR_TOP_BUILD)/1_synth.v && \
		cp $(TMR_TOP_BUILD)/orfs/reports/asap7/tmr_top/base/synth_stat.txt $(TMR_TOP_BUILD)/1_synth_stat.txt'

# FLOORPLAN, TAPS AND POWER GRID, SCAN SWAP
tmr_top-floorplan: tmr_top-synth
	$(STAGE) $(TMR_TOP_BUILD)/2_floorplan.stamp $(TMR_TOP_BUILD)/2_floorplan.odb -- \
		$(TMR_TOP_BUILD)/1_synth.stamp $(TMR_TOP_PART_VIEWS) flow/tmr_top/floorplan.tcl $(TMR_TOP_COMMON) -- \
		env NETLIST=$(TMR_TOP_BUILD)/1_synth.v $(call tmr_top_stage,1_synth,2_floorplan,floorplan)
	$(STAGE) $(TMR_TOP_BUILD)/3_pdn.stamp $(TMR_TOP_BUILD)/3_pdn.odb -- \
		$(TMR_TOP_BUILD)/2_floorplan.stamp flow/tmr_top/pdn.tcl $(TMR_TOP_COMMON) -- \
		$(call tmr_top_stage,2_floorplan,3_pdn,pdn)
	$(STAGE) $(TMR_TOP_BUILD)/4_scan.stamp $(TMR_TOP_BUILD)/4_scan.odb -- \
		$(TMR_TOP_BUILD)/3_pdn.stamp flow/tmr_top/scan_swap.tcl $(TMR_TOP_COMMON) -- \
		$(call tmr_top_stage,3_pdn,4_scan,scan_swap)

# PLACEMENT
tmr_top-global-place: tmr_top-floorplan
	$(STAGE) $(TMR_TOP_BUILD)/5_global_place.stamp $(TMR_TOP_BUILD)/5_global_place.odb -- \
		$(TMR_TOP_BUILD)/4_scan.stamp flow/tmr_top/global_place.tcl $(TMR_TOP_COMMON) -- \
		$(call tmr_top_stage,4_scan,5_global_place,global_place)
	$(STAGE) $(TMR_TOP_BUILD)/6_stitch.stamp $(TMR_TOP_BUILD)/6_stitch.odb -- \
		$(TMR_TOP_BUILD)/5_global_place.stamp flow/tmr_top/scan_stitch.tcl $(TMR_TOP_COMMON) -- \
		$(call tmr_top_stage,5_global_place,6_stitch,scan_stitch)

tmr_top-place: tmr_top-global-place
	$(STAGE) $(TMR_TOP_BUILD)/7_place.stamp $(TMR_TOP_BUILD)/7_place.odb -- \
		$(TMR_TOP_BUILD)/6_stitch.stamp flow/tmr_top/detail_place.tcl $(TMR_TOP_COMMON) -- \
		$(call tmr_top_stage,6_stitch,7_place,detail_place)

# FLOORPLAN CHECK
# Both levels are held at detailed placement, where every cell stands on a legal site.
TMR_PART_CHECK_DB ?= $(TMR_PART_BUILD)/8_place.odb
TMR_TOP_CHECK_DB ?= $(TMR_TOP_BUILD)/7_place.odb
CI_SCRATCH := $(BUILD)/ci_scratch
check_floorplan = env LEVEL=$(1) DB=$(2) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan-part check-floorplan-top check-floorplan-negative

check-floorplan-part:
	$(call check_floorplan,tmr_part,$(TMR_PART_CHECK_DB))

check-floorplan-top:
	$(call check_floorplan,tmr_top,$(TMR_TOP_CHECK_DB))

# The damaged copy must fail on each of the three faults that the case plants.
check-floorplan-negative:
	@mkdir -p $(CI_SCRATCH)
	env DB=$(TMR_PART_CHECK_DB) BAD_DB=$(CI_SCRATCH)/floorplan_damaged.odb \
		openroad -no_init -no_splash -exit tests/cases/floorplan_damaged.tcl
	if $(call check_floorplan,tmr_part,$(CI_SCRATCH)/floorplan_damaged.odb) > $(CI_SCRATCH)/floorplan_damaged.txt 2>&1; then \
		echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	grep -q '^FAIL pins_facing/' $(CI_SCRATCH)/floorplan_damaged.txt
	grep -q '^FAIL pin_sides:' $(CI_SCRATCH)/floorplan_damaged.txt
	grep -q '^FAIL scan/stitched:' $(CI_SCRATCH)/floorplan_damaged.txt
	@echo "check_floorplan failed the damaged floorplan as expected"

# CI
# Bench on RTL at both levels, the partition through global placement and on to detailed
# placement, early sign-off of each level on what CI built, and the floorplan check with its
# negative case.
.PHONY: ci
ci:
	@mkdir -p $(CI_SCRATCH)
	signoff run -j $(TMR_TOP_THREADS) signoff/tmr_part.toml --only lock,design,bench --out $(CI_SCRATCH)/tmr_part_bench
	signoff run -j $(TMR_TOP_THREADS) signoff/tmr_top.toml --only lock,design,bench --out $(CI_SCRATCH)/tmr_top_bench
	$(MAKE) ci-place
	$(MAKE) tmr_part-place
	signoff run -j $(TMR_TOP_THREADS) signoff/tmr_part.toml --early $(TMR_PART_CHECK_DB) --out $(CI_SCRATCH)/tmr_part_early
	$(MAKE) tmr_top-synth
	signoff run -j $(TMR_TOP_THREADS) signoff/tmr_top.toml --early $(TMR_TOP_BUILD)/1_synth.v --out $(CI_SCRATCH)/tmr_top_early
	$(MAKE) check-floorplan-part check-floorplan-negative

# LAYOUT PICTURE
TMR_TOP_PICTURE_LEFS = $(subst $(space),$(comma),$(strip $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,$(TMR_TOP_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) $(abspath $(TMR_TOP_PART_LEF))))
empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: tmr_top-picture
tmr_top-picture:
	env STAGE_INPUT=$(TMR_TOP_BUILD)/7_place.odb PICTURE_DEF=$(TMR_TOP_BUILD)/picture.def \
		openroad -no_init -no_splash -exit flow/tmr_top/picture_def.tcl
	klayout -zz -r flow/tmr_top/picture.py -rd def_file=$(TMR_TOP_BUILD)/picture.def \
		-rd lefs=$(TMR_TOP_PICTURE_LEFS) -rd png_file=runs/tmr_top_place.png -rd width=1600 -rd height=1000

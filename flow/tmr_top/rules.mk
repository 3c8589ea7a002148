LEVELS += tmr_top

TMR_TOP_BUILD ?= $(BUILD)/tmr_top
# The thread count reaches the tools through the environment, so that it stays out of the
# stage keys and a run on more threads keeps the stages already built. Detailed route took
# 65 minutes on 4 threads.
TMR_TOP_THREADS := 8
export TMR_TOP_THREADS
TMR_TOP_MACROS := fakeram7_2048x39 fakeram_256x64
TMR_TOP_SDC := constraints/tmr_top_func.sdc
TMR_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# PARTITION VIEWS
# The abstract and one timing model a corner, written from the partition's placed database.
TMR_TOP_PART_LEF ?= $(TMR_PART_BUILD)/views/tmr_part.lef
TMR_TOP_PART_LIB_SLOW ?= $(TMR_PART_BUILD)/views/tmr_part_slow.lib
TMR_TOP_PART_LIB_FAST ?= $(TMR_PART_BUILD)/views/tmr_part_fast.lib
TMR_TOP_PART_VIEWS := $(TMR_TOP_PART_LEF) $(TMR_TOP_PART_LIB_SLOW) $(TMR_TOP_PART_LIB_FAST)

# The typical model, which only sign-off reads, is written here from the same database: the
# routed one with the parasitics that come with the views, or in CI the placed one.
TMR_TOP_PART_LIB_TYPICAL ?= $(TMR_TOP_BUILD)/part_views/tmr_part_typical.lib
TMR_TOP_PART_SPEF ?= $(dir $(TMR_TOP_PART_LEF))tmr_part.spef
TMR_TOP_PART_ROUTED = $(wildcard $(TMR_PART_BUILD)/14_final.stamp)
TMR_TOP_PART_VIEW_STAGE = $(if $(TMR_TOP_PART_ROUTED),14_final,8_place)

# The partition enters synthesis as a black box, so every RTL file but the macro models is read.
TMR_TOP_RTL ?= rtl/tmr_pkg.sv $(filter-out rtl/tmr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

tmr_top_orfs = $(call orfs,tmr_top,$(TMR_TOP_BUILD), \
	TMR_TOP_RTL="$(abspath $(TMR_TOP_RTL))" TMR_TOP_MACROS="$(TMR_TOP_MACROS)" TMR_PART_MACROS="$(TMR_PART_MACROS)", \
	$(TMR_TOP_DONT_USE),$$TMR_TOP_THREADS)

tmr_top_openroad = sh -c 'exec env THREADS=$$TMR_TOP_THREADS openroad -no_init -no_splash -exit \
	-threads $$TMR_TOP_THREADS -log $(1) $(2)'

tmr_top_stage = env LEVEL_BUILD=$(TMR_TOP_BUILD) MACROS="$(TMR_TOP_MACROS)" SDC=$(TMR_TOP_SDC) \
	DONT_USE="$(filter-out SDF*,$(TMR_TOP_DONT_USE))" \
	PART_LEF=$(TMR_TOP_PART_LEF) PART_LIB_SLOW=$(TMR_TOP_PART_LIB_SLOW) \
	PART_LIB_FAST=$(TMR_TOP_PART_LIB_FAST) \
	STAGE_INPUT=$(TMR_TOP_BUILD)/$(1).odb STAGE_OUTPUT=$(TMR_TOP_BUILD)/$(2).odb \
	$(call tmr_top_openroad,$(TMR_TOP_BUILD)/logs/$(2).log,flow/tmr_top/$(3).tcl)

TMR_TOP_COMMON := $(FLOW_COMMON) flow/tmr_top/common.tcl $(TMR_TOP_SDC)

# Arguments: input stage, output stage, script, inputs between the input stamp and the common
# files (the script if empty), environment, output file (the database if empty)
tmr_top_step = $(STAGE) $(TMR_TOP_BUILD)/$(2).stamp $(or $(6),$(TMR_TOP_BUILD)/$(2).odb) -- \
	$(line_continuation)$(TMR_TOP_BUILD)/$(1).stamp $(or $(4),flow/tmr_top/$(3).tcl) $(TMR_TOP_COMMON) -- \
	$(line_continuation)$(if $(5),$(5) )$(call tmr_top_stage,$(1),$(2),$(3))

.PHONY: tmr_top-synth tmr_top-floorplan tmr_top-global-place tmr_top-place tmr_top-route-estimate \
	tmr_top-part-typical tmr_top-cts tmr_top-global-route tmr_top-route tmr_top-eco tmr_top-final

# SYNTHESIS
# The front end hands the black box the partition's local parameters, which the timer's
# Verilog reader refuses, so they are stripped from the four instances.
tmr_top-synth:
	@mkdir -p $(TMR_TOP_BUILD)/logs
	$(STAGE) $(TMR_TOP_BUILD)/1_synth.stamp $(TMR_TOP_BUILD)/1_synth.v -- \
		$(TMR_TOP_RTL) flow/tmr_top/config.mk flow/common/synth.mk $(TMR_TOP_SDC) -- \
		sh -c 'rm -rf $(TMR_TOP_BUILD)/orfs && \
		$(tmr_top_orfs) $(abspath $(TMR_TOP_BUILD))/orfs/results/asap7/tmr_top/base/1_2_yosys.v > $(TMR_TOP_BUILD)/logs/1_synth.log 2>&1 && \
		sed -E "/^ *tmr_part #\($$/,/^ *\) /{ s/ #\($$//; /^ *\./d; s/^( *)\) /\1/; }" \
			$(TMR_TOP_BUILD)/orfs/results/asap7/tmr_top/base/1_2_yosys.v > $(TMR_TOP_BUILD)/1_synth.v && \
		cp $(TMR_TOP_BUILD)/orfs/reports/asap7/tmr_top/base/synth_stat.txt $(TMR_TOP_BUILD)/1_synth_stat.txt'

# FLOORPLAN, TAPS AND POWER GRID, SCAN SWAP
tmr_top-floorplan: tmr_top-synth
	$(call tmr_top_step,1_synth,2_floorplan,floorplan,$(TMR_TOP_PART_VIEWS) flow/tmr_top/floorplan.tcl,env NETLIST=$(TMR_TOP_BUILD)/1_synth.v)
	$(call tmr_top_step,2_floorplan,3_pdn,pdn)
	$(call tmr_top_step,3_pdn,4_scan,scan_swap)

# PLACEMENT
tmr_top-global-place: tmr_top-floorplan
	$(call tmr_top_step,4_scan,5_global_place,global_place)
	$(call tmr_top_step,5_global_place,6_stitch,scan_stitch)

tmr_top-place: tmr_top-global-place
	$(call tmr_top_step,6_stitch,7_place,detail_place)

# GLOBAL ROUTE ESTIMATE
# Congestion and timing of the placed top after global routing, which writes no database.
tmr_top-route-estimate: tmr_top-place
	$(call tmr_top_step,7_place,8_route_estimate,route_estimate,,,$(TMR_TOP_BUILD)/figures/8_route_estimate.txt)

# CLOCK TREE
tmr_top-cts: tmr_top-place
	$(call tmr_top_step,7_place,9_cts,cts,$(TMR_TOP_PART_LIB_SLOW) flow/tmr_top/cts.tcl)

# ROUTING
# Global route stops on its own, so that its slack after repair can be read before the
# detailed router starts.
tmr_top-global-route: tmr_top-cts
	$(call tmr_top_step,9_cts,10_global_route,global_route)

tmr_top-route: tmr_top-global-route
	$(call tmr_top_step,10_global_route,11_route,detail_route)
	$(call tmr_top_step,11_route,12_fill,fill)

# ECO
# A script on the routed database. It swaps threshold flavours where extracted slack is short,
# repairs what still misses, routes again only the changed nets and those with router markers,
# and extracts its result. It runs twice, the second time on the first round's extraction. An
# attempt whose router stops on a pin without an access point starts the stage again
# (flow/common/eco_attempts.sh).

# Arguments: input stage, output stage, stage whose router markers are read, inputs between
# the input stamp and the script
tmr_top_eco = $(STAGE) $(TMR_TOP_BUILD)/$(2).stamp $(TMR_TOP_BUILD)/$(2).odb -- \
	$(line_continuation)$(TMR_TOP_BUILD)/$(1).stamp $(if $(4),$(4) )flow/tmr_top/eco.tcl flow/common/eco.tcl \
	$(line_continuation)flow/common/eco_attempts.sh $(TMR_TOP_COMMON) -- \
	$(line_continuation)env ECO_SPEF=$(TMR_TOP_BUILD)/$(1).spef ECO_DRC=$(TMR_TOP_BUILD)/reports/$(3)_drc.rpt \
	$(line_continuation)ECO_ACCESS=$(TMR_TOP_BUILD)/reports/$(2)_access.txt flow/common/eco_attempts.sh 3 \
	$(line_continuation)$(call tmr_top_stage,$(1),$(2),eco)

tmr_top-eco: tmr_top-route
	$(call tmr_top_eco,12_fill,13_eco_1,11_route,$(TMR_TOP_BUILD)/12_fill.spef)
	$(call tmr_top_eco,13_eco_1,13_eco,13_eco_1)

# FINAL DATABASE AND GDS
# The SRAM macros have no layout in the kit and stay empty cells. The partition is streamed
# from its own GDS when one exists, and is otherwise an empty cell too.
TMR_TOP_FINAL := $(TMR_TOP_BUILD)/final
TMR_TOP_PART_GDS ?= $(dir $(TMR_TOP_PART_LEF))tmr_part.gds
TMR_TOP_PART_GDS_MERGED := $(TMR_TOP_FINAL)/tmr_part_merged.gds
TMR_TOP_GDS_FILES = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	$(if $(wildcard $(TMR_TOP_PART_GDS)),$(abspath $(TMR_TOP_PART_GDS_MERGED)))
TMR_TOP_GDS_EMPTY = $(if $(wildcard $(TMR_TOP_PART_GDS)),fake.*,fake.*|tmr_part)
tmr_top-final: tmr_top-eco
	$(call tmr_top_step,13_eco,14_final,final)
	$(STAGE) $(TMR_TOP_BUILD)/15_gds.stamp $(TMR_TOP_FINAL)/tmr_top.gds -- \
		$(TMR_TOP_BUILD)/14_final.stamp $(wildcard $(TMR_TOP_PART_GDS)) flow/tmr_top/part_gds_vias.py -- \
		sh -c '$(if $(wildcard $(TMR_TOP_PART_GDS)),klayout -zz -rd source=$(TMR_TOP_PART_GDS) \
			-rd target=$(TMR_TOP_PART_GDS_MERGED) -r flow/tmr_top/part_gds_vias.py && )\
		$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
			--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TMR_TOP_FINAL)/tmr_top.lyt \
			--lef-files $(subst $(comma),$(space),$(TMR_TOP_PICTURE_LEFS)) --reference-dir $(TMR_TOP_FINAL) && \
		env GDS_ALLOW_EMPTY="$(TMR_TOP_GDS_EMPTY)" klayout -zz -rd design_name=tmr_top \
			-rd in_def=$(TMR_TOP_FINAL)/tmr_top.def -rd in_files="$(TMR_TOP_GDS_FILES)" -rd seal_file= \
			-rd out_file=$(TMR_TOP_FINAL)/tmr_top.gds -rd tech_file=$(TMR_TOP_FINAL)/tmr_top.lyt -rd layer_map= \
			-r $(FLOW_HOME)/util/def2stream.py > $(TMR_TOP_BUILD)/logs/15_gds.log 2>&1'

# TYPICAL PARTITION VIEW
tmr_top-part-typical:
	@mkdir -p $(TMR_TOP_BUILD)/logs $(dir $(TMR_TOP_PART_LIB_TYPICAL))
	$(STAGE) $(TMR_TOP_BUILD)/part_typical.stamp $(TMR_TOP_PART_LIB_TYPICAL) -- \
		$(TMR_PART_BUILD)/$(TMR_TOP_PART_VIEW_STAGE).stamp $(if $(TMR_TOP_PART_ROUTED),$(TMR_TOP_PART_SPEF)) \
		flow/tmr_top/partition_view.tcl flow/common/libraries.tcl $(TMR_PART_SDC) -- \
		env STAGE_INPUT=$(TMR_PART_BUILD)/$(TMR_TOP_PART_VIEW_STAGE).odb \
		$(if $(TMR_TOP_PART_ROUTED),VIEW_SPEF=$(TMR_TOP_PART_SPEF)) MACROS="$(TMR_PART_MACROS)" SDC=$(TMR_PART_SDC) \
		VIEW_FILE=$(TMR_TOP_PART_LIB_TYPICAL) \
		$(call tmr_top_openroad,$(TMR_TOP_BUILD)/logs/part_typical.log,flow/tmr_top/partition_view.tcl)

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

# The damaged copy of each level must fail on each of the four faults that the case plants.
CHECK_FLOORPLAN_FAULTS := pins_facing/ keepouts: pin_sides: scan/stitched:
check_floorplan_negative = \
	env DB=$(2) BAD_DB=$(CI_SCRATCH)/floorplan_damaged_$(1).odb \
		openroad -no_init -no_splash -exit tests/cases/floorplan_damaged.tcl && \
	if $(call check_floorplan,$(1),$(CI_SCRATCH)/floorplan_damaged_$(1).odb) > $(CI_SCRATCH)/floorplan_damaged_$(1).txt 2>&1; then \
		echo "check_floorplan passed a damaged $(1)"; exit 1; fi && \
	for fault in $(CHECK_FLOORPLAN_FAULTS); do \
		grep -q "^FAIL $$fault" $(CI_SCRATCH)/floorplan_damaged_$(1).txt || { echo "check_floorplan missed $$fault in $(1)"; exit 1; }; \
	done

check-floorplan-negative:
	@mkdir -p $(CI_SCRATCH)
	$(call check_floorplan_negative,tmr_part,$(TMR_PART_CHECK_DB))
	$(call check_floorplan_negative,tmr_top,$(TMR_TOP_CHECK_DB))
	@echo "check_floorplan failed both damaged levels on every fault, as expected"

# CI
# The top's bench, coverage and mutants, the longest job, run beside the flow. The flow
# takes the partition through global placement with its failure conditions, then through
# detailed placement to its views, and the top through detailed placement on those views.
# Early sign-off judges each placed level, the floorplan check holds both, with its negative
# case, and the partition's bench, coverage and mutants come last. The key proof and the
# four-state reset check follow the top's bench. Each branch gets half of the six threads.
CI_THREADS := 3

.PHONY: ci ci-bench ci-flow
ci:
	@mkdir -p $(CI_SCRATCH)
	$(MAKE) --no-print-directory -j2 ci-bench ci-flow

ci-bench:
	signoff run -j $(CI_THREADS) signoff/tmr_top.toml --only lock,design,bench,coverage,mutants --out $(CI_SCRATCH)/tmr_top_bench
	$(MAKE) --no-print-directory checks-key-unit checks-xcheck

ci-flow:
	$(MAKE) --no-print-directory ci-place tmr_part-views THREADS=$(CI_THREADS)
	signoff run -j $(CI_THREADS) signoff/tmr_part.toml --early $(TMR_PART_CHECK_DB) --out $(CI_SCRATCH)/tmr_part_early
	$(MAKE) --no-print-directory tmr_top-part-typical tmr_top-place TMR_TOP_THREADS=$(CI_THREADS)
	signoff run -j $(CI_THREADS) signoff/tmr_top.toml --early $(TMR_TOP_CHECK_DB) --out $(CI_SCRATCH)/tmr_top_early
	$(MAKE) --no-print-directory check-floorplan-part check-floorplan-top check-floorplan-negative
	signoff run -j $(CI_THREADS) signoff/tmr_part.toml --only lock,design,bench,coverage,mutants --out $(CI_SCRATCH)/tmr_part_bench

# LAYOUT PICTURE
TMR_TOP_PICTURE_LEFS = $(subst $(space),$(comma),$(strip $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,$(TMR_TOP_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) $(abspath $(TMR_TOP_PART_LEF))))

tmr_top_picture = env STAGE_INPUT=$(1) PICTURE_DEF=$(2) \
		openroad -no_init -no_splash -exit flow/tmr_top/picture_def.tcl && \
	klayout -zz -r flow/common/picture.py -rd layers=all -rd def_file=$(2) \
		-rd lefs=$(TMR_TOP_PICTURE_LEFS) -rd png_file=$(3) -rd width=1600 -rd height=1000

.PHONY: tmr_top-picture tmr_top-route-picture
tmr_top-picture:
	$(call tmr_top_picture,$(TMR_TOP_BUILD)/7_place.odb,$(TMR_TOP_BUILD)/picture.def,runs/tmr_top_place.png)

tmr_top-route-picture:
	$(call tmr_top_picture,$(TMR_TOP_BUILD)/14_final.odb,$(TMR_TOP_BUILD)/picture_route.def,runs/tmr_top_route.png)

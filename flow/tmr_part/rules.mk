LEVELS += tmr_part

TMR_PART_BUILD ?= $(BUILD)/tmr_part
TMR_PART_MACROS := fakeram_32x46 fakeram7_64x28 fakeram7_128x64 fakeram_256x64 fakeregfile_64x64
TMR_PART_SDC := constraints/tmr_part_func.sdc
TMR_PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The design file lists the partition's sources for sign-off, so synthesis reads the same list.
TMR_PART_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tmr_part.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(TMR_PART_RTL)),)
TMR_PART_RTL := rtl/tmr_pkg.sv $(filter-out rtl/tmr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

tmr_part_orfs = $(call orfs,tmr_part,$(TMR_PART_BUILD), \
	TMR_PART_RTL="$(abspath $(TMR_PART_RTL))" TMR_PART_MACROS="$(TMR_PART_MACROS)", \
	$(TMR_PART_DONT_USE),$(THREADS))

# Every OpenROAD stage reads the previous stage's database and writes its own.
tmr_part_stage = env LEVEL_BUILD=$(TMR_PART_BUILD) MACROS="$(TMR_PART_MACROS)" SDC=$(TMR_PART_SDC) \
	THREADS=$(THREADS) DONT_USE="$(filter-out SDF*,$(TMR_PART_DONT_USE))" \
	STAGE_INPUT=$(TMR_PART_BUILD)/$(1).odb STAGE_OUTPUT=$(TMR_PART_BUILD)/$(2).odb \
	$(OPENROAD) -log $(TMR_PART_BUILD)/logs/$(2).log flow/tmr_part/$(3).tcl

TMR_PART_COMMON := $(FLOW_COMMON) $(TMR_PART_SDC)

# Arguments: input stage, output stage, script, inputs between the input stamp and the common
# files (the script if empty), environment, output file (the database if empty)
tmr_part_step = $(STAGE) $(TMR_PART_BUILD)/$(2).stamp $(or $(6),$(TMR_PART_BUILD)/$(2).odb) -- \
	$(line_continuation)$(TMR_PART_BUILD)/$(1).stamp $(or $(4),flow/tmr_part/$(3).tcl) $(TMR_PART_COMMON) -- \
	$(line_continuation)$(if $(5),$(5) )$(call tmr_part_stage,$(1),$(2),$(3))

.PHONY: tmr_part-synth tmr_part-floorplan tmr_part-global-place tmr_part-place tmr_part-views tmr_part-cts \
	tmr_part-route tmr_part-eco tmr_part-final tmr_part-handoff \
	tmr_part-ci-place tmr_part-ci-place-negative tmr_part-check-mirror-negative

# SYNTHESIS
tmr_part-synth:
	@mkdir -p $(TMR_PART_BUILD)/logs
	$(STAGE) $(TMR_PART_BUILD)/1_synth.stamp $(TMR_PART_BUILD)/1_synth.v -- \
		$(TMR_PART_RTL) flow/tmr_part/config.mk flow/common/synth.mk $(TMR_PART_SDC) -- \
		sh -c 'rm -rf $(TMR_PART_BUILD)/orfs && \
		$(tmr_part_orfs) $(abspath $(TMR_PART_BUILD))/orfs/results/asap7/tmr_part/base/1_2_yosys.v > $(TMR_PART_BUILD)/logs/1_synth.log 2>&1 && \
		cp $(TMR_PART_BUILD)/orfs/results/asap7/tmr_part/base/1_2_yosys.v $(TMR_PART_BUILD)/1_synth.v && \
		cp $(TMR_PART_BUILD)/orfs/reports/asap7/tmr_part/base/synth_stat.txt $(TMR_PART_BUILD)/1_synth_stat.txt'

# FLOORPLAN
tmr_part-floorplan: tmr_part-synth
	$(call tmr_part_step,1_synth,2_floorplan,floorplan,,env NETLIST=$(TMR_PART_BUILD)/1_synth.v)
	$(call tmr_part_step,2_floorplan,3_tapcell,tapcell)
	$(call tmr_part_step,3_tapcell,4_pdn,pdn)
	$(call tmr_part_step,4_pdn,5_scan,scan_swap)

# PLACEMENT
tmr_part-global-place: tmr_part-floorplan
	$(call tmr_part_step,5_scan,6_global_place,global_place)
	$(call tmr_part_step,6_global_place,7_stitch,scan_stitch)

tmr_part-place: tmr_part-global-place
	$(call tmr_part_step,7_stitch,8_place,detail_place)

# CLOCK TREE
tmr_part-cts: tmr_part-place
	$(call tmr_part_step,8_place,9_cts,cts)

# ROUTING
tmr_part-route: tmr_part-cts
	$(call tmr_part_step,9_cts,10_global_route,global_route)
	$(call tmr_part_step,10_global_route,11_route,detail_route)
	$(call tmr_part_step,11_route,12_fill,fill)

# ECO
# A script on the routed database. It repairs only what misses on extracted parasitics.
tmr_part-eco: tmr_part-route
	$(call tmr_part_step,12_fill,13_eco,eco,$(TMR_PART_BUILD)/12_fill.spef flow/tmr_part/eco.tcl)

# FINAL DATABASE AND GDS
# The fakeram and fakeregfile macros have no layout in the kit, so they stay empty cells.
TMR_PART_FINAL := $(TMR_PART_BUILD)/final
TMR_PART_GDS_FILES = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
tmr_part-final: tmr_part-eco
	$(call tmr_part_step,13_eco,14_final,final)
	$(STAGE) $(TMR_PART_BUILD)/15_gds.stamp $(TMR_PART_FINAL)/tmr_part.gds -- \
		$(TMR_PART_BUILD)/14_final.stamp -- \
		sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
			--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TMR_PART_FINAL)/tmr_part.lyt \
			--lef-files $(TMR_PART_LEFS) --reference-dir $(TMR_PART_FINAL) && \
		env GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=tmr_part \
			-rd in_def=$(TMR_PART_FINAL)/tmr_part.def -rd in_files="$(TMR_PART_GDS_FILES)" -rd seal_file= \
			-rd out_file=$(TMR_PART_FINAL)/tmr_part.gds -rd tech_file=$(TMR_PART_FINAL)/tmr_part.lyt -rd layer_map= \
			-r $(FLOW_HOME)/util/def2stream.py > $(TMR_PART_BUILD)/logs/15_gds.log 2>&1'

# CI
tmr_part-ci-place: tmr_part-global-place
	$(call tmr_part_stage,7_stitch,7_stitch_check,check_place)
	$(MAKE) --no-print-directory tmr_part-ci-place-negative

# PICTURE
TMR_PART_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,$(TMR_PART_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

runs/tmr_part_place.png: $(TMR_PART_BUILD)/8_place.odb flow/common/picture.py
	echo 'read_db $<; write_def $(TMR_PART_BUILD)/8_place.def' > $(TMR_PART_BUILD)/write_def.tcl
	$(OPENROAD) $(TMR_PART_BUILD)/write_def.tcl
	klayout -zz -rd def_file=$(TMR_PART_BUILD)/8_place.def -rd png_file=$@ \
		-rd lefs=$(subst $(space),$(comma),$(strip $(TMR_PART_LEFS))) -rd width=1000 -rd height=830 \
		-r flow/common/picture.py

runs/tmr_part_route.png: $(TMR_PART_FINAL)/tmr_part.def flow/common/picture.py
	klayout -zz -rd def_file=$< -rd png_file=$@ -rd wires=1 \
		-rd lefs=$(subst $(space),$(comma),$(strip $(TMR_PART_LEFS))) -rd width=1000 -rd height=830 \
		-r flow/common/picture.py

# VIEWS
# Abstract, netlist and a timing model a corner, from the placed database, for CI and for a
# top that starts early. The abstract is then placed in every orientation that the top uses
# and its pins held to the M4 grid. The placed and the routed views share one folder, so each
# target drops the other's stamps.

# Arguments: input stage, stamp prefix, corner, parasitics
tmr_part_view = $(call tmr_part_step,$(1),$(2)_$(3),views,,env VIEW_CORNER=$(3)$(if $(4), VIEW_SPEF=$(4)),$(TMR_PART_BUILD)/views/tmr_part_$(3).lib)

tmr_part-views: tmr_part-place
	rm -f $(TMR_PART_BUILD)/handoff_slow.stamp $(TMR_PART_BUILD)/handoff_fast.stamp
	$(call tmr_part_view,8_place,views,slow)
	$(call tmr_part_view,8_place,views,fast)
	env ABSTRACT=$(TMR_PART_BUILD)/views/tmr_part.lef \
		$(OPENROAD) -log $(TMR_PART_BUILD)/logs/check_mirror.log flow/tmr_part/check_mirror.tcl

# CI CHECK, NEGATIVE CASE
# The placement check must fail on a damaged copy of the stitched database read with a
# constraint that matches nothing, and name each of the four faults.
TMR_PART_CI_SCRATCH := $(BUILD)/ci_scratch/tmr_part
tmr_part-ci-place-negative: tmr_part-global-place
	@mkdir -p $(TMR_PART_CI_SCRATCH)
	env DB=$(TMR_PART_BUILD)/7_stitch.odb BAD_DB=$(TMR_PART_CI_SCRATCH)/place_damaged.odb \
		$(OPENROAD) tests/cases/place_damaged.tcl
	if env LEVEL_BUILD=$(TMR_PART_CI_SCRATCH) MACROS="$(TMR_PART_MACROS)" THREADS=$(THREADS) \
		SDC=tests/cases/place_unmatched.sdc STAGE_INPUT=$(TMR_PART_CI_SCRATCH)/place_damaged.odb \
		$(OPENROAD) flow/tmr_part/check_place.tcl > $(TMR_PART_CI_SCRATCH)/place_damaged.txt 2>&1; then \
		echo "check_place passed a damaged placement"; exit 1; fi
	grep -q '^CHECK FAIL: constraint matches nothing: get_ports .*rsp_data' $(TMR_PART_CI_SCRATCH)/place_damaged.txt
	grep -q '^CHECK FAIL: [0-9]* unconstrained endpoints' $(TMR_PART_CI_SCRATCH)/place_damaged.txt
	grep -q '^CHECK FAIL: macros .* overlap' $(TMR_PART_CI_SCRATCH)/place_damaged.txt
	grep -q '^CHECK FAIL: supply pin .*/VDD is not on a POWER net' $(TMR_PART_CI_SCRATCH)/place_damaged.txt
	@echo "check_place failed the damaged placement on all four faults, as expected"

# HAND-OFF VIEWS
# The same views from the final database, timed on its extracted parasitics, with the SPEF,
# the netlist and the constraints of both modes beside them.
tmr_part-handoff: tmr_part-final
	rm -f $(TMR_PART_BUILD)/views_slow.stamp $(TMR_PART_BUILD)/views_fast.stamp
	$(call tmr_part_view,14_final,handoff,slow,$(TMR_PART_FINAL)/tmr_part.spef)
	$(call tmr_part_view,14_final,handoff,fast,$(TMR_PART_FINAL)/tmr_part.spef)
	cp $(TMR_PART_FINAL)/tmr_part.spef $(TMR_PART_FINAL)/tmr_part.gds $(TMR_PART_BUILD)/views/
	cp constraints/tmr_part_func.sdc constraints/tmr_part_shift.sdc $(TMR_PART_BUILD)/views/
	env ABSTRACT=$(TMR_PART_BUILD)/views/tmr_part.lef \
		$(OPENROAD) -log $(TMR_PART_BUILD)/logs/check_mirror.log flow/tmr_part/check_mirror.tcl

# MIRROR CHECK, NEGATIVE CASE
# The mirror check must fail on a copy of the abstract with one pin off its track and one
# on another layer.
TMR_PART_SCRATCH := $(BUILD)/part_flow2
tmr_part-check-mirror-negative:
	@mkdir -p $(TMR_PART_SCRATCH)
	env ABSTRACT=$(TMR_PART_BUILD)/views/tmr_part.lef BAD_ABSTRACT=$(TMR_PART_SCRATCH)/mirror_damaged.lef \
		tclsh tests/cases/mirror_damaged.tcl
	if env ABSTRACT=$(TMR_PART_SCRATCH)/mirror_damaged.lef $(OPENROAD) flow/tmr_part/check_mirror.tcl \
		> $(TMR_PART_SCRATCH)/mirror_damaged.txt 2>&1; then \
		echo "check_mirror passed a damaged abstract"; exit 1; fi
	grep -q '^CHECK FAIL: MX copy: 2 pins off the M4 grid' $(TMR_PART_SCRATCH)/mirror_damaged.txt
	@echo "check_mirror failed the damaged abstract, as expected"

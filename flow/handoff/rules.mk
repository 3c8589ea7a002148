HANDOFF_BUILD ?= $(BUILD)/handoff
HANDOFF_PART_DB ?= $(TMR_PART_BUILD)/14_final.odb
HANDOFF_PART_VIEWS ?= $(TMR_PART_BUILD)/views
HANDOFF_PART_TYPICAL ?= $(TMR_TOP_PART_LIB_TYPICAL)
HANDOFF_TOP_DB ?= $(TMR_TOP_BUILD)/14_final.odb
HANDOFF_TOP_FINAL ?= $(TMR_TOP_BUILD)/final
HANDOFF_WORK = $(HANDOFF_BUILD)/work

# Views that are committed in handoff/. GDS, netlists and SPEF stay in the build.
HANDOFF_PART_SMALL := tmr_part.lef tmr_part_slow.lib tmr_part_typical.lib tmr_part_fast.lib \
	tmr_part_func.sdc tmr_part_shift.sdc tmr_part_budget_func.sdc tmr_part_budget_shift.sdc
HANDOFF_TOP_SMALL := tmr_top.lef tmr_top_slow.lib tmr_top_typical.lib tmr_top_fast.lib \
	tmr_top_func.sdc tmr_top_shift.sdc

.PHONY: handoff handoff-views handoff-views-part handoff-views-top handoff-copy handoff-clock-tree \
	handoff-clock-tree-negative

# HAND-OFF
# Both levels to GDS with the partition's routed views, then the views of both levels.
handoff:
	$(MAKE) --no-print-directory tmr_part-handoff
	$(MAKE) --no-print-directory tmr_top-part-typical
	$(MAKE) --no-print-directory tmr_top-final
	$(MAKE) --no-print-directory handoff-views

# PORT BUDGETS OF THE PARTITION
handoff_budget = $(STAGE) $(HANDOFF_WORK)/part_budget_$(1).stamp $(HANDOFF_BUILD)/tmr_part/tmr_part_budget_$(1).sdc -- \
	$(HANDOFF_PART_DB) constraints/tmr_part_$(1).sdc flow/handoff/port_budgets.tcl flow/common/libraries.tcl -- \
	env STAGE_INPUT=$(HANDOFF_PART_DB) MACROS="$(TMR_PART_MACROS)" THREADS=$(THREADS) \
	SDC=constraints/tmr_part_$(1).sdc BUDGET_MODE=$(1) BUDGET_WORK=$(HANDOFF_WORK) \
	BUDGET_FILE=$(HANDOFF_BUILD)/tmr_part/tmr_part_budget_$(1).sdc \
	$(OPENROAD) -log $(HANDOFF_BUILD)/logs/part_budget_$(1).log flow/handoff/port_budgets.tcl

# TOP VIEWS
# One session a corner, each with the partition's model of that corner, timed on the top's
# extracted parasitics. The slow session writes the abstract too.
handoff_top_view = $(STAGE) $(HANDOFF_WORK)/top_$(1).stamp $(HANDOFF_BUILD)/tmr_top/tmr_top_$(1).lib -- \
	$(HANDOFF_TOP_DB) $(HANDOFF_TOP_FINAL)/tmr_top.spef $(2) \
	flow/tmr_top/views.tcl flow/common/libraries.tcl $(TMR_TOP_SDC) -- \
	env VIEW_CORNER=$(1) PART_LIB=$(2) STAGE_INPUT=$(HANDOFF_TOP_DB) VIEW_SPEF=$(HANDOFF_TOP_FINAL)/tmr_top.spef \
	VIEW_DIR=$(HANDOFF_BUILD)/tmr_top VIEW_WORK=$(HANDOFF_WORK) MACROS="$(TMR_TOP_MACROS)" SDC=$(TMR_TOP_SDC) \
	$(call tmr_top_openroad,$(HANDOFF_BUILD)/logs/top_$(1).log,flow/tmr_top/views.tcl)

# CLOCK TREE PATHS OF THE MODELS
# Each model's min_clock_tree_path and max_clock_tree_path against its own arcs, and the top's
# clk against the partition's of the same corner, since the top's tree holds the partition's
# registers. The hand-off stops on a failure. handoff-clock-tree judges the committed models
# (or HANDOFF_CLOCK_TREE_DIR). The negative cases put back the partition pins' latency that
# write_timing_model gave the top's clk at FF, and break a quote in the partition's SS model.
HANDOFF_CORNERS := slow typical fast
HANDOFF_CLOCK_TREE_DIR ?= handoff
HANDOFF_CLOCK_TREE_WORK = $(HANDOFF_WORK)/clock_tree

# Arguments: views folder, levels
handoff_clock_tree = python3 flow/handoff/clock_tree_check.py --nested tmr_top/clk:tmr_part/clk \
	$(foreach level,$(2),$(HANDOFF_CORNERS:%=$(1)/$(level)/$(level)_%.lib)) || \
	{ echo "CHECK FAIL: clock tree paths of the $(2) models in $(1)"; exit 1; }

handoff-clock-tree:
	@$(call handoff_clock_tree,$(HANDOFF_CLOCK_TREE_DIR),tmr_part tmr_top)
	@echo "CHECK PASS: clock tree paths of the models in $(HANDOFF_CLOCK_TREE_DIR)"

# Arguments: level, corner, damage, expected line
handoff_clock_tree_damaged = rm -rf $(HANDOFF_CLOCK_TREE_WORK)/$(3) && \
	mkdir -p $(HANDOFF_CLOCK_TREE_WORK)/$(3)/tmr_part $(HANDOFF_CLOCK_TREE_WORK)/$(3)/tmr_top && \
	cp handoff/tmr_part/tmr_part_*.lib $(HANDOFF_CLOCK_TREE_WORK)/$(3)/tmr_part/ && \
	cp handoff/tmr_top/tmr_top_*.lib $(HANDOFF_CLOCK_TREE_WORK)/$(3)/tmr_top/ && \
	sed -f tests/cases/$(3).sed handoff/$(1)/$(1)_$(2).lib > $(HANDOFF_CLOCK_TREE_WORK)/$(3)/$(1)/$(1)_$(2).lib && \
	! cmp -s handoff/$(1)/$(1)_$(2).lib $(HANDOFF_CLOCK_TREE_WORK)/$(3)/$(1)/$(1)_$(2).lib && \
	if ( $(call handoff_clock_tree,$(HANDOFF_CLOCK_TREE_WORK)/$(3),tmr_part tmr_top) ) > $(HANDOFF_CLOCK_TREE_WORK)/$(3).log 2>&1; then \
		echo "CHECK FAIL: the clock tree check passed $(3)"; exit 1; fi && \
	grep '$(4)' $(HANDOFF_CLOCK_TREE_WORK)/$(3).log && \
	! grep -q '^CLOCK TREE PASS' $(HANDOFF_CLOCK_TREE_WORK)/$(3).log

handoff-clock-tree-negative: tests/cases/clock_tree_partition_pins.sed tests/cases/clock_tree_unparsed.sed
	@$(call handoff_clock_tree_damaged,tmr_top,fast,clock_tree_partition_pins,^CLOCK TREE FAIL: fast: tmr_top/clk rise max_clock_tree_path 96.3 ps is below that of tmr_part/clk)
	@$(call handoff_clock_tree_damaged,tmr_part,slow,clock_tree_unparsed,^CLOCK TREE FAIL: .*/tmr_part_slow.lib:[0-9]*: unparsed text)
	@echo "CHECK PASS: the clock tree check failed both damaged models, as expected"

checks-negative: handoff-clock-tree-negative

# VIEWS OF BOTH LEVELS
# Read from the final databases as they stand, without building them. The partition's folder
# also takes the placed views of tmr_part-views, so its routed stamps must be there. The
# partition's views are written apart, so that sign-off can compare them while the top is
# built.
handoff-views: handoff-views-part handoff-views-top

handoff-views-part:
	@mkdir -p $(HANDOFF_BUILD)/tmr_part $(HANDOFF_BUILD)/logs $(HANDOFF_WORK)
	@test -f $(TMR_PART_BUILD)/handoff_slow.stamp -a -f $(TMR_PART_BUILD)/handoff_fast.stamp || \
		{ echo "handoff: $(HANDOFF_PART_VIEWS) does not hold the routed views, run make tmr_part-handoff"; exit 1; }
	cp $(foreach file,tmr_part.gds tmr_part.lef tmr_part.v tmr_part.spef tmr_part_slow.lib tmr_part_fast.lib \
		tmr_part_func.sdc tmr_part_shift.sdc,$(HANDOFF_PART_VIEWS)/$(file)) $(HANDOFF_BUILD)/tmr_part/
	cp $(HANDOFF_PART_TYPICAL) $(HANDOFF_BUILD)/tmr_part/tmr_part_typical.lib
	$(call handoff_clock_tree,$(HANDOFF_BUILD),tmr_part)
	$(call handoff_budget,func)
	$(call handoff_budget,shift)

handoff-views-top: handoff-views-part
	@mkdir -p $(HANDOFF_BUILD)/tmr_top $(HANDOFF_BUILD)/logs $(HANDOFF_WORK)
	$(call handoff_top_view,slow,$(TMR_TOP_PART_LIB_SLOW))
	$(call handoff_top_view,typical,$(HANDOFF_PART_TYPICAL))
	$(call handoff_top_view,fast,$(TMR_TOP_PART_LIB_FAST))
	$(call handoff_clock_tree,$(HANDOFF_BUILD),tmr_part tmr_top)
	cp $(HANDOFF_TOP_FINAL)/tmr_top.gds $(HANDOFF_TOP_FINAL)/tmr_top.v $(HANDOFF_TOP_FINAL)/tmr_top.spef \
		constraints/tmr_top_func.sdc constraints/tmr_top_shift.sdc $(HANDOFF_BUILD)/tmr_top/
	$(handoff_manifest) > $(HANDOFF_BUILD)/MANIFEST
	@cat $(HANDOFF_BUILD)/MANIFEST

# MANIFEST
# Each file with the target that writes it, the commit of the tree it was built from and its
# checksum. The stages are keyed on their inputs' content, so a file kept from an earlier
# run was built from inputs equal to this commit's.
hash := \#
handoff_manifest = { \
	commit=$$(git describe --always --dirty); \
	echo "$(hash) Generated by make handoff-views (flow/handoff/rules.mk)."; \
	echo "$(hash) Databases: $(HANDOFF_PART_DB) and $(HANDOFF_TOP_DB)."; \
	echo "$(hash) One SPEF a level serves every corner, since the kit's extraction rules hold one model."; \
	printf '%-36s %-22s %-16s %s\n' file target commit sha256; \
	for path in $(HANDOFF_BUILD)/tmr_part/* $(HANDOFF_BUILD)/tmr_top/*; do \
		file=$${path$(hash)$(HANDOFF_BUILD)/}; \
		case $$file in \
			*_budget_*.sdc|tmr_top/*.lib|tmr_top/*.lef|tmr_top/*.sdc) target=handoff-views ;; \
			*_typical.lib) target=tmr_top-part-typical ;; \
			tmr_top/*) target=tmr_top-final ;; \
			*) target=tmr_part-handoff ;; \
		esac; \
		printf '%-36s %-22s %-16s %s\n' $$file $$target $$commit $$(sha256sum < $$path | cut -d' ' -f1); \
	done; }

# COMMITTED VIEWS
# The small views of the last handoff-views run, copied into the repository.
handoff-copy: handoff-views
	@mkdir -p handoff/tmr_part handoff/tmr_top
	cp $(HANDOFF_PART_SMALL:%=$(HANDOFF_BUILD)/tmr_part/%) handoff/tmr_part/
	cp $(HANDOFF_TOP_SMALL:%=$(HANDOFF_BUILD)/tmr_top/%) handoff/tmr_top/
	cp $(HANDOFF_BUILD)/MANIFEST handoff/MANIFEST

SIGNOFF_RUNS := $(BUILD)/signoff_runs
SIGNOFF_THREADS := $(THREADS)
# The top's whole run is alone on the machine, so it takes more threads.
SIGNOFF_TOP_THREADS := 12
# Flags for both whole runs: make signoff SIGNOFF_FLAGS=--release judges the release bars.
SIGNOFF_FLAGS ?=

# The steps are called through a variable of their own, so that make -n lists them without
# running any: make runs a line that names $(MAKE) even under -n.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# SIGN-OFF
# Both levels are rebuilt to GDS with the partition's hand-off views, the sign-off command
# judges each level in a whole run, and the project's own checks follow on the final
# databases. Every step runs whatever the earlier ones gave, and the target fails at the end
# if any step did not pass. A SIGNOFF OPEN verdict counts as not passed.
SIGNOFF_PART_DB ?= $(TMR_PART_BUILD)/14_final.odb
SIGNOFF_TOP_DB ?= $(TMR_TOP_BUILD)/14_final.odb
SIGNOFF_FINAL_DBS = CHECKS_PART_DB=$(SIGNOFF_PART_DB) CHECKS_TOP_DB=$(SIGNOFF_TOP_DB)

# Step and the target that runs it. Steps joined by + run side by side: the partition's whole
# run needs only the partition, so it goes on while the top is built (8 and 4 threads).
SIGNOFF_STEPS := \
	build_part:signoff-build-part \
	signoff_tmr_part:signoff-tmr_part+build_top:signoff-build-top \
	signoff_tmr_top:signoff-tmr_top \
	gatesim_levels:checks-gatesim-levels \
	flat_timing:checks-flat-timing \
	bus_plan:checks-bus-plan \
	port_budgets:checks-port-budgets \
	scan_shift:checks-scan-shift \
	four_state_reset:checks-xcheck \
	slvt_share:checks-slvt-share \
	utilization:checks-utilization \
	channels:checks-channels \
	key_unit:checks-key-unit

.PHONY: signoff signoff-build signoff-build-part signoff-build-top signoff-tmr_part signoff-tmr_top signoff-checks
signoff:
	@mkdir -p $(SIGNOFF_RUNS)
	@rm -f $(SIGNOFF_RUNS)/summary.txt
	@for group in $(SIGNOFF_STEPS); do \
		for entry in $$(echo $$group | tr '+' ' '); do \
			step=$${entry%%:*}; target=$${entry#*:}; log=$(SIGNOFF_RUNS)/$$step.log; \
			echo "signoff: $$step (make $$target, log $$log)"; \
			rm -f $$log.status; \
			( $(SIGNOFF_MAKE) $$target $(SIGNOFF_FINAL_DBS) > $$log 2>&1; echo $$? > $$log.status ) & \
		done; \
		wait; \
		for entry in $$(echo $$group | tr '+' ' '); do \
			step=$${entry%%:*}; log=$(SIGNOFF_RUNS)/$$step.log; \
			status=$$(cat $$log.status 2>/dev/null || echo 1); \
			verdict=$$(grep '^SIGNOFF ' $$log | tail -1 | cut -d' ' -f2); \
			if [ -n "$$verdict" ]; then result=$$verdict; \
			elif [ "$$status" = 0 ]; then result=PASS; else result=FAIL; fi; \
			if [ "$$status" != 0 ] && [ "$$result" = PASS ]; then result=FAIL; fi; \
			printf '%-20s %-6s %s\n' $$step $$result $$log >> $(SIGNOFF_RUNS)/summary.txt; \
		done; \
	done
	@echo; printf '%-20s %-6s %s\n' step result log; cat $(SIGNOFF_RUNS)/summary.txt
	@if grep -qv ' PASS ' $(SIGNOFF_RUNS)/summary.txt; then \
		echo "signoff: not passed: $$(grep -v ' PASS ' $(SIGNOFF_RUNS)/summary.txt | cut -d' ' -f1 | tr '\n' ' ')"; exit 1; fi
	@echo "signoff: every level and every check passed"

# LEVELS TO GDS
# The partition's final database, GDS and hand-off views come first, since the top is placed
# on those views. The typical model that the top's sign-off reads is written beside them, and
# the views that sign-off compares with the committed ones (rebuilt) are written for each
# level as soon as it is built.
# The top's floorplan and grid follow, and the feed points of both runs are read from that
# grid, so that the partition's whole run can start while the rest of the top is built.
signoff-build:
	$(MAKE) --no-print-directory signoff-build-part
	$(MAKE) --no-print-directory signoff-build-top

signoff-build-part:
	$(MAKE) --no-print-directory tmr_part-handoff
	$(MAKE) --no-print-directory tmr_top-part-typical
	$(MAKE) --no-print-directory handoff-views-part
	$(MAKE) --no-print-directory tmr_top-floorplan
	$(MAKE) --no-print-directory power-sources

signoff-build-top:
	$(MAKE) --no-print-directory tmr_top-final
	$(MAKE) --no-print-directory handoff-views-top

# WHOLE SIGN-OFF RUNS
signoff-tmr_part:
	signoff run -j $(SIGNOFF_THREADS) signoff/tmr_part.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/tmr_part

# The top's levels check reads the partition's verdict from the run just made.
signoff-tmr_top:
	signoff run -j $(SIGNOFF_TOP_THREADS) signoff/tmr_top.toml $(SIGNOFF_FLAGS) -D part_run=$(SIGNOFF_RUNS)/tmr_part --out $(SIGNOFF_RUNS)/tmr_top

# OWN CHECKS ALONE
# The project's checks on the final databases, as the sign-off target runs them, without the
# rebuild and the whole runs.
signoff-checks:
	$(MAKE) --no-print-directory signoff SIGNOFF_STEPS="$(filter-out build_% signoff_%,$(SIGNOFF_STEPS))"

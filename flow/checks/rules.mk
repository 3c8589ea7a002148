CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_THREADS := 4
CHECKS_TIMEOUT := timeout 1200
CHECKS_OPENROAD := $(CHECKS_TIMEOUT) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)

.PHONY: checks checks-negative

# KEY UNIT PROOF
# The proof and its reachability covers run on the RTL as it stands. Each mutant is a sed
# script on a copy of the min-tree and must make the proof fail: the wrap mutant in the base
# case, the floor mutant only in the induction step, since its fault lies 2^27 ticks deep.
KEY_UNIT_MUTANTS := wrap floor
KEY_UNIT_FILES := rtl/tmr_pkg.sv rtl/tmr_min_tree.sv formal/key_unit.sby formal/tmr_key_unit_check.sv
key_unit_sby = (cd formal && KEY_UNIT_RTL=$(abspath $(1)) $(CHECKS_TIMEOUT) sby -f -d $(abspath $(2)) key_unit.sby $(3))

.PHONY: checks-key-unit checks-key-unit-negative
checks-key-unit: $(KEY_UNIT_FILES)
	@mkdir -p $(CHECKS_BUILD)
	$(call key_unit_sby,rtl,$(CHECKS_BUILD)/key_unit/proof,proof) > $(CHECKS_BUILD)/key_unit_proof.log 2>&1 || \
		{ tail -20 $(CHECKS_BUILD)/key_unit_proof.log; echo "CHECK FAIL: key unit proof did not pass"; exit 1; }
	grep -q 'successful proof by k-induction' $(CHECKS_BUILD)/key_unit_proof.log
	$(call key_unit_sby,rtl,$(CHECKS_BUILD)/key_unit/reach,reach) > $(CHECKS_BUILD)/key_unit_reach.log 2>&1 || \
		{ grep -i 'unreached\|error' $(CHECKS_BUILD)/key_unit_reach.log; echo "CHECK FAIL: key unit covers not all reached"; exit 1; }
	@echo "CHECK PASS: key unit proved by k-induction, every cover reached"

checks-key-unit-negative: $(KEY_UNIT_FILES) $(KEY_UNIT_MUTANTS:%=tests/cases/key_unit_%.sed)
	@for mutant in $(KEY_UNIT_MUTANTS); do \
		dir=$(CHECKS_BUILD)/key_unit/$$mutant; \
		rm -rf $$dir && mkdir -p $$dir/rtl && cp rtl/tmr_pkg.sv $$dir/rtl/ && \
		sed -f tests/cases/key_unit_$$mutant.sed rtl/tmr_min_tree.sv > $$dir/rtl/tmr_min_tree.sv || exit 1; \
		if cmp -s rtl/tmr_min_tree.sv $$dir/rtl/tmr_min_tree.sv; then \
			echo "CHECK FAIL: mutant $$mutant changes nothing in the min-tree"; exit 1; fi; \
		if $(call key_unit_sby,$$dir/rtl,$$dir/proof,proof) > $$dir/proof.log 2>&1; then \
			echo "CHECK FAIL: key unit proof passed mutant $$mutant"; exit 1; fi; \
		grep 'failed assertion' $$dir/proof.log | head -1; \
	done
	grep -q 'returned FAIL for basecase' $(CHECKS_BUILD)/key_unit/wrap/proof.log
	grep -q 'returned FAIL for induction' $(CHECKS_BUILD)/key_unit/floor/proof.log
	@echo "CHECK PASS: key unit proof failed both mutants, as expected"

# FOUR-STATE RESET SIMULATION
# Icarus runs the top's RTL from an unknown state with the kit's clock gate model. The
# negative case runs the same bench on a copy of the RTL in which the slot phase flop has lost
# its reset.
ASAP7_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CELLS := $(ASAP7_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ASAP7_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
TMR_TOP_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tmr_top.json"))["files"]))')
XCHECK_BENCH := scripts/xcheck/tmr_xcheck_tb.sv

# Arguments: RTL folder, work folder
define xcheck_run
	@mkdir -p $(2)
	iverilog -g2012 -o $(2)/sim -s tmr_xcheck_tb $(patsubst rtl/%,$(1)/%,$(TMR_TOP_FILES)) \
		$(1)/models/*.v $(XCHECK_CELLS) $(XCHECK_BENCH) > $(2)/compile.log 2>&1 || \
		{ grep -v 'sorry: \|warning: ' $(2)/compile.log | head -20; echo "CHECK FAIL: xcheck bench did not compile"; exit 1; }
	$(CHECKS_TIMEOUT) vvp -n $(2)/sim > $(2)/sim.log 2>&1; echo "vvp exit $$?" >> $(2)/sim.log
endef

.PHONY: checks-xcheck checks-xcheck-negative
checks-xcheck: $(XCHECK_BENCH)
	$(call xcheck_run,rtl,$(CHECKS_BUILD)/xcheck)
	grep '^XCHECK' $(CHECKS_BUILD)/xcheck/sim.log
	grep -q '^vvp exit 0$$' $(CHECKS_BUILD)/xcheck/sim.log
	grep -q '^XCHECK PASS$$' $(CHECKS_BUILD)/xcheck/sim.log
	! grep -q '^XCHECK FAIL' $(CHECKS_BUILD)/xcheck/sim.log
	@echo "CHECK PASS: no control output unknown after reset"

checks-xcheck-negative: $(XCHECK_BENCH) tests/cases/xcheck_lost_reset.sed
	rm -rf $(CHECKS_BUILD)/xcheck_lost_reset && mkdir -p $(CHECKS_BUILD)/xcheck_lost_reset
	cp -r rtl $(CHECKS_BUILD)/xcheck_lost_reset/rtl
	sed -f tests/cases/xcheck_lost_reset.sed rtl/tmr_cmd_intake.sv > $(CHECKS_BUILD)/xcheck_lost_reset/rtl/tmr_cmd_intake.sv
	! cmp -s rtl/tmr_cmd_intake.sv $(CHECKS_BUILD)/xcheck_lost_reset/rtl/tmr_cmd_intake.sv
	$(call xcheck_run,$(CHECKS_BUILD)/xcheck_lost_reset/rtl,$(CHECKS_BUILD)/xcheck_lost_reset)
	grep '^XCHECK' $(CHECKS_BUILD)/xcheck_lost_reset/sim.log | head -5
	grep -q '^XCHECK UNKNOWN cmd_ready' $(CHECKS_BUILD)/xcheck_lost_reset/sim.log
	grep -q '^XCHECK FAIL' $(CHECKS_BUILD)/xcheck_lost_reset/sim.log
	! grep -q '^XCHECK PASS$$' $(CHECKS_BUILD)/xcheck_lost_reset/sim.log
	@echo "CHECK PASS: xcheck failed the lost reset, as expected"

checks: checks-key-unit checks-xcheck
checks-negative: checks-key-unit-negative checks-xcheck-negative

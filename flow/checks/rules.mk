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

checks: checks-key-unit
checks-negative: checks-key-unit-negative

CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_PART_DB ?= $(BUILD)/tmr_part/14_final.odb
CHECKS_TOP_DB ?= $(BUILD)/tmr_top/7_place.odb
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
	@echo "xcheck: compiling $(1) into $(2)"
	@iverilog -g2012 -o $(2)/sim -s tmr_xcheck_tb $(patsubst rtl/%,$(1)/%,$(TMR_TOP_FILES)) \
		$(1)/models/*.v $(XCHECK_CELLS) $(XCHECK_BENCH) > $(2)/compile.log 2>&1 || \
		{ grep -v 'sorry: \|warning: ' $(2)/compile.log | head -20; echo "CHECK FAIL: xcheck bench did not compile"; exit 1; }
	@echo "xcheck: running $(2)/sim"
	@$(CHECKS_TIMEOUT) vvp -n $(2)/sim > $(2)/sim.log 2>&1; echo "vvp exit $$?" >> $(2)/sim.log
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

# SCAN SHIFT SIMULATION
# The chains are traced in the database, which also writes the netlist and the bench's
# ports. Icarus then shifts through every chain with the kit's cell models, renamed for each
# threshold flavour. The top's chains pass through the partitions, whose netlist and chain
# list it reads. The negative cases run the partition's bench on a chain list that is one
# flop long, and with a capture window shorter than the scan enable's multicycle path.
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift
SCAN_BENCH := scripts/scan_shift/tmr_scan_tb.sv
SCAN_TRACE := scripts/scan_shift/scan_chains.tcl
SCAN_TIMEOUT := timeout 3600
SCAN_FLAVORS := R L SL
SCAN_CELLS := $(SCAN_FLAVORS:%=$(CHECKS_BUILD)/cells/asap7_%.v)
SCAN_KIT := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(ASAP7_VERILOG)/asap7sc7p5t_$(group).v)
SCAN_NETLISTS_tmr_part = $(SCAN_BUILD)/tmr_part/netlist.v
SCAN_NETLISTS_tmr_top = $(SCAN_BUILD)/tmr_top/netlist.v $(SCAN_BUILD)/tmr_part/netlist.v

# The kit's user-defined primitives are kept in the RVT copy alone.
$(CHECKS_BUILD)/cells/asap7_R.v: $(SCAN_KIT)
	@mkdir -p $(dir $@)
	cat $^ > $@
$(CHECKS_BUILD)/cells/asap7_%.v: $(SCAN_KIT)
	@mkdir -p $(dir $@)
	awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^ | \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Arguments: database, clocks, chain lists of hardened blocks
define scan_trace
	@mkdir -p $(dir $@)
	@echo "scan shift: tracing the chains of $(1)"
	@env DB=$(1) OUT_DIR=$(dir $@) CLOCKS="$(2)" BLOCK_CHAINS="$(3)" \
		$(CHECKS_OPENROAD) -log $(dir $@)trace.log $(SCAN_TRACE) > /dev/null 2>&1 || \
		{ rm -f $@; grep 'SCAN FAIL\|ERROR\|Error' $(dir $@)trace.log; echo "CHECK FAIL: scan chain trace of $(1)"; exit 1; }
	@grep '^scan chain\|^scan flops' $(dir $@)trace.log
endef

$(SCAN_BUILD)/tmr_part/chains.txt: $(CHECKS_PART_DB) $(SCAN_TRACE)
	$(call scan_trace,$(CHECKS_PART_DB),clk,)

$(SCAN_BUILD)/tmr_top/chains.txt: $(CHECKS_TOP_DB) $(SCAN_TRACE) $(SCAN_BUILD)/tmr_part/chains.txt
	$(call scan_trace,$(CHECKS_TOP_DB),clk hclk,tmr_part $(SCAN_BUILD)/tmr_part/chains.txt)

$(SCAN_BUILD)/%/sim: $(SCAN_BUILD)/%/chains.txt $(SCAN_CELLS) $(SCAN_BENCH) $(wildcard rtl/models/*.v)
	@echo "scan shift: compiling $(SCAN_NETLISTS_$*) into $@"
	@iverilog -g2012 -o $@ -s tmr_scan_tb -I $(dir $@) $(SCAN_BENCH) $(SCAN_NETLISTS_$*) rtl/models/*.v $(SCAN_CELLS) \
		> $(dir $@)compile.log 2>&1 || \
		{ grep -v 'sorry: ' $(dir $@)compile.log | head -20; echo "CHECK FAIL: scan bench did not compile"; exit 1; }

# Arguments: level, chain list, plusargs, log
define scan_run
	$(SCAN_TIMEOUT) vvp -n $(SCAN_BUILD)/$(1)/sim +chains=$(2) $(3) > $(4) 2>&1; echo "vvp exit $$?" >> $(4)
endef

# Arguments: log
define scan_verdict
	grep '^SCAN' $(1)
	grep -q '^vvp exit 0$$' $(1)
	grep -q '^SCAN PASS' $(1)
	! grep -q '^SCAN FAIL' $(1)
endef

.PHONY: checks-scan-shift checks-scan-shift-part checks-scan-shift-top checks-scan-shift-negative
checks-scan-shift: checks-scan-shift-part checks-scan-shift-top

checks-scan-shift-part: $(SCAN_BUILD)/tmr_part/sim
	$(call scan_run,tmr_part,$(SCAN_BUILD)/tmr_part/chains.txt,,$(SCAN_BUILD)/tmr_part/sim.log)
	$(call scan_verdict,$(SCAN_BUILD)/tmr_part/sim.log)
	@echo "CHECK PASS: every partition chain shifts its length"

checks-scan-shift-top: $(SCAN_BUILD)/tmr_top/sim
	$(call scan_run,tmr_top,$(SCAN_BUILD)/tmr_top/chains.txt,,$(SCAN_BUILD)/tmr_top/sim.log)
	$(call scan_verdict,$(SCAN_BUILD)/tmr_top/sim.log)
	@echo "CHECK PASS: every top chain shifts its length"

SCAN_NEGATIVE := $(SCAN_BUILD)/negative
checks-scan-shift-negative: $(SCAN_BUILD)/tmr_part/sim tests/cases/scan_chain_longer.awk tests/cases/scan_enable_fast.args
	@mkdir -p $(SCAN_NEGATIVE)
	awk -f tests/cases/scan_chain_longer.awk $(SCAN_BUILD)/tmr_part/chains.txt > $(SCAN_NEGATIVE)/chains_longer.txt
	! cmp -s $(SCAN_BUILD)/tmr_part/chains.txt $(SCAN_NEGATIVE)/chains_longer.txt
	( $(call scan_run,tmr_part,$(SCAN_NEGATIVE)/chains_longer.txt,,$(SCAN_NEGATIVE)/longer.log) ) & \
	( $(call scan_run,tmr_part,$(SCAN_BUILD)/tmr_part/chains.txt,$$(cat tests/cases/scan_enable_fast.args),$(SCAN_NEGATIVE)/enable.log) ) & \
	wait
	grep '^SCAN FAIL' $(SCAN_NEGATIVE)/longer.log | head -3
	grep -q '^SCAN FAIL: chain 1 bit' $(SCAN_NEGATIVE)/longer.log
	! grep -q '^SCAN PASS' $(SCAN_NEGATIVE)/longer.log
	grep '^SCAN FAIL' $(SCAN_NEGATIVE)/enable.log | head -3
	grep -q '^SCAN FAIL: scan_en changed 3 clk cycles' $(SCAN_NEGATIVE)/enable.log
	! grep -q '^SCAN PASS' $(SCAN_NEGATIVE)/enable.log
	@echo "CHECK PASS: scan shift failed the longer chain list and the fast scan enable, as expected"

# SLVT SHARE AND UTILIZATION
# Both read a database. The whole block's SLVT share adds four copies of the partition's
# counts to the top's own cells. The negative cases read a damaged copy of the partition's
# database: every RVT cell swapped to SLVT, and the core cut in half.
.PHONY: checks-slvt-share checks-utilization checks-slvt-share-negative checks-utilization-negative
checks-slvt-share: $(CHECKS_PART_DB) $(CHECKS_TOP_DB) scripts/slvt_share.tcl
	@mkdir -p $(CHECKS_BUILD)/slvt_share
	env DB=$(CHECKS_PART_DB) OUT=$(CHECKS_BUILD)/slvt_share/tmr_part.txt \
		$(CHECKS_OPENROAD) -log $(CHECKS_BUILD)/slvt_share/tmr_part.log scripts/slvt_share.tcl > /dev/null 2>&1 || \
		{ cat $(CHECKS_BUILD)/slvt_share/tmr_part.log; echo "CHECK FAIL: SLVT share of the partition"; exit 1; }
	env DB=$(CHECKS_TOP_DB) OUT=$(CHECKS_BUILD)/slvt_share/tmr_top.txt \
		BLOCK_FIGURES="tmr_part $(CHECKS_BUILD)/slvt_share/tmr_part.txt" \
		$(CHECKS_OPENROAD) -log $(CHECKS_BUILD)/slvt_share/tmr_top.log scripts/slvt_share.tcl > /dev/null 2>&1 || \
		{ cat $(CHECKS_BUILD)/slvt_share/tmr_top.log; echo "CHECK FAIL: SLVT share of the top or the whole block"; exit 1; }
	grep -h 'slvt_share\|flavours' $(CHECKS_BUILD)/slvt_share/tmr_part.log $(CHECKS_BUILD)/slvt_share/tmr_top.log
	@echo "CHECK PASS: SLVT share within 28% at every level and for the whole block"

checks-utilization: $(CHECKS_PART_DB) scripts/utilization.tcl
	@mkdir -p $(CHECKS_BUILD)/utilization
	env DB=$(CHECKS_PART_DB) $(CHECKS_OPENROAD) -log $(CHECKS_BUILD)/utilization/tmr_part.log \
		scripts/utilization.tcl > /dev/null 2>&1 || \
		{ grep -v '^OpenROAD\|^Features\|^This program\|^license' $(CHECKS_BUILD)/utilization/tmr_part.log; \
		echo "CHECK FAIL: partition utilization"; exit 1; }
	grep 'utilization\|^core\|^cells' $(CHECKS_BUILD)/utilization/tmr_part.log
	@echo "CHECK PASS: partition utilization on target"

CHECKS_DAMAGED := $(CHECKS_BUILD)/damaged
checks-slvt-share-negative: $(CHECKS_PART_DB) scripts/slvt_share.tcl tests/cases/slvt_damaged.tcl
	@mkdir -p $(CHECKS_DAMAGED)
	env DB=$(CHECKS_PART_DB) BAD_DB=$(CHECKS_DAMAGED)/slvt.odb $(CHECKS_OPENROAD) tests/cases/slvt_damaged.tcl
	if env DB=$(CHECKS_DAMAGED)/slvt.odb OUT=$(CHECKS_DAMAGED)/slvt.txt \
		$(CHECKS_OPENROAD) scripts/slvt_share.tcl > $(CHECKS_DAMAGED)/slvt.log 2>&1; then \
		echo "CHECK FAIL: slvt_share passed a damaged database"; exit 1; fi
	grep '^FAIL slvt_share' $(CHECKS_DAMAGED)/slvt.log
	@echo "CHECK PASS: slvt_share failed the damaged database, as expected"

checks-utilization-negative: $(CHECKS_PART_DB) scripts/utilization.tcl tests/cases/utilization_damaged.tcl
	@mkdir -p $(CHECKS_DAMAGED)
	env DB=$(CHECKS_PART_DB) BAD_DB=$(CHECKS_DAMAGED)/utilization.odb $(CHECKS_OPENROAD) tests/cases/utilization_damaged.tcl
	if env DB=$(CHECKS_DAMAGED)/utilization.odb $(CHECKS_OPENROAD) scripts/utilization.tcl \
		> $(CHECKS_DAMAGED)/utilization.log 2>&1; then \
		echo "CHECK FAIL: utilization passed a damaged database"; exit 1; fi
	grep '^FAIL utilization' $(CHECKS_DAMAGED)/utilization.log
	grep -q '^FAIL utilization tmr_part: 9[0-9]\.' $(CHECKS_DAMAGED)/utilization.log
	@echo "CHECK PASS: utilization failed the damaged database, as expected"

checks: checks-key-unit checks-xcheck checks-scan-shift checks-slvt-share checks-utilization
checks-negative: checks-key-unit-negative checks-xcheck-negative checks-scan-shift-negative \
	checks-slvt-share-negative checks-utilization-negative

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
checks-slvt-share: $(CHECKS_PART_DB) $(CHECKS_TOP_DB) scripts/slvt_share.tcl scripts/cell_kinds.tcl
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

checks-utilization: $(CHECKS_PART_DB) scripts/utilization.tcl scripts/cell_kinds.tcl
	@mkdir -p $(CHECKS_BUILD)/utilization
	env DB=$(CHECKS_PART_DB) $(CHECKS_OPENROAD) -log $(CHECKS_BUILD)/utilization/tmr_part.log \
		scripts/utilization.tcl > /dev/null 2>&1 || \
		{ grep -v '^OpenROAD\|^Features\|^This program\|^license' $(CHECKS_BUILD)/utilization/tmr_part.log; \
		echo "CHECK FAIL: partition utilization"; exit 1; }
	grep 'utilization\|^core\|^cells' $(CHECKS_BUILD)/utilization/tmr_part.log
	@echo "CHECK PASS: partition utilization on target"

CHECKS_DAMAGED := $(CHECKS_BUILD)/damaged
checks-slvt-share-negative: $(CHECKS_PART_DB) scripts/slvt_share.tcl scripts/cell_kinds.tcl tests/cases/slvt_damaged.tcl
	@mkdir -p $(CHECKS_DAMAGED)
	env DB=$(CHECKS_PART_DB) BAD_DB=$(CHECKS_DAMAGED)/slvt.odb $(CHECKS_OPENROAD) tests/cases/slvt_damaged.tcl
	if env DB=$(CHECKS_DAMAGED)/slvt.odb OUT=$(CHECKS_DAMAGED)/slvt.txt \
		$(CHECKS_OPENROAD) scripts/slvt_share.tcl > $(CHECKS_DAMAGED)/slvt.log 2>&1; then \
		echo "CHECK FAIL: slvt_share passed a damaged database"; exit 1; fi
	grep '^FAIL slvt_share' $(CHECKS_DAMAGED)/slvt.log
	@echo "CHECK PASS: slvt_share failed the damaged database, as expected"

checks-utilization-negative: $(CHECKS_PART_DB) scripts/utilization.tcl scripts/cell_kinds.tcl tests/cases/utilization_damaged.tcl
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

# FLAT TIMING
# OpenSTA links the final netlists of both levels, with the partition under each of its four
# instances, reads the top's SPEF and then the partition's under each instance, and times
# each mode at SS and FF, one session a corner and two at a time. The bus table is written
# once all four sessions have run. The negative cases run the functional mode at SS with the
# core period cut and with a partition SPEF whose net names match nothing.
FLAT_BUILD := $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(BUILD)/tmr_top/final/tmr_top.v
FLAT_PART_NETLIST ?= $(BUILD)/tmr_part/final/tmr_part.v
FLAT_TOP_SPEF ?= $(BUILD)/tmr_top/final/tmr_top.spef
FLAT_PART_SPEF ?= $(BUILD)/tmr_part/final/tmr_part.spef
FLAT_UNANNOTATED_LIMIT := 10
FLAT_SCRIPTS := scripts/flat_timing/flat_timing.tcl scripts/flat_timing/bus_table.tcl
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_TABLE := runs/flat_timing.csv

# Arguments: mode, corner, work folder, SDC, partition SPEF
flat_session = mkdir -p $(3) && env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SDC=$(4) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_NETLIST=$(FLAT_PART_NETLIST) \
	TOP_SPEF=$(FLAT_TOP_SPEF) PART_SPEF=$(5) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	MACROS="$(sort $(TMR_PART_MACROS) $(TMR_TOP_MACROS))" \
	$(CHECKS_TIMEOUT) sta -no_splash -exit scripts/flat_timing/flat_timing.tcl > $(3)/log 2>&1; \
	echo "sta exit $$?" >> $(3)/log

flat_pair = ( $(call flat_session,$(1),SS,$(FLAT_BUILD)/$(1)_SS,constraints/tmr_top_$(1).sdc,$(FLAT_PART_SPEF)) ) & \
	( $(call flat_session,$(1),FF,$(FLAT_BUILD)/$(1)_FF,constraints/tmr_top_$(1).sdc,$(FLAT_PART_SPEF)) ) & \
	wait

.PHONY: checks-flat-timing checks-flat-timing-negative
checks-flat-timing: $(FLAT_SCRIPTS)
	rm -rf $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%)
	$(call flat_pair,func)
	$(call flat_pair,shift)
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
		grep -h '^FLAT' $(FLAT_BUILD)/$$session/summary.txt || tail -5 $(FLAT_BUILD)/$$session/log; \
		grep -q '^sta exit 0$$' $(FLAT_BUILD)/$$session/log && grep -q '^FLAT PASS$$' $(FLAT_BUILD)/$$session/summary.txt || failed=1; \
	done; \
	if ls $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%/buses.csv) > /dev/null 2>&1; then \
		tclsh scripts/flat_timing/bus_table.tcl $(FLAT_TABLE) $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%) && \
		echo "flat timing: bus table written to $(FLAT_TABLE)"; \
	else \
		echo "flat timing: bus table not written, a session stopped early"; failed=1; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "CHECK FAIL: flat timing"; exit 1; fi
	@echo "CHECK PASS: flat timing of both levels in both modes at SS and FF"

FLAT_NEGATIVE := $(FLAT_BUILD)/negative
checks-flat-timing-negative: $(FLAT_SCRIPTS) tests/cases/flat_period_cut.sed tests/cases/flat_spef_renamed.sed
	rm -rf $(FLAT_NEGATIVE) && mkdir -p $(FLAT_NEGATIVE)
	sed -f tests/cases/flat_period_cut.sed constraints/tmr_top_func.sdc > $(FLAT_NEGATIVE)/period_cut.sdc
	! cmp -s constraints/tmr_top_func.sdc $(FLAT_NEGATIVE)/period_cut.sdc
	sed -f tests/cases/flat_spef_renamed.sed $(FLAT_PART_SPEF) > $(FLAT_NEGATIVE)/renamed.spef
	! cmp -s $(FLAT_PART_SPEF) $(FLAT_NEGATIVE)/renamed.spef
	( $(call flat_session,func,SS,$(FLAT_NEGATIVE)/period_cut,$(FLAT_NEGATIVE)/period_cut.sdc,$(FLAT_PART_SPEF)) ) & \
	( $(call flat_session,func,SS,$(FLAT_NEGATIVE)/renamed,constraints/tmr_top_func.sdc,$(FLAT_NEGATIVE)/renamed.spef) ) & \
	wait
	grep '^FLAT FAIL' $(FLAT_NEGATIVE)/period_cut/summary.txt | head -5
	grep -q '^sta exit 1$$' $(FLAT_NEGATIVE)/period_cut/log
	grep -q '^FLAT FAIL: setup slack -' $(FLAT_NEGATIVE)/period_cut/summary.txt
	! grep -q '^FLAT PASS' $(FLAT_NEGATIVE)/period_cut/summary.txt
	grep '^FLAT FAIL' $(FLAT_NEGATIVE)/renamed/summary.txt | head -5
	grep -q '^sta exit 1$$' $(FLAT_NEGATIVE)/renamed/log
	grep -q '^FLAT FAIL: [0-9]* unannotated and [0-9]* partially unannotated drivers' $(FLAT_NEGATIVE)/renamed/summary.txt
	! grep -q '^FLAT PASS' $(FLAT_NEGATIVE)/renamed/summary.txt
	@echo "CHECK PASS: flat timing failed the cut period and the renamed SPEF, as expected"

# CHANNEL WIDTHS
# The floorplan check measures every plain channel between two facing macros, partitions
# included. Here only its channel lines are judged, on the top's database, and both halves of
# the spine must be among them. The negative case moves the south partitions 2 um apart.
CHANNEL_BUILD := $(CHECKS_BUILD)/channels
CHANNEL_OPENROAD := $(CHECKS_TIMEOUT) openroad -no_init -no_splash -exit -threads 1
channel_check = env LEVEL=tmr_top DB=$(1) $(CHANNEL_OPENROAD) scripts/check_floorplan.tcl > $(2) 2>&1; \
	grep '^[A-Z]* channel/' $(2); \
	if grep -q '^Error' $(2); then echo "CHECK FAIL: the floorplan check stopped: $$(grep -m1 '^Error' $(2))"; exit 1; fi; \
	if grep -q '^FAIL channel/' $(2); then echo "CHECK FAIL: a plain channel is wider than 10 um"; exit 1; fi; \
	if [ $$(grep -c '^PASS channel/u_part[0-3]/u_part[0-3]:' $(2)) -lt 2 ]; then \
		echo "CHECK FAIL: the spine between the partitions was not measured"; exit 1; fi

.PHONY: checks-channels checks-channels-negative
checks-channels: $(CHECKS_TOP_DB) scripts/check_floorplan.tcl
	@mkdir -p $(CHANNEL_BUILD)
	@$(call channel_check,$(CHECKS_TOP_DB),$(CHANNEL_BUILD)/tmr_top.log)
	@echo "CHECK PASS: every plain channel between partitions within 10 um"

checks-channels-negative: $(CHECKS_TOP_DB) scripts/check_floorplan.tcl tests/cases/channel_widened.tcl
	@mkdir -p $(CHANNEL_BUILD)
	env DB=$(CHECKS_TOP_DB) BAD_DB=$(CHANNEL_BUILD)/widened.odb $(CHANNEL_OPENROAD) tests/cases/channel_widened.tcl
	if ( $(call channel_check,$(CHANNEL_BUILD)/widened.odb,$(CHANNEL_BUILD)/widened.log) ); then \
		echo "CHECK FAIL: the channel check passed a widened spine"; exit 1; fi
	grep -q '^FAIL channel/u_part[0-3]/u_part[0-3]: 11\.9[0-9] um' $(CHANNEL_BUILD)/widened.log
	@echo "CHECK PASS: the channel check failed the widened spine, as expected"

checks: checks-flat-timing checks-channels
checks-negative: checks-flat-timing-negative checks-channels-negative

# CORE PORT RESET
# The sign-off bench is built as sign-off builds it, with the macro models that the top's
# configuration names and the unit bench's clock gate, on a copy of the RTL whose cmd_ready and
# evt_valid are gated by the core reset synchronizer again, which asserts without a clock edge.
# Its core reset run must fail on a port that changes between clk edges.
RESET_NEGATIVE := $(CHECKS_BUILD)/reset_port_async
RESET_CASE := tests/cases/top_port_reset_async.sed
RESET_MODELS = $(shell python3 -c 'import tomllib; print(" ".join(m for macro in tomllib.load(open("signoff/tmr_top.toml", "rb"))["macro"] for m in macro.get("model", [])))')
RESET_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tmr_top.json"))["bench"]["files"]))')
RESET_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("designs/tmr_top.json"))["clocks"][0]["period_ns"])')
RESET_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
	--prefix Vbench --top-module tmr_tb -o bench --x-initial unique --x-assign unique

.PHONY: checks-reset-negative
checks-reset-negative: $(RESET_CASE) tests/unit/ICGx1_ASAP7_75t_R.sv
	rm -rf $(RESET_NEGATIVE) && mkdir -p $(RESET_NEGATIVE)
	cp -r rtl $(RESET_NEGATIVE)/rtl
	sed -f $(RESET_CASE) rtl/tmr_top.sv > $(RESET_NEGATIVE)/rtl/tmr_top.sv
	@if cmp -s rtl/tmr_top.sv $(RESET_NEGATIVE)/rtl/tmr_top.sv; then \
		echo "CHECK FAIL: the asynchronous port reset changes nothing in the top"; exit 1; fi
	$(RESET_VERILATOR) --Mdir $(RESET_NEGATIVE)/obj -Itb -I$(RESET_NEGATIVE)/rtl -I. \
		$(RESET_NEGATIVE)/rtl/tmr_pkg.sv $(filter %_pkg.sv,$(RESET_BENCH_FILES)) $(RESET_MODELS) tests/unit/ICGx1_ASAP7_75t_R.sv \
		$(patsubst rtl/%,$(RESET_NEGATIVE)/rtl/%,$(filter-out rtl/tmr_pkg.sv,$(TMR_TOP_FILES))) \
		$(filter-out %_pkg.sv,$(RESET_BENCH_FILES)) > $(RESET_NEGATIVE)/build.log 2>&1 && \
		$(MAKE) -s -C $(RESET_NEGATIVE)/obj -f Vbench.mk -j $(CHECKS_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
		> $(RESET_NEGATIVE)/compile.log 2>&1 || \
		{ grep -h '%Error\|error:' $(RESET_NEGATIVE)/build.log $(RESET_NEGATIVE)/compile.log | head -20; \
		echo "CHECK FAIL: the bench did not build"; exit 1; }
	$(CHECKS_TIMEOUT) $(RESET_NEGATIVE)/obj/bench +verilator+seed+1 +test=core_reset +period_ns=$(RESET_PERIOD_NS) \
		> $(RESET_NEGATIVE)/run.log 2>&1; echo "bench exit $$?" >> $(RESET_NEGATIVE)/run.log
	grep '^BENCH' $(RESET_NEGATIVE)/run.log | head -3
	grep -q '^BENCH FAIL core_reset cycle [0-9]*: \(cmd_ready\|evt_valid\) changed at [0-9.]* ns, between clk edges$$' $(RESET_NEGATIVE)/run.log
	! grep -q '^BENCH PASS' $(RESET_NEGATIVE)/run.log
	@echo "CHECK PASS: the core reset run failed the asynchronous port reset, as expected"

checks-negative: checks-reset-negative

# LATENCY ON THE NETLISTS OF BOTH LEVELS
# Each whole run simulates its own level's netlist with the other level as RTL. Here the top
# bench runs on the final netlists of both levels together, as the two whole runs flattened
# them for their gatesim checks, with no design RTL but the package, and +test=latency runs
# from the bench's four starts. The whole runs' folders are read, so this comes after them.
# The negative case judges the same logs against bounds one cycle below the measured ones.
LEVELS_BUILD := $(CHECKS_BUILD)/gatesim_levels
LEVELS_TOP_FLAT ?= $(SIGNOFF_RUNS)/tmr_top/gatesim/final/flat.sv
LEVELS_PART_FLAT ?= $(SIGNOFF_RUNS)/tmr_part/gatesim/final/flat.sv
LEVELS_STARTS := seed1 seed2 seed3 ones
LEVELS_ARM_MAX := 10
LEVELS_EXPIRY_MAX := 20
levels_start_args = $(if $(filter ones,$(1)),+verilator+rand+reset+1,+verilator+rand+reset+2 +verilator+seed+$(subst seed,,$(1)))

# Arguments: arm bound, expiry bound, log of the verdict
define levels_verdict
	status=0; \
	for start in $(LEVELS_STARTS); do \
		log=$(LEVELS_BUILD)/latency.$$start.log; \
		arm=$$(awk '$$1 == "FIGURE" && $$2 == "arm_latency_max" { print $$3 }' $$log); \
		expiry=$$(awk '$$1 == "FIGURE" && $$2 == "expiry_latency_max" { print $$3 }' $$log); \
		if ! grep -q '^BENCH PASS$$' $$log || [ -z "$$arm" ] || [ -z "$$expiry" ]; then \
			echo "FAIL latency $$start: no BENCH PASS or no latency figure in $$log"; status=1; \
		elif [ $$arm -gt $(1) ] || [ $$expiry -gt $(2) ]; then \
			echo "FAIL latency $$start: arm $$arm cycles (at most $(1)), expiry $$expiry cycles (at most $(2))"; status=1; \
		else \
			echo "PASS latency $$start: arm $$arm cycles (at most $(1)), expiry $$expiry cycles (at most $(2))"; \
		fi; \
	done > $(3); cat $(3); exit $$status
endef

.PHONY: checks-gatesim-levels checks-gatesim-levels-negative
checks-gatesim-levels:
	rm -rf $(LEVELS_BUILD) && mkdir -p $(LEVELS_BUILD)
	@test -s $(LEVELS_TOP_FLAT) -a -s $(LEVELS_PART_FLAT) || \
		{ echo "CHECK FAIL: no flattened netlist in the whole runs ($(LEVELS_TOP_FLAT), $(LEVELS_PART_FLAT))"; exit 1; }
	$(RESET_VERILATOR) --Mdir $(LEVELS_BUILD)/obj -Itb -Irtl -I. \
		$(LEVELS_TOP_FLAT) $(LEVELS_PART_FLAT) rtl/tmr_pkg.sv $(filter %_pkg.sv,$(RESET_BENCH_FILES)) $(RESET_MODELS) \
		$(filter-out %_pkg.sv,$(RESET_BENCH_FILES)) > $(LEVELS_BUILD)/build.log 2>&1 && \
		$(MAKE) -s -C $(LEVELS_BUILD)/obj -f Vbench.mk -j $(CHECKS_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
		> $(LEVELS_BUILD)/compile.log 2>&1 || \
		{ grep -h '%Error\|error:' $(LEVELS_BUILD)/build.log $(LEVELS_BUILD)/compile.log | head -20; \
		echo "CHECK FAIL: the bench did not build on the netlists"; exit 1; }
	$(foreach start,$(LEVELS_STARTS),$(CHECKS_TIMEOUT) $(LEVELS_BUILD)/obj/bench +test=latency \
		+period_ns=$(RESET_PERIOD_NS) $(call levels_start_args,$(start)) > $(LEVELS_BUILD)/latency.$(start).log 2>&1; \
		echo "bench exit $$?" >> $(LEVELS_BUILD)/latency.$(start).log;)
	@$(call levels_verdict,$(LEVELS_ARM_MAX),$(LEVELS_EXPIRY_MAX),$(LEVELS_BUILD)/verdict.txt) || \
		{ echo "CHECK FAIL: latency on the netlists of both levels"; exit 1; }
	@echo "CHECK PASS: arm and expiry latency within bounds on the netlists of both levels, from every start"

checks-gatesim-levels-negative:
	@test -s $(LEVELS_BUILD)/latency.ones.log || { echo "CHECK FAIL: run make checks-gatesim-levels first"; exit 1; }
	@if ( $(call levels_verdict,8,12,$(LEVELS_BUILD)/negative.txt) ); then \
		echo "CHECK FAIL: the latency verdict passed bounds below the measured latency"; exit 1; fi
	grep -q '^FAIL latency ones: arm 9 cycles (at most 8), expiry 13 cycles (at most 12)$$' $(LEVELS_BUILD)/negative.txt
	@echo "CHECK PASS: the latency verdict failed the lowered bounds, as expected"

checks-negative: checks-gatesim-levels-negative

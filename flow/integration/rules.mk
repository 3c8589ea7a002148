INTEGRATION_BUILD ?= $(BUILD)/integration
INTEGRATION_TOP_DB ?= $(TMR_TOP_BUILD)/14_final.odb
INTEGRATION_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
INTEGRATION_PART_NETLIST ?= $(FLAT_PART_NETLIST)
INTEGRATION_TOP_SPEF ?= $(FLAT_TOP_SPEF)
INTEGRATION_PART_SPEF ?= $(FLAT_PART_SPEF)
INTEGRATION_FLAT_RUN ?= $(FLAT_BUILD)
INTEGRATION_TIMEOUT := timeout 1800
INTEGRATION_OPENROAD := $(INTEGRATION_TIMEOUT) openroad -no_init -no_splash -exit -threads 1

# BUS PLAN
# The bus report follows every bus of the plan through the routed top's database, counts its
# register stages in the netlist and takes its worst slack from the four sessions of the flat
# run. The plan's Buses table is generated from it (make bus-plan-table) and checked against
# it, with 5 ps allowed on a slack. The negative case damages two cells of the plan.
BUS_PLAN := doc/bus_plan.rst
BUS_PLAN_BUILD := $(INTEGRATION_BUILD)/bus_plan
BUS_PLAN_SCRIPTS := scripts/bus_plan/bus_report.tcl scripts/bus_plan/buses.tcl scripts/bus_plan/plan_table.tcl
BUS_PLAN_TOLERANCE := 5.0

# Arguments: action, plan
bus_plan_table = tclsh scripts/bus_plan/plan_table.tcl $(1) $(2) $(BUS_PLAN_BUILD)/buses.tsv \
	scripts/bus_plan/buses.tcl $(BUS_PLAN_BUILD)/report.log $(BUS_PLAN_TOLERANCE)

.PHONY: bus-plan-report bus-plan-table checks-bus-plan checks-bus-plan-negative
bus-plan-report: $(BUS_PLAN_SCRIPTS)
	@mkdir -p $(BUS_PLAN_BUILD)
	@rm -f $(BUS_PLAN_BUILD)/buses.tsv
	@env DB=$(INTEGRATION_TOP_DB) NETLIST=$(INTEGRATION_TOP_NETLIST) FLAT_RUN=$(INTEGRATION_FLAT_RUN) \
		BUSES=scripts/bus_plan/buses.tcl OUT=$(BUS_PLAN_BUILD)/buses.tsv \
		$(INTEGRATION_OPENROAD) scripts/bus_plan/bus_report.tcl > $(BUS_PLAN_BUILD)/report.log 2>&1; \
		status=$$?; grep '^BUS ' $(BUS_PLAN_BUILD)/report.log | grep -v '^BUS WIRES'; \
		if [ $$status -ne 0 ] || ! grep -q '^BUS REPORT PASS$$' $(BUS_PLAN_BUILD)/report.log; then \
			tail -5 $(BUS_PLAN_BUILD)/report.log; echo "CHECK FAIL: bus report (exit $$status)"; exit 1; fi

bus-plan-table: bus-plan-report
	$(call bus_plan_table,write,$(BUS_PLAN))

checks-bus-plan: bus-plan-report
	@$(call bus_plan_table,compare,$(BUS_PLAN)) || { echo "CHECK FAIL: the bus plan and the layout differ"; exit 1; }
	@echo "CHECK PASS: every bus of the plan as the routed top gives it"

checks-bus-plan-negative: bus-plan-report tests/cases/bus_plan_damaged.sed
	sed -f tests/cases/bus_plan_damaged.sed $(BUS_PLAN) > $(BUS_PLAN_BUILD)/damaged.rst
	! cmp -s $(BUS_PLAN) $(BUS_PLAN_BUILD)/damaged.rst
	if $(call bus_plan_table,compare,$(BUS_PLAN_BUILD)/damaged.rst) > $(BUS_PLAN_BUILD)/damaged.log 2>&1; then \
		cat $(BUS_PLAN_BUILD)/damaged.log; echo "CHECK FAIL: the bus plan check passed a damaged plan"; exit 1; fi
	grep '^BUS PLAN FAIL' $(BUS_PLAN_BUILD)/damaged.log
	grep -q '^BUS PLAN FAIL: command: bits is "84" in the layout and "83" in the plan$$' $(BUS_PLAN_BUILD)/damaged.log
	grep -q '^BUS PLAN FAIL: release: stages per leg is "3" in the layout and "1" in the plan$$' $(BUS_PLAN_BUILD)/damaged.log
	@echo "CHECK PASS: the bus plan check failed the damaged plan, as expected"

# PORT BUDGETS OF THE PARTITION
# The partition's own constraints, read on its own netlist and parasitics, give each port's
# delays and the mean register arrival that they count from. The top's own timing with the
# partition's timing models then gives the arrival or required time at every pin of the four
# copies, each on the top's parasitics up to the pin. One mode and corner a session, SS for
# setup and FF for hold, two at a time. The table of each copy is generated into
# doc/port_budgets.rst. The negative case cuts the partition's root and result budget to
# 100 ps.
PORT_BUDGET_BUILD := $(INTEGRATION_BUILD)/port_budgets
PORT_BUDGET_TABLE ?= doc/port_budgets.rst
PORT_BUDGET_SESSIONS := func_SS func_FF shift_SS shift_FF
PORT_BUDGET_SCRIPTS := scripts/port_budgets/partition_budgets.tcl scripts/port_budgets/pin_shares.tcl \
	scripts/port_budgets/placements.tcl scripts/port_budgets/budget_table.tcl scripts/port_budgets/ungated.tcl \
	scripts/port_budgets/inputs.tcl
INTEGRATION_PART_LIB_SS ?= $(TMR_TOP_PART_LIB_SLOW)
INTEGRATION_PART_LIB_FF ?= $(TMR_TOP_PART_LIB_FAST)

# Arguments: mode, corner, partition SDC, work folder (the pins take no SDC)
port_budget_partition = env BUDGET_MODE=$(1) BUDGET_CORNER=$(2) SDC=$(3) OUT=$(4)/partition_$(1)_$(2).tsv \
	PART_NETLIST=$(INTEGRATION_PART_NETLIST) PART_SPEF=$(INTEGRATION_PART_SPEF) MACROS="$(TMR_PART_MACROS)" \
	$(INTEGRATION_TIMEOUT) sta -no_splash -exit scripts/port_budgets/partition_budgets.tcl \
	> $(4)/partition_$(1)_$(2).log 2>&1 || { grep 'BUDGET FAIL\|Error' $(4)/partition_$(1)_$(2).log; exit 1; }
port_budget_pins = env BUDGET_MODE=$(1) BUDGET_CORNER=$(2) SDC=constraints/tmr_top_$(1).sdc OUT=$(3)/pins_$(1)_$(2).tsv \
	BUDGETS=$(3)/partition_$(1)_$(2).tsv TOP_NETLIST=$(INTEGRATION_TOP_NETLIST) TOP_SPEF=$(INTEGRATION_TOP_SPEF) \
	PART_LIB=$(INTEGRATION_PART_LIB_$(2)) MACROS="$(TMR_TOP_MACROS)" \
	$(INTEGRATION_TIMEOUT) sta -no_splash -exit scripts/port_budgets/pin_shares.tcl \
	> $(3)/pins_$(1)_$(2).log 2>&1 || { grep 'BUDGET FAIL\|Error' $(3)/pins_$(1)_$(2).log; exit 1; }
port_budget_pair = ( $(call port_budget_partition,$(1),SS,constraints/tmr_part_$(1).sdc,$(PORT_BUDGET_BUILD)) && \
		$(call port_budget_pins,$(1),SS,$(PORT_BUDGET_BUILD)) ) & \
	( $(call port_budget_partition,$(1),FF,constraints/tmr_part_$(1).sdc,$(PORT_BUDGET_BUILD)) && \
		$(call port_budget_pins,$(1),FF,$(PORT_BUDGET_BUILD)) ) & \
	wait
port_budget_placements = env DB=$(INTEGRATION_TOP_DB) OUT=$(1)/placements.tsv $(INTEGRATION_OPENROAD) \
	scripts/port_budgets/placements.tcl > $(1)/placements.log 2>&1 || { tail -3 $(1)/placements.log; exit 1; }

.PHONY: checks-port-budgets checks-port-budgets-negative
checks-port-budgets: $(PORT_BUDGET_SCRIPTS)
	rm -rf $(PORT_BUDGET_BUILD) && mkdir -p $(PORT_BUDGET_BUILD)
	$(call port_budget_placements,$(PORT_BUDGET_BUILD))
	$(call port_budget_pair,func)
	$(call port_budget_pair,shift)
	@tclsh scripts/port_budgets/budget_table.tcl $(PORT_BUDGET_BUILD) $(PORT_BUDGET_BUILD)/port_budgets.rst \
		$(PORT_BUDGET_SESSIONS) > $(PORT_BUDGET_BUILD)/judge.log 2>&1; status=$$?; \
		grep '^BUDGET' $(PORT_BUDGET_BUILD)/judge.log; \
		if [ -s $(PORT_BUDGET_BUILD)/port_budgets.rst ]; then cp $(PORT_BUDGET_BUILD)/port_budgets.rst $(PORT_BUDGET_TABLE); \
			echo "port budgets: tables written to $(PORT_BUDGET_TABLE)"; fi; \
		if [ $$status -ne 0 ]; then echo "CHECK FAIL: partition port budgets"; exit 1; fi
	@echo "CHECK PASS: the top's share of every partition pin within the partition's budget, four copies"

PORT_BUDGET_NEGATIVE := $(PORT_BUDGET_BUILD)/negative
checks-port-budgets-negative: $(PORT_BUDGET_SCRIPTS) tests/cases/port_budget_tightened.sed
	test -s $(PORT_BUDGET_BUILD)/pins_func_SS.tsv || { echo "CHECK FAIL: run make checks-port-budgets first"; exit 1; }
	rm -rf $(PORT_BUDGET_NEGATIVE) && mkdir -p $(PORT_BUDGET_NEGATIVE)
	sed -f tests/cases/port_budget_tightened.sed constraints/tmr_part_func.sdc > $(PORT_BUDGET_NEGATIVE)/tightened.sdc
	! cmp -s constraints/tmr_part_func.sdc $(PORT_BUDGET_NEGATIVE)/tightened.sdc
	$(call port_budget_partition,func,SS,$(PORT_BUDGET_NEGATIVE)/tightened.sdc,$(PORT_BUDGET_NEGATIVE))
	cp $(PORT_BUDGET_BUILD)/placements.tsv $(PORT_BUDGET_BUILD)/pins_func_SS.tsv $(PORT_BUDGET_NEGATIVE)/
	if tclsh scripts/port_budgets/budget_table.tcl $(PORT_BUDGET_NEGATIVE) $(PORT_BUDGET_NEGATIVE)/port_budgets.rst func_SS \
		> $(PORT_BUDGET_NEGATIVE)/judge.log 2>&1; then \
		cat $(PORT_BUDGET_NEGATIVE)/judge.log; echo "CHECK FAIL: the budget check passed a tightened budget"; exit 1; fi
	grep '^BUDGET FAIL' $(PORT_BUDGET_NEGATIVE)/judge.log | head -8
	test $$(grep -c '^BUDGET FAIL: u_part[0-3] \(root\|result\): setup share [0-9.]* ps over the budget of 100 ps' \
		$(PORT_BUDGET_NEGATIVE)/judge.log) -eq 8
	@echo "CHECK PASS: the budget check failed the tightened root and result budget, as expected"

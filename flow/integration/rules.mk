INTEGRATION_BUILD ?= $(BUILD)/integration_s3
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

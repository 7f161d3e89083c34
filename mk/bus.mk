# Bus plan

PYTHON ?= python3
BUS_SLACK_REPORT ?= $(FLOW_BUILD)/final/bus_slack.txt
BUS_SLACK_SPEF ?= $(FLOW_BUILD)/views/rpe.spef
export BUS_SLACK_REPORT BUS_SLACK_SPEF

# Per-stage slack and layers of the buses on the routed design
bus-slack: $(BUS_SLACK_REPORT)

$(BUS_SLACK_REPORT): $(FLOW_BUILD)/final/rpe.odb $(BUS_SLACK_SPEF) $(call stamp,flow-bus-slack,flow/bus_slack.tcl flow/regions.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc))
	@mkdir -p $(dir $@)
	@echo "flow: bus slack"
	@( $(PNR_COMMAND) flow/bus_slack.tcl; echo $$? > $@.status ) 2>&1 | tee $(basename $@).log
	@status=$$(cat $@.status); [ "$$status" = 0 ] || rm -f $@; exit $$status

# Stations of the bus plan against the RTL
check-bus-stations:
	$(PYTHON) scripts/check_bus_stations doc/bus_plan.rst rtl

.PHONY: bus-slack check-bus-stations

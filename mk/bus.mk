# Bus plan

PYTHON ?= python3
BUS_SLACK_REPORT ?= $(FLOW_BUILD)/final/bus_slack.txt
BUS_SLACK_SPEF ?= $(FLOW_BUILD)/views/rpe.spef
export BUS_SLACK_REPORT BUS_SLACK_SPEF

# Per-stage slack and layers of the buses on the routed design
bus-slack: $(BUS_SLACK_REPORT)

$(BUS_SLACK_REPORT): $(FLOW_BUILD)/final/rpe.odb $(BUS_SLACK_SPEF) $(call stamp,flow-bus-slack,flow/bus_slack.tcl flow/regions.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS))
	@mkdir -p $(dir $@)
	@echo "flow: bus slack"
	@( $(PNR_COMMAND) flow/bus_slack.tcl; echo $$? > $@.status ) 2>&1 | tee $(basename $@).log
	@status=$$(cat $@.status); [ "$$status" = 0 ] || rm -f $@; exit $$status

# Wire delay per um of the corner buses, placed and routed
# The target reads the databases as they stand and never rebuilds them.
WIRE_DELAY_SPEF ?= $(FLOW_BUILD)/views/rpe.spef
WIRE_DELAY_STAGES ?= place final
export WIRE_DELAY_SPEF

wire-delay:
	@for file in $(foreach stage,$(WIRE_DELAY_STAGES),$(FLOW_BUILD)/$(stage)/rpe.odb) $(WIRE_DELAY_SPEF); do \
	  [ -f $$file ] || { echo "wire-delay: $$file is missing"; exit 1; }; \
	done
	@for stage in $(WIRE_DELAY_STAGES); do \
	  echo "flow: wire delay, $$stage"; \
	  rm -f $(FLOW_BUILD)/$$stage/wire_delay.txt; \
	  ( WIRE_DELAY_STAGE=$$stage $(PNR_COMMAND) flow/wire_delay.tcl; echo $$? > $(FLOW_BUILD)/$$stage/wire_delay.status ) 2>&1 | \
	    tee $(FLOW_BUILD)/$$stage/wire_delay.log; \
	  status=$$(cat $(FLOW_BUILD)/$$stage/wire_delay.status); \
	  [ "$$status" = 0 ] || { rm -f $(FLOW_BUILD)/$$stage/wire_delay.txt; exit $$status; }; \
	done

# Stations of the bus plan against the RTL
BUS_PLAN ?= doc/bus_plan.rst
BUS_RTL_DIR ?= rtl

check-bus-stations:
	$(PYTHON) scripts/check_bus_stations $(BUS_PLAN) $(BUS_RTL_DIR)

.PHONY: bus-slack wire-delay check-bus-stations

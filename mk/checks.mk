# Own checks of the placed and routed design

PYTHON ?= python3
CHECK_PLACED_DEF ?= $(FLOW_BUILD)/place/rpe.def
CHECK_ROUTED_DEF ?= $(FLOW_BUILD)/final/rpe.def
CHECK_ROUTED_FLAGS ?=

# These targets take the DEF as it stands and never start the flow, so that
# they can be pointed at any copy; a DEF that is not there fails the check.

# Floorplan, Vt mix, scan and wiring layers of the routed design
check-routed:
	$(PYTHON) scripts/check_floorplan.py --routed $(CHECK_ROUTED_FLAGS) $(CHECK_ROUTED_DEF)

# Floorplan, Vt mix and scan of the placed design
check-placed:
	$(PYTHON) scripts/check_floorplan.py $(CHECK_PLACED_DEF)

# Abstract against the frozen outline, the plan's pin sides and the routed pins
CHECK_ABSTRACT ?= $(FLOW_BUILD)/views/rpe.lef

check-abstract:
	$(PYTHON) scripts/check_abstract.py $(CHECK_ABSTRACT) $(CHECK_ROUTED_DEF)

# Timing models against the routed block's own port timing, one router session for each corner
MODEL_CHECK_CORNERS ?= slow fast
MODEL_CHECK_DIR = $(FLOW_BUILD)/model_check

check-timing-model:
	@mkdir -p $(MODEL_CHECK_DIR)
	@for corner in $(MODEL_CHECK_CORNERS); do \
	  echo "check-timing-model: port timing of the routed block at $$corner"; \
	  VIEW_CORNER=$$corner $(PNR_COMMAND) flow/port_timing.tcl > $(MODEL_CHECK_DIR)/port_timing_$$corner.log 2>&1 \
	    || { tail -n 20 $(MODEL_CHECK_DIR)/port_timing_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_timing_model.py $(foreach corner,$(MODEL_CHECK_CORNERS),\
	    --corner $(corner) $(FLOW_BUILD)/views/rpe_$(corner).lib $(MODEL_CHECK_DIR)/port_timing_$(corner).txt)

.PHONY: check-routed check-placed check-abstract check-timing-model

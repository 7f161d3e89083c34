# Own checks of the placed and routed design

PYTHON ?= python3
CHECK_PLACED_DEF ?= $(FLOW_BUILD)/place/rpe.def
CHECK_ROUTED_DEF ?= $(FLOW_BUILD)/final/rpe.def

# These targets take the DEF as it stands and never start the flow, so that
# they can be pointed at any copy; a DEF that is not there fails the check.

# Floorplan, Vt mix, scan and wiring layers of the routed design
check-routed:
	$(PYTHON) scripts/check_floorplan.py --routed $(CHECK_ROUTED_DEF)

# Floorplan, Vt mix and scan of the placed design
check-placed:
	$(PYTHON) scripts/check_floorplan.py $(CHECK_PLACED_DEF)

.PHONY: check-routed check-placed

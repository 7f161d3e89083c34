# ECO-ready base: the 1,000 MHz grade with spare cells

PYTHON ?= python3
SPARES = rpe_spares
SPARES_DIR ?= build/$(SPARES)
SPARES_SRC ?= $(ECO1_SRC)
SPARES_RTL ?= $(ECO1_RTL)
SPARES_IMAGE ?= spares
SPARES_EXTRA_INPUTS ?=
SPARES_SETTINGS ?= flow/settings_spares.tcl
SPARES_SIGNOFF_CONFIG ?= signoff/$(SPARES).toml
# Chain record of the final layout: the stitch's, or the clock tree stage's where that orders by leaf
SPARES_CHAINS ?= $(SPARES_DIR)/scan_stitch/chains.txt
SPARES_HOOKS = POST_GLOBAL_PLACE_TCL=flow/spares.tcl

# Sub-make of the release flow's goals on the base's settings and folders
# The base synthesizes the grade's RTL at the grade's period, and its settings
# source the grade's. The spare stage runs as a hook at the end of global
# placement, so that releases 1.0 to 1.2 rebuild unchanged.
SPARES_MAKE_ARGS = FLOW_BUILD=$(SPARES_DIR) FLOW_NETLIST=$(SPARES_DIR)/synth/rpe.v FLOW_SDC=$(GRADE_SDC) \
                   FLOW_GRADE_SETTINGS=$(SPARES_SETTINGS) STAMP_DIR=$(SPARES_DIR)/stamps \
                   FLOW_EXTRA_INPUTS="$(GRADE_SETTINGS) flow/spares.tcl $(SPARES_EXTRA_INPUTS)" $(SPARES_HOOKS) \
                   SYNTH_DIR=$(SPARES_DIR)/synth SYNTH_SDC=$(GRADE_SDC) RTL_FILES="$(SPARES_RTL)" \
                   FLOW_EARLY_DIR=$(SPARES_DIR)/signoff-early SCAN_DIR=$(SPARES_DIR)/scan \
                   FLOW_IMAGE=doc/images/placed_$(SPARES_IMAGE).png ROUTED_IMAGE=doc/images/routed_$(SPARES_IMAGE).png
SPARES_MAKE = $(MAKE) --no-print-directory -f $(TOP_MAKEFILE)

# The flow, on the grade's design description
spares-synth: grade-source
	@$(SPARES_MAKE) synth $(SPARES_MAKE_ARGS)

spares-place: spares-synth
	@$(SPARES_MAKE) place density $(SPARES_MAKE_ARGS)

spares-route: spares-place
	@$(SPARES_MAKE) route $(SPARES_MAKE_ARGS)

spares-gds: spares-route
	@$(SPARES_MAKE) gds $(SPARES_MAKE_ARGS)

spares-views: spares-gds
	@$(SPARES_MAKE) views $(SPARES_MAKE_ARGS)
	@$(SPARES_MAKE) spares-map spares-fingerprint

# Equivalence of the final netlist, scan chains and spares included, with the patched RTL
spares-equiv: spares-views
	@$(SPARES_MAKE) equiv-placed $(SPARES_MAKE_ARGS) EQUIV_PLACED_NETLIST=$(SPARES_DIR)/views/rpe.v EQUIV_PLACED_DIR=$(SPARES_DIR)/final/equiv

# Equivalence of the placed netlist, scan chains and spares included, with the patched RTL
spares-equiv-placed: spares-place
	@$(SPARES_MAKE) equiv-placed $(SPARES_MAKE_ARGS)

# Early sign-off of the placed DEF
spares-early: spares-place
	@$(SPARES_MAKE) place-early-signoff $(SPARES_MAKE_ARGS) SIGNOFF_CONFIG=$(SPARES_SIGNOFF_CONFIG)

# Copy the base's built views, spare map and fingerprint to views/rpe_spares/ for a commit
SPARES_COMMITTED = $(COMMITTED_VIEWS) spare_map.txt fingerprint.txt

spares-commit-views:
	@for view in $(SPARES_COMMITTED); do \
	  [ -f $(SPARES_DIR)/views/$$view ] || { echo "spares-commit-views: $(SPARES_DIR)/views/$$view is missing"; exit 1; }; \
	done
	@mkdir -p views/$(SPARES)
	cp $(addprefix $(SPARES_DIR)/views/,$(SPARES_COMMITTED)) views/$(SPARES)/

spares-placed-picture spares-routed-picture: spares-%-picture:
	@$(SPARES_MAKE) $*-picture $(SPARES_MAKE_ARGS)

.PHONY: spares-synth spares-place spares-route spares-gds spares-views spares-equiv spares-equiv-placed spares-early \
        spares-commit-views spares-placed-picture spares-routed-picture

# Spare map and fingerprint of the final layout
spares-map: $(SPARES_DIR)/views/spare_map.txt

$(SPARES_DIR)/views/spare_map.txt: $(SPARES_DIR)/final/rpe.def $(SPARES_DIR)/spares/groups.txt scripts/spare_map.py scripts/check_floorplan.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/spare_map.py $(SPARES_DIR)/final/rpe.def $(SPARES_DIR)/spares/groups.txt $@

spares-fingerprint: $(SPARES_DIR)/views/fingerprint.txt

$(SPARES_DIR)/views/fingerprint.txt: $(SPARES_DIR)/final/rpe.def $(SPARES_DIR)/views/spare_map.txt scripts/fingerprint.py
	$(PYTHON) scripts/fingerprint.py $(SPARES_DIR)/final/rpe.def $(SPARES_DIR)/views/spare_map.txt $@

.PHONY: spares-map spares-fingerprint

# Own checks of the grade, run on the base
# These read the base's files as they stand and never start a flow stage, so a
# missing file fails the check.
spares-xcheck:
	@$(call GRADE_NEED,spares-xcheck,$(addprefix $(SPARES_SRC)/,rtl/rpe.sv models model/rpe_model_pkg.sv tb/rpe_tb.sv))
	@$(GRADE_MAKE) xcheck SIM_DIR=$(SPARES_DIR)/sim SIM_PERIOD_NS=$(GRADE_PERIOD_NS) SIM_RTL_FILES="$(SPARES_RTL)" \
	    SIM_CELL_MODELS="$(sort $(wildcard $(SPARES_SRC)/models/*.sv))" SIM_INCLUDE_DIR=$(SPARES_SRC)/tb \
	    SIM_BENCH_FILES="$(addprefix $(SPARES_SRC)/,model/rpe_model_pkg.sv tb/rpe_tb.sv tb/rpe_park_monitor.sv)"

spares-check-floorplan:
	@$(call GRADE_NEED,spares-check-floorplan,$(SPARES_DIR)/place/rpe.def)
	@$(SPARES_MAKE) check-placed CHECK_PLACED_DEF=$(SPARES_DIR)/place/rpe.def

spares-check-routed:
	@$(call GRADE_NEED,spares-check-routed,$(SPARES_DIR)/final/rpe.def)
	@$(SPARES_MAKE) check-routed CHECK_ROUTED_DEF=$(SPARES_DIR)/final/rpe.def

spares-scan-shift:
	@$(call GRADE_NEED,spares-scan-shift,$(SPARES_DIR)/final/rpe.v $(SPARES_CHAINS))
	@$(SPARES_MAKE) scan-shift SCAN_NETLIST=$(SPARES_DIR)/final/rpe.v SCAN_CHAINS=$(SPARES_CHAINS) \
	    SCAN_DIR=$(SPARES_DIR)/scan

spares-check-abstract:
	@$(call GRADE_NEED,spares-check-abstract,$(SPARES_DIR)/views/rpe.lef $(SPARES_DIR)/final/rpe.def)
	@$(SPARES_MAKE) check-abstract CHECK_ABSTRACT=$(SPARES_DIR)/views/rpe.lef CHECK_ROUTED_DEF=$(SPARES_DIR)/final/rpe.def

spares-check-abstract-release:
	$(PYTHON) scripts/check_abstract_equal.py views/rpe.lef $(SPARES_DIR)/views/rpe.lef

spares-check-timing-model:
	@$(call GRADE_NEED,spares-check-timing-model,$(addprefix $(SPARES_DIR)/,final/rpe.odb views/rpe.spef \
	    $(foreach corner,$(MODEL_CHECK_CORNERS),views/rpe_$(corner).lib)))
	@$(SPARES_MAKE) check-timing-model $(SPARES_MAKE_ARGS)

spares-check-bus-stations:
	@$(call GRADE_NEED,spares-check-bus-stations,$(SPARES_SRC)/rtl/rpe.sv)
	@$(SPARES_MAKE) check-bus-stations BUS_RTL_DIR=$(SPARES_SRC)/rtl

spares-bus-slack:
	@$(call GRADE_NEED,spares-bus-slack,$(addprefix $(SPARES_DIR)/,final/rpe.odb views/rpe.spef))
	@rm -f $(SPARES_DIR)/final/bus_slack.txt
	@$(SPARES_MAKE) bus-slack -o $(SPARES_DIR)/final/rpe.odb $(SPARES_MAKE_ARGS) \
	    BUS_SLACK_REPORT=$(SPARES_DIR)/final/bus_slack.txt BUS_SLACK_SPEF=$(SPARES_DIR)/views/rpe.spef

spares-wire-delay:
	@$(SPARES_MAKE) wire-delay $(SPARES_MAKE_ARGS) WIRE_DELAY_SPEF=$(SPARES_DIR)/views/rpe.spef

.PHONY: spares-xcheck spares-check-floorplan spares-check-routed spares-scan-shift spares-check-abstract \
        spares-check-abstract-release spares-check-timing-model spares-check-bus-stations spares-bus-slack spares-wire-delay

# Setup misses by class of one stage of the base
spares-timing-classes:
	@$(SPARES_MAKE) timing-classes $(SPARES_MAKE_ARGS)

.PHONY: spares-timing-classes

# Spare cells of the final layout
# dont_touch is only in the database, so the router runs the check.
spares-check-spares:
	@$(call GRADE_NEED,spares-check-spares,$(addprefix $(SPARES_DIR)/,final/rpe.odb spares/groups.txt) $(SPARES_CHAINS))
	@FLOW_BUILD=$(SPARES_DIR) FLOW_GRADE_SETTINGS=$(SPARES_SETTINGS) SCAN_CHAINS=$(SPARES_CHAINS) $(PNR_COMMAND) scripts/check_spares.tcl

# Planted faults of the spare check, in the final database: SPARE_FAULT=removed or floating
spares-plant-fault:
	@$(call GRADE_NEED,spares-plant-fault,$(SPARES_DIR)/final/rpe.odb)
	@SPARE_FAULT=$(SPARE_FAULT) FLOW_BUILD=$(SPARES_DIR) $(PNR_COMMAND) tests/faults/spare_fault.tcl

# Static drop of each rail of the base against release 1.0's published figures
spares-check-ir-rails:
	$(PYTHON) scripts/check_ir_rails.py build/signoff/$(SPARES)/report.json

# Table of the spare groups for the integration notes
spares-map-doc: $(SPARES_DIR)/final/rpe.def scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py $(SPARES_DIR)/final/rpe.def $(SPARES_DIR)/spares/groups.txt \
	    $(SPARES_DIR)/views/spare_map.txt --rst doc/spare_map.rst

.PHONY: spares-check-spares spares-plant-fault spares-check-ir-rails spares-map-doc

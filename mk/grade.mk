# Speed grade 1,000 MHz: release 1.1's function through the whole flow at 1.000 ns

PYTHON ?= python3
GRADE = rpe_1ghz
GRADE_DIR = build/$(GRADE)
GRADE_PERIOD_NS = 1.0
GRADE_SDC = constraints/rpe_1ghz_func.sdc
GRADE_SETTINGS = flow/settings_1ghz.tcl
GRADE_SIGNOFF_CONFIG ?= signoff/$(GRADE).toml

# Sub-make of the release flow's goals on the grade's netlist, constraints, settings and folders
# The grade's RTL is release 1.1's, as make eco1-source writes the patched copy.
GRADE_MAKE_ARGS = FLOW_BUILD=$(GRADE_DIR) FLOW_NETLIST=$(GRADE_DIR)/synth/rpe.v FLOW_SDC=$(GRADE_SDC) \
                  FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) STAMP_DIR=$(GRADE_DIR)/stamps \
                  SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_SDC=$(GRADE_SDC) RTL_FILES="$(ECO1_RTL)" \
                  FLOW_EARLY_DIR=$(GRADE_DIR)/signoff-early SCAN_DIR=$(GRADE_DIR)/scan \
                  FLOW_IMAGE=doc/images/placed_1ghz.png ROUTED_IMAGE=doc/images/routed_1ghz.png
GRADE_MAKE = $(MAKE) --no-print-directory -f $(TOP_MAKEFILE)

# Design description of the grade
# The patched copy's description with the clock at the grade's period, so that the
# bench and the power workload run at it.
grade-source: $(GRADE_DIR)/design.json

$(GRADE_DIR)/design.json: $(ECO1_DIR)/design.json scripts/grade_design.py $(call stamp,grade-source,mk/grade.mk $(GRADE_SDC))
	@mkdir -p $(GRADE_DIR)
	$(PYTHON) scripts/grade_design.py $(ECO1_DIR)/design.json $@ --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC)

# Synthesis at the grade's period
grade-synth: grade-source
	@$(GRADE_MAKE) synth $(GRADE_MAKE_ARGS)

# Floorplan to placement, on release 1.0's floorplan
grade-place: grade-synth
	@$(GRADE_MAKE) place density $(GRADE_MAKE_ARGS)

# Clock tree, routing, the hold ECO, GDS and the hand-off views
grade-route: grade-place
	@$(GRADE_MAKE) route $(GRADE_MAKE_ARGS)

grade-gds: grade-route
	@$(GRADE_MAKE) gds $(GRADE_MAKE_ARGS)

grade-views: grade-gds
	@$(GRADE_MAKE) views $(GRADE_MAKE_ARGS)

# Equivalence of the placed and of the final netlist, scan chains included, with the patched RTL
grade-equiv-placed: grade-place
	@$(GRADE_MAKE) equiv-placed $(GRADE_MAKE_ARGS)

grade-equiv: grade-views
	@$(GRADE_MAKE) equiv-placed $(GRADE_MAKE_ARGS) EQUIV_PLACED_NETLIST=$(GRADE_DIR)/views/rpe.v EQUIV_PLACED_DIR=$(GRADE_DIR)/final/equiv

# Early sign-off of the placed DEF
grade-early: grade-place
	@$(GRADE_MAKE) place-early-signoff $(GRADE_MAKE_ARGS) SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG)

# Copy the grade's built views to views/rpe_1ghz/ for a commit
grade-commit-views:
	@for view in $(COMMITTED_VIEWS); do \
	  [ -f $(GRADE_DIR)/views/$$view ] || { echo "grade-commit-views: $(GRADE_DIR)/views/$$view is missing"; exit 1; }; \
	done
	@mkdir -p views/$(GRADE)
	cp $(addprefix $(GRADE_DIR)/views/,$(COMMITTED_VIEWS)) views/$(GRADE)/

grade-placed-picture grade-routed-picture: grade-%-picture:
	@$(GRADE_MAKE) $*-picture $(GRADE_MAKE_ARGS)

.PHONY: grade-source grade-synth grade-place grade-route grade-gds grade-views grade-equiv-placed grade-equiv grade-early \
        grade-commit-views grade-placed-picture grade-routed-picture

# Own checks of release 1.0 on the grade
# These read the grade's files as they stand and never start a flow stage, so a
# missing file fails the check.
GRADE_NEED = for file in $(2); do [ -e $$file ] || { echo "$(1): $$file is missing"; exit 1; }; done

# Four-state reset check of the patched copy at the grade's period
grade-xcheck:
	@$(call GRADE_NEED,grade-xcheck,$(addprefix $(ECO1_SRC)/,rtl/rpe.sv models model/rpe_model_pkg.sv tb/rpe_tb.sv))
	@$(GRADE_MAKE) xcheck SIM_DIR=$(GRADE_DIR)/sim SIM_PERIOD_NS=$(GRADE_PERIOD_NS) SIM_RTL_FILES="$(ECO1_RTL)" \
	    SIM_CELL_MODELS="$(sort $(wildcard $(ECO1_SRC)/models/*.sv))" SIM_INCLUDE_DIR=$(ECO1_SRC)/tb \
	    SIM_BENCH_FILES="$(addprefix $(ECO1_SRC)/,model/rpe_model_pkg.sv tb/rpe_tb.sv tb/rpe_park_monitor.sv)"

# Floorplan, Vt, scan and layers of the placed and of the routed grade
grade-check-floorplan:
	@$(call GRADE_NEED,grade-check-floorplan,$(GRADE_DIR)/place/rpe.def)
	@$(GRADE_MAKE) check-placed CHECK_PLACED_DEF=$(GRADE_DIR)/place/rpe.def

grade-check-routed:
	@$(call GRADE_NEED,grade-check-routed,$(GRADE_DIR)/final/rpe.def)
	@$(GRADE_MAKE) check-routed CHECK_ROUTED_DEF=$(GRADE_DIR)/final/rpe.def

# Scan shift through every chain of the grade's netlist
grade-scan-shift:
	@$(call GRADE_NEED,grade-scan-shift,$(GRADE_DIR)/final/rpe.v $(GRADE_DIR)/scan_stitch/chains.txt)
	@$(GRADE_MAKE) scan-shift SCAN_NETLIST=$(GRADE_DIR)/final/rpe.v SCAN_CHAINS=$(GRADE_DIR)/scan_stitch/chains.txt \
	    SCAN_DIR=$(GRADE_DIR)/scan

# Abstract against the outline, the plan's pin sides and the routed grade
grade-check-abstract:
	@$(call GRADE_NEED,grade-check-abstract,$(GRADE_DIR)/views/rpe.lef $(GRADE_DIR)/final/rpe.def)
	@$(GRADE_MAKE) check-abstract CHECK_ABSTRACT=$(GRADE_DIR)/views/rpe.lef CHECK_ROUTED_DEF=$(GRADE_DIR)/final/rpe.def

# Outline, pins and pin order of the grade's abstract against release 1.0's
grade-check-abstract-release:
	$(PYTHON) scripts/check_abstract_equal.py views/rpe.lef $(GRADE_DIR)/views/rpe.lef

# Timing models of the grade against its own port timing
grade-check-timing-model:
	@$(call GRADE_NEED,grade-check-timing-model,$(addprefix $(GRADE_DIR)/,final/rpe.odb views/rpe.spef \
	    $(foreach corner,$(MODEL_CHECK_CORNERS),views/rpe_$(corner).lib)))
	@$(GRADE_MAKE) check-timing-model $(GRADE_MAKE_ARGS)

# Bus stations of the plan against the patched RTL
grade-check-bus-stations:
	@$(call GRADE_NEED,grade-check-bus-stations,$(ECO1_SRC)/rtl/rpe.sv)
	@$(GRADE_MAKE) check-bus-stations BUS_RTL_DIR=$(ECO1_SRC)/rtl

# Per-stage slack and layers of the corner buses, and their wire delay per um
# The sub-make treats the final database as old (-o), so that it never starts a flow stage.
grade-bus-slack:
	@$(call GRADE_NEED,grade-bus-slack,$(addprefix $(GRADE_DIR)/,final/rpe.odb views/rpe.spef))
	@rm -f $(GRADE_DIR)/final/bus_slack.txt
	@$(GRADE_MAKE) bus-slack -o $(GRADE_DIR)/final/rpe.odb $(GRADE_MAKE_ARGS) \
	    BUS_SLACK_REPORT=$(GRADE_DIR)/final/bus_slack.txt BUS_SLACK_SPEF=$(GRADE_DIR)/views/rpe.spef

grade-wire-delay:
	@$(GRADE_MAKE) wire-delay $(GRADE_MAKE_ARGS) WIRE_DELAY_SPEF=$(GRADE_DIR)/views/rpe.spef

.PHONY: grade-xcheck grade-check-floorplan grade-check-routed grade-scan-shift grade-check-abstract \
        grade-check-abstract-release grade-check-timing-model grade-check-bus-stations grade-bus-slack grade-wire-delay

# Setup misses by class of one stage of the grade
grade-timing-classes:
	@$(GRADE_MAKE) timing-classes $(GRADE_MAKE_ARGS)

.PHONY: grade-timing-classes

# Static drop of each rail of the grade against release 1.0's published figures
grade-check-ir-rails:
	$(PYTHON) scripts/check_ir_rails.py $(GRADE_SIGNOFF_DIR)/report.json

.PHONY: grade-check-ir-rails

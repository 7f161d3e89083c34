# Engineering change 2: put rate with one-put messages and the share of short windows, on the base

PYTHON ?= python3
ECO2 = rpe_eco2
ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_WORK = $(ECO2_DIR)/work
ECO2_PATCH = eco/eco2.patch
ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)))
ECO2_PATCHED = rtl model tb design.json

# Patched copy: release 1.1's copy with the change's patch on top
# The copy's description names the copied files and carries the grade's period,
# so that the sign-off reads the patched sources at 1.000 ns.
eco2-source: $(ECO2_DIR)/design.json

$(ECO2_DIR)/design.json: $(ECO1_DIR)/design.json $(ECO2_PATCH) scripts/eco_design.py scripts/grade_design.py \
    $(call stamp,eco2-source,$(ECO2_PATCH) $(GRADE_SDC))
	@echo "eco2: applying $(ECO2_PATCH) to a copy of release 1.1's sources in $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r $(addprefix $(ECO1_SRC)/,$(ECO1_COPIED)) $(ECO2_SRC)/
	[ ! -s $(ECO2_PATCH) ] || patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) $(ECO2_DIR)/design_copy.json
	$(PYTHON) scripts/grade_design.py $(ECO2_DIR)/design_copy.json $@ --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC)

$(ECO2_SRC)/%: | $(ECO2_DIR)/design.json ;

# Working copy for edits, and the patch written back from it
# eco2-work copies the patched sources once; eco2-patch writes the difference
# between release 1.1's copy and the working copy into eco/eco2.patch.
eco2-work: eco2-source
	@[ ! -e $(ECO2_WORK) ] || { echo "eco2-work: $(ECO2_WORK) exists; remove it to start again"; exit 1; }
	@mkdir -p $(ECO2_WORK)
	cp -r $(addprefix $(ECO2_SRC)/,$(ECO1_COPIED)) $(ECO2_WORK)/

eco2-patch:
	@[ -d $(ECO2_WORK) ] || { echo "eco2-patch: no working copy in $(ECO2_WORK)"; exit 1; }
	@rm -rf $(ECO2_DIR)/a $(ECO2_DIR)/b
	@mkdir -p $(ECO2_DIR)/a $(ECO2_DIR)/b
	@cp -r $(addprefix $(ECO1_SRC)/,$(ECO2_PATCHED)) $(ECO2_DIR)/a/
	@cp -r $(addprefix $(ECO2_WORK)/,$(ECO2_PATCHED)) $(ECO2_DIR)/b/
	@cd $(ECO2_DIR) && { diff -ruN -x pending a b > patch.new; [ $$? -le 1 ]; }
	@sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*$$/\1 \2/' $(ECO2_DIR)/patch.new > $(ECO2_PATCH)
	@rm $(ECO2_DIR)/patch.new
	@rm -rf $(ECO2_DIR)/a $(ECO2_DIR)/b
	@echo "eco2-patch: wrote $(ECO2_PATCH), $$(grep -c '^+++ ' $(ECO2_PATCH)) files"

# Testbench runs of a copy: the patched copy by default, ECO2_BENCH_SRC=$(ECO2_WORK) for the working copy
# ECO2_RUNS picks a run list; the copy's tb/runs.txt is the whole bench.
ECO2_BENCH_SRC ?= $(ECO2_SRC)
ECO2_SIM_DIR ?= $(ECO2_DIR)/sim
ECO2_RUNS ?= $(ECO2_BENCH_SRC)/tb/runs.txt
ECO2_BENCH_RTL = $(sort $(wildcard $(ECO2_BENCH_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO2_BENCH_SRC)/rtl/*.sv)))
ECO2_SIM_ARGS = SIM_DIR=$(ECO2_SIM_DIR) SIM_PERIOD_NS=$(GRADE_PERIOD_NS) SIM_RTL_FILES="$(ECO2_BENCH_RTL)" \
                SIM_CELL_MODELS="$(sort $(wildcard $(ECO2_BENCH_SRC)/models/*.sv))" SIM_INCLUDE_DIR=$(ECO2_BENCH_SRC)/tb \
                SIM_BENCH_FILES="$(addprefix $(ECO2_BENCH_SRC)/,model/rpe_model_pkg.sv tb/rpe_tb.sv tb/rpe_park_monitor.sv)" \
                SIM_RUNS_FILE=$(ECO2_RUNS)

eco2-sim: $(if $(filter $(ECO2_SRC),$(ECO2_BENCH_SRC)),eco2-source)
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) sim-verilator $(ECO2_SIM_ARGS)

eco2-sim-four-state: $(if $(filter $(ECO2_SRC),$(ECO2_BENCH_SRC)),eco2-source)
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) sim-four-state $(ECO2_SIM_ARGS)

# The reset check reads the copy as it stands and never writes it, so a missing
# file fails the check and a planted fault stays in place.
eco2-xcheck:
	@$(call GRADE_NEED,eco2-xcheck,$(addprefix $(ECO2_BENCH_SRC)/,rtl/rpe.sv models model/rpe_model_pkg.sv tb/rpe_tb.sv))
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) xcheck $(ECO2_SIM_ARGS)

# Four-state runs of the patched copy at 96 slots, the largest count the plan allows
# The copy sets SLOTS in the top and in the reference model, and nothing else.
ECO2_SLOTS96_SRC = $(ECO2_DIR)/slots96/src
ECO2_SLOTS96_RUNS ?= eco/eco2_slots96_runs.txt

eco2-sim-slots96: eco2-source
	@rm -rf $(ECO2_SLOTS96_SRC)
	@mkdir -p $(ECO2_SLOTS96_SRC)
	@cp -r $(addprefix $(ECO2_SRC)/,$(ECO1_COPIED)) $(ECO2_SLOTS96_SRC)/
	sed -i 's/^  parameter int SLOTS = 32$$/  parameter int SLOTS = 96/' $(ECO2_SLOTS96_SRC)/rtl/rpe.sv
	sed -i 's/^  localparam int SLOTS = 32;$$/  localparam int SLOTS = 96;/' $(ECO2_SLOTS96_SRC)/model/rpe_model_pkg.sv
	@grep -q '^  parameter int SLOTS = 96$$' $(ECO2_SLOTS96_SRC)/rtl/rpe.sv || { echo "eco2-sim-slots96: no SLOTS in rpe.sv"; exit 1; }
	@grep -q '^  localparam int SLOTS = 96;$$' $(ECO2_SLOTS96_SRC)/model/rpe_model_pkg.sv || { echo "eco2-sim-slots96: no SLOTS in the model"; exit 1; }
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) eco2-sim-four-state ECO2_BENCH_SRC=$(ECO2_SLOTS96_SRC) \
	    ECO2_SIM_DIR=$(ECO2_DIR)/slots96/sim ECO2_RUNS=$(ECO2_SLOTS96_RUNS)

.PHONY: eco2-source eco2-work eco2-patch eco2-sim eco2-sim-four-state eco2-xcheck eco2-sim-slots96

# Layout: a new run of the base's flow on the patched copy
# The change adds registers to the segmenter and the completion requests, beyond
# what the base's spare cells can make, so the base's flow, spare stage included,
# runs again on the patched copy in the base's outline and pins, with the delay
# cells free for hold repair (flow/settings_eco2.tcl).
ECO2_BUILD = build/$(ECO2)
ECO2_SIGNOFF_CONFIG ?= signoff/$(ECO2).toml
ECO2_SETTINGS = flow/settings_eco2.tcl
ECO2_AS_BASE = SPARES=$(ECO2) SPARES_DIR=$(ECO2_BUILD) SPARES_SRC=$(ECO2_SRC) SPARES_RTL="$(ECO2_RTL)" \
               SPARES_SIGNOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG) SPARES_IMAGE=eco2 SPARES_SETTINGS=$(ECO2_SETTINGS) \
               SPARES_EXTRA_INPUTS=flow/settings_spares.tcl SPARES_CHAINS=$(ECO2_BUILD)/clock_tree/chains.txt \
               SYNTH_EFFORT=$(ECO2_SYNTH_EFFORT) SYNTH_EXTRA_INPUTS=tools/tools.mk
ECO2_MAKE = $(MAKE) --no-print-directory -f $(TOP_MAKEFILE)

eco2-synth: eco2-source
	@$(ECO2_MAKE) spares-synth $(ECO2_AS_BASE)

eco2-place: eco2-synth
	@$(ECO2_MAKE) spares-place $(ECO2_AS_BASE)

eco2-route: eco2-place
	@$(ECO2_MAKE) spares-route $(ECO2_AS_BASE)

eco2-gds: eco2-route
	@$(ECO2_MAKE) spares-gds $(ECO2_AS_BASE)

eco2-views: eco2-gds
	@$(ECO2_MAKE) spares-views $(ECO2_AS_BASE)

eco2-equiv: eco2-views
	@$(ECO2_MAKE) spares-equiv $(ECO2_AS_BASE)

eco2-equiv-placed: eco2-place
	@$(ECO2_MAKE) spares-equiv-placed $(ECO2_AS_BASE)

eco2-early: eco2-place
	@$(ECO2_MAKE) spares-early $(ECO2_AS_BASE)

eco2-placed-picture eco2-routed-picture: eco2-%-picture:
	@$(ECO2_MAKE) spares-$*-picture $(ECO2_AS_BASE)

# Copy the change's built views, spare map and fingerprint to views/rpe_eco2/ for a commit
eco2-commit-views:
	@$(ECO2_MAKE) spares-commit-views $(ECO2_AS_BASE)

.PHONY: eco2-synth eco2-place eco2-route eco2-gds eco2-views eco2-equiv eco2-equiv-placed eco2-early \
        eco2-placed-picture eco2-routed-picture eco2-commit-views

# Own checks of the base, run on the change
ECO2_OWN_CHECK_NAMES = xcheck check-floorplan check-routed scan-shift check-bus-stations bus-slack check-abstract \
                       check-abstract-release check-timing-model wire-delay check-spares check-ir-rails

$(addprefix eco2-,$(filter-out xcheck,$(ECO2_OWN_CHECK_NAMES))): eco2-%:
	@$(ECO2_MAKE) spares-$* $(ECO2_AS_BASE)

eco2-plant-fault:
	@$(ECO2_MAKE) spares-plant-fault $(ECO2_AS_BASE) SPARE_FAULT=$(SPARE_FAULT)

.PHONY: $(addprefix eco2-,$(ECO2_OWN_CHECK_NAMES)) eco2-plant-fault

# Spare map and fingerprint of the change's final layout
eco2-map eco2-fingerprint: eco2-%:
	@$(ECO2_MAKE) spares-$* $(ECO2_AS_BASE)

.PHONY: eco2-map eco2-fingerprint

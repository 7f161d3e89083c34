# Rehearsal of a metal-only change on the spare-cell base

PYTHON ?= python3
REHEARSAL_DIR = build/rehearsal
REHEARSAL_SRC = $(REHEARSAL_DIR)/src
REHEARSAL_PATCH = tests/cases/rehearsal.patch
REHEARSAL_RTL = $(sort $(wildcard $(REHEARSAL_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(REHEARSAL_SRC)/rtl/*.sv)))
REHEARSAL_BASE = $(SPARES_DIR)
REHEARSAL_START = $(REHEARSAL_BASE)/final/rpe.odb
REHEARSAL_SIGNOFF_CONFIG = tests/cases/rehearsal.toml
REHEARSAL_SIGNOFF_DIR = $(REHEARSAL_DIR)/signoff
REHEARSAL_SIGNOFF_CHECKS = frozen,equiv,rtl,slack
REHEARSAL_SIGNOFF_JOBS ?= 6
REHEARSAL_MAKE = $(MAKE) --no-print-directory -f $(TOP_MAKEFILE)

# The flow's scripts run on the base's settings and the grade's constraints, in the rehearsal's folder
REHEARSAL_SETTINGS = flow/settings_rehearsal.tcl
REHEARSAL_ENV = FLOW_BUILD=$(REHEARSAL_DIR) FLOW_SDC=$(GRADE_SDC) FLOW_GRADE_SETTINGS=$(REHEARSAL_SETTINGS) \
                ECO_START=$(REHEARSAL_START) ECO_EDIT=flow/rehearsal_edit.tcl
REHEARSAL_FLOW_INPUTS = $(FLOW_COMMON) $(REHEARSAL_SETTINGS) $(SPARES_SETTINGS) $(GRADE_SETTINGS)

# Release 1.1's patched copy with the rehearsal's change on top
rehearsal-source: $(REHEARSAL_DIR)/design.json

$(REHEARSAL_DIR)/design.json: $(ECO1_DIR)/design.json $(REHEARSAL_PATCH) scripts/eco_design.py scripts/grade_design.py \
    $(call stamp,rehearsal-source,$(REHEARSAL_PATCH) $(GRADE_SDC) mk/rehearsal.mk)
	@echo "rehearsal: applying $(REHEARSAL_PATCH) to a copy of $(ECO1_SRC) in $(REHEARSAL_SRC)"
	@rm -rf $(REHEARSAL_SRC)
	@mkdir -p $(REHEARSAL_SRC)
	@cp -r $(ECO1_SRC)/. $(REHEARSAL_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(REHEARSAL_SRC) < $(REHEARSAL_PATCH)
	$(PYTHON) scripts/eco_design.py $(REHEARSAL_SRC)/design.json $(REHEARSAL_SRC) $(REHEARSAL_DIR)/patched.json
	$(PYTHON) scripts/grade_design.py $(REHEARSAL_DIR)/patched.json $@ --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC)

$(REHEARSAL_SRC)/%: | $(REHEARSAL_DIR)/design.json ;

# Resynthesis of the changed RTL with the grade's synthesis, the sign-off's reference netlist
rehearsal-synth: $(REHEARSAL_DIR)/design.json
	@$(REHEARSAL_MAKE) synth STAMP_DIR=$(REHEARSAL_DIR)/stamps SYNTH_DIR=$(REHEARSAL_DIR)/synth \
	    SYNTH_SDC=$(GRADE_SDC) RTL_FILES="$(REHEARSAL_RTL)"

.PHONY: rehearsal-source rehearsal-synth

# Bench of the change, on the changed RTL and on release 1.1's, where it must fail
REHEARSAL_BENCH = tests/cases/rehearsal_tb.sv
REHEARSAL_BENCH_TOP = rehearsal_tb

define REHEARSAL_BENCH_RUN
@mkdir -p $(REHEARSAL_DIR)/bench/$(1)
@{ for file in $(sort $(wildcard $(2)/models/*.sv)) $(3) $(2)/model/rpe_model_pkg.sv $(REHEARSAL_BENCH); do echo $$file; done; } \
  > $(REHEARSAL_DIR)/bench/$(1)/files.f
@echo "rehearsal-bench: $(1) RTL from $(2), log in $(REHEARSAL_DIR)/bench/$(1)/sim.log"
@set -o pipefail; $(call SIM_COMMAND,$(REHEARSAL_DIR)/bench/$(1)/files.f,$(REHEARSAL_BENCH_TOP)) 2>&1 \
  | tee $(REHEARSAL_DIR)/bench/$(1)/sim.log | grep --line-buffered '^rehearsal_tb:'
@grep -q '^rehearsal_tb: PASS' $(REHEARSAL_DIR)/bench/$(1)/sim.log
endef

rehearsal-bench: $(REHEARSAL_DIR)/design.json
	$(call REHEARSAL_BENCH_RUN,changed,$(REHEARSAL_SRC),$(REHEARSAL_RTL))

rehearsal-bench-release: $(ECO1_DIR)/design.json
	$(call REHEARSAL_BENCH_RUN,release_1_1,$(ECO1_SRC),$(ECO1_RTL))

.PHONY: rehearsal-bench rehearsal-bench-release

# ECO stage on the base's final database, from its spares alone
REHEARSAL_ECO_INPUTS = flow/spare_eco.tcl flow/rehearsal_edit.tcl flow/eco1_hold.tcl $(REHEARSAL_FLOW_INPUTS) \
                       $(ECO1_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL)

$(REHEARSAL_DIR)/eco/rpe.odb: $(REHEARSAL_START) $(REHEARSAL_BASE)/spares/groups.txt $(call stamp,rehearsal-eco,$(REHEARSAL_ECO_INPUTS))
	@mkdir -p $(REHEARSAL_DIR)/eco
	@echo "rehearsal: ECO on $(REHEARSAL_START)"
	@( $(REHEARSAL_ENV) $(PNR_COMMAND) flow/spare_eco.tcl; echo $$? > $(REHEARSAL_DIR)/eco/status ) 2>&1 | tee $(REHEARSAL_DIR)/eco/eco.log
	@exit $$(cat $(REHEARSAL_DIR)/eco/status)

# Final database, netlist, DEF and parasitics, with the flow's script
$(REHEARSAL_DIR)/final/rpe.odb: $(REHEARSAL_DIR)/eco/rpe.odb $(call stamp,rehearsal-final,flow/final.tcl $(REHEARSAL_FLOW_INPUTS))
	@mkdir -p $(REHEARSAL_DIR)/final
	@echo "rehearsal: final"
	@( $(REHEARSAL_ENV) $(PNR_COMMAND) flow/final.tcl; echo $$? > $(REHEARSAL_DIR)/final/status ) 2>&1 | tee $(REHEARSAL_DIR)/final/final.log
	@exit $$(cat $(REHEARSAL_DIR)/final/status)

$(REHEARSAL_DIR)/final/rpe.def $(REHEARSAL_DIR)/final/rpe.v: $(REHEARSAL_DIR)/final/rpe.odb ;

# Nets whose wires the ECO moved against the base, where a moved clock net fails
$(REHEARSAL_DIR)/final/rerouted_nets.txt: $(REHEARSAL_DIR)/final/rpe.def scripts/eco_moved_nets.py
	$(PYTHON) scripts/eco_moved_nets.py $(REHEARSAL_BASE)/final/rpe.def $(REHEARSAL_DIR)/final/rpe.def \
	    $(REHEARSAL_DIR)/eco/touched_nets.txt $@.new
	@mv $@.new $@

$(REHEARSAL_DIR)/final/rpe.gds: $(REHEARSAL_DIR)/final/rpe.def $(call stamp,flow-merge-gds,flow/merge_gds.py)
	@echo "rehearsal: gds"
	$(KLAYOUT) -zz -rd def_file=$(REHEARSAL_DIR)/final/rpe.def -rd gds_file=$@ -r flow/merge_gds.py

rehearsal-layout: $(REHEARSAL_DIR)/final/rerouted_nets.txt $(REHEARSAL_DIR)/final/rpe.gds

# Scan shift through every chain of the changed netlist, on the base's chain record
rehearsal-scan-shift: $(REHEARSAL_DIR)/final/rpe.v
	@$(REHEARSAL_MAKE) scan-shift SCAN_NETLIST=$(REHEARSAL_DIR)/final/rpe.v \
	    SCAN_CHAINS=$(REHEARSAL_BASE)/scan_stitch/chains.txt SCAN_DIR=$(REHEARSAL_DIR)/scan

# Scratch sign-off: frozen base, equivalence with the resynthesized and the changed RTL, slack
rehearsal-signoff: rehearsal-layout rehearsal-synth
	$(SIGNOFF) run $(REHEARSAL_SIGNOFF_CONFIG) --only $(REHEARSAL_SIGNOFF_CHECKS) -j $(REHEARSAL_SIGNOFF_JOBS) \
	    --out $(REHEARSAL_SIGNOFF_DIR)

# The whole rehearsal, each step with its log and verdict
REHEARSAL_STEPS = rehearsal-bench rehearsal-bench-release-fails rehearsal-layout rehearsal-scan-shift rehearsal-signoff
NEEDS_rehearsal-scan-shift = rehearsal-layout
NEEDS_rehearsal-signoff = rehearsal-layout

# The bench must reach its own verdict of failure there, not stop for another reason
rehearsal-bench-release-fails:
	@rm -f $(REHEARSAL_DIR)/bench/release_1_1/sim.log
	@if $(REHEARSAL_MAKE) rehearsal-bench-release; then \
	  echo "rehearsal: FAIL, the bench passes on release 1.1's RTL"; exit 1; \
	elif grep -q '^rehearsal_tb: FAIL' $(REHEARSAL_DIR)/bench/release_1_1/sim.log; then \
	  echo "rehearsal: the bench fails on release 1.1's RTL"; \
	else \
	  echo "rehearsal: FAIL, the bench gave no verdict on release 1.1's RTL"; exit 1; \
	fi

rehearsal:
	$(call RUN_STEPS,$(REHEARSAL_DIR)/steps,$(REHEARSAL_STEPS),)

.PHONY: rehearsal-layout rehearsal-scan-shift rehearsal-signoff rehearsal-bench-release-fails rehearsal

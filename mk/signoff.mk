# Checks of every landing and the full sign-off

SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/rpe.toml
SIGNOFF_DIR ?= build/signoff/rpe
PLACED_DEF = $(FLOW_BUILD)/place/rpe.def
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# Run make goals in order as steps, each with its log, time and verdict, then print the
# count: $(call RUN_STEPS,LOG_FOLDER,GOALS,MAKE_ARGUMENTS)
# A goal runs only when every goal in its NEEDS_<goal> passed; otherwise it fails unrun,
# because a check that can't run is a failed check.
define RUN_STEPS
@rm -rf $(1); mkdir -p $(1); \
declare -A needs result seconds; \
$(foreach goal,$(2),needs[$(goal)]="$(NEEDS_$(goal))";) \
passed=0; failed=0; begin=$$(date +%s); count=$(words $(2)); index=0; \
for goal in $(2); do \
  index=$$((index + 1)); \
  missing=""; \
  for need in $${needs[$$goal]}; do \
    [ "$${result[$$need]:-}" = PASS ] || missing="$$missing $$need"; \
  done; \
  if [ -n "$$missing" ]; then \
    result[$$goal]=FAIL; seconds[$$goal]=0; failed=$$((failed + 1)); \
    echo "FAIL $$goal: not run, because$$missing failed"; \
    continue; \
  fi; \
  echo "== [$$index/$$count] $$goal ($$(date +%H:%M:%S)), log $(1)/$$goal.log"; \
  start=$$(date +%s); \
  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$goal $(3) 2>&1 | tee $(1)/$$goal.log; \
  status=$${PIPESTATUS[0]}; \
  seconds[$$goal]=$$(( $$(date +%s) - start )); \
  if [ $$status -eq 0 ]; then \
    result[$$goal]=PASS; passed=$$((passed + 1)); \
  else \
    result[$$goal]=FAIL; failed=$$((failed + 1)); \
  fi; \
  echo "$${result[$$goal]} $$goal ($${seconds[$$goal]} s)"; \
done; \
echo; \
echo "Steps:"; \
for goal in $(2); do \
  printf '  %-4s %-20s %6d s\n' $${result[$$goal]} $$goal $${seconds[$$goal]}; \
done; \
echo "  total $$(( $$(date +%s) - begin )) s"; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# Equivalence of the placed netlist, scan chains and repair buffers included, with the RTL
EQUIV_PLACED_NETLIST ?= $(FLOW_BUILD)/place/rpe.v
EQUIV_PLACED_DIR ?= $(FLOW_BUILD)/place/equiv

equiv-placed: $(FLOW_BUILD)/place/rpe.odb
	@echo "equiv-placed: $(EQUIV_PLACED_NETLIST) against the RTL, with scan_en held low"
	$(call EQUIV_SCAN_RECIPE,$(EQUIV_PLACED_DIR),$(EQUIV_PLACED_NETLIST),$(SYNTH_DIR)/stages,scan_out,scan_en)

.PHONY: equiv-placed

# Checks of every landing
# The sign-off's function checks and the flow run side by side, each as its own
# list of steps, and ci fails when either list has a failed step.
CI_DIR ?= build/ci
CI_THREADS ?= 8
CI_SIGNOFF_JOBS ?= 6
CI_EARLY_JOBS ?= 4
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_FUNCTION_STEPS = ci-function
CI_ECO1_CHECKS ?= lock,design,bench
CI_FLOW_STEPS = ci-synth ci-place ci-equiv ci-early ci-floorplan ci-eco1

NEEDS_ci-place = ci-synth
NEEDS_ci-equiv = ci-place
NEEDS_ci-early = ci-place
NEEDS_ci-floorplan = ci-place

CI_GRADE_CHECKS ?= lock,design,bench
CI_GRADE_STEPS = ci-grade ci-spares-lock ci-spares-place ci-spares-floorplan ci-spares-early ci-spares-equiv

NEEDS_ci-spares-floorplan = ci-spares-place
NEEDS_ci-spares-early = ci-spares-place
NEEDS_ci-spares-equiv = ci-spares-place

CI_ECO2_CHECKS ?= lock,design,bench
CI_ECO2_STEPS = ci-eco2 ci-eco2-place ci-eco2-floorplan ci-eco2-early ci-eco2-equiv

NEEDS_ci-eco2-floorplan = ci-eco2-place
NEEDS_ci-eco2-early = ci-eco2-place
NEEDS_ci-eco2-equiv = ci-eco2-place

# The patched copies come first, since three of the lists read them and would
# otherwise write them at once.
ci:
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) eco1-source grade-source eco2-source
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) -j 4 ci-function-steps ci-flow-steps ci-grade-steps ci-eco2-steps

ci-function-steps:
	$(call RUN_STEPS,$(CI_DIR)/logs/function,$(CI_FUNCTION_STEPS),THREADS=$(CI_THREADS))

ci-flow-steps:
	$(call RUN_STEPS,$(CI_DIR)/logs/flow,$(CI_FLOW_STEPS),THREADS=$(CI_THREADS))

ci-grade-steps:
	$(call RUN_STEPS,$(CI_DIR)/logs/grade,$(CI_GRADE_STEPS),THREADS=$(CI_THREADS))

ci-eco2-steps:
	$(call RUN_STEPS,$(CI_DIR)/logs/eco2,$(CI_ECO2_STEPS),THREADS=$(CI_THREADS))

# Design, testbench and the lock
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/function -j $(CI_SIGNOFF_JOBS)

# The ECO's patched copy: lock, design and testbench
ci-eco1: eco1-source
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) --only $(CI_ECO1_CHECKS) --out $(CI_DIR)/eco1 -j $(CI_SIGNOFF_JOBS)

# The speed grade's description of the patched copy: lock, design and testbench at 1.000 ns
ci-grade: grade-source
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --only $(CI_GRADE_CHECKS) --out $(CI_DIR)/rpe_1ghz -j $(CI_SIGNOFF_JOBS)

# The base shares the grade's design and testbench: its lock, and its own flow
# through placement, where the spares and the grant queue's read region go in
ci-spares-lock:
	$(SIGNOFF) run $(SPARES_SIGNOFF_CONFIG) --only lock --out $(CI_DIR)/rpe_spares

ci-spares-place: spares-place

ci-spares-floorplan: spares-check-floorplan

# The early sign-off and the placed netlist's equivalence of the base, whose spare
# stage adds cells tied off and wired to the clock and the scan enables
ci-spares-early: spares-early

ci-spares-equiv: spares-equiv-placed

# The change that goes to tape-out: its patched copy's lock, design and testbench
# at 1.000 ns, and its flow through placement with the same checks as the base
ci-eco2: eco2-source
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) --only $(CI_ECO2_CHECKS) --out $(CI_DIR)/rpe_eco2 -j $(CI_SIGNOFF_JOBS)

ci-eco2-place: eco2-place

ci-eco2-floorplan: eco2-check-floorplan

ci-eco2-early: eco2-early

ci-eco2-equiv: eco2-equiv-placed

ci-synth: synth

# Placement stops on unconstrained endpoints, SDC patterns that match nothing, illegal
# macros or cells, and unconnected supplies
ci-place: place

ci-equiv: equiv-placed

# Check the constraints and taps of the placed DEF, for which SIGNOFF PARTIAL is the best verdict
ci-early: $(FLOW_BUILD)/place/rpe.odb
	@mkdir -p $(CI_DIR)
	set -o pipefail; $(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early -j $(CI_EARLY_JOBS) \
	    | tee $(CI_DIR)/early.txt
	@tail -n 1 $(CI_DIR)/early.txt | grep -q '^SIGNOFF PARTIAL ' \
	    || { echo "ci-early: the early sign-off did not end with SIGNOFF PARTIAL"; exit 1; }
	@! grep -qE '^(FAIL|ERROR)' $(CI_DIR)/early.txt \
	    || { echo "ci-early: the early sign-off has failing checks"; exit 1; }

ci-floorplan: check-floorplan

.PHONY: ci ci-function-steps ci-flow-steps ci-grade-steps ci-eco2-steps $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS) $(CI_GRADE_STEPS) \
        $(CI_ECO2_STEPS)

# Clean rebuild to GDS, the whole sign-off and the project's own checks
# Release 1.0 (rpe), release 1.1's ECO (rpe_eco1), the speed grade (rpe_1ghz) and the
# ECO-ready base (rpe_spares) and engineering change 2 on the base (rpe_eco2) are
# built one after another, since each flow takes minutes, and signed off two at a
# time, each sign-off with its share of the cores.
# SIGNOFF_CONFIGS picks a subset for a working run; release 1.0 is always built,
# because the others start from it or hold to its outline.
# Memory bounds SIGNOFF_PARALLEL: two sign-offs at once took 27 to 31 GB of the
# machine's 47 GB (run R026), and three at once were never run.
SIGNOFF_THREADS ?= 8
SIGNOFF_CONFIGS ?= rpe_eco2 rpe_1ghz rpe_spares rpe rpe_eco1
SIGNOFF_PARALLEL ?= 2
SIGNOFF_JOBS ?= $(shell echo $$(( $$(nproc) / $(SIGNOFF_PARALLEL) > 0 ? $$(nproc) / $(SIGNOFF_PARALLEL) : 1 )))
SIGNOFF_FLOW_GOALS = synth place route gds views
SIGNOFF_RUN_FLAGS ?=
OWN_CHECKS ?= xcheck check-floorplan check-routed scan-shift check-bus-stations bus-slack check-abstract check-timing-model \
              wire-delay pin-table
ECO1_SIGNOFF_CONFIG ?= signoff/rpe_eco1.toml
ECO1_SIGNOFF_DIR ?= build/signoff/rpe_eco1
ECO1_SIGNOFF_RUN_FLAGS ?=
ECO1_FLOW_GOALS = eco1-synth eco1-layout eco1-gds eco1-views eco1-equiv
ECO1_OWN_CHECKS ?= eco1-xcheck eco1-check-routed eco1-scan-shift eco1-check-bus-stations eco1-bus-slack eco1-check-abstract \
                   eco1-check-abstract-release eco1-check-timing-model eco1-wire-delay
GRADE_SIGNOFF_DIR ?= build/signoff/rpe_1ghz
GRADE_SIGNOFF_RUN_FLAGS ?=
GRADE_FLOW_GOALS = grade-source grade-synth grade-place grade-route grade-gds grade-views grade-equiv
GRADE_OWN_CHECKS ?= grade-xcheck grade-check-floorplan grade-check-routed grade-scan-shift grade-check-bus-stations \
                    grade-bus-slack grade-check-abstract grade-check-abstract-release grade-check-timing-model grade-wire-delay \
                    grade-check-ir-rails
SPARES_SIGNOFF_DIR ?= build/signoff/rpe_spares
SPARES_SIGNOFF_RUN_FLAGS ?=
SPARES_FLOW_GOALS = spares-synth spares-place spares-route spares-gds spares-views spares-equiv
SPARES_OWN_CHECKS ?= spares-xcheck spares-check-floorplan spares-check-routed spares-scan-shift spares-check-bus-stations \
                     spares-bus-slack spares-check-abstract spares-check-abstract-release spares-check-timing-model \
                     spares-wire-delay spares-check-spares spares-check-ir-rails
ECO2_SIGNOFF_DIR ?= build/signoff/rpe_eco2
ECO2_SIGNOFF_RUN_FLAGS ?=
ECO2_FLOW_GOALS = eco2-source eco2-synth eco2-place eco2-route eco2-gds eco2-views eco2-equiv
ECO2_OWN_CHECKS ?= $(addprefix eco2-,$(ECO2_OWN_CHECK_NAMES))

# Goals of the selected configurations
selected = $(if $(filter $(1),$(SIGNOFF_CONFIGS)),$(2))
SELECTED_FLOW_GOALS = $(SIGNOFF_FLOW_GOALS) \
                      $(if $(filter rpe_eco1 rpe_1ghz rpe_spares rpe_eco2,$(SIGNOFF_CONFIGS)),eco1-source) \
                      $(if $(filter rpe_spares rpe_eco2,$(SIGNOFF_CONFIGS)),$(if $(filter rpe_1ghz,$(SIGNOFF_CONFIGS)),,grade-source)) \
                      $(call selected,rpe_eco1,$(ECO1_FLOW_GOALS)) $(call selected,rpe_1ghz,$(GRADE_FLOW_GOALS)) \
                      $(if $(filter rpe_spares rpe_eco2,$(SIGNOFF_CONFIGS)),$(SPARES_FLOW_GOALS)) \
                      $(call selected,rpe_eco2,$(ECO2_FLOW_GOALS))
SELECTED_OWN_CHECKS = $(call selected,rpe,$(OWN_CHECKS)) $(call selected,rpe_eco1,$(ECO1_OWN_CHECKS)) \
                      $(call selected,rpe_1ghz,$(GRADE_OWN_CHECKS)) $(call selected,rpe_spares,$(SPARES_OWN_CHECKS)) \
                      $(call selected,rpe_eco2,$(ECO2_OWN_CHECKS))
SIGNOFF_STEPS = signoff-targets signoff-clean $(SELECTED_FLOW_GOALS) signoff-runs $(SELECTED_OWN_CHECKS)

NEEDS_signoff-clean = signoff-targets
NEEDS_synth = signoff-clean
NEEDS_place = synth
NEEDS_route = place
NEEDS_gds = route
NEEDS_views = gds
NEEDS_signoff-runs = views $(call selected,rpe_eco1,eco1-views) $(call selected,rpe_1ghz,grade-views) \
                     $(call selected,rpe_spares,spares-views) $(call selected,rpe_eco2,spares-views eco2-views)
NEEDS_xcheck = signoff-clean
NEEDS_check-floorplan = place
NEEDS_check-routed = gds
NEEDS_scan-shift = gds
NEEDS_check-bus-stations = signoff-clean
NEEDS_bus-slack = views
NEEDS_check-abstract = views
NEEDS_check-timing-model = views
NEEDS_wire-delay = views
NEEDS_pin-table = gds
NEEDS_eco1-source = signoff-clean
NEEDS_eco1-synth = eco1-source
NEEDS_eco1-layout = views eco1-synth
NEEDS_eco1-gds = eco1-layout
NEEDS_eco1-views = eco1-gds
NEEDS_eco1-equiv = eco1-layout
NEEDS_eco1-xcheck = eco1-source
NEEDS_eco1-check-routed = eco1-layout
NEEDS_eco1-scan-shift = eco1-layout
NEEDS_eco1-check-bus-stations = eco1-source
NEEDS_eco1-bus-slack = eco1-views
NEEDS_eco1-check-abstract = eco1-views
NEEDS_eco1-check-abstract-release = eco1-views
NEEDS_eco1-check-timing-model = eco1-views
NEEDS_eco1-wire-delay = eco1-views
NEEDS_grade-source = eco1-source
NEEDS_grade-synth = grade-source
NEEDS_grade-place = grade-synth
NEEDS_grade-route = grade-place
NEEDS_grade-gds = grade-route
NEEDS_grade-views = grade-gds
NEEDS_grade-equiv = grade-views
NEEDS_grade-xcheck = eco1-source
NEEDS_grade-check-floorplan = grade-place
NEEDS_grade-check-routed = grade-gds
NEEDS_grade-scan-shift = grade-gds
NEEDS_grade-check-bus-stations = eco1-source
NEEDS_grade-bus-slack = grade-views
NEEDS_grade-check-abstract = grade-views
NEEDS_grade-check-abstract-release = grade-views
NEEDS_grade-check-timing-model = grade-views
NEEDS_grade-wire-delay = grade-views
NEEDS_grade-check-ir-rails = signoff-runs
NEEDS_spares-synth = grade-source
NEEDS_spares-place = spares-synth
NEEDS_spares-route = spares-place
NEEDS_spares-gds = spares-route
NEEDS_spares-views = spares-gds
NEEDS_spares-equiv = spares-views
NEEDS_spares-xcheck = eco1-source
NEEDS_spares-check-floorplan = spares-place
NEEDS_spares-check-routed = spares-gds
NEEDS_spares-scan-shift = spares-gds
NEEDS_spares-check-bus-stations = eco1-source
NEEDS_spares-bus-slack = spares-views
NEEDS_spares-check-abstract = spares-views
NEEDS_spares-check-abstract-release = spares-views
NEEDS_spares-check-timing-model = spares-views
NEEDS_spares-wire-delay = spares-views
NEEDS_spares-check-spares = spares-views
NEEDS_spares-check-ir-rails = signoff-runs
NEEDS_eco2-source = eco1-source
NEEDS_eco2-synth = eco2-source
NEEDS_eco2-place = eco2-synth
NEEDS_eco2-route = eco2-place
NEEDS_eco2-gds = eco2-route
NEEDS_eco2-views = eco2-gds
NEEDS_eco2-equiv = eco2-views
NEEDS_eco2-xcheck = eco2-source
NEEDS_eco2-check-floorplan = eco2-place
NEEDS_eco2-check-routed = eco2-gds
NEEDS_eco2-scan-shift = eco2-gds
NEEDS_eco2-check-bus-stations = eco2-source
NEEDS_eco2-bus-slack = eco2-views
NEEDS_eco2-check-abstract = eco2-views
NEEDS_eco2-check-abstract-release = eco2-views
NEEDS_eco2-check-timing-model = eco2-views
NEEDS_eco2-wire-delay = eco2-views
NEEDS_eco2-check-spares = eco2-views
NEEDS_eco2-check-ir-rails = signoff-runs

signoff:
	$(call RUN_STEPS,build/signoff/logs,$(SIGNOFF_STEPS),THREADS=$(SIGNOFF_THREADS))

# Stop before the clean when the flow lacks a stage that the sign-off needs
signoff-targets:
	@mkdir -p build/signoff
	@echo "signoff: configurations $(SIGNOFF_CONFIGS), $(SIGNOFF_PARALLEL) at once with $(SIGNOFF_JOBS) jobs each"
	@for goal in $(SELECTED_FLOW_GOALS) $(SELECTED_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) -n $$goal > /dev/null 2> build/signoff/targets.err \
	    || { echo "signoff: make cannot build '$$goal' yet:"; cat build/signoff/targets.err; exit 1; }; \
	  echo "signoff: '$$goal' can be built"; \
	done

# Release 1.0's build goes with every subset, because the others start from it
signoff-clean:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD) $(SIGNOFF_DIR) \
	    $(if $(filter rpe_eco1 rpe_1ghz rpe_spares,$(SIGNOFF_CONFIGS)),$(ECO1_DIR)) $(call selected,rpe_eco1,$(ECO1_SIGNOFF_DIR)) \
	    $(if $(filter rpe_1ghz rpe_spares,$(SIGNOFF_CONFIGS)),$(GRADE_DIR)) $(call selected,rpe_1ghz,$(GRADE_SIGNOFF_DIR)) \
	    $(if $(filter rpe_spares rpe_eco2,$(SIGNOFF_CONFIGS)),$(SPARES_DIR)) $(call selected,rpe_spares,$(SPARES_SIGNOFF_DIR)) \
	    $(call selected,rpe_eco2,$(ECO2_DIR) $(ECO2_BUILD) $(ECO2_SIGNOFF_DIR))

# The selected sign-offs side by side
# Each step passes only on the verdict SIGNOFF PASS, so that an open item on the
# pending list, which the command ends SIGNOFF OPEN with exit status 0, fails it.
signoff-runs:
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)); \
	status=$$?; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff-runs: $$config: $$(tail -n 1 build/signoff/logs/signoff-run-$$config.txt 2>/dev/null)"; \
	done; \
	exit $$status

# One sign-off: $(call SIGNOFF_RUN_RECIPE,CONFIG_FILE,OUT_DIR,FLAGS,NAME)
define SIGNOFF_RUN_RECIPE
@mkdir -p build/signoff/logs
@echo "signoff-run-$(4): $(SIGNOFF) run $(1) --out $(2) -j $(SIGNOFF_JOBS) $(3)"
@set -o pipefail; $(SIGNOFF) run $(1) --out $(2) -j $(SIGNOFF_JOBS) $(3) > build/signoff/logs/signoff-run-$(4).txt 2>&1; \
status=$$?; \
grep -E '^(PASS|FAIL|ERROR|OPEN) ' build/signoff/logs/signoff-run-$(4).txt | sed 's/^/signoff-run-$(4): /'; \
verdict=$$(tail -n 1 build/signoff/logs/signoff-run-$(4).txt); \
echo "signoff-run-$(4): exit $$status, $$verdict"; \
case "$$verdict" in "SIGNOFF PASS "*) exit 0;; *) exit 1;; esac
endef

signoff-run-rpe:
	$(call SIGNOFF_RUN_RECIPE,$(SIGNOFF_CONFIG),$(SIGNOFF_DIR),$(SIGNOFF_RUN_FLAGS),rpe)

signoff-run-rpe_eco1:
	$(call SIGNOFF_RUN_RECIPE,$(ECO1_SIGNOFF_CONFIG),$(ECO1_SIGNOFF_DIR),$(ECO1_SIGNOFF_RUN_FLAGS),rpe_eco1)

signoff-run-rpe_1ghz:
	$(call SIGNOFF_RUN_RECIPE,$(GRADE_SIGNOFF_CONFIG),$(GRADE_SIGNOFF_DIR),$(GRADE_SIGNOFF_RUN_FLAGS),rpe_1ghz)

signoff-run-rpe_spares:
	$(call SIGNOFF_RUN_RECIPE,$(SPARES_SIGNOFF_CONFIG),$(SPARES_SIGNOFF_DIR),$(SPARES_SIGNOFF_RUN_FLAGS),rpe_spares)

signoff-run-rpe_eco2:
	$(call SIGNOFF_RUN_RECIPE,$(ECO2_SIGNOFF_CONFIG),$(ECO2_SIGNOFF_DIR),$(ECO2_SIGNOFF_RUN_FLAGS),rpe_eco2)

# Older names of the single sign-offs
signoff-run: signoff-run-rpe
eco1-signoff-run: signoff-run-rpe_eco1
grade-signoff-run: signoff-run-rpe_1ghz

.PHONY: signoff signoff-targets signoff-clean signoff-runs signoff-run-rpe signoff-run-rpe_eco1 signoff-run-rpe_1ghz signoff-run-rpe_spares \
        signoff-run-rpe_eco2 \
        signoff-run eco1-signoff-run grade-signoff-run

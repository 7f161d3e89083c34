# Testbench runs in the simulator and in Verilator

SIM_DIR ?= build/sim
SIM_RUNS_FILE = tb/runs.txt
SIM_PERIOD_NS ?= 1.0666
SIM_TOP = rpe_tb
SIM_RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_CELL_MODELS = $(sort $(wildcard models/*.sv))
SIM_BENCH_FILES = model/rpe_model_pkg.sv tb/rpe_tb.sv tb/rpe_park_monitor.sv
SIM_INCLUDE_DIR ?= tb
SIM_SOURCES = $(SIM_CELL_MODELS) $(SIM_RTL_FILES) $(SIM_BENCH_FILES)
VERILATOR ?= verilator
VERILATOR_DIR = $(SIM_DIR)/verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I$(SIM_INCLUDE_DIR) \
                  --top-module $(SIM_TOP) -j $(THREADS)
FOUR_STATE_DIR = $(SIM_DIR)/four_state

sim: sim-verilator sim-four-state

# Run every line of the run list with +period_ns added, one log per run named
# after its plusargs, and print a table. A run passes when its last line is
# BENCH PASS. $(call SIM_RUN_ALL,FOLDER,COMMAND)
define SIM_RUN_ALL
@failed=0; total_start=$$(date +%s.%N); : > $(1)/summary.txt; \
while read -r line; do \
  case "$$line" in ''|'#'*) continue;; esac; \
  name=$$(echo "$$line" | sed 's/^+//; s/ +/,/g'); \
  start=$$(date +%s.%N); \
  $(2) $$line +period_ns=$(SIM_PERIOD_NS) > $(1)/$$name.log 2>&1; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  if [ "$$(grep -v '^\s*$$' $(1)/$$name.log | grep -v '^- ' | tail -1)" = "BENCH PASS" ] && \
     ! grep -q "BENCH FAIL" $(1)/$$name.log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
  printf '%-28s %-5s %7.2f s  %s\n' "$$name" "$$verdict" "$$seconds" \
    "$$(grep -h '^\[.*\] [0-9]* tests' $(1)/$$name.log | sed 's/^\[[^]]*\] //')" | tee -a $(1)/summary.txt; \
  grep -h '^FIGURE' $(1)/$$name.log | sed 's/^/    /' | tee -a $(1)/summary.txt; \
done < $(SIM_RUNS_FILE); \
printf 'all runs: %.2f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)" | tee -a $(1)/summary.txt; \
exit $$failed
endef

# Verilator, as the sign-off runs the bench
$(VERILATOR_DIR)/V$(SIM_TOP): $(SIM_SOURCES) $(wildcard $(SIM_INCLUDE_DIR)/*.svh) mk/sim.mk
	@mkdir -p $(VERILATOR_DIR)
	@echo "sim: building the bench in Verilator"
	@$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(VERILATOR_DIR) $(SIM_SOURCES) > $(VERILATOR_DIR)/build.log 2>&1 || \
	  { tail -30 $(VERILATOR_DIR)/build.log; exit 1; }

sim-verilator: $(VERILATOR_DIR)/V$(SIM_TOP)
	@echo "sim: Verilator runs of $(SIM_RUNS_FILE), logs in $(VERILATOR_DIR)"
	$(call SIM_RUN_ALL,$(VERILATOR_DIR),$(VERILATOR_DIR)/V$(SIM_TOP))

# The simulator in four states, which compiles at each run
$(FOUR_STATE_DIR)/files.f: $(SIM_SOURCES) $(wildcard $(SIM_INCLUDE_DIR)/*.svh) mk/sim.mk
	@mkdir -p $(FOUR_STATE_DIR)
	@{ echo "+incdir+$(SIM_INCLUDE_DIR)"; for f in $(SIM_SOURCES); do echo $$f; done; } > $@

sim-four-state: $(FOUR_STATE_DIR)/files.f
	@echo "sim: four-state runs of $(SIM_RUNS_FILE), logs in $(FOUR_STATE_DIR)"
	$(call SIM_RUN_ALL,$(FOUR_STATE_DIR),$(call SIM_COMMAND,$(FOUR_STATE_DIR)/files.f,$(SIM_TOP)))

# Four-state reset check: no control output is unknown once reset has acted
xcheck: $(FOUR_STATE_DIR)/files.f
	@scripts/xcheck $(SIM_DIR)/xcheck $(SIM_PERIOD_NS) $(call SIM_COMMAND,$(FOUR_STATE_DIR)/files.f,$(SIM_TOP))

.PHONY: sim sim-verilator sim-four-state xcheck

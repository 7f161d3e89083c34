# Synthesis and equivalence rules

SLOTS ?= 32
THREADS ?= 4
SYNTH_DIR ?= build/rpe/synth
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Sign-off helper for port budgets, which the constraints source
SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_HOME

# Design
export SYNTH_TOP = rpe
export SYNTH_RESET = rst_n
export SYNTH_FILES = $(RTL_FILES)
export SYNTH_PARAMETERS = SLOTS=$(SLOTS)
export SYNTH_SDC = constraints/rpe_func.sdc
export SYNTH_OUT = $(SYNTH_DIR)
export SYNTH_THREADS = $(THREADS)
SYNTH_EFFORT ?=
export SYNTH_EFFORT
SYNTH_EXTRA_INPUTS ?=

# Slow corner, LVT base with SLVT beside it, and the macro's typical view
SYNTH_GROUPS = SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
               AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
export SYNTH_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SYNTH_GROUPS))))
export SYNTH_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# Cells kept out of synthesis
# Flops are left only where a scan twin (SDFH) of the same strength exists. Fractional
# strengths are barred because the router's platform bars them. Scan flops come later.
# The full adder is barred because the timing model writer drops paths through its
# carry-to-sum arc, which left an input port's setup arc up to 7.7 ps optimistic.
export SYNTH_DONT_USE = DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7* FAx1_*

synth: $(SYNTH_DIR)/$(SYNTH_TOP).v

$(SYNTH_DIR)/$(SYNTH_TOP).v: $(call stamp,synth,$(RTL_FILES) constraints/rpe_common.sdc $(SYNTH_SDC) tools/synth.tcl mk/synth.mk \
                                  $(SYNTH_EXTRA_INPUTS))
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	@echo "synth: $(SYNTH_TOP) at SLOTS=$(SLOTS), $(words $(RTL_FILES)) RTL files, $(THREADS) threads"
	( $(SYNTH_COMMAND); echo $$? > $(SYNTH_DIR)/synth.status ) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@exit $$(cat $(SYNTH_DIR)/synth.status)
	@cat $(SYNTH_DIR)/reports/summary.rpt

# Equivalence of a netlist with the RTL, by default the synthesized one
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
EQUIV_DIR ?= $(SYNTH_DIR)/equiv

equiv: $(SYNTH_DIR)/$(SYNTH_TOP).v
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	$(call EQUIV_RECIPE,$(EQUIV_DIR),$(EQUIV_NETLIST),$(SYNTH_DIR)/$(SYNTH_TOP)_reference.v,$(SYNTH_DIR)/stages)

.PHONY: synth equiv

# SRAM wrapper and macro model test, in the four-state simulator and in Verilator
VERILATOR ?= verilator
SRAM_TEST_DIR ?= build/tests/sram_wrapper
SRAM_TEST_FILES = tests/sram_wrapper_tb.sv rtl/rpe_sram_128x64.sv rtl/rpe_clock_gate.sv \
                  models/fakeregfile_128x64.sv models/ICGx2_ASAP7_75t_L.sv models/ICGx5_ASAP7_75t_L.sv

test-sram-wrapper: $(SRAM_TEST_FILES)
	@mkdir -p $(SRAM_TEST_DIR)
	@printf '%s\n' $(abspath $(SRAM_TEST_FILES)) > $(SRAM_TEST_DIR)/files.f
	@echo "test-sram-wrapper: four-state simulator"
	$(call SIM_COMMAND,$(SRAM_TEST_DIR)/files.f,sram_wrapper_tb)
	@echo "test-sram-wrapper: Verilator"
	$(VERILATOR) --binary --timing -j $(THREADS) --timescale 1ns/1ps --top-module sram_wrapper_tb \
	    -Mdir $(SRAM_TEST_DIR)/verilator -f $(SRAM_TEST_DIR)/files.f > $(SRAM_TEST_DIR)/verilator.log 2>&1 \
	    || { cat $(SRAM_TEST_DIR)/verilator.log; exit 1; }
	$(SRAM_TEST_DIR)/verilator/Vsram_wrapper_tb

.PHONY: test-sram-wrapper

# Equivalence proofs of the standing mutant survivors

MUTANT_EQUIV_DIR ?= build/mutant_equiv
MUTANT_RTL_DIR ?= rtl
MUTANTS ?= 001 093
MUTANT_HELD ?= scan_en: 0
MUTANT_BUDGET ?= 1800
MUTANT_MODEL = tests/cases/fakeregfile_128x64_cycle.sv

# Unit of each mutant
# A unit's inputs are free in the proof, so a unit that is proved equal is equal
# inside the block, whatever the block drives into it.
RECEIVE_UNIT_FILES = rpe_receive_pkg.sv rpe_receive_pipe.sv rpe_receive_update.sv rpe_fifo.sv \
                     rpe_sram_128x64.sv rpe_clock_gate.sv

MUTANT_001_TOP = rpe_sram_128x64
MUTANT_001_RESET =
MUTANT_001_RESET_LEVEL =
MUTANT_001_FILES = rpe_sram_128x64.sv rpe_clock_gate.sv

MUTANT_093_TOP = rpe_receive_pipe
MUTANT_093_RESET = rst
MUTANT_093_RESET_LEVEL = 1
MUTANT_093_FILES = $(RECEIVE_UNIT_FILES)

# Planted fault
# Mutant 104 is caught by the testbench, so MUTANTS=104 must make the goal fail.
MUTANT_104_TOP = rpe_receive_pipe
MUTANT_104_RESET = rst
MUTANT_104_RESET_LEVEL = 1
MUTANT_104_FILES = $(RECEIVE_UNIT_FILES)

# Synthesis of one copy of a unit: $(call MUTANT_SYNTH,NUMBER,COPY)
define MUTANT_SYNTH
@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) synth STAMP_DIR=$(MUTANT_EQUIV_DIR)/$(1)/stamps \
    SYNTH_COMMAND="$(MUTANT_SYNTH_COMMAND)" SYNTH_TOP=$(MUTANT_$(1)_TOP) SYNTH_RESET=$(MUTANT_$(1)_RESET) \
    SYNTH_PARAMETERS= SYNTH_MACRO_LIBS= SYNTH_SDC=$(MUTANT_EQUIV_DIR)/$(1)/unit.sdc \
    SYNTH_DIR=$(MUTANT_EQUIV_DIR)/$(1)/$(2)/synth \
    RTL_FILES="$(addprefix $(MUTANT_EQUIV_DIR)/$(1)/$(2)/rtl/,$(MUTANT_$(1)_FILES)) $(MUTANT_MODEL)" \
    > $(MUTANT_EQUIV_DIR)/$(1)/$(2)/synth.log 2>&1 \
    || { tail -20 $(MUTANT_EQUIV_DIR)/$(1)/$(2)/synth.log; exit 1; }
endef

MUTANT_GOALS = $(addprefix mutant-equiv-,$(MUTANTS))

mutant-equiv: $(MUTANT_GOALS)
	@echo "mutant-equiv: summary"
	@for number in $(MUTANTS); do \
	    cat $(MUTANT_EQUIV_DIR)/$$number/equiv/verdict.txt 2>/dev/null || echo "$$number: no verdict"; \
	done
	@failed=0; \
	 for number in $(MUTANTS); do \
	    test -f $(MUTANT_EQUIV_DIR)/$$number/equiv/proved || failed=$$((failed + 1)); \
	 done; \
	 if [ $$failed -ne 0 ]; then echo "mutant-equiv: FAIL, $$failed of $(words $(MUTANTS)) not proved"; exit 1; fi; \
	 echo "mutant-equiv: PASS, $(words $(MUTANTS)) of $(words $(MUTANTS)) proved"

# Each proof starts from an empty folder
$(MUTANT_GOALS): mutant-equiv-%:
	@test -f tests/cases/mutant_$*.patch || { echo "mutant-equiv: no tests/cases/mutant_$*.patch"; exit 1; }
	@test -n "$(MUTANT_$*_TOP)" || { echo "mutant-equiv: no unit is named for mutant $*"; exit 1; }
	@echo "mutant-equiv: mutant $* ($$(head -1 tests/cases/mutant_$*.patch))"
	@echo "mutant-equiv: unit $(MUTANT_$*_TOP) from $(MUTANT_RTL_DIR)"
	@rm -rf $(MUTANT_EQUIV_DIR)/$*
	@mkdir -p $(MUTANT_EQUIV_DIR)/$*/golden/rtl $(MUTANT_EQUIV_DIR)/$*/mutant/rtl

# Copy the unit and apply the mutant to one copy
	@cp $(addprefix $(MUTANT_RTL_DIR)/,$(MUTANT_$*_FILES)) $(MUTANT_EQUIV_DIR)/$*/golden/rtl/
	@cp $(addprefix $(MUTANT_RTL_DIR)/,$(MUTANT_$*_FILES)) $(MUTANT_EQUIV_DIR)/$*/mutant/rtl/
	patch -p1 --no-backup-if-mismatch -d $(MUTANT_EQUIV_DIR)/$*/mutant < tests/cases/mutant_$*.patch

# Time every port at the specification's clock, since synthesis stops at an untimed one
	@printf '%s\n' 'create_clock -name clk -period 1066.6 [get_ports clk]' \
	    'set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]' \
	    'set_output_delay 0 -clock clk [all_outputs]' > $(MUTANT_EQUIV_DIR)/$*/unit.sdc

# Synthesize both copies, the unmutated one for its reference
	@echo "mutant-equiv: synthesis of the unmutated $(MUTANT_$*_TOP)"
	$(call MUTANT_SYNTH,$*,golden)
	@echo "mutant-equiv: synthesis of the mutated $(MUTANT_$*_TOP)"
	$(call MUTANT_SYNTH,$*,mutant)
	@grep -E '^(cells|registers) ' $(MUTANT_EQUIV_DIR)/$*/mutant/synth/reports/summary.rpt

# Prove the mutated netlist against the unmutated reference
	$(call MUTANT_EQUIV_RECIPE,$(MUTANT_EQUIV_DIR)/$*/equiv,$(MUTANT_EQUIV_DIR)/$*/mutant/synth/$(MUTANT_$*_TOP).v,$(MUTANT_EQUIV_DIR)/$*/golden/synth/$(MUTANT_$*_TOP)_reference.v,$(MUTANT_EQUIV_DIR)/$*/mutant/synth/stages,$(MUTANT_$*_TOP),$(MUTANT_HELD),$(if $(MUTANT_$*_RESET),$(MUTANT_$*_RESET): $(MUTANT_$*_RESET_LEVEL)),$(MUTANT_BUDGET),mutant $*)

.PHONY: mutant-equiv $(MUTANT_GOALS)

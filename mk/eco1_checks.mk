# Own checks of release 1.0 on the ECO

# These targets take the ECO's files as they stand and never start a flow stage,
# so a missing file fails the check. Each input can be pointed at a copy.
ECO1_CHECK_BUILD ?= $(ECO1_DIR)
ECO1_CHECK_SRC ?= $(ECO1_SRC)
ECO1_CHECK_DEF ?= $(ECO1_CHECK_BUILD)/final/rpe.def
ECO1_CHECK_NETLIST ?= $(ECO1_CHECK_BUILD)/final/rpe.v
ECO1_CHECK_CHAINS ?= $(ECO1_CHECK_BUILD)/edit/chains.txt
ECO1_CHECK_LEF ?= $(ECO1_CHECK_BUILD)/views/rpe.lef
ECO1_RELEASE_LEF ?= views/rpe.lef
ECO1_SIM_DIR ?= $(ECO1_DIR)/sim
ECO1_SCAN_DIR ?= $(ECO1_DIR)/scan
ECO1_CHECK_RTL = $(sort $(wildcard $(ECO1_CHECK_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO1_CHECK_SRC)/rtl/*.sv)))

# Build folder of the router's checks, by its absolute path
# The ECO's own rules name build/eco1 by a relative path; the release flow's rules,
# which a sub-make defines again for FLOW_BUILD, then name other files and override none.
ECO1_FLOW_BUILD = $(abspath $(ECO1_CHECK_BUILD))

# Stop when an input is missing: $(call ECO1_NEED,TARGET,FILES)
# The test stays on a recipe line of its own, so that make -n does not run it.
ECO1_NEED = for file in $(2); do [ -e $$file ] || { echo "$(1): $$file is missing"; exit 1; }; done

# Four-state reset check of the patched copy
eco1-xcheck:
	@$(call ECO1_NEED,eco1-xcheck,$(addprefix $(ECO1_CHECK_SRC)/,rtl/rpe.sv models model/rpe_model_pkg.sv tb/rpe_tb.sv))
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) xcheck SIM_DIR=$(ECO1_SIM_DIR) SIM_RTL_FILES="$(ECO1_CHECK_RTL)" \
	    SIM_CELL_MODELS="$(sort $(wildcard $(ECO1_CHECK_SRC)/models/*.sv))" SIM_INCLUDE_DIR=$(ECO1_CHECK_SRC)/tb \
	    SIM_BENCH_FILES="$(addprefix $(ECO1_CHECK_SRC)/,model/rpe_model_pkg.sv tb/rpe_tb.sv tb/rpe_park_monitor.sv)"

# Floorplan, Vt, layers and scan of the routed ECO, with the ECO's chain record
# The 16 new flops all go into one chain, so the chains may differ by 17 flops.
ECO1_ADDED_FLOPS = 16
ECO1_ADDED_REASON = CMD_ERRORS is stitched into the chain that passes the configuration registers, so that no scan wire crosses the block and the chains stay 12

eco1-check-routed:
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) check-routed CHECK_ROUTED_DEF=$(ECO1_CHECK_DEF) \
	    CHECK_ROUTED_FLAGS='--chain-record $(ECO1_CHECK_CHAINS) --added-flops $(ECO1_ADDED_FLOPS) --added-reason "$(ECO1_ADDED_REASON)"'

# Scan shift through every chain of the ECO netlist
eco1-scan-shift:
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) scan-shift SCAN_NETLIST=$(ECO1_CHECK_NETLIST) SCAN_CHAINS=$(ECO1_CHECK_CHAINS) SCAN_DIR=$(ECO1_SCAN_DIR)

# Abstract of release 1.1 against the outline, the plan's pin sides and the routed ECO
eco1-check-abstract:
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) check-abstract CHECK_ABSTRACT=$(ECO1_CHECK_LEF) CHECK_ROUTED_DEF=$(ECO1_CHECK_DEF)

# Outline, pins and pin order of release 1.1's abstract against release 1.0's
eco1-check-abstract-release:
	$(PYTHON) scripts/check_abstract_equal.py $(ECO1_RELEASE_LEF) $(ECO1_CHECK_LEF)

# Timing models of release 1.1 against the ECO's own port timing
eco1-check-timing-model:
	@$(call ECO1_NEED,eco1-check-timing-model,$(addprefix $(ECO1_CHECK_BUILD)/,final/rpe.odb views/rpe.spef \
	    $(foreach corner,$(MODEL_CHECK_CORNERS),views/rpe_$(corner).lib)))
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) check-timing-model FLOW_BUILD=$(ECO1_FLOW_BUILD)

# Bus stations of the plan against the patched RTL
eco1-check-bus-stations:
	@$(call ECO1_NEED,eco1-check-bus-stations,$(ECO1_CHECK_SRC)/rtl/rpe.sv)
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) check-bus-stations BUS_RTL_DIR=$(ECO1_CHECK_SRC)/rtl

# Per-stage slack and layers of the corner buses on the ECO layout
# The sub-make treats the ECO database as old (-o), so that it never starts a flow
# stage, and the report is removed first, so that it is always written again. The
# report and SPEF paths are given again because this make exports release 1.0's.
eco1-bus-slack:
	@$(call ECO1_NEED,eco1-bus-slack,$(addprefix $(ECO1_CHECK_BUILD)/,final/rpe.odb views/rpe.spef))
	@rm -f $(ECO1_FLOW_BUILD)/final/bus_slack.txt
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) bus-slack -o $(ECO1_FLOW_BUILD)/final/rpe.odb FLOW_BUILD=$(ECO1_FLOW_BUILD) \
	    BUS_SLACK_REPORT=$(ECO1_FLOW_BUILD)/final/bus_slack.txt BUS_SLACK_SPEF=$(ECO1_FLOW_BUILD)/views/rpe.spef

# Wire delay per um of the corner buses on the ECO layout
# The ECO starts from release 1.0's routed database and has no placed stage of its own.
# The SPEF path is given again because this make exports release 1.0's.
eco1-wire-delay:
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) wire-delay FLOW_BUILD=$(ECO1_FLOW_BUILD) WIRE_DELAY_STAGES=final \
	    WIRE_DELAY_SPEF=$(ECO1_FLOW_BUILD)/views/rpe.spef

.PHONY: eco1-xcheck eco1-check-routed eco1-scan-shift eco1-check-abstract eco1-check-abstract-release eco1-check-timing-model \
        eco1-check-bus-stations eco1-bus-slack eco1-wire-delay

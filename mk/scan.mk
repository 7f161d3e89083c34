# Scan shift simulation of the final netlist

SCAN_NETLIST ?= $(FLOW_BUILD)/final/rpe.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_stitch/chains.txt
SCAN_DIR ?= build/scan
SCAN_TOP = rpe_scan_tb
PYTHON ?= python3

# Shift a pattern through every chain and check each flop at its recorded position
scan-shift:
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan/files.f $(SCAN_DIR)
	@echo "scan-shift: simulating, log in $(SCAN_DIR)/sim.log"
	@set -o pipefail; $(call SIM_GATE_COMMAND,$(SCAN_DIR)/files.f,$(SCAN_TOP)) 2>&1 \
	  | tee $(SCAN_DIR)/sim.log | grep --line-buffered '^scan-shift:' \
	  || { grep -v '^scan-shift:' $(SCAN_DIR)/sim.log | tail -n 5; \
	       echo "scan-shift: FAIL, the simulator exited with an error, log in $(SCAN_DIR)/sim.log"; exit 1; }
	@grep -q '^scan-shift: PASS' $(SCAN_DIR)/sim.log \
	  || { echo "scan-shift: FAIL, the simulation ended without a verdict"; exit 1; }

.PHONY: scan-shift

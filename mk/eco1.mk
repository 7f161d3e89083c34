# Engineering change 1: the command error counter as an ECO on release 1.0

PYTHON ?= python3
ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCH = eco/eco1.patch
ECO1_START = build/rpe/final/rpe.odb
ECO1_START_CHAINS = build/rpe/scan_stitch/chains.txt
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))
ECO1_COPIED = rtl model models tb design.json
ECO1_ENV = FLOW_BUILD=$(ECO1_DIR) ECO_START=$(ECO1_START) ECO_START_CHAINS=$(ECO1_START_CHAINS)

# Patched copy of the RTL, the reference model and the testbench
# The copy's design description names the copied files, so that the sign-off
# reads the patched sources.
eco1-source: $(ECO1_DIR)/design.json

$(ECO1_DIR)/design.json: $(ECO1_PATCH) scripts/eco_design.py \
    $(call stamp,eco1-source,$(ECO1_PATCH) $(shell find $(ECO1_COPIED) -type f 2>/dev/null))
	@echo "eco1: applying $(ECO1_PATCH) to a copy in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

# Every file of the copy comes with its design description
$(ECO1_SRC)/%: | $(ECO1_DIR)/design.json ;

# Reference netlist: the patched copy through release 1.0's synthesis
# A make of its own, with its own stamps, reads the copy's RTL files.
eco1-synth: $(ECO1_DIR)/design.json
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) synth STAMP_DIR=$(ECO1_DIR)/stamps \
	    SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL)"

# Equivalence of the patched RTL and its reference netlist
eco1-equiv-synth: eco1-synth
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) equiv STAMP_DIR=$(ECO1_DIR)/stamps \
	    SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL)"

# The chain record is written by release 1.0's stitching stage
$(ECO1_START_CHAINS): | $(FLOW_BUILD)/scan_stitch/rpe.odb ;

# ECO stages on release 1.0's final database
# edit: new cells, reconnected nets, scan and clock, incremental routing
# repair: hold and setup over all endpoints, by added cells only
$(ECO1_DIR)/edit/rpe.odb: $(ECO1_START) $(ECO1_START_CHAINS) $(call stamp,eco1-edit,flow/eco1_edit.tcl flow/eco1_hold.tcl $(FLOW_COMMON) $(ECO1_ROUTE_TCL))
	@mkdir -p $(ECO1_DIR)/edit
	@echo "eco1: edit"
	@( $(ECO1_ENV) $(PNR_COMMAND) flow/eco1_edit.tcl; echo $$? > $(ECO1_DIR)/edit/status ) 2>&1 | tee $(ECO1_DIR)/edit/edit.log
	@exit $$(cat $(ECO1_DIR)/edit/status)

$(ECO1_DIR)/eco/rpe.odb: $(ECO1_DIR)/edit/rpe.odb $(call stamp,eco1-repair,flow/eco1_repair.tcl flow/eco1_hold.tcl $(FLOW_COMMON) $(ECO1_REPAIR_TCL) $(ECO1_ROUTE_TCL))
	@mkdir -p $(ECO1_DIR)/eco
	@echo "eco1: repair"
	@( $(ECO1_ENV) $(PNR_COMMAND) flow/eco1_repair.tcl; echo $$? > $(ECO1_DIR)/eco/status ) 2>&1 | tee $(ECO1_DIR)/eco/repair.log
	@exit $$(cat $(ECO1_DIR)/eco/status)

# Final database, netlist, abstract and parasitics, with release 1.0's script
$(ECO1_DIR)/final/rpe.odb: $(ECO1_DIR)/eco/rpe.odb $(call stamp,eco1-final,flow/final.tcl $(FLOW_COMMON))
	@mkdir -p $(ECO1_DIR)/final
	@echo "eco1: final"
	@( $(ECO1_ENV) $(PNR_COMMAND) flow/final.tcl; echo $$? > $(ECO1_DIR)/final/status ) 2>&1 | tee $(ECO1_DIR)/final/final.log
	@exit $$(cat $(ECO1_DIR)/final/status)

$(ECO1_DIR)/views/rpe.spef $(ECO1_DIR)/final/rpe.lef: $(ECO1_DIR)/final/rpe.odb ;

# Nets whose wires the ECO moved, against release 1.0's final layout
$(ECO1_DIR)/final/rerouted_nets.txt: $(ECO1_DIR)/final/rpe.odb scripts/eco_moved_nets.py
	$(PYTHON) scripts/eco_moved_nets.py build/rpe/final/rpe.def $(ECO1_DIR)/final/rpe.def $(ECO1_DIR)/edit/touched_nets.txt $@

eco1-layout: $(ECO1_DIR)/final/rpe.odb $(ECO1_DIR)/final/rerouted_nets.txt

# GDS
$(ECO1_DIR)/final/rpe.gds: $(ECO1_DIR)/final/rpe.odb $(call stamp,flow-merge-gds,flow/merge_gds.py)
	@echo "eco1: gds"
	$(KLAYOUT) -zz -rd def_file=$(ECO1_DIR)/final/rpe.def -rd gds_file=$@ -r flow/merge_gds.py

eco1-gds: $(ECO1_DIR)/final/rpe.gds

# Hand-off views of release 1.1, written as release 1.0's are
ECO1_VIEW_DIR = $(ECO1_DIR)/views
ECO1_MARK_VIEW = $(PYTHON) scripts/mark_view.py --by "make eco1-views"

$(ECO1_VIEW_DIR)/rpe.lef: $(ECO1_DIR)/final/rpe.lef $(call stamp,view-mark,scripts/mark_view.py)
	$(ECO1_MARK_VIEW) $(ECO1_DIR)/final/rpe.lef $@

$(ECO1_VIEW_DIR)/rpe_%.lib: $(ECO1_DIR)/final/rpe.odb $(call stamp,flow-views,flow/views.tcl $(FLOW_COMMON)) $(call stamp,view-mark,scripts/mark_view.py)
	@echo "eco1: timing model at $*"
	@( $(ECO1_ENV) VIEW_CORNER=$* $(PNR_COMMAND) flow/views.tcl; echo $$? > $(ECO1_VIEW_DIR)/rpe_$*.status ) 2>&1 | tee $(ECO1_VIEW_DIR)/rpe_$*.log
	@exit $$(cat $(ECO1_VIEW_DIR)/rpe_$*.status)
	$(ECO1_MARK_VIEW) $@ $@

$(ECO1_VIEW_DIR)/rpe_%.sdc: $(ECO1_DIR)/final/rpe.odb $(ECO1_VIEW_DIR)/rpe.spef \
    $(call stamp,flow-view-constraints,flow/view_constraints.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS)) $(call stamp,view-mark,scripts/mark_view.py)
	@echo "eco1: constraints of mode $*"
	@( $(ECO1_ENV) VIEW_MODE=$* $(PNR_COMMAND) flow/view_constraints.tcl; echo $$? > $(ECO1_VIEW_DIR)/rpe_$*.sdc.status ) 2>&1 | tee $(ECO1_VIEW_DIR)/rpe_$*.sdc.log
	@exit $$(cat $(ECO1_VIEW_DIR)/rpe_$*.sdc.status)
	$(ECO1_MARK_VIEW) $@ $@

eco1-views: eco1-layout eco1-gds $(addprefix $(ECO1_VIEW_DIR)/,$(COMMITTED_VIEWS))

# Copy release 1.1's built views to views/eco1/ for a commit
eco1-commit-views:
	@for view in $(COMMITTED_VIEWS); do \
	  [ -f $(ECO1_VIEW_DIR)/$$view ] || { echo "eco1-commit-views: $(ECO1_VIEW_DIR)/$$view is missing"; exit 1; }; \
	done
	@mkdir -p views/eco1
	cp $(addprefix $(ECO1_VIEW_DIR)/,$(COMMITTED_VIEWS)) views/eco1/

# Equivalence of the ECO netlist, scan chains included, with the patched RTL
ECO1_EQUIV_DIR ?= $(ECO1_DIR)/final/equiv
ECO1_EQUIV_NETLIST ?= $(ECO1_DIR)/final/rpe.v

eco1-equiv: $(ECO1_DIR)/final/rpe.odb eco1-synth
	@echo "eco1-equiv: $(ECO1_EQUIV_NETLIST) against the patched RTL, with scan_en held low"
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) eco1-equiv-run STAMP_DIR=$(ECO1_DIR)/stamps \
	    SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL)"

eco1-equiv-run:
	$(call EQUIV_SCAN_RECIPE,$(ECO1_EQUIV_DIR),$(ECO1_EQUIV_NETLIST),$(SYNTH_DIR)/stages,scan_out,scan_en)

.PHONY: eco1-source eco1-synth eco1-equiv-synth eco1-layout eco1-gds eco1-views eco1-commit-views eco1-equiv eco1-equiv-run

# Picture of release 1.1's routed block
ECO1_ROUTED_IMAGE ?= doc/images/routed_release_1_1.png

eco1-routed-picture: $(ECO1_ROUTED_IMAGE)

$(ECO1_ROUTED_IMAGE): $(ECO1_DIR)/final/rpe.odb $(call stamp,flow-picture,flow/picture.py)
	@mkdir -p $(dir $@)
	$(KLAYOUT) -zz -rd def_file=$(ECO1_DIR)/final/rpe.def -rd image_file=$@ -rd routed=1 -r flow/picture.py

.PHONY: eco1-routed-picture

# Layout flow through placement

THREADS ?= 4
FLOW_BUILD ?= build/rpe
FLOW_NETLIST ?= build/rpe/synth/rpe.v
FLOW_SDC ?= constraints/rpe_func.sdc
FLOW_GRADE_SETTINGS ?=
export FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_GRADE_SETTINGS

# Hook of global placement, which only the spare-cell base sets
POST_GLOBAL_PLACE_TCL ?=
export POST_GLOBAL_PLACE_TCL

# Files that a grade's settings source, and its hooks, count as settings too
FLOW_EXTRA_INPUTS ?=
FLOW_COMMON = flow/open.tcl flow/settings.tcl $(FLOW_GRADE_SETTINGS) $(FLOW_EXTRA_INPUTS)
# Constraints of the flow's stages: a grade names its own functional file
FLOW_CONSTRAINTS = constraints/rpe_common.sdc constraints/rpe_shift.sdc $(FLOW_SDC)
FLOW_IMAGE ?= doc/images/placed.png
FLOW_EARLY_DIR ?= build/signoff-early
KLAYOUT ?= klayout
PYTHON ?= python3

# One stage: $(call FLOW_STAGE,SCRIPT,TARGET,INPUTS)
# The router runs flow/SCRIPT.tcl on the previous stage's database; its log and
# exit status stay beside the new database.
define FLOW_STAGE
$(FLOW_BUILD)/$(1)/rpe.odb: $(3) $(call stamp,flow-$(1),flow/$(1).tcl $(FLOW_COMMON))
	@mkdir -p $(FLOW_BUILD)/$(1)
	@echo "flow: $(1)"
	@( $(PNR_COMMAND) flow/$(1).tcl; echo $$$$? > $(FLOW_BUILD)/$(1)/status ) 2>&1 | tee $(FLOW_BUILD)/$(1)/$(1).log
	@exit $$$$(cat $(FLOW_BUILD)/$(1)/status)

$(2): $(FLOW_BUILD)/$(1)/rpe.odb

.PHONY: $(2)
endef

$(eval $(call FLOW_STAGE,floorplan,floorplan,$(FLOW_NETLIST)))
$(eval $(call FLOW_STAGE,macros,macros,$(FLOW_BUILD)/floorplan/rpe.odb))
$(eval $(call FLOW_STAGE,pins,pins,$(FLOW_BUILD)/macros/rpe.odb $(call stamp,pin-order,flow/transmit_pin_order.txt)))
$(eval $(call FLOW_STAGE,power_grid,power-grid,$(FLOW_BUILD)/pins/rpe.odb))
$(eval $(call FLOW_STAGE,scan_swap,scan-swap,$(FLOW_BUILD)/power_grid/rpe.odb))
$(eval $(call FLOW_STAGE,global_place,global-place,$(FLOW_BUILD)/scan_swap/rpe.odb $(call stamp,constraints,$(FLOW_CONSTRAINTS))))
$(eval $(call FLOW_STAGE,scan_stitch,scan-stitch,$(FLOW_BUILD)/global_place/rpe.odb))
$(eval $(call FLOW_STAGE,place,place,$(FLOW_BUILD)/scan_stitch/rpe.odb $(call stamp,constraints,$(FLOW_CONSTRAINTS))))

# Density by floorplan region
density: $(FLOW_BUILD)/place/density.txt

$(FLOW_BUILD)/place/density.txt: $(FLOW_BUILD)/place/rpe.odb $(call stamp,flow-density,flow/density.tcl)
	@echo "flow: density"
	@( $(PNR_COMMAND) flow/density.tcl; echo $$? > $(FLOW_BUILD)/place/density.status ) 2>&1 | tee $(FLOW_BUILD)/place/density.log
	@exit $$(cat $(FLOW_BUILD)/place/density.status)

# Picture of the placed block
placed-picture: $(FLOW_IMAGE)

$(FLOW_IMAGE): $(FLOW_BUILD)/place/rpe.odb $(call stamp,flow-picture,flow/picture.py)
	@mkdir -p $(dir $@)
	$(KLAYOUT) -zz -rd def_file=$(FLOW_BUILD)/place/rpe.def -rd image_file=$@ -r flow/picture.py

# Floorplan, pin, layer and scan targets of the placed design
check-floorplan: $(FLOW_BUILD)/place/rpe.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/place/rpe.def

# Early sign-off of the given configuration on the placed DEF
# SIGNOFF PARTIAL with no failed check is the best verdict that it can give.
place-early-signoff: $(FLOW_BUILD)/place/rpe.odb
	@mkdir -p $(dir $(FLOW_EARLY_DIR))
	set -o pipefail; $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_BUILD)/place/rpe.def --out $(FLOW_EARLY_DIR) \
	    | tee $(FLOW_EARLY_DIR).txt
	@tail -n 1 $(FLOW_EARLY_DIR).txt | grep -q '^SIGNOFF PARTIAL ' \
	    || { echo "place-early-signoff: $(SIGNOFF_CONFIG) did not end with SIGNOFF PARTIAL"; exit 1; }
	@! grep -qE '^(FAIL|ERROR)' $(FLOW_EARLY_DIR).txt \
	    || { echo "place-early-signoff: $(SIGNOFF_CONFIG) has failing checks"; exit 1; }

flow: place density check-floorplan

flow-clean:
	rm -rf $(addprefix $(FLOW_BUILD)/,floorplan macros pins power_grid scan_swap global_place scan_stitch place)

.PHONY: density placed-picture check-floorplan place-early-signoff flow flow-clean

# Clock tree, routing and hand-off

$(eval $(call FLOW_STAGE,clock_tree,clock-tree,$(FLOW_BUILD)/place/rpe.odb $(call stamp,constraints,$(FLOW_CONSTRAINTS)) $(call stamp,clock-tree-hook,$(PRE_CLOCK_TREE_TCL)) \
    $(call stamp,scan-leaf-order,flow/scan_leaf_order.tcl)))
$(eval $(call FLOW_STAGE,global_route,global-route,$(FLOW_BUILD)/clock_tree/rpe.odb))
$(eval $(call FLOW_STAGE,detail_route,detail-route,$(FLOW_BUILD)/global_route/rpe.odb $(call stamp,route-check-hook,$(POST_DETAIL_ROUTE_TCL))))
$(eval $(call FLOW_STAGE,eco,eco,$(FLOW_BUILD)/detail_route/rpe.odb $(call stamp,route-check-hook,$(POST_DETAIL_ROUTE_TCL))))
$(eval $(call FLOW_STAGE,final,final,$(FLOW_BUILD)/eco/rpe.odb))

route: detail-route

# GDS, cells streamed in from the kit; the SRAMs stay black boxes
gds: $(FLOW_BUILD)/final/rpe.gds

$(FLOW_BUILD)/final/rpe.gds: $(FLOW_BUILD)/final/rpe.odb $(call stamp,flow-merge-gds,flow/merge_gds.py)
	@echo "flow: gds"
	$(KLAYOUT) -zz -rd def_file=$(FLOW_BUILD)/final/rpe.def -rd gds_file=$@ -r flow/merge_gds.py

# Hand-off views
# Each view that is committed under views/ is marked as generated, without the
# router's version line, so that a rebuild gives the committed file again.
VIEW_DIR = $(FLOW_BUILD)/views
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
COMMITTED_VIEWS = rpe.lef $(foreach corner,$(VIEW_CORNERS),rpe_$(corner).lib) $(foreach mode,$(VIEW_MODES),rpe_$(mode).sdc)
MARK_VIEW = $(PYTHON) scripts/mark_view.py --by "make views"

# The final stage writes the extracted parasitics beside the views
$(VIEW_DIR)/rpe.spef: $(FLOW_BUILD)/final/rpe.odb ;

# Abstract, from the final stage's copy
$(FLOW_BUILD)/final/rpe.lef: $(FLOW_BUILD)/final/rpe.odb ;

$(VIEW_DIR)/rpe.lef: $(FLOW_BUILD)/final/rpe.lef $(call stamp,view-mark,scripts/mark_view.py)
	@mkdir -p $(VIEW_DIR)
	$(MARK_VIEW) $(FLOW_BUILD)/final/rpe.lef $@

# Timing models, one session for each corner
$(VIEW_DIR)/rpe_%.lib: $(FLOW_BUILD)/final/rpe.odb $(call stamp,flow-views,flow/views.tcl $(FLOW_COMMON)) $(call stamp,view-mark,scripts/mark_view.py)
	@mkdir -p $(VIEW_DIR)
	@echo "flow: timing model at $*"
	@( VIEW_CORNER=$* $(PNR_COMMAND) flow/views.tcl; echo $$? > $(VIEW_DIR)/rpe_$*.status ) 2>&1 | tee $(VIEW_DIR)/rpe_$*.log
	@exit $$(cat $(VIEW_DIR)/rpe_$*.status)
	$(MARK_VIEW) $@ $@

# Constraints, one session for each mode
$(VIEW_DIR)/rpe_%.sdc: $(FLOW_BUILD)/final/rpe.odb $(VIEW_DIR)/rpe.spef \
    $(call stamp,flow-view-constraints,flow/view_constraints.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS)) $(call stamp,view-mark,scripts/mark_view.py)
	@mkdir -p $(VIEW_DIR)
	@echo "flow: constraints of mode $*"
	@( VIEW_MODE=$* $(PNR_COMMAND) flow/view_constraints.tcl; echo $$? > $(VIEW_DIR)/rpe_$*.sdc.status ) 2>&1 | tee $(VIEW_DIR)/rpe_$*.sdc.log
	@exit $$(cat $(VIEW_DIR)/rpe_$*.sdc.status)
	$(MARK_VIEW) $@ $@

views: final gds $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS))

# Copy the built views to views/ for a commit
commit-views:
	@for view in $(COMMITTED_VIEWS); do \
	  [ -f $(VIEW_DIR)/$$view ] || { echo "commit-views: $(VIEW_DIR)/$$view is missing"; exit 1; }; \
	done
	@mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) views/

# Pin order table of the integration notes, from the routed DEF as it stands
pin-table:
	$(PYTHON) scripts/pin_table.py $(FLOW_BUILD)/final/rpe.def doc/pin_table.rst

# Picture of the routed block
ROUTED_IMAGE ?= doc/images/routed.png

routed-picture: $(ROUTED_IMAGE)

$(ROUTED_IMAGE): $(FLOW_BUILD)/final/rpe.odb $(call stamp,flow-picture,flow/picture.py)
	@mkdir -p $(dir $@)
	$(KLAYOUT) -zz -rd def_file=$(FLOW_BUILD)/final/rpe.def -rd image_file=$@ -rd routed=1 -r flow/picture.py

back-end-clean:
	rm -rf $(addprefix $(FLOW_BUILD)/,clock_tree global_route detail_route eco final) $(VIEW_DIR)

.PHONY: route gds views commit-views pin-table routed-picture back-end-clean

# Setup misses by class and the ten worst paths of one stage (a report, no pass mark)
TIMING_STAGE ?= place

timing-classes:
	@[ -f $(FLOW_BUILD)/$(TIMING_STAGE)/rpe.odb ] || { echo "timing-classes: $(FLOW_BUILD)/$(TIMING_STAGE)/rpe.odb is missing"; exit 1; }
	@echo "flow: timing classes, $(TIMING_STAGE)"
	@( TIMING_STAGE=$(TIMING_STAGE) $(PNR_COMMAND) flow/timing_classes.tcl; echo $$? > $(FLOW_BUILD)/$(TIMING_STAGE)/timing_classes.status ) \
	    > $(FLOW_BUILD)/$(TIMING_STAGE)/timing_classes.log 2>&1
	@status=$$(cat $(FLOW_BUILD)/$(TIMING_STAGE)/timing_classes.status); \
	  [ "$$status" = 0 ] || { tail -n 20 $(FLOW_BUILD)/$(TIMING_STAGE)/timing_classes.log; exit $$status; }
	@cat $(FLOW_BUILD)/$(TIMING_STAGE)/timing_classes.txt

.PHONY: timing-classes

# Tool commands of Gazania-RPE

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Versions, for the run records
tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQUIV) --version

.PHONY: tool-versions

# Synthesis
# The script reads its inputs from the SYNTH_* variables, which the caller exports.
SYNTH_COMMAND = $(SYNTH) --no-guess tools/synth.tcl

# Synthesis effort of engineering change 2
# The change's flops put its layout at the floorplan check's utilization ceiling.
# The high effort gave 2% less cell area than the default on its RTL and met the
# layout estimate; the other configurations keep the default, so that they
# rebuild as released.
ECO2_SYNTH_EFFORT = high

# Place and route, with OpenROAD's command line
PNR_COMMAND = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Four-state simulation of a file list: $(call SIM_COMMAND,FILE_LIST,TOP)
SIM_COMMAND = $(SIM) sim --timescale 1ns/1ps --threads $(THREADS) -f $(1) --top $(2)

# Equivalence of a netlist with the RTL reference
# The checker refuses inputs in its working folder and paths through links, so it runs in the
# real path of $(1), with its inputs copied one folder below: $(call EQUIV_RECIPE,FOLDER,NETLIST,REFERENCE,STAGES)
define EQUIV_RECIPE
rm -rf $(1)
mkdir -p $(1)/inputs
cp $(2) $(1)/inputs/netlist.v
cp $(3) $(1)/inputs/reference.v
cp $(3).boxes $(1)/inputs/reference.v.boxes
cp -r $(4) $(1)/inputs/stages
sed -e 's|@TOP@|$(SYNTH_TOP)|g' \
    -e 's|@LIBS@|$(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),'"'"'$(lib)'"'"',)|' \
    -e 's|,\]|]|' \
    -e 's|@THREADS@|$(THREADS)|' \
    tools/eqcheck.yaml > $(1)/inputs/job.yaml
cd $$(realpath $(1)) && $(EQUIV) --config inputs/job.yaml
endef

# Equivalence of a netlist with stitched scan chains with the RTL
# The reference is written from the RTL without the scan output bus, which a copy of the
# netlist turns into a plain wire, and the scan enable is held at 0, so the scan flops are
# compared in functional mode: $(call EQUIV_SCAN_RECIPE,FOLDER,NETLIST,STAGES,SCAN_OUTPUT,SCAN_ENABLE)
define EQUIV_SCAN_RECIPE
rm -rf $(1)
mkdir -p $(1)/inputs
perl -0pe 's/,(\s*)$(4)(?=\s*[,)])//; s/^(\s*)output(\s+(\[\d+:\d+\]\s+)?$(4);)$$/$$1wire$$2/m' $(2) > $(1)/inputs/netlist.v
grep -qE '^\s*wire\s+(\[[0-9]+:[0-9]+\]\s+)?$(4);' $(1)/inputs/netlist.v || { echo "equiv: $(2) has no output $(4)"; exit 1; }
$(SYNTH) ref --top $(SYNTH_TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) \
    --remove-port $(4) --findings $(1)/reference_findings.txt -o $(1)/inputs/reference.v $(SYNTH_FILES)
cp -r $(3) $(1)/inputs/stages
sed -e 's|@TOP@|$(SYNTH_TOP)|g' \
    -e 's|@LIBS@|$(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),'"'"'$(lib)'"'"',)|' \
    -e 's|,\]|]|' \
    -e 's|@HELD@|$(5): 0|' \
    -e 's|@THREADS@|$(THREADS)|' \
    tools/eqcheck_scan.yaml > $(1)/inputs/job.yaml
cd $$(realpath $(1)) && $(EQUIV) --config inputs/job.yaml
endef

# Hooks of the layout stages
export PRE_CLOCK_TREE_TCL ?= tools/clock_tree.tcl
export POST_DETAIL_ROUTE_TCL ?= tools/route_check.tcl
export ECO1_REPAIR_TCL ?= tools/eco1_repair.tcl
export ECO1_ROUTE_TCL ?= tools/eco1_route.tcl

# Gate-level simulation of a routed netlist with the kit's cell models, without their
# timing: $(call SIM_GATE_COMMAND,FILE_LIST,TOP)
SIM_GATE_COMMAND = $(call SIM_COMMAND,$(1),$(2)) -nospecify

# Tool commands of the mutant equivalence proofs

# Unit synthesis with the SRAM cycle models built from registers
MUTANT_SYNTH_COMMAND = $(SYNTH) --no-guess tools/synth_unit.tcl

# Equivalence of a mutated unit's netlist with the unmutated unit's reference
# Only exit 0 is a proof: FOLDER/proved is written then and never otherwise, and
# FOLDER/verdict.txt holds one line for the summary.
# $(call MUTANT_EQUIV_RECIPE,FOLDER,NETLIST,REFERENCE,STAGES,TOP,HELD,RESET,BUDGET,NAME)
define MUTANT_EQUIV_RECIPE
@rm -rf $(1)
@mkdir -p $(1)/inputs
@cp $(2) $(1)/inputs/netlist.v
@cp $(3) $(1)/inputs/reference.v
@cp $(3).boxes $(1)/inputs/reference.v.boxes
@cp -r $(4) $(1)/inputs/stages
@sed -e 's|@TOP@|$(5)|g' \
    -e 's|@LIBS@|$(foreach lib,$(SYNTH_LIBS),'"'"'$(lib)'"'"',)|' \
    -e 's|,\]|]|' \
    -e 's|@HELD@|$(6)|' \
    -e 's|@RESET@|$(7)|' \
    -e '/^reset: {}$$/{N;d}' \
    -e 's|@BUDGET@|$(8)|' \
    -e 's|@THREADS@|$(THREADS)|' \
    tools/eqcheck_mutant.yaml > $(1)/inputs/job.yaml
@echo "$(9): equivalence of $(5), inputs held: $(if $(6),$(6),none), reset: $(if $(7),$(7),none), budget $(8) s"
cd $$(realpath $(1)) && { $(EQUIV) --config inputs/job.yaml > run.log 2>&1; echo $$? > status; }
@grep -E 'Found difference|Verdict:' $(1)/run.log | sed -e 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /' || true
@status=$$(cat $(1)/status); \
 wall=$$(grep -o '"wall_s": *[0-9.]*' $(1)/report.json 2>/dev/null | head -1 | grep -o '[0-9.]*$$' | cut -d. -f1); \
 case $$status in \
   0) verdict="proved equivalent"; touch $(1)/proved ;; \
   1) verdict="not equivalent" ;; \
   2) verdict="no answer within the budget" ;; \
   *) verdict="failed" ;; \
 esac; \
 echo "$(9) $(5) held '$(6)' reset '$(7)': $$verdict (exit $$status, $${wall:-?} s)" | tee $(1)/verdict.txt
endef

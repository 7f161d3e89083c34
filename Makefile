# Gazania-RPE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4
SLOTS ?= 32

include mk/stamp.mk
include tools/tools.mk
include tools/mutant_equiv.mk
include mk/synth.mk
include mk/flow.mk
include mk/sim.mk
include mk/model.mk
include mk/checks.mk
include mk/scan.mk
include mk/bus.mk
include mk/signoff.mk
include mk/eco1.mk
include mk/eco1_checks.mk
include mk/grade.mk
include mk/spares.mk
include mk/rehearsal.mk
include mk/eco2.mk
include mk/mutants.mk

help:
	@echo "make sim        run every testbench run in the simulator and in Verilator"
	@echo "make synth      synthesize the block (SLOTS=$(SLOTS))"
	@echo "make place      floorplan, macros, pins, grid, scan and placement"
	@echo "make equiv      prove the last netlist equal to the RTL"
	@echo "make ci         the checks that run on every landing"
	@echo "make model      model-check the message protocol and the context pipelines"
	@echo "make signoff    rebuild everything, run the sign-off and the own checks"
	@echo "make scan-shift shift through every scan chain of the final netlist"
	@echo "make check-routed  floorplan, Vt, scan and layer targets of the routed design"

.PHONY: help

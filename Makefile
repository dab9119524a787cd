# Rawlins-CW cell writer

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
CONFIG := signoff/cell_writer.toml
ECO_CONFIG := signoff/cell_writer_eco.toml
SIGNOFF_CORES ?= 8

# Synthesis and layout stages, and the equivalence proof
include tools/flow.mk
include tools/depth.mk
include tools/checks.mk
include tools/eco.mk

.PHONY: help lint bench model early check-floorplan ci signoff-ci signoff handoff

help:
	@echo "make bench            testbench runs on the RTL"
	@echo "make model            protocol models (outside CI)"
	@echo "make place            synthesis, floorplan and placement"
	@echo "make ci               what CI runs on every landing"
	@echo "make signoff          every level to GDS, then the sign-off command"
	@echo "make eco              the timing ECO of the routed base to 935 MHz"
	@echo "make handoff          hand-off views of the base revision (eco-handoff: of the ECO)"

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Irtl --top-module cell_writer \
		$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') rtl/macros/*.sv

# Run the testbench on the RTL
bench:
	tests/run_bench.sh

# Run the protocol models
model:
	$(MAKE) -C model

# Hold constraints and taps to the limits on the placed design
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Hold the placed design to the floorplan and scan targets
check-floorplan: place
	python3 scripts/check_floorplan.py

# Run the sign-off command's source checks
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci

# Everything CI runs
ci: signoff-ci place equivalence early check-floorplan four-state scan-shift
	@echo "ci: all steps passed"

# Rebuild both revisions to GDS, run the own checks on each final layout, then sign-off
# Both revisions are judged before the target fails, so one run reports both.
signoff: final handoff eco eco-handoff
	$(MAKE) checks CHECKS_DB=$(FLOW_BUILD)/final.odb CHECKS_DEF=$(FLOW_BUILD)/final.def \
	  CHECKS_CHAINS=$(FLOW_BUILD)/scan_chains.tsv
	$(MAKE) checks CHECKS_BUILD=$(BUILD)/checks_eco CHECKS_DB=$(ECO_BUILD)/final.odb CHECKS_DEF=$(ECO_BUILD)/final.def \
	  CHECKS_CHAINS=$(FLOW_BUILD)/scan_chains.tsv
	base=0; eco=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) || base=$$?; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) || eco=$$?; \
	exit $$(( base | eco ))

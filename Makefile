# Rawlins-CW cell writer

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
CONFIG := signoff/cell_writer.toml
ECO_CONFIG := signoff/cell_writer_eco.toml
SIGNOFF_CORES ?= 6

# Synthesis and layout stages, and the equivalence proof
include tools/flow.mk
include tools/depth.mk
include tools/checks.mk
include tools/eco.mk

.PHONY: help lint bench model early check-floorplan ci signoff-ci signoff handoff floorplan-picture

help:
	@echo "make bench            testbench runs on the RTL"
	@echo "make model            protocol models (outside CI)"
	@echo "make place            synthesis, floorplan and placement"
	@echo "make ci               what CI runs on every landing"
	@echo "make signoff          every level to GDS, then the sign-off command"
	@echo "make eco              the timing ECO of the routed base to 935 MHz"
	@echo "make handoff          hand-off views of the base revision (eco-handoff: of the ECO)"
	@echo "make floorplan-picture  floorplan picture of the routed base for the documents"
	@echo "make mutant-proof     proof that the surviving mutant changes no output (outside CI)"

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

# Draw the small floorplan picture of the routed base for the documents
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
floorplan-picture: $(FLOW_BUILD)/final.def
	$(KLAYOUT_PYTHON) scripts/picture_small.py $(FLOW_BUILD)/final.def doc/images/cell_writer_floorplan.png

# Rebuild both revisions to GDS, run the own checks on each final layout and sign off both
# Every step runs whatever failed before it, as far as its inputs exist, and
# the target fails at the end with the list of failed steps. The base
# revision's sign-off run goes beside the ECO round and the checks. The two
# sign-off runs go one after the other, because side by side they took more
# than the machine's 47 GB and one of them was stopped.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_ARGS ?=
BASE_CHECKS = CHECKS_DB=$(FLOW_BUILD)/final.odb CHECKS_DEF=$(FLOW_BUILD)/final.def CHECKS_SPEF=$(FLOW_BUILD)/final.spef \
  CHECKS_CHAINS=$(FLOW_BUILD)/scan_chains.tsv
ECO_CHECKS = CHECKS_BUILD=$(BUILD)/checks_eco CHECKS_DB=$(ECO_BUILD)/final.odb CHECKS_DEF=$(ECO_BUILD)/final.def \
  CHECKS_SPEF=$(ECO_BUILD)/final.spef CHECKS_SDC=$(ECO_SDC) CHECKS_CHAINS=$(FLOW_BUILD)/scan_chains.tsv

signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/*.status; failed=""; \
	step() { name=$$1; shift; echo "signoff: step $$name"; "$$@" && return 0; failed="$$failed $$name"; echo "signoff: step $$name failed"; return 1; }; \
	run() { echo "signoff: sign-off run of $$1"; signoff run $$2 -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$$1 $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_OUT)/$$1.log 2>&1; }; \
	base_run=""; eco_run=""; \
	if step base-build $(MAKE) final handoff; then \
	  run cell_writer $(CONFIG) & base_run=$$!; \
	  step base-checks $(MAKE) -k checks $(BASE_CHECKS) || :; \
	fi; \
	if step eco-build $(MAKE) eco eco-handoff; then \
	  step eco-checks $(MAKE) -k checks $(ECO_CHECKS) || :; \
	  if [ -n "$$base_run" ]; then wait $$base_run && status=0 || status=$$?; echo $$status > $(SIGNOFF_OUT)/cell_writer.status; fi; \
	  run cell_writer_eco $(ECO_CONFIG) & eco_run=$$!; \
	fi; \
	for pair in "base-signoff:$$base_run:cell_writer" "eco-signoff:$$eco_run:cell_writer_eco"; do \
	  IFS=: read -r name pid log <<< "$$pair"; \
	  if [ -z "$$pid" ]; then failed="$$failed $$name"; continue; fi; \
	  if [ -f $(SIGNOFF_OUT)/$$log.status ]; then status=$$(cat $(SIGNOFF_OUT)/$$log.status); else wait $$pid && status=0 || status=$$?; fi; \
	  [ "$$status" = 0 ] || failed="$$failed $$name"; tail -3 $(SIGNOFF_OUT)/$$log.log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed steps:$$failed"; exit 1; fi; \
	echo "signoff: both revisions built, checked and signed off"

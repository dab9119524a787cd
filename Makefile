# Rawlins-CW cell writer

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
CONFIG := signoff/cell_writer.toml
ECO_CONFIG := signoff/cell_writer_eco.toml
SIGNOFF_CORES ?= 6
SIGNOFF_ARGS ?=

# Synthesis and layout stages, and the equivalence proof
include tools/flow.mk
include tools/depth.mk
include tools/checks.mk
include tools/eco.mk
include tools/grade.mk
include tools/config_eco.mk

.PHONY: help lint bench model early check-floorplan ci ci-sources ci-base ci-grade signoff-ci signoff-ci-config-eco signoff \
  handoff floorplan-picture final-checks eco-checks eco-macros config-eco-macros

help:
	@echo "make bench            testbench runs on the RTL"
	@echo "make model            protocol models (outside CI)"
	@echo "make place            synthesis, floorplan and placement"
	@echo "make ci               what CI runs on every landing"
	@echo "make signoff          every revision to GDS, its own checks and the sign-off command"
	@echo "make 1ghz-final       the 1 GHz grade to GDS (any flow target with the prefix 1ghz-)"
	@echo "make eco              the timing ECO of the routed base to 935 MHz"
	@echo "make config-eco       the configuration stepping on the routed 935 MHz database"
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
EARLY_OUT ?= $(BUILD)/signoff/early
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT)

# Hold the placed design to the floorplan and scan targets
check-floorplan: place
	python3 scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/floorplan.def --placed $(FLOW_BUILD)/placed.def \
	  --chains $(FLOW_BUILD)/scan_chains_placed.tsv $(addprefix --settings ,$(FLOW_SETTINGS_FILES))

# Run the sign-off command's source checks
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci

# Source checks of the configuration stepping's patched copy
signoff-ci-config-eco: config-eco-sources
	signoff run signoff/cell_writer_config_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_config_eco

# Everything CI runs: source checks, the base and the 1 GHz grade through placement
# The three groups share no build folder, so they run side by side, each in
# its own order.
ci:
	$(MAKE) -j 3 ci-sources ci-base ci-grade
	@echo "ci: all steps passed"

ci-sources:
	$(MAKE) -j 1 signoff-ci signoff-ci-config-eco

ci-base:
	$(MAKE) -j 1 place equivalence early check-floorplan four-state scan-shift

ci-grade:
	$(MAKE) -j 1 1ghz-place 1ghz-equivalence 1ghz-early 1ghz-check-floorplan

# Draw the small floorplan picture of the routed base for the documents
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
floorplan-picture: $(FLOW_BUILD)/final.def
	$(KLAYOUT_PYTHON) scripts/picture_small.py $(FLOW_BUILD)/final.def doc/images/cell_writer_floorplan.png

# Own checks on a revision's final layout
# final-checks checks the layout in FLOW_BUILD (the base, or the grade's as
# 1ghz-final-checks); the ECO revision keeps the base's scan chains.
final-checks:
	$(MAKE) -k checks CHECKS_DB=$(FLOW_BUILD)/final.odb CHECKS_DEF=$(FLOW_BUILD)/final.def \
	  CHECKS_SPEF=$(FLOW_BUILD)/final.spef CHECKS_CHAINS=$(FLOW_BUILD)/scan_chains.tsv

eco-checks: eco-macros
	$(MAKE) -k checks CHECKS_BUILD=$(BUILD)/checks_eco CHECKS_DB=$(ECO_BUILD)/final.odb CHECKS_DEF=$(ECO_BUILD)/final.def \
	  CHECKS_SPEF=$(ECO_BUILD)/final.spef CHECKS_SDC=$(ECO_SDC) CHECKS_CHAINS=$(FLOW_BUILD)/scan_chains.tsv

# Hold the macros of each ECO revision to the base's places and orientations
eco-macros:
	python3 scripts/check_floorplan.py --layout $(ECO_BUILD)/final.def --macros-like $(FLOW_BUILD)/final.def

config-eco-macros:
	python3 scripts/check_floorplan.py --layout $(CONFIG_ECO_BUILD)/final.def --macros-like $(FLOW_BUILD)/final.def

# Build every revision to GDS, check each final layout and sign each off
signoff:
	SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' scripts/signoff.sh

# Rawlins-CW functional ECO: configuration cells as one-cell packets

CONFIG_ECO_BUILD := $(CURDIR)/build/config_eco
CONFIG_ECO_SOURCES := $(CONFIG_ECO_BUILD)/src
CONFIG_ECO_DESIGN := eco/config/design.json
CONFIG_ECO_PATCHES := $(wildcard $(CURDIR)/eco/config/*.patch)

.PHONY: config-eco-sources config-eco-bench

# Copy the RTL and the testbench and apply the patches of the revision
# Files are copied over only where their content changed, so that later
# stages, which hash their inputs, see the same copy as before.
config-eco-sources:
	@rm -rf $(CONFIG_ECO_BUILD)/src.new
	@mkdir -p $(CONFIG_ECO_BUILD)/src.new $(CONFIG_ECO_SOURCES)
	cp -r $(CURDIR)/rtl $(CURDIR)/tb $(CONFIG_ECO_BUILD)/src.new/
	$(foreach patch,$(CONFIG_ECO_PATCHES),patch -s -p1 --no-backup-if-mismatch -d $(CONFIG_ECO_BUILD)/src.new < $(patch);)
	rsync -rc --delete $(CONFIG_ECO_BUILD)/src.new/ $(CONFIG_ECO_SOURCES)/
	@rm -rf $(CONFIG_ECO_BUILD)/src.new

# Run the patched testbench on the patched RTL
config-eco-bench: config-eco-sources
	DESIGN_JSON=$(CONFIG_ECO_DESIGN) BENCH_BUILD=build/tb/config_eco tests/run_bench.sh

# Synthesis of the patched RTL, the reference of the stepping's proofs
CONFIG_ECO_RTL = $(sort $(wildcard $(CONFIG_ECO_SOURCES)/rtl/*.sv))
CONFIG_ECO_STAMPS := $(CONFIG_ECO_BUILD)/stamps

$(CONFIG_ECO_STAMPS)/synth: config-eco-sources FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(CONFIG_ECO_RTL) $(CURDIR)/tools/synth.tcl $(ECO_SDC) $(FLOW_SDC); echo '$(FLOW_DONT_USE)'; $(GATESYN) --version; } \
	  | sed 's| .*/| |' | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "config-eco: inputs of synthesis changed"; fi

$(CONFIG_ECO_BUILD)/synth.v: $(CONFIG_ECO_STAMPS)/synth
	@mkdir -p $(CONFIG_ECO_BUILD)/logs
	@echo "config-eco: synthesis of the patched RTL"
	cd $(CONFIG_ECO_BUILD) && FLOW_TEST_PINS_FREE=1 DONT_USE_CELLS='$(FLOW_DONT_USE)' $(GATESYN) $(CURDIR)/tools/synth.tcl \
	  $(CONFIG_ECO_BUILD)/synth.v.new $(ECO_SDC) $(CONFIG_ECO_RTL) > $(CONFIG_ECO_BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(CONFIG_ECO_BUILD)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-040|^threshold' $(CONFIG_ECO_BUILD)/logs/synth.log
	mv $(CONFIG_ECO_BUILD)/synth.v.new $@

# The change on the routed 935 MHz database, then its final database and GDS
include $(CURDIR)/eco/config/config.mk
CONFIG_ECO_RESULTS := $(CONFIG_ECO_BUILD)/results
CONFIG_ECO_LOGS := $(CONFIG_ECO_BUILD)/logs
CONFIG_ECO_ORFS = $(FLOW_ORFS) WORK_HOME=$(CONFIG_ECO_BUILD) RESULTS_DIR=$(CONFIG_ECO_RESULTS) \
  REPORTS_DIR=$(CONFIG_ECO_BUILD)/reports LOG_DIR=$(CONFIG_ECO_LOGS) OBJECTS_DIR=$(CONFIG_ECO_BUILD)/objects

.PHONY: config-eco config-eco-clean

config-eco: $(CONFIG_ECO_BUILD)/final.def $(CONFIG_ECO_BUILD)/synth.v

$(CONFIG_ECO_STAMPS)/eco: $(ECO_BUILD)/final.def FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_BUILD)/final.def $(ECO_SDC) $(FLOW_SDC) $(CURDIR)/eco/config/config_eco.tcl $(CURDIR)/eco/config/config.mk \
	  $(CURDIR)/flow/libraries.tcl; echo '$(FLOW_DONT_USE)'; $(LAYPNR) -version; } | sed 's| .*/| |' | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "config-eco: inputs of the change changed"; fi

$(CONFIG_ECO_RESULTS)/5_route.odb: $(CONFIG_ECO_STAMPS)/eco
	@echo "config-eco: the change on the routed 935 MHz database"
	@rm -rf $(CONFIG_ECO_RESULTS) $(CONFIG_ECO_LOGS)/eco.log $(CONFIG_ECO_BUILD)/reports
	@mkdir -p $(CONFIG_ECO_RESULTS) $(CONFIG_ECO_LOGS)
	ECO_START=$(ECO_RESULTS)/5_route.odb ECO_OUTPUT=$(CONFIG_ECO_RESULTS) ECO_RESULT=$@ ECO_SDC=$(ECO_SDC) \
	  ECO_FLOW=$(CURDIR)/flow ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_THREADS=$(ECO_THREADS) ECO_SPARE_PITCH=$(CONFIG_ECO_SPARE_PITCH) ECO_FLAG_TAP_UM=$(CONFIG_ECO_FLAG_TAP) ECO_SETUP_TARGET=$(CONFIG_ECO_SETUP_TARGET) \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit $(CURDIR)/eco/config/config_eco.tcl > $(CONFIG_ECO_LOGS)/eco.log 2>&1 \
	  || { tail -30 $(CONFIG_ECO_LOGS)/eco.log; exit 1; }
	@grep -E '^eco:|^worst slack|^tns' $(CONFIG_ECO_LOGS)/eco.log

$(CONFIG_ECO_BUILD)/final.def: $(CONFIG_ECO_RESULTS)/5_route.odb $(ECO_SDC) $(addprefix $(CURDIR)/flow/,report_timing.tcl report_units.tcl picture.tcl)
	@echo "config-eco: final database and GDS"
	$(call final_steps,$(CONFIG_ECO_ORFS),$(CONFIG_ECO_RESULTS),$(CONFIG_ECO_BUILD),$(CONFIG_ECO_LOGS),$(ECO_SDC))

config-eco-clean:
	rm -rf $(CONFIG_ECO_RESULTS) $(CONFIG_ECO_LOGS) $(CONFIG_ECO_BUILD)/reports $(CONFIG_ECO_BUILD)/objects $(CONFIG_ECO_STAMPS)/eco

# Own checks of the stepping's final layout
CONFIG_ECO_CHECKS := $(CURDIR)/build/checks_config_eco

.PHONY: config-eco-equivalence config-eco-difference config-eco-checks

# Prove the final netlist equal to the patched RTL and to its synthesis
config-eco-equivalence: $(CONFIG_ECO_BUILD)/final.def $(CONFIG_ECO_BUILD)/synth.v
	CHECKS_DESIGN=$(CONFIG_ECO_DESIGN) tools/equivalence.sh $(CONFIG_ECO_BUILD)/final.odb $(CONFIG_ECO_BUILD)/stages \
	  $(CONFIG_ECO_CHECKS)/equivalence
	tools/equivalence_netlist.sh $(CONFIG_ECO_BUILD)/synth.v $(CONFIG_ECO_BUILD)/final.odb $(CONFIG_ECO_CHECKS)/equivalence_netlist

# Show the unchanged 935 MHz netlist to differ from the patched synthesis at exactly the decode's registers
config-eco-difference: $(CONFIG_ECO_BUILD)/synth.v $(ECO_BUILD)/final.def
	tools/equivalence_netlist.sh $(CONFIG_ECO_BUILD)/synth.v $(ECO_BUILD)/final.odb $(CONFIG_ECO_CHECKS)/difference \
	  tests/cases/config_eco_differences.txt

# Both proofs, the expected difference, scan shift, four-state reset, the targets with the spares, and the macros
config-eco-checks: config-eco-macros
	$(MAKE) -k config-eco-equivalence config-eco-difference
	$(MAKE) -k scan-shift four-state check-targets CHECKS_BUILD=$(CONFIG_ECO_CHECKS) CHECKS_DB=$(CONFIG_ECO_BUILD)/final.odb \
	  CHECKS_DEF=$(CONFIG_ECO_BUILD)/final.def CHECKS_SPEF=$(CONFIG_ECO_BUILD)/final.spef CHECKS_SDC=$(ECO_SDC) \
	  CHECKS_CHAINS=$(FLOW_BUILD)/scan_chains.tsv CHECKS_DESIGN=$(CONFIG_ECO_DESIGN) CHECKS_TARGET_OPTIONS=--spares \
	  FOURSTATE_NETLISTS="$(CONFIG_ECO_BUILD)/synth.v $(CONFIG_ECO_CHECKS)/netlist/layout.v"

# Hand-off views of the stepping
CONFIG_ECO_HANDOFF := $(CURDIR)/build/handoff/config_eco

.PHONY: config-eco-handoff

config-eco-handoff: $(CONFIG_ECO_HANDOFF)/cell_writer.gds

$(eval $(call handoff_views,$(CONFIG_ECO_HANDOFF),$(CONFIG_ECO_BUILD),$(ECO_PERIOD),$(ECO_SDC) $(FLOW_SDC) $(CURDIR)/constraints/cell_writer_shift.sdc))

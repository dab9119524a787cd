# Rawlins-CW layout flow

FLOW_BUILD := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
FLOW_SDC := $(CURDIR)/constraints/cell_writer_func.sdc
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_CORES ?= 4

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= openroad

# The platform's own list is repeated here, because the platform sets
# DONT_USE_CELLS after the design's settings and only make's command line
# wins. DFFHQx4 and DFFLQx4 have no scan twin, and registers stay LVT.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL

# The flow's own synthesis is held off by naming its results as up to date.
FLOW_ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
  LOG_DIR=$(FLOW_LOGS) OBJECTS_DIR=$(FLOW_BUILD)/objects \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(FLOW_BUILD)/synth.v \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(FLOW_CORES) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Lines of flow/config.mk under one heading
FLOW_MARK := \#
flow_settings = awk '/^$(FLOW_MARK) [A-Z]/ { keep = ($$$$0 == "$(FLOW_MARK) $(1)") } keep' $(FLOW_CONFIG)

# Write a stamp from the hash of a command's output, touching it only on change
# A stage runs again only when the content of its inputs changes: its stamp
# holds a hash of them and keeps its date while that hash stays, and each
# later stage hashes what the stage before it wrote.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ $(1); } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $@) changed"; fi
endef

.PHONY: synth floorplan place place-report flow-clean FORCE

PLACED_DEF := $(FLOW_BUILD)/placed.def

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.def
place: $(FLOW_BUILD)/placed.def

# Synthesis
$(FLOW_STAMPS)/synth: FORCE
	$(call flow_stamp,sha256sum $(FLOW_RTL) $(CURDIR)/tools/synth.tcl $(FLOW_SDC); $(GATESYN) --version)

$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth
	@mkdir -p $(FLOW_LOGS) $(FLOW_RESULTS)
	@echo "flow: synthesis of $(words $(FLOW_RTL)) RTL files"
	cd $(FLOW_BUILD) && FLOW_TEST_PINS_FREE=1 $(GATESYN) $(CURDIR)/tools/synth.tcl $(FLOW_BUILD)/synth.v.new $(FLOW_SDC) \
	  $(FLOW_RTL) > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }
	@grep -E 'FLOW-040|^threshold' $(FLOW_LOGS)/synth.log
	cp $(FLOW_BUILD)/synth.v.new $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth > $(FLOW_LOGS)/synth_odb.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth_odb.log; exit 1; }
	mv $(FLOW_BUILD)/synth.v.new $(FLOW_BUILD)/synth.v

# Floorplan: outline, pins, macros, scan swap, taps and power grid
$(FLOW_STAMPS)/floorplan: $(FLOW_BUILD)/synth.v FORCE
	$(call flow_stamp,sha256sum $(FLOW_BUILD)/synth.v $(FLOW_SDC) $(addprefix $(CURDIR)/flow/,floorplan.tcl scan_swap.tcl pdn.tcl); \
	  $(call flow_settings,Design); $(call flow_settings,Floorplan); echo '$(FLOW_DONT_USE)'; $(LAYPNR) -version)

$(FLOW_BUILD)/floorplan.def: $(FLOW_STAMPS)/floorplan
	@echo "flow: floorplan"
	$(FLOW_ORFS) do-floorplan > $(FLOW_LOGS)/floorplan.log 2>&1 || { tail -30 $(FLOW_LOGS)/floorplan.log; exit 1; }
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb
	FLOW_DB=$(FLOW_BUILD)/floorplan.odb FLOW_DEF=$(FLOW_BUILD)/floorplan.def.new \
	  $(LAYPNR) -exit $(CURDIR)/tools/write_def.tcl > $(FLOW_LOGS)/floorplan_def.log 2>&1
	mv $(FLOW_BUILD)/floorplan.def.new $(FLOW_BUILD)/floorplan.def

# Placement: global placement, scan stitching, repair and detailed placement
$(FLOW_STAMPS)/place: $(FLOW_BUILD)/floorplan.def FORCE
	$(call flow_stamp,sha256sum $(FLOW_BUILD)/floorplan.def $(FLOW_SDC) $(CURDIR)/flow/scan_stitch.tcl; \
	  $(call flow_settings,Design); $(call flow_settings,Placement); echo '$(FLOW_DONT_USE)'; $(LAYPNR) -version)

$(FLOW_BUILD)/placed.def: $(FLOW_STAMPS)/place
	@echo "flow: placement"
	$(FLOW_ORFS) do-place > $(FLOW_LOGS)/place.log 2>&1 || { tail -30 $(FLOW_LOGS)/place.log; exit 1; }
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/placed.odb
	cp $(FLOW_REPORTS)/scan_chains.tsv $(FLOW_BUILD)/scan_chains.tsv
	FLOW_DB=$(FLOW_BUILD)/placed.odb FLOW_DEF=$(FLOW_BUILD)/placed.def.new \
	  $(LAYPNR) -exit $(CURDIR)/tools/write_def.tcl > $(FLOW_LOGS)/placed_def.log 2>&1
	mv $(FLOW_BUILD)/placed.def.new $(FLOW_BUILD)/placed.def

# Placed timing at both core periods, congestion and a picture
place-report: $(FLOW_BUILD)/placed.def
	REPORT_PERIOD=1111 REPORT_CONGESTION=$(FLOW_REPORTS)/placed_congestion.rpt FLOW_DB=$(FLOW_BUILD)/placed.odb \
	  $(LAYPNR) -exit $(CURDIR)/flow/report_place.tcl > $(FLOW_BUILD)/timing_1111.txt 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/timing_1111.txt; exit 1; }
	REPORT_PERIOD=1069.5 FLOW_DB=$(FLOW_BUILD)/placed.odb \
	  $(LAYPNR) -exit $(CURDIR)/flow/report_place.tcl > $(FLOW_BUILD)/timing_1069.5.txt 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/timing_1069.5.txt; exit 1; }
	@grep -h -A3 '^== placed timing' $(FLOW_BUILD)/timing_1111.txt $(FLOW_BUILD)/timing_1069.5.txt
	FLOW_DEF=$(FLOW_BUILD)/placed.def FLOW_IMAGE=$(FLOW_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit $(CURDIR)/flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(FLOW_BUILD)/objects $(FLOW_STAMPS) $(addprefix $(FLOW_BUILD)/,synth.v floorplan.odb floorplan.def placed.odb placed.def)

FORCE:

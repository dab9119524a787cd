# Rawlins-CW layout flow

FLOW_BUILD := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
FLOW_SDC := $(CURDIR)/constraints/cell_writer_func.sdc
FLOW_CONFIG := $(CURDIR)/flow/config.mk
# A revision whose constraints or settings read the base's files names them all here.
FLOW_SDC_FILES := $(FLOW_SDC)
FLOW_SETTINGS_FILES := $(FLOW_CONFIG)
# Core period of the revision (ps), and the periods at which placement is reported
FLOW_PERIOD := 1111
FLOW_REPORT_PERIODS := 1111 1069.5
FLOW_CORES ?= 4
FLOW_ROUTE_CORES ?= 8

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= openroad

# Read one setting of flow/config.mk, as the flow's own Makefile sees it
flow_setting = $(shell env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -s -f $(FLOW_CONFIG) \
  --eval 'flow-setting: ; @echo $$($(1))' flow-setting)
FLOW_DONT_USE := $(call flow_setting,DONT_USE_CELLS)
FLOW_CTS_ARGS := $(call flow_setting,CTS_ARGS)
ifeq ($(strip $(FLOW_DONT_USE)),)
$(error flow/config.mk sets no DONT_USE_CELLS)
endif

# The flow's own synthesis is held off by naming its results as up to date.
FLOW_ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
  LOG_DIR=$(FLOW_LOGS) OBJECTS_DIR=$(FLOW_BUILD)/objects \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(FLOW_BUILD)/synth.v \
  NUM_CORES=$(FLOW_CORES) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Global and detailed routing get more threads than the other stages.
FLOW_ORFS_ROUTE = $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES)

# Lines of the settings files under one stage heading
# Only a stage's name ends a section, since comments inside one begin with a capital too.
FLOW_MARK := \#
FLOW_STAGES := Design|Floorplan|Placement|Clock tree|Global route|Finish
flow_settings = awk '/^$(FLOW_MARK) ($(FLOW_STAGES))$$$$/ { keep = ($$$$0 == "$(FLOW_MARK) $(1)") } keep' $(FLOW_SETTINGS_FILES)

# Write a stage database as DEF: $(1) database, $(2) DEF, $(3) log
flow_def = FLOW_DB=$(1) FLOW_DEF=$(2).new $(LAYPNR) -exit $(CURDIR)/tools/write_def.tcl > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }; mv $(2).new $(2)

# Time a stage at one corner and mode: $(1) database, $(2) parasitics, $(3) corner, $(4) mode, $(5) report
flow_timing = FLOW_DB=$(1) REPORT_PARASITICS=$(2) REPORT_CORNER=$(3) REPORT_MODE=$(4) \
  $(LAYPNR) -exit $(CURDIR)/flow/report_timing.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }; \
  grep -A5 '^== timing' $(5); grep '^hold misses' $(5)

# Write a stamp from the hash of a command's output, touching it only on change
# A stage runs again only when the content of its inputs changes: its stamp
# holds a hash of them and keeps its date while that hash stays, and each
# later stage hashes what the stage before it wrote.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ $(1); } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $@) changed"; fi
endef

.PHONY: synth floorplan place place-report cts grt route final handoff flow-clean FORCE

PLACED_DEF := $(FLOW_BUILD)/placed.def

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.def
place: $(FLOW_BUILD)/placed.def
cts: $(FLOW_BUILD)/cts.def
grt: $(FLOW_BUILD)/grt.def
route: $(FLOW_BUILD)/routed.def
final: $(FLOW_BUILD)/final.def

# Synthesis
$(FLOW_STAMPS)/synth: FORCE
	$(call flow_stamp,sha256sum $(FLOW_RTL) $(CURDIR)/tools/synth.tcl $(FLOW_SDC_FILES); echo '$(FLOW_DONT_USE)'; $(GATESYN) --version)

$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth
	@mkdir -p $(FLOW_LOGS) $(FLOW_RESULTS)
	@echo "flow: synthesis of $(words $(FLOW_RTL)) RTL files"
	cd $(FLOW_BUILD) && FLOW_TEST_PINS_FREE=1 DONT_USE_CELLS='$(FLOW_DONT_USE)' $(GATESYN) $(CURDIR)/tools/synth.tcl $(FLOW_BUILD)/synth.v.new $(FLOW_SDC) \
	  $(FLOW_RTL) > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }
	@grep -E 'FLOW-040|^threshold' $(FLOW_LOGS)/synth.log
	cp $(FLOW_BUILD)/synth.v.new $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(foreach file,$(filter-out $(FLOW_SDC),$(FLOW_SDC_FILES)),cp $(file) $(FLOW_RESULTS)/;)
	$(FLOW_ORFS) do-1_synth > $(FLOW_LOGS)/synth_odb.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth_odb.log; exit 1; }
	mv $(FLOW_BUILD)/synth.v.new $(FLOW_BUILD)/synth.v

# Floorplan: outline, pins, macros, scan swap, taps and power grid
$(FLOW_STAMPS)/floorplan: $(FLOW_BUILD)/synth.v FORCE
	$(call flow_stamp,sha256sum $(FLOW_BUILD)/synth.v $(FLOW_SDC_FILES) $(addprefix $(CURDIR)/flow/,floorplan.tcl scan_swap.tcl scan_common.tcl pdn.tcl); \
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
	$(call flow_stamp,sha256sum $(FLOW_BUILD)/floorplan.def $(FLOW_SDC_FILES) $(addprefix $(CURDIR)/flow/,scan_stitch.tcl scan_common.tcl); \
	  $(call flow_settings,Design); $(call flow_settings,Placement); echo '$(FLOW_DONT_USE)'; $(LAYPNR) -version)

$(FLOW_BUILD)/placed.def: $(FLOW_STAMPS)/place
	@echo "flow: placement"
	$(FLOW_ORFS) do-place > $(FLOW_LOGS)/place.log 2>&1 || { tail -30 $(FLOW_LOGS)/place.log; exit 1; }
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/placed.odb
	cp $(FLOW_REPORTS)/scan_chains.tsv $(FLOW_BUILD)/scan_chains_placed.tsv
	cp $(FLOW_REPORTS)/scan_chains.tsv $(FLOW_BUILD)/scan_chains.tsv
	FLOW_DB=$(FLOW_BUILD)/placed.odb FLOW_DEF=$(FLOW_BUILD)/placed.def.new \
	  $(LAYPNR) -exit $(CURDIR)/tools/write_def.tcl > $(FLOW_LOGS)/placed_def.log 2>&1
	mv $(FLOW_BUILD)/placed.def.new $(FLOW_BUILD)/placed.def

# Placed timing at the core periods of FLOW_REPORT_PERIODS, congestion and a picture
place-report: $(FLOW_BUILD)/placed.def
	$(foreach period,$(FLOW_REPORT_PERIODS),\
	  REPORT_PERIOD=$(period) $(if $(filter-out $(FLOW_PERIOD),$(period)),,REPORT_FUNC_SDC=$(FLOW_SDC)) \
	  REPORT_CONGESTION=$(FLOW_REPORTS)/placed_congestion.rpt FLOW_DB=$(FLOW_BUILD)/placed.odb \
	  $(LAYPNR) -exit $(CURDIR)/flow/report_place.tcl > $(FLOW_BUILD)/timing_$(period).txt 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/timing_$(period).txt; exit 1; };)
	@grep -h -A3 '^== placed timing' $(foreach period,$(FLOW_REPORT_PERIODS),$(FLOW_BUILD)/timing_$(period).txt)
	FLOW_DEF=$(FLOW_BUILD)/placed.def FLOW_IMAGE=$(FLOW_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit $(CURDIR)/flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

# Clock tree: the trees, SRAM clocks, scan order by clock leaf, repair at both corners
$(FLOW_STAMPS)/cts: $(FLOW_BUILD)/placed.def FORCE
	$(call flow_stamp,sha256sum $(FLOW_BUILD)/placed.def $(FLOW_SDC_FILES) $(addprefix $(CURDIR)/flow/,cts.tcl cts_repair.tcl scan_reorder.tcl scan_common.tcl); \
	  $(call flow_settings,Design); $(call flow_settings,Clock tree); echo '$(FLOW_DONT_USE) $(FLOW_CTS_ARGS)'; $(LAYPNR) -version)

$(FLOW_BUILD)/cts.def: $(FLOW_STAMPS)/cts
	@echo "flow: clock tree"
	$(FLOW_ORFS) do-cts > $(FLOW_LOGS)/cts.log 2>&1 || { tail -30 $(FLOW_LOGS)/cts.log; exit 1; }
	@grep -E 'CTS-0901|scan reorder: [0-9]+ registers|Inserted [0-9]+ hold buffers' $(FLOW_LOGS)/4_1_cts.log
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_BUILD)/cts.odb
	cp $(FLOW_REPORTS)/scan_chains_cts.tsv $(FLOW_BUILD)/scan_chains.tsv
	REPORT_FUNC_SDC=$(FLOW_SDC) $(call flow_timing,$(FLOW_BUILD)/cts.odb,placement,slow,func,$(FLOW_BUILD)/timing_cts_slow.txt)
	REPORT_FUNC_SDC=$(FLOW_SDC) $(call flow_timing,$(FLOW_BUILD)/cts.odb,placement,fast,func,$(FLOW_BUILD)/timing_cts_fast.txt)
	$(call flow_def,$(FLOW_BUILD)/cts.odb,$(FLOW_BUILD)/cts.def,$(FLOW_LOGS)/cts_def.log)

# Global route, with repair on its wires
$(FLOW_STAMPS)/grt: $(FLOW_BUILD)/cts.def FORCE
	$(call flow_stamp,sha256sum $(FLOW_BUILD)/cts.def $(FLOW_SDC_FILES); \
	  $(call flow_settings,Design); $(call flow_settings,Global route); echo '$(FLOW_DONT_USE)'; $(LAYPNR) -version)

$(FLOW_BUILD)/grt.def: $(FLOW_STAMPS)/grt
	@echo "flow: global route"
	$(FLOW_ORFS_ROUTE) do-5_1_grt > $(FLOW_LOGS)/grt.log 2>&1 || { tail -30 $(FLOW_LOGS)/grt.log; exit 1; }
	@grep -E 'GRT-0096|GRT-0012|overflow' $(FLOW_LOGS)/5_1_grt.log | tail -5
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_BUILD)/grt.odb
	cp $(FLOW_REPORTS)/congestion.rpt $(FLOW_BUILD)/grt_congestion.rpt 2>/dev/null || : > $(FLOW_BUILD)/grt_congestion.rpt
	REPORT_FUNC_SDC=$(FLOW_SDC) $(call flow_timing,$(FLOW_BUILD)/grt.odb,global_routing,slow,func,$(FLOW_BUILD)/timing_grt_slow.txt)
	REPORT_FUNC_SDC=$(FLOW_SDC) $(call flow_timing,$(FLOW_BUILD)/grt.odb,global_routing,fast,func,$(FLOW_BUILD)/timing_grt_fast.txt)
	$(call flow_def,$(FLOW_BUILD)/grt.odb,$(FLOW_BUILD)/grt.def,$(FLOW_LOGS)/grt_def.log)

# Detailed route and filler cells
$(FLOW_STAMPS)/route: $(FLOW_BUILD)/grt.def FORCE
	$(call flow_stamp,sha256sum $(FLOW_BUILD)/grt.def; \
	  $(call flow_settings,Design); $(LAYPNR) -version)

$(FLOW_BUILD)/routed.def: $(FLOW_STAMPS)/route
	@echo "flow: detailed route"
	$(FLOW_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_LOGS)/route.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/route.log; exit 1; }
	@grep -E 'DRT-0199|Number of violations|Total wire length' $(FLOW_LOGS)/5_2_route.log | tail -4
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/routed.odb
	$(call flow_def,$(FLOW_BUILD)/routed.odb,$(FLOW_BUILD)/routed.def,$(FLOW_LOGS)/routed_def.log)

# Final database, extraction, GDS, sign-off DEF, picture and timing at both corners and modes
$(FLOW_STAMPS)/final: $(FLOW_BUILD)/routed.def FORCE
	$(call flow_stamp,sha256sum $(FLOW_BUILD)/routed.def $(FLOW_SDC_FILES) $(CURDIR)/constraints/cell_writer_shift.sdc \
	  $(addprefix $(CURDIR)/flow/,final_rc.tcl report_timing.tcl report_units.tcl libraries.tcl picture.tcl); \
	  $(call flow_settings,Design); $(call flow_settings,Finish); $(LAYPNR) -version)

# The final steps of one revision: $(1) flow command, $(2) flow results, $(3) layout folder, $(4) logs, $(5) functional constraints
define final_steps
$(1) do-finish > $(4)/final.log 2>&1 || { tail -30 $(4)/final.log; exit 1; }
$(1) do-gds > $(4)/gds.log 2>&1 || { tail -30 $(4)/gds.log; exit 1; }
$(foreach view,odb gds v spef,cp $(2)/6_final.$(view) $(3)/final.$(view);)
$(foreach corner,slow fast,$(foreach mode,func shift,\
  REPORT_FUNC_SDC=$(5) $(call flow_timing,$(3)/final.odb,$(3)/final.spef,$(corner),$(mode),$(3)/timing_final_$(corner)_$(mode).txt);))
$(call flow_def,$(3)/final.odb,$(3)/final.def.tmp,$(4)/final_def.log)
FLOW_DEF=$(3)/final.def.tmp FLOW_IMAGE=$(3)/final.png QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -exit $(CURDIR)/flow/picture.tcl > $(4)/final_picture.log 2>&1 || { tail -20 $(4)/final_picture.log; exit 1; }
mv $(3)/final.def.tmp $(3)/final.def
endef

$(FLOW_BUILD)/final.def: $(FLOW_STAMPS)/final
	@echo "flow: final database and GDS"
	$(call final_steps,$(FLOW_ORFS),$(FLOW_RESULTS),$(FLOW_BUILD),$(FLOW_LOGS),$(FLOW_SDC))

# Hand-off views: abstract, timing model and parasitics at each corner, netlist, constraints and GDS
# Each corner's model is written in a session of its own, from the
# revision's functional constraints without the driving cells, which would
# otherwise count into every arc.
HANDOFF := $(CURDIR)/build/handoff/base

# Views of one revision: $(1) folder, $(2) layout folder, $(3) core period (ps), $(4) constraints to deliver
# The stand-alone constraints of each mode and corner are written from $(4),
# whose first file is the functional one and last the shift one.
define handoff_views
$(1)/cell_writer.gds: $(2)/final.def $(FLOW_SDC_FILES) $(4) $(addprefix $(CURDIR)/flow/,views.tcl libraries.tcl handoff_sdc.tcl) \
  $(CURDIR)/scripts/read_views.py
	@echo "flow: hand-off views in $(1)"
	@mkdir -p $(1) $(2)/views
	$$(foreach file,$$(sort $(FLOW_SDC_FILES) $$(firstword $(4))),grep -v '^set_driving_cell' $$(file) > $(2)/views/$$(notdir $$(file));)
	$$(foreach corner,slow fast,\
	  FLOW_DB=$(2)/final.odb VIEW_CORNER=$$(corner) VIEW_SDC=$(2)/views/$$(notdir $$(firstword $(4))) VIEW_PERIOD=$(3) VIEW_DIR=$(1) \
	  $$(LAYPNR) -exit $(CURDIR)/flow/views.tcl > $(1)/views_$$(corner).log 2>&1 \
	  || { tail -20 $(1)/views_$$(corner).log; exit 1; };)
	$$(foreach corner,slow fast,$$(foreach mode,func shift,\
	  FLOW_DB=$(2)/final.odb VIEW_CORNER=$$(corner) VIEW_MODE=$$(mode) \
	  VIEW_SDC=$$(if $$(filter func,$$(mode)),$$(firstword $(4)),$$(lastword $(4))) \
	  VIEW_SPEF=$(1)/cell_writer_$$(corner).spef VIEW_OUTPUT=$(1)/cell_writer_$$(mode)_$$(corner).sdc \
	  $$(LAYPNR) -exit $(CURDIR)/flow/handoff_sdc.tcl > $(1)/sdc_$$(mode)_$$(corner).log 2>&1 \
	  || { tail -30 $(1)/sdc_$$(mode)_$$(corner).log; exit 1; };))
	cp $(2)/final.v $(1)/cell_writer.v
	python3 $(CURDIR)/scripts/read_views.py $(1) --def $(2)/final.def > $(1)/read_back.log 2>&1 \
	  || { grep -E '^(FAIL|read_views)' $(1)/read_back.log; exit 1; }
	@grep '^read_views: passed' $(1)/read_back.log
	cp $(2)/final.gds $(1)/cell_writer.gds.new
	mv $(1)/cell_writer.gds.new $(1)/cell_writer.gds
	@ls -l $(1)
endef

handoff: $(HANDOFF)/cell_writer.gds

$(eval $(call handoff_views,$(HANDOFF),$(FLOW_BUILD),$(FLOW_PERIOD),$(FLOW_SDC) $(CURDIR)/constraints/cell_writer_shift.sdc))

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(FLOW_BUILD)/objects $(FLOW_STAMPS) $(FLOW_BUILD)/views $(HANDOFF)
	rm -f $(addprefix $(FLOW_BUILD)/,synth.v floorplan.odb floorplan.def placed.odb placed.def scan_chains.tsv scan_chains_placed.tsv cts.odb cts.def grt.odb grt.def \
	  routed.odb routed.def final.odb final.def final.gds final.v final.spef final.png)

FORCE:

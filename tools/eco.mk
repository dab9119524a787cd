# Rawlins-CW timing ECO to 935 MHz

ECO_BUILD := $(CURDIR)/build/eco
ECO_RESULTS := $(ECO_BUILD)/results
ECO_LOGS := $(ECO_BUILD)/logs
ECO_SDC := $(CURDIR)/constraints/cell_writer_eco_func.sdc
ECO_PERIOD := 1069.5
ECO_THREADS ?= 8
include $(CURDIR)/eco/config.mk

# The finish steps of the flow, on the ECO's own folders
ECO_ORFS = $(FLOW_ORFS) WORK_HOME=$(ECO_BUILD) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_BUILD)/reports \
  LOG_DIR=$(ECO_LOGS) OBJECTS_DIR=$(ECO_BUILD)/objects

.PHONY: eco eco-handoff eco-clean

eco: $(ECO_BUILD)/final.def

# The round: repair on the routed base database, then route the changed nets
$(FLOW_STAMPS)/eco: $(FLOW_BUILD)/routed.def FORCE
	$(call flow_stamp,sha256sum $(FLOW_BUILD)/routed.def $(ECO_SDC) $(FLOW_SDC) $(CURDIR)/eco/timing_eco.tcl \
	  $(CURDIR)/flow/libraries.tcl $(CURDIR)/eco/config.mk; echo '$(FLOW_DONT_USE)'; $(LAYPNR) -version)

# The round runs in two sessions of one corner each: setup at SS, then hold at FF.
ECO_ROUND = ECO_OUTPUT=$(ECO_RESULTS) ECO_SDC=$(ECO_SDC) ECO_FLOW=$(CURDIR)/flow ECO_DONT_USE='$(FLOW_DONT_USE)' \
  ECO_THREADS=$(ECO_THREADS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_PASSES=$(ECO_PASSES) $(LAYPNR) -threads $(ECO_THREADS) -exit $(CURDIR)/eco/timing_eco.tcl

$(ECO_RESULTS)/5_route.odb: $(FLOW_STAMPS)/eco
	@echo "eco: timing round at $(ECO_PERIOD) ps"
	@rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_BUILD)/reports
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_CORNER=slow ECO_START=$(FLOW_BUILD)/routed.odb ECO_RESULT=$(ECO_RESULTS)/5_route_setup.odb $(ECO_ROUND) \
	  > $(ECO_LOGS)/eco_slow.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_slow.log; exit 1; }
	@grep -E '^eco:|^worst slack|^tns' $(ECO_LOGS)/eco_slow.log
	ECO_CORNER=fast ECO_START=$(ECO_RESULTS)/5_route_setup.odb ECO_RESULT=$@ $(ECO_ROUND) \
	  > $(ECO_LOGS)/eco_fast.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_fast.log; exit 1; }
	@grep -E '^eco:|^worst slack|^tns' $(ECO_LOGS)/eco_fast.log

# Final database, extraction, GDS, sign-off DEF, picture and timing at both corners and modes
$(ECO_BUILD)/final.def: $(ECO_RESULTS)/5_route.odb $(ECO_SDC) $(addprefix $(CURDIR)/flow/,report_timing.tcl report_units.tcl picture.tcl)
	@echo "eco: final database and GDS"
	$(call final_steps,$(ECO_ORFS),$(ECO_RESULTS),$(ECO_BUILD),$(ECO_LOGS),$(ECO_SDC))

# Hand-off views of the ECO revision
ECO_HANDOFF := $(CURDIR)/build/handoff/eco

eco-handoff: $(ECO_HANDOFF)/cell_writer.gds

$(eval $(call handoff_views,$(ECO_HANDOFF),$(ECO_BUILD),$(ECO_PERIOD),$(ECO_SDC) $(FLOW_SDC) $(CURDIR)/constraints/cell_writer_shift.sdc))

eco-clean:
	rm -rf $(ECO_BUILD) $(FLOW_STAMPS)/eco

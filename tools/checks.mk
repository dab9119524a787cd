# Rawlins-CW project checks

CHECKS_BUILD := $(CURDIR)/build/checks
CHECKS_THREADS ?= 4
export CHECKS_THREADS

# Inputs from the last stage of the CI flow
# Point these at the final database, DEF and chain report for sign-off.
CHECKS_DB ?= $(FLOW_BUILD)/placed.odb
CHECKS_DEF ?= $(FLOW_BUILD)/placed.def
CHECKS_CHAINS ?= $(FLOW_BUILD)/scan_chains.tsv
CHECKS_STAGES ?= $(FLOW_BUILD)/stages
CHECKS_FLOORPLAN_DEF ?= $(FLOW_BUILD)/floorplan.def
CHECKS_SPEF ?= $(FLOW_BUILD)/final.spef
CHECKS_SDC ?= $(FLOW_SDC)
CHECKS_NETLIST := $(CHECKS_BUILD)/netlist/layout.v
FOURSTATE_NETLISTS ?= $(FLOW_BUILD)/synth.v $(CHECKS_NETLIST)
CHECKS_TARGET_OPTIONS ?=
# The design description whose RTL the proofs and the four-state run read
CHECKS_DESIGN ?= design.json
export CHECKS_DESIGN

CHECKS_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef fakeregfile_128x64.lef)

.PHONY: checks equivalence scan-shift four-state check-targets mutant-proof

checks: equivalence scan-shift four-state check-targets

# Write the layout netlist
$(CHECKS_NETLIST): place FORCE
	@mkdir -p $(@D)
	CHECKS_DB=$(CHECKS_DB) CHECKS_NETLIST=$@.new $(LAYPNR) -exit $(CURDIR)/tools/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; exit 1; }
	mv $@.new $@

# Prove the layout netlist equal to the RTL, scan held off
equivalence: place
	tools/equivalence.sh $(CHECKS_DB) $(CHECKS_STAGES) $(CHECKS_BUILD)/equivalence

# Shift a pattern through every scan chain
scan-shift: $(CHECKS_NETLIST)
	tools/scan_shift.sh $(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_BUILD)/scan_shift

# Reset the RTL and the netlists from unknown state
four-state: $(FOURSTATE_NETLISTS)
	tools/fourstate.sh $(CHECKS_BUILD)/four_state $(FOURSTATE_NETLISTS)

# Time the clock tree of the checked layout at one corner, with its parasitics
$(CHECKS_BUILD)/clock_tree_%.txt: FORCE
	@mkdir -p $(@D)
	FLOW_DB=$(CHECKS_DB) REPORT_PARASITICS=$(CHECKS_SPEF) REPORT_CORNER=$* REPORT_SDC=$(CHECKS_SDC) \
	  $(LAYPNR) -exit $(CURDIR)/flow/report_clock_tree.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@

# Measure the targets that sign-off leaves out
check-targets: $(CHECKS_NETLIST) $(CHECKS_BUILD)/clock_tree_slow.txt $(CHECKS_BUILD)/clock_tree_fast.txt
	python3 scripts/check_targets.py --netlist $(CHECKS_NETLIST) --floorplan-def $(CHECKS_FLOORPLAN_DEF) \
	  --def $(CHECKS_DEF) --clock-tree $(CHECKS_BUILD)/clock_tree_slow.txt --clock-tree $(CHECKS_BUILD)/clock_tree_fast.txt \
	  --clock clk_core --clock clk_dq $(addprefix --lef ,$(CHECKS_LEF)) $(CHECKS_TARGET_OPTIONS)

# Prove the surviving mutant and the control mutant of the tail-state engine
# The survivor must be proved equal and the control must differ; outside CI.
mutant-proof:
	tools/mutant_proof.sh tests/cases/mutant-17-oldest-entry.patch $(CHECKS_BUILD)/mutant_17
	! tools/mutant_proof.sh tests/cases/mutant-17-control-last-entry.patch $(CHECKS_BUILD)/mutant_control

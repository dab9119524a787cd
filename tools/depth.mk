# Synthesis of one bank queue depth, for the depth study

DEPTH_OUT ?= $(CURDIR)/build/depth
DEPTH_RTL ?= $(CURDIR)/rtl

.PHONY: depth-synth

# Synthesize a copy of the RTL and keep its cell count
depth-synth:
	@mkdir -p $(DEPTH_OUT)
	cd $(DEPTH_OUT) && FLOW_TEST_PINS_FREE=1 gatesyn $(CURDIR)/tools/synth.tcl $(DEPTH_OUT)/synth.v \
	  $(CURDIR)/constraints/cell_writer_func.sdc $(sort $(wildcard $(DEPTH_RTL)/*.sv)) > $(DEPTH_OUT)/synth.log 2>&1 \
	  || { tail -20 $(DEPTH_OUT)/synth.log; exit 1; }
	@grep -h '^threshold' $(DEPTH_OUT)/synth.log

# Rawlins-CW layout settings

REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = cell_writer
export DESIGN_NICKNAME = cell_writer
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(REPOSITORY)/rtl/*.sv))
export SDC_FILE = $(REPOSITORY)/constraints/cell_writer_func.sdc
# Leave scan_en and test_mode free, so that shift paths get hold repair too.
export FLOW_TEST_PINS_FREE = 1
# LVT comes first, so that registers, clock buffers and hold buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
# Bar the platform's list, the flops without a scan twin (DFFHQx4, DFFLQx4),
# the set-clear flop and every register flavour but LVT. The platform sets
# this list after the design's settings, so override keeps this one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
# Synthesis and the single-corner steps time the slow corner (the flow's default is the fast one).
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The SRAM views have no layout, so the GDS merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The timing reports of every stage are replaced by the placement report.
export SKIP_REPORT_METRICS = 1

# Floorplan
# The floorplan script sets the outline again on exact grid multiples, so
# these only give the first, rough one.
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(REPOSITORY)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(REPOSITORY)/flow/scan_swap.tcl
export PDN_TCL = $(REPOSITORY)/flow/pdn.tcl
# Rows stop this far from the macros, and the pin sides get a wider soft band.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(REPOSITORY)/flow/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(REPOSITORY)/flow/cts.tcl
export POST_CTS_TCL = $(REPOSITORY)/flow/cts_repair.tcl
# Timing is repaired in the hook, after the constraints are read again for the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder spends skew on data paths unless -max_skew bounds it. At
# 25 ps, which includes its own reserve for routing, its skew at clk_core
# fell from 27 to 15 ps for 30 ps more insertion delay.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25
# The flow drops SDC_FILE before this stage, so the hook reads the constraints from here.
export FLOW_CONSTRAINTS = $(SDC_FILE)
# Pad hold by 10 ps at each corner, for the gap between estimated and extracted wires.
export HOLD_SLACK_MARGIN = 10

# Global route
# The platform's layer adjustment and the M7 reservation drawn by the
# floorplan stand as they are, so that this stage sees what placement saw.

# Finish
export PRE_FINAL_REPORT_TCL = $(REPOSITORY)/flow/final_rc.tcl

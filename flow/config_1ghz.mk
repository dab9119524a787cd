# Rawlins-CW layout settings of the 1 GHz grade

# Take every setting of the base revision, then change those below under their stages
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export SDC_FILE = $(REPOSITORY)/constraints/cell_writer_1ghz_func.sdc

# Clock tree
# Try SRAM branches that tap the tree nearer its leaves too. Tail banks 5 and
# 6 came out 40 and 34 ps before their registers' mean on the latest of the
# base's six variants, which took clk_core's skew to 51.5 ps at SS.
export SRAM_BRANCH_VARIANTS = {0 {BUFx8 BUFx8 BUFx12f}} {0 {BUFx8 BUFx12f}} {1 {BUFx8 BUFx8 BUFx12f}} {1 {BUFx8 BUFx12f}}

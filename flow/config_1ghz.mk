# Rawlins-CW layout settings of the 1 GHz grade

# Take every setting of the base revision, then change those below under their stages
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export SDC_FILE = $(REPOSITORY)/constraints/cell_writer_1ghz_func.sdc

# Floorplan

# Placement

# Clock tree

# Global route

# Finish

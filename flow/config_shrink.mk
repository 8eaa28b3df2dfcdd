# Bleak-SSP block after the outline change (flow variant shrink), IHP SG13G2, OpenROAD-flow-scripts
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The strip comes off the east edge in whole sites, so the core keeps its west edge, its height and its
# rows, and the macro column and every west, north and south pin stay where they are. Route-10's routed
# database (second ECO round) measured 1.569 mm2 of cells and 0.962 mm2 of macros: 2.532 / 0.56 over the
# 2,543.94 um height gives 3,703 sites (1,777.44 um) and a strip of 176.64 um. scripts/shrink_outline.tcl
# gives the figures again from the base that signs off.
export DIE_AREA = 0 0 1788.08 2560
export CORE_AREA = 5.28 7.56 1782.72 2551.5

# Spare cells
# Placed after global placement and before the placement repair, with the repair's own settings.
export PRE_RESIZE_TCL = $(FLOW_DIR)/spare_cells.tcl

# Floorplan check
export FLOORPLAN_UTILIZATION_LIMIT = 56

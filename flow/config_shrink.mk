# Bleak-SSP block after the outline change (flow variant shrink), IHP SG13G2, OpenROAD-flow-scripts
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The strip comes off the east edge in whole sites, so the core keeps its west edge, its height and its
# rows, and the macro column and every west, north and south pin stay where they are. Route-12's final
# database measured 1.517 mm2 of cells and 0.962 mm2 of macros; with the 24,063 um2 that the shrink adds
# (spares and the narrower outline's repair, from shrink-trial-1) 2.503 / 0.56 over the 2,543.94 um height
# gives 3,661 sites (1,757.28 um) and a strip of 196.80 um (make shrink-outline).
export DIE_AREA = 0 0 1767.92 2560
export CORE_AREA = 5.28 7.56 1762.56 2551.5

# Spare cells
# Placed after global placement and before the placement repair, with the repair's own settings.
export PRE_RESIZE_TCL = $(FLOW_DIR)/spare_cells.tcl

# Floorplan check
export FLOORPLAN_UTILIZATION_LIMIT = 56

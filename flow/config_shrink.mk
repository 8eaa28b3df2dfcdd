# Bleak-SSP block after the outline change (flow variant shrink), IHP SG13G2, OpenROAD-flow-scripts
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The strip comes off the east edge in whole sites, so the core keeps its west edge, its height and its
# rows, and the macro column and every west, north and south pin stay where they are. Route-19's final
# database measured 1,548,950 um2 of cells and 962,322 um2 of macros; with the 15,297 um2 that shrink-7 added
# over it (spares and the narrower outline's repair) 2.527 mm2 / 0.56 over the 2,543.94 um height gives
# 3,695 sites (1,773.60 um) and a strip of 180.48 um (make shrink-outline).
export DIE_AREA = 0 0 1784.24 2560
export CORE_AREA = 5.28 7.56 1778.88 2551.5

# Spare cells
# Placed after global placement and before the placement repair, with the repair's own settings.
export PRE_RESIZE_TCL = $(FLOW_DIR)/spare_cells.tcl

# Floorplan check
export FLOORPLAN_UTILIZATION_LIMIT = 56

# Scan chains
# The strip is derived from route-19's area, whose chains were ordered by place, so the shrink keeps that order.
export SCAN_ORDER = place

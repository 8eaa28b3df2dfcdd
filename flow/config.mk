# Bleak-SSP block, IHP SG13G2, OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow

export DESIGN_NAME = bleak_ssp
export DESIGN_NICKNAME = bleak_ssp
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/bleak_ssp.sdc

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# Synthesis maps against the slow corner, and the flow repairs setup at slow and hold at fast together.
export CORNERS = slow fast
# The standard cells' Liberty is the kit's (revision 0.1.4), which the project's checks read too. Sign-off
# times with the flow platform's older copy (0.1.3), whose cells are about 2% faster at the slow corner, so
# a path that the flow leaves at zero reads about 0.17 ns better there.
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0

# Synthesis
# ABC_AREA selects the script that met 7 ns on this kit; the default one missed by over a nanosecond.
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# The first full pass routed 1.523 mm2 of cells, and the macros take 0.962 mm2: 2.485 mm2 fills a core of
# 4.971 mm2 to 50.0%. The core is 4,071 sites of 0.48 um by 673 rows of 3.78 um (1,954.08 x 2,543.94 um,
# 1.30 times taller than wide). Its corners lie on the site, row and track grids, and the die around it
# is 1,964.72 x 2,560 um (5.03 mm2).
export DIE_AREA = 0 0 1964.72 2560
export CORE_AREA = 5.28 7.56 1959.36 2551.5
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# Global placement weighs timing and routability; setup repair follows it on the legal placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_TNS_END_PERCENT = 20

# Floorplan check
# The plan's 50% utilization, held on the placed database.
export FLOORPLAN_UTILIZATION_LIMIT = 50

# Scan chains
# About 12,000 core flops share 19 chains of about 640, and the ring node's flops have the last chain.
# Stitching stops the flow when a chain would be longer than the limit, and the floorplan check reads
# both figures from here.
export SCAN_CHAINS = 20
export SCAN_MAX_LENGTH = 800
# Chain order: place (a serpentine over the die) or gate (the flops below one clock gate in a row). The base
# orders by gate: ordered by place, route-19 carried hold cells on 1,441 scan-data pins and ended 0.02 points
# over its utilization range, and the gate order took a full point out at global routing (run scan-order-1).
export SCAN_ORDER = gate

# Clock tree
# The builder puts its root buffer at every level below a fine gate on nets this small, so the root buffer
# is sg13g2_buf_8: with sg13g2_buf_16 all 3,623 of route-10's buffers there were 16x, 0.16 mm2 in all and
# 1.6 points of utilization, for loads of eight registers or eight buffers at most.
# The pre-tree step builds the pin buffers, trunk, coarse gates, heads and region trees itself and adds
# the fine gates' nets to CTS_ARGS as -clk_nets, so the tree builder only makes the two levels below each
# fine gate. Liberty's fanout limit of 8 binds those too. No -repair_clock_nets, which would buffer the
# region trees again, and no non-default rule, which stopped timing repair after the tree (ODB-0445).
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 450
export CTS_ARGS = -sink_clustering_enable \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export BLEAK_SDC = $(SDC_FILE)

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
# Global routing kept overflowed edges beside the macro column up to route-6 (899 on route-2, 1,808 on
# route-6), so congestion stays allowed; route-7, with the channels' middle blocked for cells, had none. Our
# own global routing step repairs slew, setup, hold and antennas on the routes, so the stock incremental
# repair is skipped.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_pre.tcl
# Detailed routing stops after 20 rounds, so that a run that does not converge still gives a database
export DETAILED_ROUTE_END_ITERATION = 20
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Reports
export SKIP_REPORT_METRICS = 0

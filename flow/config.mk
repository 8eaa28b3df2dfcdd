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
# Core 1,960 x 2,550 um inside a 5 um margin, 1.30 times taller than wide. The first placement of the full
# RTL gave 2.23 mm2 of cells and macros; with about 12% more from the tree and repair that is 50% here.
export DIE_AREA = 0 0 1970 2560
export CORE_AREA = 5 5 1965 2555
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
# About 11,700 core flops fill the 15 core chains to 782 of the 800 flops that the plan allows; stitching
# stops the flow when a chain would be longer. The floorplan check reads the limit from here.
export SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 800

# Clock tree
# Liberty's fanout limit of 8 also binds the tree, and port delays are read again once it is built.
# CTS_ARGS replaces the stock flags, so clustering and buffer distance are repeated there. The tree's
# nets get no non-default rule, which stopped timing repair after the tree (ODB-0445) on this kit.
# A buffer every 300 um served best on the first trees (route-1). With one level of clock gates, full
# latency balancing gave 3.14 ns of insertion and 0.60 ns of skew, and half of it 3.16 and 0.69 ns;
# buffers every 200 um gave 3.38 and 0.55 ns (route-3). Without buf_16 below the root, full balancing gave
# 3.23 and 0.57 ns on route-3's placement, with smaller buffers in the branches, whose clock network is most
# of the idle power. With gates over spread loads split (flow/cts_pre.tcl), a buffer every 450 um gave
# 0.17 ns less insertion than every 300 um on route-7's placement, and every 600 um 0.12 ns more than 450 um.
# The builder's delay buffers take the root buffer's size, and -delay_buffer_derate no longer changes their
# number (0.5 gave route-7's tree unchanged).
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 450
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -apply_ndr none -delay_buffer_derate 1.0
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

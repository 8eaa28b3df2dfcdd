# Sign-off configuration of the bleak_ssp block after the outline change (flow variant shrink)
include = "signoff/bleak_ssp.limits.toml"
name = "bleak_ssp-$variant"
design = "design.json"
patience = 4

[vars]
variant = "shrink"

# Decks
# The block has over 10,000 cells, so the kit's extra rules are left out, as sign-off leaves them out at a
# release; the main rules run in full. On route-3's GDS the extra rules were still running after more than
# five hours, and no drc verdict came out.
[decks]
extra_rules = false

# The shrink is placed and routed again from the base's synthesized netlist, which stays frozen.
[files]
synth = "build/flow/results/ihp-sg13g2/bleak_ssp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bleak_ssp/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bleak_ssp/$variant/6_final.gds"

# Frozen netlist
# Every flop becomes its scan twin after synthesis and the chains are stitched by placement, so a
# comparison of logic with the synthesized netlist finds every register changed. The ports are held here,
# and equiv proves the final netlist against the same netlist with scan held off. The spare cells
# (spare_*) change no port, and an except entry that matches no change fails the check, so they are not
# listed (frozen.except = ["spare*"] failed so on shrink-trial-1's database).
[frozen]
start = "build/flow/results/ihp-sg13g2/bleak_ssp/base/1_2_yosys.v"
keep = ["ports"]

# Outline
# Die 1,784.24 x 2,560 um, core (5.28, 7.56) to (1,778.88, 2,551.5) um, for 56% with route-19's routed
# cell area and the shrink's own spares and repair as shrink-7 measured them. The figure is derived again from the base that signs off
# (make shrink-outline).
[[goal]]
figure = "die_area_um2"
max = 4567655

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the ports exist in the RTL with scan_out tied low"

# Ports that the netlist leaves unread or constant, each as the specification's interface defines it
[[allow]]
what = "unread_input"
names = ["axis_tx_tkeep"]
reason = "an answer on axis_tx carries exactly the requested bytes, a multiple of 4, so the block counts its dwords from its own payload request (interface, Buffer streams)"

[[allow]]
what = "unread_input"
names = ["axis_tx_tuser[1]", "axis_tx_tuser[2]", "axis_tx_tuser[3]", "axis_tx_tuser[4]", "axis_tx_tuser[5]", "axis_tx_tuser[6]", "axis_tx_tuser[7]", "axis_tx_tuser[8]"]
reason = "answers for one port come in the order of that port's requests, so the context of each answer is taken from the port's own request queue (interface, Buffer streams)"

[[allow]]
what = "unread_input"
names = ["cmdq_data[24]", "cmdq_data[25]", "cmdq_data[26]", "cmdq_data[27]", "cmdq_data[28]"]
reason = "bits 28 to 24 of a command belong to no field of any opcode (interface, Command queue)"

[[allow]]
what = "constant_output"
names = ["axis_rx_tuser[12]"]
reason = "only frames with a good CRC are forwarded, so the error bit is 0 on axis_rx (interface, Buffer streams)"

[[allow]]
what = "constant_output"
names = ["stsq_data[35]", "stsq_data[36]", "stsq_data[37]", "stsq_data[38]", "stsq_data[39]", "stsq_data[43]", "stsq_data[44]"]
reason = "FRAME_FAILED causes are 1 to 4, so bits 39 to 35 are 0, and the frame types reported (DATA, XFER_RDY, RESPONSE) leave bits 44 and 43 at 0; no other event uses these bits (interface, Status queue)"

# Port budgets outside the specification's
# Test ports, clocks and resets have no budget in the specification. Scan ports take the PHY's, and in
# shift mode, where both clocks run at 25 MHz, every port is held to the tightest functional budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# Clock domain crossings
# Each reset pin is released through its own domain's ssp_reset_sync. The core's synchronized reset also
# clears the ring node's own reset synchronizer asynchronously, so a short core reset is still seen there.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_reset_core and u_reset_ring in their own domains"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stages[1]_reg"]
to = ["u_ring.u_core_reset.stages[0]_reg", "u_ring.u_core_reset.stages[1]_reg"]
modes = ["func"]
reason = "the core reset is seen in the ring domain through the two-flop reset synchronizer u_ring.u_core_reset"

# Shift mode passes each reset pin straight to its domain, so the reset synchronizers are bypassed there
# (test_mode), and resets are held inactive during a scan load. Sign-off searches no crossing in a mode that
# only shifts scan chains, and an entry for shift mode alone failed there on route-3 as matching no crossing
# that the reset entries had not taken, so the bypass has no entry. The scan shift simulation runs with
# test_mode high and fails when the bypass is taken out (tests/cases/scan_reset_without_bypass.tcl).

# Ring node and core register file: a four-phase handshake with the data held while the request is up
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_reg"]
reason = "ring request into the core domain through u_ring.u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack_core_reg", "u_ring.irq_core_reg"]
reason = "core acknowledge and interrupt into the ring domain through u_ring.u_sync_ack and u_ring.u_sync_irq"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write_reg", "u_ring.request_address*", "u_ring.request_data*"]
reason = "request fields are held stable while the request is up and are read in the core only after u_ring.u_sync_request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_data_core*", "u_ring.status_core*"]
reason = "the answer is held until the ring drops its request and is taken in the ring domain only after u_ring.u_sync_ack"

# Power
# The workload run's measurement window is printed by the bench. Feed points are the same assumed
# crossings of the chip's TopMetal2 straps as the base's, on the TopMetal1 straps of the shrunk core,
# written by flow/power_sources.tcl from the shrink's floorplan.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [
  ["TopMetal1", 56.68, 80.00],
  ["TopMetal1", 56.68, 230.00],
  ["TopMetal1", 56.68, 380.00],
  ["TopMetal1", 56.68, 530.00],
  ["TopMetal1", 56.68, 680.00],
  ["TopMetal1", 56.68, 830.00],
  ["TopMetal1", 56.68, 980.00],
  ["TopMetal1", 56.68, 1130.00],
  ["TopMetal1", 56.68, 1280.00],
  ["TopMetal1", 56.68, 1430.00],
  ["TopMetal1", 56.68, 1580.00],
  ["TopMetal1", 56.68, 1730.00],
  ["TopMetal1", 56.68, 1880.00],
  ["TopMetal1", 56.68, 2030.00],
  ["TopMetal1", 56.68, 2180.00],
  ["TopMetal1", 56.68, 2330.00],
  ["TopMetal1", 56.68, 2480.00],
  ["TopMetal1", 132.28, 80.00],
  ["TopMetal1", 132.28, 230.00],
  ["TopMetal1", 132.28, 380.00],
  ["TopMetal1", 132.28, 530.00],
  ["TopMetal1", 132.28, 680.00],
  ["TopMetal1", 132.28, 830.00],
  ["TopMetal1", 132.28, 980.00],
  ["TopMetal1", 132.28, 1130.00],
  ["TopMetal1", 132.28, 1280.00],
  ["TopMetal1", 132.28, 1430.00],
  ["TopMetal1", 132.28, 1580.00],
  ["TopMetal1", 132.28, 1730.00],
  ["TopMetal1", 132.28, 1880.00],
  ["TopMetal1", 132.28, 2030.00],
  ["TopMetal1", 132.28, 2180.00],
  ["TopMetal1", 132.28, 2330.00],
  ["TopMetal1", 132.28, 2480.00],
  ["TopMetal1", 207.88, 80.00],
  ["TopMetal1", 207.88, 230.00],
  ["TopMetal1", 207.88, 380.00],
  ["TopMetal1", 207.88, 530.00],
  ["TopMetal1", 207.88, 680.00],
  ["TopMetal1", 207.88, 830.00],
  ["TopMetal1", 207.88, 980.00],
  ["TopMetal1", 207.88, 1130.00],
  ["TopMetal1", 207.88, 1280.00],
  ["TopMetal1", 207.88, 1430.00],
  ["TopMetal1", 207.88, 1580.00],
  ["TopMetal1", 207.88, 1730.00],
  ["TopMetal1", 207.88, 1880.00],
  ["TopMetal1", 207.88, 2030.00],
  ["TopMetal1", 207.88, 2180.00],
  ["TopMetal1", 207.88, 2330.00],
  ["TopMetal1", 207.88, 2480.00],
  ["TopMetal1", 283.48, 80.00],
  ["TopMetal1", 283.48, 230.00],
  ["TopMetal1", 283.48, 380.00],
  ["TopMetal1", 283.48, 530.00],
  ["TopMetal1", 283.48, 680.00],
  ["TopMetal1", 283.48, 830.00],
  ["TopMetal1", 283.48, 980.00],
  ["TopMetal1", 283.48, 1130.00],
  ["TopMetal1", 283.48, 1280.00],
  ["TopMetal1", 283.48, 1430.00],
  ["TopMetal1", 283.48, 1580.00],
  ["TopMetal1", 283.48, 1730.00],
  ["TopMetal1", 283.48, 1880.00],
  ["TopMetal1", 283.48, 2030.00],
  ["TopMetal1", 283.48, 2180.00],
  ["TopMetal1", 283.48, 2330.00],
  ["TopMetal1", 283.48, 2480.00],
  ["TopMetal1", 359.08, 80.00],
  ["TopMetal1", 359.08, 230.00],
  ["TopMetal1", 359.08, 380.00],
  ["TopMetal1", 359.08, 530.00],
  ["TopMetal1", 359.08, 680.00],
  ["TopMetal1", 359.08, 830.00],
  ["TopMetal1", 359.08, 980.00],
  ["TopMetal1", 359.08, 1130.00],
  ["TopMetal1", 359.08, 1280.00],
  ["TopMetal1", 359.08, 1430.00],
  ["TopMetal1", 359.08, 1580.00],
  ["TopMetal1", 359.08, 1730.00],
  ["TopMetal1", 359.08, 1880.00],
  ["TopMetal1", 359.08, 2030.00],
  ["TopMetal1", 359.08, 2180.00],
  ["TopMetal1", 359.08, 2330.00],
  ["TopMetal1", 359.08, 2480.00],
  ["TopMetal1", 434.68, 80.00],
  ["TopMetal1", 434.68, 230.00],
  ["TopMetal1", 434.68, 380.00],
  ["TopMetal1", 434.68, 530.00],
  ["TopMetal1", 434.68, 680.00],
  ["TopMetal1", 434.68, 830.00],
  ["TopMetal1", 434.68, 980.00],
  ["TopMetal1", 434.68, 1130.00],
  ["TopMetal1", 434.68, 1280.00],
  ["TopMetal1", 434.68, 1430.00],
  ["TopMetal1", 434.68, 1580.00],
  ["TopMetal1", 434.68, 1730.00],
  ["TopMetal1", 434.68, 1880.00],
  ["TopMetal1", 434.68, 2030.00],
  ["TopMetal1", 434.68, 2180.00],
  ["TopMetal1", 434.68, 2330.00],
  ["TopMetal1", 434.68, 2480.00],
  ["TopMetal1", 510.28, 80.00],
  ["TopMetal1", 510.28, 230.00],
  ["TopMetal1", 510.28, 380.00],
  ["TopMetal1", 510.28, 530.00],
  ["TopMetal1", 510.28, 680.00],
  ["TopMetal1", 510.28, 830.00],
  ["TopMetal1", 510.28, 980.00],
  ["TopMetal1", 510.28, 1130.00],
  ["TopMetal1", 510.28, 1280.00],
  ["TopMetal1", 510.28, 1430.00],
  ["TopMetal1", 510.28, 1580.00],
  ["TopMetal1", 510.28, 1730.00],
  ["TopMetal1", 510.28, 1880.00],
  ["TopMetal1", 510.28, 2030.00],
  ["TopMetal1", 510.28, 2180.00],
  ["TopMetal1", 510.28, 2330.00],
  ["TopMetal1", 510.28, 2480.00],
  ["TopMetal1", 585.88, 80.00],
  ["TopMetal1", 585.88, 230.00],
  ["TopMetal1", 585.88, 380.00],
  ["TopMetal1", 585.88, 530.00],
  ["TopMetal1", 585.88, 680.00],
  ["TopMetal1", 585.88, 830.00],
  ["TopMetal1", 585.88, 980.00],
  ["TopMetal1", 585.88, 1130.00],
  ["TopMetal1", 585.88, 1280.00],
  ["TopMetal1", 585.88, 1430.00],
  ["TopMetal1", 585.88, 1580.00],
  ["TopMetal1", 585.88, 1730.00],
  ["TopMetal1", 585.88, 1880.00],
  ["TopMetal1", 585.88, 2030.00],
  ["TopMetal1", 585.88, 2180.00],
  ["TopMetal1", 585.88, 2330.00],
  ["TopMetal1", 585.88, 2480.00],
  ["TopMetal1", 661.48, 80.00],
  ["TopMetal1", 661.48, 230.00],
  ["TopMetal1", 661.48, 380.00],
  ["TopMetal1", 661.48, 530.00],
  ["TopMetal1", 661.48, 680.00],
  ["TopMetal1", 661.48, 830.00],
  ["TopMetal1", 661.48, 980.00],
  ["TopMetal1", 661.48, 1130.00],
  ["TopMetal1", 661.48, 1280.00],
  ["TopMetal1", 661.48, 1430.00],
  ["TopMetal1", 661.48, 1580.00],
  ["TopMetal1", 661.48, 1730.00],
  ["TopMetal1", 661.48, 1880.00],
  ["TopMetal1", 661.48, 2030.00],
  ["TopMetal1", 661.48, 2180.00],
  ["TopMetal1", 661.48, 2330.00],
  ["TopMetal1", 661.48, 2480.00],
  ["TopMetal1", 737.08, 80.00],
  ["TopMetal1", 737.08, 230.00],
  ["TopMetal1", 737.08, 380.00],
  ["TopMetal1", 737.08, 530.00],
  ["TopMetal1", 737.08, 680.00],
  ["TopMetal1", 737.08, 830.00],
  ["TopMetal1", 737.08, 980.00],
  ["TopMetal1", 737.08, 1130.00],
  ["TopMetal1", 737.08, 1280.00],
  ["TopMetal1", 737.08, 1430.00],
  ["TopMetal1", 737.08, 1580.00],
  ["TopMetal1", 737.08, 1730.00],
  ["TopMetal1", 737.08, 1880.00],
  ["TopMetal1", 737.08, 2030.00],
  ["TopMetal1", 737.08, 2180.00],
  ["TopMetal1", 737.08, 2330.00],
  ["TopMetal1", 737.08, 2480.00],
  ["TopMetal1", 812.68, 80.00],
  ["TopMetal1", 812.68, 230.00],
  ["TopMetal1", 812.68, 380.00],
  ["TopMetal1", 812.68, 530.00],
  ["TopMetal1", 812.68, 680.00],
  ["TopMetal1", 812.68, 830.00],
  ["TopMetal1", 812.68, 980.00],
  ["TopMetal1", 812.68, 1130.00],
  ["TopMetal1", 812.68, 1280.00],
  ["TopMetal1", 812.68, 1430.00],
  ["TopMetal1", 812.68, 1580.00],
  ["TopMetal1", 812.68, 1730.00],
  ["TopMetal1", 812.68, 1880.00],
  ["TopMetal1", 812.68, 2030.00],
  ["TopMetal1", 812.68, 2180.00],
  ["TopMetal1", 812.68, 2330.00],
  ["TopMetal1", 812.68, 2480.00],
  ["TopMetal1", 888.28, 80.00],
  ["TopMetal1", 888.28, 230.00],
  ["TopMetal1", 888.28, 380.00],
  ["TopMetal1", 888.28, 530.00],
  ["TopMetal1", 888.28, 680.00],
  ["TopMetal1", 888.28, 830.00],
  ["TopMetal1", 888.28, 980.00],
  ["TopMetal1", 888.28, 1130.00],
  ["TopMetal1", 888.28, 1280.00],
  ["TopMetal1", 888.28, 1430.00],
  ["TopMetal1", 888.28, 1580.00],
  ["TopMetal1", 888.28, 1730.00],
  ["TopMetal1", 888.28, 1880.00],
  ["TopMetal1", 888.28, 2030.00],
  ["TopMetal1", 888.28, 2180.00],
  ["TopMetal1", 888.28, 2330.00],
  ["TopMetal1", 888.28, 2480.00],
  ["TopMetal1", 963.88, 80.00],
  ["TopMetal1", 963.88, 230.00],
  ["TopMetal1", 963.88, 380.00],
  ["TopMetal1", 963.88, 530.00],
  ["TopMetal1", 963.88, 680.00],
  ["TopMetal1", 963.88, 830.00],
  ["TopMetal1", 963.88, 980.00],
  ["TopMetal1", 963.88, 1130.00],
  ["TopMetal1", 963.88, 1280.00],
  ["TopMetal1", 963.88, 1430.00],
  ["TopMetal1", 963.88, 1580.00],
  ["TopMetal1", 963.88, 1730.00],
  ["TopMetal1", 963.88, 1880.00],
  ["TopMetal1", 963.88, 2030.00],
  ["TopMetal1", 963.88, 2180.00],
  ["TopMetal1", 963.88, 2330.00],
  ["TopMetal1", 963.88, 2480.00],
  ["TopMetal1", 1039.48, 80.00],
  ["TopMetal1", 1039.48, 230.00],
  ["TopMetal1", 1039.48, 380.00],
  ["TopMetal1", 1039.48, 530.00],
  ["TopMetal1", 1039.48, 680.00],
  ["TopMetal1", 1039.48, 830.00],
  ["TopMetal1", 1039.48, 980.00],
  ["TopMetal1", 1039.48, 1130.00],
  ["TopMetal1", 1039.48, 1280.00],
  ["TopMetal1", 1039.48, 1430.00],
  ["TopMetal1", 1039.48, 1580.00],
  ["TopMetal1", 1039.48, 1730.00],
  ["TopMetal1", 1039.48, 1880.00],
  ["TopMetal1", 1039.48, 2030.00],
  ["TopMetal1", 1039.48, 2180.00],
  ["TopMetal1", 1039.48, 2330.00],
  ["TopMetal1", 1039.48, 2480.00],
  ["TopMetal1", 1115.08, 80.00],
  ["TopMetal1", 1115.08, 230.00],
  ["TopMetal1", 1115.08, 380.00],
  ["TopMetal1", 1115.08, 530.00],
  ["TopMetal1", 1115.08, 680.00],
  ["TopMetal1", 1115.08, 830.00],
  ["TopMetal1", 1115.08, 980.00],
  ["TopMetal1", 1115.08, 1130.00],
  ["TopMetal1", 1115.08, 1280.00],
  ["TopMetal1", 1115.08, 1430.00],
  ["TopMetal1", 1115.08, 1580.00],
  ["TopMetal1", 1115.08, 1730.00],
  ["TopMetal1", 1115.08, 1880.00],
  ["TopMetal1", 1115.08, 2030.00],
  ["TopMetal1", 1115.08, 2180.00],
  ["TopMetal1", 1115.08, 2330.00],
  ["TopMetal1", 1115.08, 2480.00],
  ["TopMetal1", 1190.68, 80.00],
  ["TopMetal1", 1190.68, 230.00],
  ["TopMetal1", 1190.68, 380.00],
  ["TopMetal1", 1190.68, 530.00],
  ["TopMetal1", 1190.68, 680.00],
  ["TopMetal1", 1190.68, 830.00],
  ["TopMetal1", 1190.68, 980.00],
  ["TopMetal1", 1190.68, 1130.00],
  ["TopMetal1", 1190.68, 1280.00],
  ["TopMetal1", 1190.68, 1430.00],
  ["TopMetal1", 1190.68, 1580.00],
  ["TopMetal1", 1190.68, 1730.00],
  ["TopMetal1", 1190.68, 1880.00],
  ["TopMetal1", 1190.68, 2030.00],
  ["TopMetal1", 1190.68, 2180.00],
  ["TopMetal1", 1190.68, 2330.00],
  ["TopMetal1", 1190.68, 2480.00],
  ["TopMetal1", 1266.28, 80.00],
  ["TopMetal1", 1266.28, 230.00],
  ["TopMetal1", 1266.28, 380.00],
  ["TopMetal1", 1266.28, 530.00],
  ["TopMetal1", 1266.28, 680.00],
  ["TopMetal1", 1266.28, 830.00],
  ["TopMetal1", 1266.28, 980.00],
  ["TopMetal1", 1266.28, 1130.00],
  ["TopMetal1", 1266.28, 1280.00],
  ["TopMetal1", 1266.28, 1430.00],
  ["TopMetal1", 1266.28, 1580.00],
  ["TopMetal1", 1266.28, 1730.00],
  ["TopMetal1", 1266.28, 1880.00],
  ["TopMetal1", 1266.28, 2030.00],
  ["TopMetal1", 1266.28, 2180.00],
  ["TopMetal1", 1266.28, 2330.00],
  ["TopMetal1", 1266.28, 2480.00],
  ["TopMetal1", 1341.88, 80.00],
  ["TopMetal1", 1341.88, 230.00],
  ["TopMetal1", 1341.88, 380.00],
  ["TopMetal1", 1341.88, 530.00],
  ["TopMetal1", 1341.88, 680.00],
  ["TopMetal1", 1341.88, 830.00],
  ["TopMetal1", 1341.88, 980.00],
  ["TopMetal1", 1341.88, 1130.00],
  ["TopMetal1", 1341.88, 1280.00],
  ["TopMetal1", 1341.88, 1430.00],
  ["TopMetal1", 1341.88, 1580.00],
  ["TopMetal1", 1341.88, 1730.00],
  ["TopMetal1", 1341.88, 1880.00],
  ["TopMetal1", 1341.88, 2030.00],
  ["TopMetal1", 1341.88, 2180.00],
  ["TopMetal1", 1341.88, 2330.00],
  ["TopMetal1", 1341.88, 2480.00],
  ["TopMetal1", 1417.48, 80.00],
  ["TopMetal1", 1417.48, 230.00],
  ["TopMetal1", 1417.48, 380.00],
  ["TopMetal1", 1417.48, 530.00],
  ["TopMetal1", 1417.48, 680.00],
  ["TopMetal1", 1417.48, 830.00],
  ["TopMetal1", 1417.48, 980.00],
  ["TopMetal1", 1417.48, 1130.00],
  ["TopMetal1", 1417.48, 1280.00],
  ["TopMetal1", 1417.48, 1430.00],
  ["TopMetal1", 1417.48, 1580.00],
  ["TopMetal1", 1417.48, 1730.00],
  ["TopMetal1", 1417.48, 1880.00],
  ["TopMetal1", 1417.48, 2030.00],
  ["TopMetal1", 1417.48, 2180.00],
  ["TopMetal1", 1417.48, 2330.00],
  ["TopMetal1", 1417.48, 2480.00],
  ["TopMetal1", 1493.08, 80.00],
  ["TopMetal1", 1493.08, 230.00],
  ["TopMetal1", 1493.08, 380.00],
  ["TopMetal1", 1493.08, 530.00],
  ["TopMetal1", 1493.08, 680.00],
  ["TopMetal1", 1493.08, 830.00],
  ["TopMetal1", 1493.08, 980.00],
  ["TopMetal1", 1493.08, 1130.00],
  ["TopMetal1", 1493.08, 1280.00],
  ["TopMetal1", 1493.08, 1430.00],
  ["TopMetal1", 1493.08, 1580.00],
  ["TopMetal1", 1493.08, 1730.00],
  ["TopMetal1", 1493.08, 1880.00],
  ["TopMetal1", 1493.08, 2030.00],
  ["TopMetal1", 1493.08, 2180.00],
  ["TopMetal1", 1493.08, 2330.00],
  ["TopMetal1", 1493.08, 2480.00],
  ["TopMetal1", 1568.68, 80.00],
  ["TopMetal1", 1568.68, 230.00],
  ["TopMetal1", 1568.68, 380.00],
  ["TopMetal1", 1568.68, 530.00],
  ["TopMetal1", 1568.68, 680.00],
  ["TopMetal1", 1568.68, 830.00],
  ["TopMetal1", 1568.68, 980.00],
  ["TopMetal1", 1568.68, 1130.00],
  ["TopMetal1", 1568.68, 1280.00],
  ["TopMetal1", 1568.68, 1430.00],
  ["TopMetal1", 1568.68, 1580.00],
  ["TopMetal1", 1568.68, 1730.00],
  ["TopMetal1", 1568.68, 1880.00],
  ["TopMetal1", 1568.68, 2030.00],
  ["TopMetal1", 1568.68, 2180.00],
  ["TopMetal1", 1568.68, 2330.00],
  ["TopMetal1", 1568.68, 2480.00],
  ["TopMetal1", 1644.28, 80.00],
  ["TopMetal1", 1644.28, 230.00],
  ["TopMetal1", 1644.28, 380.00],
  ["TopMetal1", 1644.28, 530.00],
  ["TopMetal1", 1644.28, 680.00],
  ["TopMetal1", 1644.28, 830.00],
  ["TopMetal1", 1644.28, 980.00],
  ["TopMetal1", 1644.28, 1130.00],
  ["TopMetal1", 1644.28, 1280.00],
  ["TopMetal1", 1644.28, 1430.00],
  ["TopMetal1", 1644.28, 1580.00],
  ["TopMetal1", 1644.28, 1730.00],
  ["TopMetal1", 1644.28, 1880.00],
  ["TopMetal1", 1644.28, 2030.00],
  ["TopMetal1", 1644.28, 2180.00],
  ["TopMetal1", 1644.28, 2330.00],
  ["TopMetal1", 1644.28, 2480.00],
  ["TopMetal1", 1719.88, 80.00],
  ["TopMetal1", 1719.88, 230.00],
  ["TopMetal1", 1719.88, 380.00],
  ["TopMetal1", 1719.88, 530.00],
  ["TopMetal1", 1719.88, 680.00],
  ["TopMetal1", 1719.88, 830.00],
  ["TopMetal1", 1719.88, 980.00],
  ["TopMetal1", 1719.88, 1130.00],
  ["TopMetal1", 1719.88, 1280.00],
  ["TopMetal1", 1719.88, 1430.00],
  ["TopMetal1", 1719.88, 1580.00],
  ["TopMetal1", 1719.88, 1730.00],
  ["TopMetal1", 1719.88, 1880.00],
  ["TopMetal1", 1719.88, 2030.00],
  ["TopMetal1", 1719.88, 2180.00],
  ["TopMetal1", 1719.88, 2330.00],
  ["TopMetal1", 1719.88, 2480.00],
]
sources.VSS = [
  ["TopMetal1", 18.88, 155.00],
  ["TopMetal1", 18.88, 305.00],
  ["TopMetal1", 18.88, 455.00],
  ["TopMetal1", 18.88, 605.00],
  ["TopMetal1", 18.88, 755.00],
  ["TopMetal1", 18.88, 905.00],
  ["TopMetal1", 18.88, 1055.00],
  ["TopMetal1", 18.88, 1205.00],
  ["TopMetal1", 18.88, 1355.00],
  ["TopMetal1", 18.88, 1505.00],
  ["TopMetal1", 18.88, 1655.00],
  ["TopMetal1", 18.88, 1805.00],
  ["TopMetal1", 18.88, 1955.00],
  ["TopMetal1", 18.88, 2105.00],
  ["TopMetal1", 18.88, 2255.00],
  ["TopMetal1", 18.88, 2405.00],
  ["TopMetal1", 94.48, 155.00],
  ["TopMetal1", 94.48, 305.00],
  ["TopMetal1", 94.48, 455.00],
  ["TopMetal1", 94.48, 605.00],
  ["TopMetal1", 94.48, 755.00],
  ["TopMetal1", 94.48, 905.00],
  ["TopMetal1", 94.48, 1055.00],
  ["TopMetal1", 94.48, 1205.00],
  ["TopMetal1", 94.48, 1355.00],
  ["TopMetal1", 94.48, 1505.00],
  ["TopMetal1", 94.48, 1655.00],
  ["TopMetal1", 94.48, 1805.00],
  ["TopMetal1", 94.48, 1955.00],
  ["TopMetal1", 94.48, 2105.00],
  ["TopMetal1", 94.48, 2255.00],
  ["TopMetal1", 94.48, 2405.00],
  ["TopMetal1", 170.08, 155.00],
  ["TopMetal1", 170.08, 305.00],
  ["TopMetal1", 170.08, 455.00],
  ["TopMetal1", 170.08, 605.00],
  ["TopMetal1", 170.08, 755.00],
  ["TopMetal1", 170.08, 905.00],
  ["TopMetal1", 170.08, 1055.00],
  ["TopMetal1", 170.08, 1205.00],
  ["TopMetal1", 170.08, 1355.00],
  ["TopMetal1", 170.08, 1505.00],
  ["TopMetal1", 170.08, 1655.00],
  ["TopMetal1", 170.08, 1805.00],
  ["TopMetal1", 170.08, 1955.00],
  ["TopMetal1", 170.08, 2105.00],
  ["TopMetal1", 170.08, 2255.00],
  ["TopMetal1", 170.08, 2405.00],
  ["TopMetal1", 245.68, 155.00],
  ["TopMetal1", 245.68, 305.00],
  ["TopMetal1", 245.68, 455.00],
  ["TopMetal1", 245.68, 605.00],
  ["TopMetal1", 245.68, 755.00],
  ["TopMetal1", 245.68, 905.00],
  ["TopMetal1", 245.68, 1055.00],
  ["TopMetal1", 245.68, 1205.00],
  ["TopMetal1", 245.68, 1355.00],
  ["TopMetal1", 245.68, 1505.00],
  ["TopMetal1", 245.68, 1655.00],
  ["TopMetal1", 245.68, 1805.00],
  ["TopMetal1", 245.68, 1955.00],
  ["TopMetal1", 245.68, 2105.00],
  ["TopMetal1", 245.68, 2255.00],
  ["TopMetal1", 245.68, 2405.00],
  ["TopMetal1", 321.28, 155.00],
  ["TopMetal1", 321.28, 305.00],
  ["TopMetal1", 321.28, 455.00],
  ["TopMetal1", 321.28, 605.00],
  ["TopMetal1", 321.28, 755.00],
  ["TopMetal1", 321.28, 905.00],
  ["TopMetal1", 321.28, 1055.00],
  ["TopMetal1", 321.28, 1205.00],
  ["TopMetal1", 321.28, 1355.00],
  ["TopMetal1", 321.28, 1505.00],
  ["TopMetal1", 321.28, 1655.00],
  ["TopMetal1", 321.28, 1805.00],
  ["TopMetal1", 321.28, 1955.00],
  ["TopMetal1", 321.28, 2105.00],
  ["TopMetal1", 321.28, 2255.00],
  ["TopMetal1", 321.28, 2405.00],
  ["TopMetal1", 396.88, 155.00],
  ["TopMetal1", 396.88, 305.00],
  ["TopMetal1", 396.88, 455.00],
  ["TopMetal1", 396.88, 605.00],
  ["TopMetal1", 396.88, 755.00],
  ["TopMetal1", 396.88, 905.00],
  ["TopMetal1", 396.88, 1055.00],
  ["TopMetal1", 396.88, 1205.00],
  ["TopMetal1", 396.88, 1355.00],
  ["TopMetal1", 396.88, 1505.00],
  ["TopMetal1", 396.88, 1655.00],
  ["TopMetal1", 396.88, 1805.00],
  ["TopMetal1", 396.88, 1955.00],
  ["TopMetal1", 396.88, 2105.00],
  ["TopMetal1", 396.88, 2255.00],
  ["TopMetal1", 396.88, 2405.00],
  ["TopMetal1", 472.48, 155.00],
  ["TopMetal1", 472.48, 305.00],
  ["TopMetal1", 472.48, 455.00],
  ["TopMetal1", 472.48, 605.00],
  ["TopMetal1", 472.48, 755.00],
  ["TopMetal1", 472.48, 905.00],
  ["TopMetal1", 472.48, 1055.00],
  ["TopMetal1", 472.48, 1205.00],
  ["TopMetal1", 472.48, 1355.00],
  ["TopMetal1", 472.48, 1505.00],
  ["TopMetal1", 472.48, 1655.00],
  ["TopMetal1", 472.48, 1805.00],
  ["TopMetal1", 472.48, 1955.00],
  ["TopMetal1", 472.48, 2105.00],
  ["TopMetal1", 472.48, 2255.00],
  ["TopMetal1", 472.48, 2405.00],
  ["TopMetal1", 548.08, 155.00],
  ["TopMetal1", 548.08, 305.00],
  ["TopMetal1", 548.08, 455.00],
  ["TopMetal1", 548.08, 605.00],
  ["TopMetal1", 548.08, 755.00],
  ["TopMetal1", 548.08, 905.00],
  ["TopMetal1", 548.08, 1055.00],
  ["TopMetal1", 548.08, 1205.00],
  ["TopMetal1", 548.08, 1355.00],
  ["TopMetal1", 548.08, 1505.00],
  ["TopMetal1", 548.08, 1655.00],
  ["TopMetal1", 548.08, 1805.00],
  ["TopMetal1", 548.08, 1955.00],
  ["TopMetal1", 548.08, 2105.00],
  ["TopMetal1", 548.08, 2255.00],
  ["TopMetal1", 548.08, 2405.00],
  ["TopMetal1", 623.68, 155.00],
  ["TopMetal1", 623.68, 305.00],
  ["TopMetal1", 623.68, 455.00],
  ["TopMetal1", 623.68, 605.00],
  ["TopMetal1", 623.68, 755.00],
  ["TopMetal1", 623.68, 905.00],
  ["TopMetal1", 623.68, 1055.00],
  ["TopMetal1", 623.68, 1205.00],
  ["TopMetal1", 623.68, 1355.00],
  ["TopMetal1", 623.68, 1505.00],
  ["TopMetal1", 623.68, 1655.00],
  ["TopMetal1", 623.68, 1805.00],
  ["TopMetal1", 623.68, 1955.00],
  ["TopMetal1", 623.68, 2105.00],
  ["TopMetal1", 623.68, 2255.00],
  ["TopMetal1", 623.68, 2405.00],
  ["TopMetal1", 699.28, 155.00],
  ["TopMetal1", 699.28, 305.00],
  ["TopMetal1", 699.28, 455.00],
  ["TopMetal1", 699.28, 605.00],
  ["TopMetal1", 699.28, 755.00],
  ["TopMetal1", 699.28, 905.00],
  ["TopMetal1", 699.28, 1055.00],
  ["TopMetal1", 699.28, 1205.00],
  ["TopMetal1", 699.28, 1355.00],
  ["TopMetal1", 699.28, 1505.00],
  ["TopMetal1", 699.28, 1655.00],
  ["TopMetal1", 699.28, 1805.00],
  ["TopMetal1", 699.28, 1955.00],
  ["TopMetal1", 699.28, 2105.00],
  ["TopMetal1", 699.28, 2255.00],
  ["TopMetal1", 699.28, 2405.00],
  ["TopMetal1", 774.88, 155.00],
  ["TopMetal1", 774.88, 305.00],
  ["TopMetal1", 774.88, 455.00],
  ["TopMetal1", 774.88, 605.00],
  ["TopMetal1", 774.88, 755.00],
  ["TopMetal1", 774.88, 905.00],
  ["TopMetal1", 774.88, 1055.00],
  ["TopMetal1", 774.88, 1205.00],
  ["TopMetal1", 774.88, 1355.00],
  ["TopMetal1", 774.88, 1505.00],
  ["TopMetal1", 774.88, 1655.00],
  ["TopMetal1", 774.88, 1805.00],
  ["TopMetal1", 774.88, 1955.00],
  ["TopMetal1", 774.88, 2105.00],
  ["TopMetal1", 774.88, 2255.00],
  ["TopMetal1", 774.88, 2405.00],
  ["TopMetal1", 850.48, 155.00],
  ["TopMetal1", 850.48, 305.00],
  ["TopMetal1", 850.48, 455.00],
  ["TopMetal1", 850.48, 605.00],
  ["TopMetal1", 850.48, 755.00],
  ["TopMetal1", 850.48, 905.00],
  ["TopMetal1", 850.48, 1055.00],
  ["TopMetal1", 850.48, 1205.00],
  ["TopMetal1", 850.48, 1355.00],
  ["TopMetal1", 850.48, 1505.00],
  ["TopMetal1", 850.48, 1655.00],
  ["TopMetal1", 850.48, 1805.00],
  ["TopMetal1", 850.48, 1955.00],
  ["TopMetal1", 850.48, 2105.00],
  ["TopMetal1", 850.48, 2255.00],
  ["TopMetal1", 850.48, 2405.00],
  ["TopMetal1", 926.08, 155.00],
  ["TopMetal1", 926.08, 305.00],
  ["TopMetal1", 926.08, 455.00],
  ["TopMetal1", 926.08, 605.00],
  ["TopMetal1", 926.08, 755.00],
  ["TopMetal1", 926.08, 905.00],
  ["TopMetal1", 926.08, 1055.00],
  ["TopMetal1", 926.08, 1205.00],
  ["TopMetal1", 926.08, 1355.00],
  ["TopMetal1", 926.08, 1505.00],
  ["TopMetal1", 926.08, 1655.00],
  ["TopMetal1", 926.08, 1805.00],
  ["TopMetal1", 926.08, 1955.00],
  ["TopMetal1", 926.08, 2105.00],
  ["TopMetal1", 926.08, 2255.00],
  ["TopMetal1", 926.08, 2405.00],
  ["TopMetal1", 1001.68, 155.00],
  ["TopMetal1", 1001.68, 305.00],
  ["TopMetal1", 1001.68, 455.00],
  ["TopMetal1", 1001.68, 605.00],
  ["TopMetal1", 1001.68, 755.00],
  ["TopMetal1", 1001.68, 905.00],
  ["TopMetal1", 1001.68, 1055.00],
  ["TopMetal1", 1001.68, 1205.00],
  ["TopMetal1", 1001.68, 1355.00],
  ["TopMetal1", 1001.68, 1505.00],
  ["TopMetal1", 1001.68, 1655.00],
  ["TopMetal1", 1001.68, 1805.00],
  ["TopMetal1", 1001.68, 1955.00],
  ["TopMetal1", 1001.68, 2105.00],
  ["TopMetal1", 1001.68, 2255.00],
  ["TopMetal1", 1001.68, 2405.00],
  ["TopMetal1", 1077.28, 155.00],
  ["TopMetal1", 1077.28, 305.00],
  ["TopMetal1", 1077.28, 455.00],
  ["TopMetal1", 1077.28, 605.00],
  ["TopMetal1", 1077.28, 755.00],
  ["TopMetal1", 1077.28, 905.00],
  ["TopMetal1", 1077.28, 1055.00],
  ["TopMetal1", 1077.28, 1205.00],
  ["TopMetal1", 1077.28, 1355.00],
  ["TopMetal1", 1077.28, 1505.00],
  ["TopMetal1", 1077.28, 1655.00],
  ["TopMetal1", 1077.28, 1805.00],
  ["TopMetal1", 1077.28, 1955.00],
  ["TopMetal1", 1077.28, 2105.00],
  ["TopMetal1", 1077.28, 2255.00],
  ["TopMetal1", 1077.28, 2405.00],
  ["TopMetal1", 1152.88, 155.00],
  ["TopMetal1", 1152.88, 305.00],
  ["TopMetal1", 1152.88, 455.00],
  ["TopMetal1", 1152.88, 605.00],
  ["TopMetal1", 1152.88, 755.00],
  ["TopMetal1", 1152.88, 905.00],
  ["TopMetal1", 1152.88, 1055.00],
  ["TopMetal1", 1152.88, 1205.00],
  ["TopMetal1", 1152.88, 1355.00],
  ["TopMetal1", 1152.88, 1505.00],
  ["TopMetal1", 1152.88, 1655.00],
  ["TopMetal1", 1152.88, 1805.00],
  ["TopMetal1", 1152.88, 1955.00],
  ["TopMetal1", 1152.88, 2105.00],
  ["TopMetal1", 1152.88, 2255.00],
  ["TopMetal1", 1152.88, 2405.00],
  ["TopMetal1", 1228.48, 155.00],
  ["TopMetal1", 1228.48, 305.00],
  ["TopMetal1", 1228.48, 455.00],
  ["TopMetal1", 1228.48, 605.00],
  ["TopMetal1", 1228.48, 755.00],
  ["TopMetal1", 1228.48, 905.00],
  ["TopMetal1", 1228.48, 1055.00],
  ["TopMetal1", 1228.48, 1205.00],
  ["TopMetal1", 1228.48, 1355.00],
  ["TopMetal1", 1228.48, 1505.00],
  ["TopMetal1", 1228.48, 1655.00],
  ["TopMetal1", 1228.48, 1805.00],
  ["TopMetal1", 1228.48, 1955.00],
  ["TopMetal1", 1228.48, 2105.00],
  ["TopMetal1", 1228.48, 2255.00],
  ["TopMetal1", 1228.48, 2405.00],
  ["TopMetal1", 1304.08, 155.00],
  ["TopMetal1", 1304.08, 305.00],
  ["TopMetal1", 1304.08, 455.00],
  ["TopMetal1", 1304.08, 605.00],
  ["TopMetal1", 1304.08, 755.00],
  ["TopMetal1", 1304.08, 905.00],
  ["TopMetal1", 1304.08, 1055.00],
  ["TopMetal1", 1304.08, 1205.00],
  ["TopMetal1", 1304.08, 1355.00],
  ["TopMetal1", 1304.08, 1505.00],
  ["TopMetal1", 1304.08, 1655.00],
  ["TopMetal1", 1304.08, 1805.00],
  ["TopMetal1", 1304.08, 1955.00],
  ["TopMetal1", 1304.08, 2105.00],
  ["TopMetal1", 1304.08, 2255.00],
  ["TopMetal1", 1304.08, 2405.00],
  ["TopMetal1", 1379.68, 155.00],
  ["TopMetal1", 1379.68, 305.00],
  ["TopMetal1", 1379.68, 455.00],
  ["TopMetal1", 1379.68, 605.00],
  ["TopMetal1", 1379.68, 755.00],
  ["TopMetal1", 1379.68, 905.00],
  ["TopMetal1", 1379.68, 1055.00],
  ["TopMetal1", 1379.68, 1205.00],
  ["TopMetal1", 1379.68, 1355.00],
  ["TopMetal1", 1379.68, 1505.00],
  ["TopMetal1", 1379.68, 1655.00],
  ["TopMetal1", 1379.68, 1805.00],
  ["TopMetal1", 1379.68, 1955.00],
  ["TopMetal1", 1379.68, 2105.00],
  ["TopMetal1", 1379.68, 2255.00],
  ["TopMetal1", 1379.68, 2405.00],
  ["TopMetal1", 1455.28, 155.00],
  ["TopMetal1", 1455.28, 305.00],
  ["TopMetal1", 1455.28, 455.00],
  ["TopMetal1", 1455.28, 605.00],
  ["TopMetal1", 1455.28, 755.00],
  ["TopMetal1", 1455.28, 905.00],
  ["TopMetal1", 1455.28, 1055.00],
  ["TopMetal1", 1455.28, 1205.00],
  ["TopMetal1", 1455.28, 1355.00],
  ["TopMetal1", 1455.28, 1505.00],
  ["TopMetal1", 1455.28, 1655.00],
  ["TopMetal1", 1455.28, 1805.00],
  ["TopMetal1", 1455.28, 1955.00],
  ["TopMetal1", 1455.28, 2105.00],
  ["TopMetal1", 1455.28, 2255.00],
  ["TopMetal1", 1455.28, 2405.00],
  ["TopMetal1", 1530.88, 155.00],
  ["TopMetal1", 1530.88, 305.00],
  ["TopMetal1", 1530.88, 455.00],
  ["TopMetal1", 1530.88, 605.00],
  ["TopMetal1", 1530.88, 755.00],
  ["TopMetal1", 1530.88, 905.00],
  ["TopMetal1", 1530.88, 1055.00],
  ["TopMetal1", 1530.88, 1205.00],
  ["TopMetal1", 1530.88, 1355.00],
  ["TopMetal1", 1530.88, 1505.00],
  ["TopMetal1", 1530.88, 1655.00],
  ["TopMetal1", 1530.88, 1805.00],
  ["TopMetal1", 1530.88, 1955.00],
  ["TopMetal1", 1530.88, 2105.00],
  ["TopMetal1", 1530.88, 2255.00],
  ["TopMetal1", 1530.88, 2405.00],
  ["TopMetal1", 1606.48, 155.00],
  ["TopMetal1", 1606.48, 305.00],
  ["TopMetal1", 1606.48, 455.00],
  ["TopMetal1", 1606.48, 605.00],
  ["TopMetal1", 1606.48, 755.00],
  ["TopMetal1", 1606.48, 905.00],
  ["TopMetal1", 1606.48, 1055.00],
  ["TopMetal1", 1606.48, 1205.00],
  ["TopMetal1", 1606.48, 1355.00],
  ["TopMetal1", 1606.48, 1505.00],
  ["TopMetal1", 1606.48, 1655.00],
  ["TopMetal1", 1606.48, 1805.00],
  ["TopMetal1", 1606.48, 1955.00],
  ["TopMetal1", 1606.48, 2105.00],
  ["TopMetal1", 1606.48, 2255.00],
  ["TopMetal1", 1606.48, 2405.00],
  ["TopMetal1", 1682.08, 155.00],
  ["TopMetal1", 1682.08, 305.00],
  ["TopMetal1", 1682.08, 455.00],
  ["TopMetal1", 1682.08, 605.00],
  ["TopMetal1", 1682.08, 755.00],
  ["TopMetal1", 1682.08, 905.00],
  ["TopMetal1", 1682.08, 1055.00],
  ["TopMetal1", 1682.08, 1205.00],
  ["TopMetal1", 1682.08, 1355.00],
  ["TopMetal1", 1682.08, 1505.00],
  ["TopMetal1", 1682.08, 1655.00],
  ["TopMetal1", 1682.08, 1805.00],
  ["TopMetal1", 1682.08, 1955.00],
  ["TopMetal1", 1682.08, 2105.00],
  ["TopMetal1", 1682.08, 2255.00],
  ["TopMetal1", 1682.08, 2405.00],
  ["TopMetal1", 1757.68, 155.00],
  ["TopMetal1", 1757.68, 305.00],
  ["TopMetal1", 1757.68, 455.00],
  ["TopMetal1", 1757.68, 605.00],
  ["TopMetal1", 1757.68, 755.00],
  ["TopMetal1", 1757.68, 905.00],
  ["TopMetal1", 1757.68, 1055.00],
  ["TopMetal1", 1757.68, 1205.00],
  ["TopMetal1", 1757.68, 1355.00],
  ["TopMetal1", 1757.68, 1505.00],
  ["TopMetal1", 1757.68, 1655.00],
  ["TopMetal1", 1757.68, 1805.00],
  ["TopMetal1", 1757.68, 1955.00],
  ["TopMetal1", 1757.68, 2105.00],
  ["TopMetal1", 1757.68, 2255.00],
  ["TopMetal1", 1757.68, 2405.00],
]

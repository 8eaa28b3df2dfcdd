shrink-trial-1: the 56% outline through placement, the clock tree and global routing
====================================================================================

This trial (flow variant ``shrink``) places the base's synthesized netlist on the shrunk outline and takes it
through the clock tree and global routing, to judge the plan for the east region before any detailed routing.
The netlist is the synthesis result of the base run of commit bc5094e (stage key ab64db59), copied and not
synthesized again. The outline is the one derived from route-10's routed cell area: die 1,788.08 x 2,560 um,
core (5.28, 7.56) to (1,782.72, 2,551.5) um, a strip of 176.64 um. The flow is that of commit 9886fec with the
shrink's settings and the spare cells, run with ``make grt FLOW_VARIANT=shrink FLOW_CORES=4`` in a work folder
of its own.

We compare with route-10 and with the base run of the same netlist and flow on the 50% outline, which had
reached global routing when this trial ended (called "base" below).

The tree stage ran twice. The first pass used the tree settings of commit b45b0d2 (root buffer
``sg13g2_buf_16``, so every buffer below the fine gates was 16x), and bc5094e changed them during the trial.
``make`` then found the tree stage stale through the base settings' clock tree section and ran the tree and
global routing again, leaving floorplan and placement as they were. The figures below are of the second pass
unless the table says otherwise.

Floorplan and placement
-----------------------

The pins are where the base has them (``scripts/pin_check.tcl`` against route-10's final database, on the
floorplan and again on the global routes), and the floorplan check passes on the first placement:

.. code-block:: text

   east pins shifted by 0.000 um along the edge
   north and south pins end at x = 1093.26 um, east fifth of the shrunk edges from 1430.46 um
   CHECK PASS pins: 276 west, 176 north, 111 south, 132 east pins as in the base
   CHECK PASS: floorplan and scan

The spare cells went in after global placement, and all 460 are still there, dont_touch, after placement
repair, the tree and the repairs on the global routes. The widest group spreads over 67.5 um (x plus y) after
legalization.

.. code-block:: text

   [INFO FLW-0761] Spare cells: 46 groups of 9 cells and a tie cell, 460 in all
   Spares: 460 cells, 460 dont_touch, sg13g2_sdfrbpq_1 46 sg13g2_mux2_2 46 sg13g2_nor2_2 92 sg13g2_inv_2 92
   sg13g2_tielo 46 sg13g2_buf_4 46 sg13g2_nand2_2 92

Setup repair on the legal placement reached +0.027 ns with ideal clocks (base 0.000). Density by region on the
detailed placement (``flow/place_report.tcl``'s regions):

=========== ============ ============ ==============================
region      route-10     base         shrink
=========== ============ ============ ==============================
west strip  32.4%        34.7%        40.6% (308,267 um2)
column      48.4%        44.6%        39.7% (239,013 um2)
east        34.3%        35.2%        43.8% (772,731 of 1,763,874 um2)
=========== ============ ============ ==============================

The east region holds the same cell area as in the base, at 43.8% against the 43.0% that the plan expected.
The column's bands and channels hold about 30,000 um2 less than in the base, and the west strip about
45,000 um2 more. The picture (``runs/shrink-trial-1.png``, drawn by ``scripts/layout_picture.py`` from the detailed
placement, colours as in the README's picture) shows the scheduler filling the east region up to the new
edge, with the buffer interface at its south end, as in route-10.

.. image:: shrink-trial-1.png

Clock tree
----------

``make check-clock CHECK_STAGE=4_cts`` on this trial's results fails before it measures anything, because a
spare flop's clock pin is tied low:

.. code-block:: text

   CHECK FAIL clock tree: could not time the clock pins (spare_0_8/CLK has 0 clocks)

The gated-share check fails the same way, as it counts the 46 spare flops as a clock of their own
(``logic (sg13g2_tielo) 0.0%``). Both scripts need to leave the spare flops out. For the figures, the same
checks were run on a copy of the tree's database without the 46 spare flops, which are on no clock net:

.. code-block:: text

   clk_core   11945 flops  insertion max 2.771 ns  mean 2.663 ns  min 2.112 ns  skew 0.658 ns
   clk_ring     207 flops  insertion max 1.132 ns  mean 1.071 ns  min 1.018 ns  skew 0.114 ns
   clk_core      19 SRAM clock pins  arrival max 2.282 ns  mean 2.172 ns  min 2.031 ns
   CHECK FAIL clock tree: clk_core insertion 2.771 ns (mean 2.663), skew 0.658 ns; clk_ring insertion
   1.132 ns (mean 1.071), skew 0.114 ns (stage cts, limits 2.8 ns, 0.5 ns), over: clk_core skew
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)

The base reads 2.643 ns and 0.505 ns with the same check. The shrink's latest register
(``u_sched.g_port[0].u_port.need[45]``) sits behind one more region repeater on the engine's branch than the
base's, since the engine's flops now spread further north and south in the narrower east region, so skew is
0.158 ns over the limit. After the tree the repair left setup at -0.323 ns (TNS -10.7 ns) and hold at +0.006
ns. The worst paths end at the fine gates' enables (``_184227_/GATE``, from ``u_sched.g_port[1]``, 15 logic
levels) and in the scheduler's write stage.

Global routing
--------------

No overflow, with 29.96% of the edges' capacity used (route-10 25.19%, base 25.10%):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          648605        311149           47.97%             0 /  0 /  0
   Metal3          766488        329596           43.00%             0 /  0 /  0
   Metal4          847377        210654           24.86%             0 /  0 /  0
   Metal5         1029468        134878           13.10%             0 /  0 /  0
   Total          3291938        986277           29.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8717299 um

The router needed its extra iterations and left no overflowed edge. At its fifth congestion iteration, 28 of
the 30 overflowed edges stood in the south band below the column (x = 878 to 1,072 um, y = 86 to 158 um), and
none in the east region. The repair on the routes ended at -0.796 ns of setup (TNS -162.5 ns) and +0.023 ns of
hold, with no antenna violation after three rounds (636 nets before). The base ended at -0.900 ns (TNS
-153.6 ns) and +0.015 ns.

The worst paths on the routes were read in a session of their own, which routed the database again without
pin access and with ``scan_en`` and ``test_mode`` held at 0 (setup -0.903 ns, TNS -83.0 ns, so not the same
figures as the flow's). They start at the status queue's ``stsq_ready`` pin, which moved west with the east
edge, and end at the ``stsq_data`` registers (7 to 8 levels), then come the scheduler's own paths and port
0's link:

.. code-block:: text

   start -> end unit                                  endpoints    worst  logic
   port -> top                                              159   -0.903      8
   u_sched -> u_sched                                        82   -0.785     24
   port -> u_bufif                                           11   -0.417     10
   u_port0.u_link -> u_port0.u_link                         122   -0.387     25
   u_sched.u_write -> top                                    14   -0.230     23

Density by region on the global routes is 46.2% in the west strip, 50.2% in the column and 49.4% in the east
region. Utilization by our script:

.. code-block:: text

   CHECK FAIL utilization: 50.48% (cells 1320010 um2, macros 962322 um2, core 4521701 um2, target 56% +- 0.5)
   CHECK FAIL utilization: 54.62% (cells 1507413 um2, macros 962322 um2, core 4521701 um2, target 56% +- 0.5)
   CHECK FAIL utilization: 55.02% (cells 1525544 um2, macros 962322 um2, core 4521701 um2, target 56% +- 0.5)

These are the detailed placement, the tree and the global routes, and the target holds for the routed
database only. The shrink carries 24,063 um2 more cells than the base at global routing, 7,512 um2 of them
spares, which is 0.53 points of its core.

Summary
-------

================================= ============== ============== ======================== ==================
figure                            route-10       base           shrink, first tree pass  shrink
================================= ============== ============== ======================== ==================
core                              1,954 um wide  1,954 um wide  1,777 um wide            1,777 um wide
setup after placement (ns)        +0.005         0.000          +0.027                   +0.027
setup after the tree (ns, TNS)    -0.630 (-106)  -0.128 (-7.1)  -0.287 (-14.9)           -0.323 (-10.7)
hold after the tree (ns)          +0.028         +0.010         +0.006                   +0.006
clk_core insertion, skew (ns)     2.858, 0.490   2.643, 0.505   not measured             2.771, 0.658
global-route usage, overflow      25.19%, none   25.10%, none   30.05%, none             29.96%, none
setup on the routes (ns, TNS)     -0.785 (-131)  -0.900 (-154)  -0.632 (-163)            -0.796 (-162)
hold on the routes (ns)           +0.030         +0.015         -0.001                   +0.023
antenna nets left                 0              0              1                        0
utilization at global routing     50.64%         49.56%         56.76%                   55.02%
================================= ============== ============== ======================== ==================

The plan holds at global routing: the east region places at 44% and routes without overflow at about 30%
usage, and setup on the routes is no worse than the base's. The clock skew is the one figure that the shrink
makes worse, and it should be mended by the tree's own region repeaters before detailed routing. The figures
also show that the strip taken from route-10's area is too narrow for the new base: with the smaller leaf
buffers the shrink sits at 55.0% at global routing and will not reach 56% routed, so the strip must be
derived again from the new base's routed database, and the shrink's own 0.5 points must be allowed for.

Not checked or not met
----------------------

- Detailed routing, the ECO rounds, sign-off and the idle power ratio were not run.
- The clock check and the gated-share check fail on the shrink's databases because of the spare flops' tied
  clock pins. Their figures above come from a copy without the spare flops.
- Clock skew at the tree stage is 0.658 ns against 0.5 ns (the base, 0.505 ns, is over too).
- The sign-off netlist of the first spare cells could not be read, because each group's tie cell and tie net
  had the same name (``spare_0_tie``) and Yosys refused the netlist written from the database. The tie net is
  now ``spare_N_low``. The frozen check was run on a copy of this trial's global routes with the nets renamed:
  ``keep = ["ports"]`` passes, and with ``except = ["spare*"]`` it fails (``1 frozen.except names that match
  no change``), so the configuration lists no spare under ``except``.
- The worst paths on the global routes come from a second global routing in a separate session, not from
  the flow's own routes. The base's worst paths on its routes were not read, so whether ``stsq_ready`` leads
  there too is open.
- The first tree pass was not judged by the clock check.

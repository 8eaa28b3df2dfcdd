shrink-trial-2: the 196.80 um strip through placement, the clock tree and global routing
=========================================================================================

This trial places the base's synthesized netlist on the outline derived from route-12's routed area with the
shrink's own cells (die 1,767.92 x 2,560 um, core (5.28, 7.56) to (1,762.56, 2,551.5) um, a strip of 196.80 um)
and takes it through the clock tree and global routing. The netlist is the synthesis result of route-13's base
run (the RTL of 8ff5530), copied and not synthesized again. The flow is that of commit a97b94f,
run with ``make grt FLOW_VARIANT=shrink FLOW_CORES=1`` in a clean clone, beside route-13 at 14 threads. The
comparison is with route-13's own base stages, which ran the same netlist and flow on the 50% outline.

Floorplan, pins and placement
-----------------------------

The floorplan check and the pin check against route-13's global routes pass:

.. code-block:: text

   CHECK PASS: floorplan and scan
   die base 1964.72 x 2560.00 um, shrunk 1767.92 x 2560.00 um
   east pins shifted by 0.000 um along the edge
   north and south pins end at x = 1093.26 um, east fifth of the shrunk edges from 1414.34 um
   CHECK PASS pins: 276 west, 176 north, 111 south, 132 east pins as in the base

The 460 spare cells went in after global placement (46 groups). Density by region on the detailed placement
(``make place-report``), with shrink-trial-1's base for comparison:

=========== ======================== ======================== ========================
region      base (shrink-trial-1)    shrink-trial-1 (176.64)  shrink-trial-2 (196.80)
=========== ======================== ======================== ========================
west strip  34.7%                    40.6%                    42.5% (323,012 um2)
column      44.6%                    39.7%                    37.1% (223,393 um2)
east        35.2%                    43.8%                    45.5% (778,434 of 1,712,589 um2)
=========== ======================== ======================== ========================

The east region holds 45.5%, close to the 44.3% that the specification's placement paragraph expects, and the
column again gives up cells to the west strip.

Clock tree
----------

The clock check passes on the tree's database, where shrink-trial-1 missed its skew and route-13's base misses
by 5 ps:

.. code-block:: text

   CHECK PASS clock tree: clk_core insertion 2.754 ns (mean 2.637), skew 0.495 ns; clk_ring insertion 1.193 ns
   (mean 1.137), skew 0.116 ns (stage cts, limits 2.8 ns, 0.5 ns)
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)

Setup after the tree and its repair is -0.462 ns (TNS -137.7 ns), against -0.128 ns (TNS -7.1 ns) for the base
and -0.323 ns on shrink-trial-1. Hold is +0.030 ns.

Global routing
--------------

No overflow, at 30.89% of the edges' capacity (base 25.10%):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          638693        311955           48.84%             0 /  0 /  0
   Metal3          754602        333594           44.21%             0 /  0 /  0
   Metal4          834616        215448           25.81%             0 /  0 /  0
   Metal5         1013990        140426           13.85%             0 /  0 /  0
   Total          3241901       1001423           30.89%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8830764 um

The repair on the routes ended at -0.859 ns of setup (TNS -200.9 ns) against the base's -0.900 ns (TNS
-153.6 ns). Hold ended at -0.045 ns on one endpoint (``u_sched.u_write.event_offset[0][31]_reg/D``), where the
hold repair stopped with RSZ-0064 after 550 passes. The ECO rounds' delay cell at the pin is meant for such
endpoints. Utilization by our script:

.. code-block:: text

   CHECK FAIL utilization: 51.16% (cells 1324839 um2, macros 962322 um2, core 4470415 um2, target 56% +- 0.5)
   CHECK FAIL utilization: 55.27% (cells 1508630 um2, macros 962322 um2, core 4470415 um2, target 56% +- 0.5)
   CHECK PASS utilization: 55.60% (cells 1523191 um2, macros 962322 um2, core 4470415 um2, target 56% +- 0.5)

These are the detailed placement, the tree and the global routes. The routed base gains about 0.3 points from
here (route-12: 49.56% at global routing, 49.87% routed), so the routed shrink should land near 56%.

Summary
-------

================================= ================== ======================== ========================
figure                            route-13 base      shrink-trial-1           shrink-trial-2
================================= ================== ======================== ========================
core width                        1,954.08 um        1,777.44 um              1,757.28 um
setup after the tree (ns, TNS)    -0.128 (-7.1)      -0.323 (-10.7)           -0.462 (-137.7)
clk_core insertion, skew (ns)     2.643, 0.505       2.771, 0.658             2.754, 0.495
global-route usage, overflow      25.10%, none       29.96%, none             30.89%, none
setup on the routes (ns, TNS)     -0.900 (-154)      -0.796 (-162)            -0.859 (-201)
hold on the routes (ns)           +0.015             +0.023                   -0.045 (one endpoint)
utilization at global routing     49.56% (route-12)  55.02%                   55.60%
================================= ================== ======================== ========================

The plan holds at global routing: the east region places at 45.5%, routing has no overflow, the tree meets its
stage limits, and setup on the routes is no worse than the base's, although its total is larger. The trial was
not taken further, and its netlist is that of the RTL before the transmit link's release fix, so the shrink is
run again from the new base.

Not checked or not met
----------------------

- Detailed routing, the ECO rounds, sign-off and the idle power ratio were not run.
- The worst paths on the routes were not grouped by unit as in shrink-trial-1.
- One hold endpoint is left at -0.045 ns after the global-route repair.

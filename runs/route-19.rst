route-19: the RTL of b2028dc on the base outline
================================================

This run (flow variant ``base``) builds the RTL of b2028dc, which adds three mends to the port repairs of 18a9855
(a READ's resume point after a WRITE was taken, the tag count held at 128, and a declaration order in the link),
on the 50% outline. It ran as ``make final FLOW_VARIANT=base FLOW_CORES=7`` in a clean clone of 7d3951d, beside
shrink-7 at 7 threads. The clone was brought forward to 7510786 at 00:18, during detailed routing, so that its ECO
rounds take the early-clock step for registers without a fine gate. No earlier stage reads the files that changed
(the bench, the tag-count check, the documents and the ECO script), so the stage keys stay as they were.

Timeline: synthesis from 23:05 to 23:12, floorplan to 23:14, placement to 23:35, tree stage to 23:50, global routing
to 00:13, detailed routing with its antenna rounds to 02:26 (2 hours 13 minutes at 7 threads), then the first ECO
round.

Area
----

Synthesis gives 107,333 cells with its buffers and 2,426,268 um2 with the macros, against 106,938 cells and
2,442,518 um2 for the RTL of 18a9855 (route-17). After global routing our utilization check reads 50.29% (cells
1,537,626 um2, macros 962,322 um2, core 4,971,062 um2), against 50.10% for route-17 at the same stage. The tree
stage ends 4,683 um2 larger than route-17's and global routing's repair adds the rest. Route-18 grew by 0.22 points
from global routing to its final database, so this run could end near 50.5%, the upper end of 50% +- 0.5.

Timing
------

.. code-block:: text

   stage                          route-19 (RTL of b2028dc)     route-17 (RTL of 18a9855)
   placement, after repair        setup -0.026 ns               not recorded
   tree, clk_core                 latest 2.723 ns, skew 0.350   latest 2.694 ns
   tree stage after repair        setup -0.205 ns (tns -29.7),  setup -0.202 ns (tns -23.6),
                                  hold +0.017 ns                hold +0.010 ns
   global routing after repair    setup -0.118 ns (tns -5.2),   setup -0.341 ns (tns -87.7),
                                  hold -0.040 ns, no overflow   hold -0.022 ns
   detailed routing               no violation, 7,129,899 um,   no violation, 6,941,199 um,
                                  599,792 vias, no antenna      592,311 vias, no antenna left
                                  left

The tree figures are from ``make check-clock CHECK_STAGE=4_cts`` (estimated parasitics, limits 2.8 ns and
0.5 ns at that stage): clk_core 2.723 ns latest with a mean of 2.619 ns and 0.350 ns of skew, clk_ring 1.094 ns and
0.131 ns. Global routing inserted 495 antenna diodes in three rounds.

Checks on the routed database
-----------------------------

``make check-scan check-utilization FLOW_VARIANT=base CHECK_STAGE=5_3_fillcell FLOW_CORES=2`` on the database after
detailed routing, before any ECO round:

.. code-block:: text

   SHIFT PASS 20 chains, longest 642
   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS utilization: 50.31% (cells 1538655 um2, macros 962322 um2, core 4971062 um2, target 50% +- 0.5)

These are not the figures of the final database, which the ECO rounds still edit.

ECO rounds and final stage
--------------------------

The session that started the ECO rounds ended during the first round's rerouting, which killed the run. It was
started again at 05:14 as ``make final FLOW_VARIANT=base FLOW_CORES=7`` in the same clone, brought forward to
b2edb9a (documents and run records only, so every stage key up to detailed routing held and the ECO rounds began
afresh from the routed database). The first round ended at 06:50, the second at 07:42, the third at 08:27 and the
final stage at 08:41, beside shrink-7 at 7 threads.

.. code-block:: text

   round 1   before: setup -0.791 ns (tns -21.2), hold -0.106 ns, both modes
             late clock: none over 2.920 ns, latest 2.865 ns
             early clock: 47 then 3 buffers ahead of fine gates or stand-ins, 50 in all
             after (the round's own view, changed nets without wire): setup +0.151 ns, hold +0.050 ns
             287 cells added, 197 changed or moved, 1,039 nets touched, 752 of them routed again
   round 2   before: setup -0.105 ns (tns -0.3), hold -0.149 ns
             late clock: none over 2.920 ns, latest 2.903 ns; 7 buffers at register clock pins over 0.170 ns
             early clock: 73 then 7 buffers, 80 in all
             after: setup +0.301 ns, hold +0.050 ns; 159 cells added, 609 nets touched, 450 routed again
   round 3   before: setup -0.108 ns (tns -0.8), hold +0.032 ns
             late clock: 9 pins over 2.920 ns (latest 2.997 ns), one element removed, then 8 pins (2.978 ns)
             early clock: 53 buffers
             after: setup +0.115 ns, hold +0.050 ns; 78 cells added, 129 nets touched, 51 routed again

The early-clock step added 183 buffers over the three rounds, against 38 in route-18's first round, which had only
the fine gates to work on. In round 3 the late-clock step removed one element and stopped with 8 register clock
pins still over its 2.920 ns aim (2.978 ns), because the branches left had nothing it may remove.

Utilization grew with each round and ends over its range on the final database:

.. code-block:: text

   database                    utilization (cells, macros, core in um2)
   after detailed routing      50.31%   (1,538,655 + 962,322) / 4,971,062
   after ECO round 1           50.43%   1,544,365 cells
   after ECO round 2           50.49%   1,547,729 cells
   final                       50.52%   1,548,950 cells       CHECK FAIL, target 50% +- 0.5

The rounds added 10,295 um2 of cells, 0.21 points, as in route-18 (0.22 points from global routing). The base
outline is the limits' die area, so the range can only be met by taking area out of the cells (for example
downsizing off the critical paths before or within the ECO rounds), and that needs the ECO rounds run again.

Where the area is, on the final database (standard cells by kind, fill, decap and taps left out; counted by a
scratch script that was not committed):

.. code-block:: text

   kind                              cells     um2
   registers                        12,387   787,079
   logic at drive 1                 51,073   465,136
   logic at drive 2 and above        1,773    20,217
   clock tree cells                  4,923   124,432
   other buffers                    11,698   111,627
   hold cells (hold*)                2,478    40,457

The hold cells drive 2,804 input pins, and 1,441 of them are scan-data (SCD) pins: the shift path from one
register's Q to the next one's SCD has almost no delay, and neighbours on a chain often hang below different
branches of the tree. If the hold area is shared in proportion to the pins it drives, about 21,000 um2 (0.4 points) serves the
chains, so ordering each chain by clock branch
as well as by place would free the range. Downsizing could win at most a part of the 20,217 um2 of logic above
drive 1.

Sign-off
--------

``make -k signoff-record check-floorplan checks FLOW_VARIANT=base FLOW_CORES=7`` from 08:41, beside shrink-7's:

.. code-block:: text

   SIGNOFF PASS bleak_ssp-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed

.. code-block:: text

   figure                           route-19 (RTL of b2028dc)    route-18 (RTL of 18a9855)
   setup, slow, func / shift        +0.136 / +0.414 ns           +0.076 / +0.443 ns
   hold, fast                       +0.063 ns                    +0.064 ns
   port registers' skew             0.284 ns                     0.316 ns
   clock slew at registers          113 ps                       106 ps
   static IR drop                   0.274% (3.3 mV)              0.362% (4.3 mV)
   power, workload                  72.0 mW                      70.5 mW
   wire, vias                       7,141,378 um, 603,796        6,949,510 um
   gate-level runs                  24 of 24 pass                connection failed from a random start

Our checks on the final database:

.. code-block:: text

   CHECK PASS: floorplan and scan
   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   tag count check PASS: elaboration refused NUM_TAGS = 256
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK FAIL utilization: 50.52% (cells 1548950 um2, macros 962322 um2, core 4971062 um2, target 50% +- 0.5)
   CHECK PASS clock tree: clk_core insertion 2.981 ns (mean 2.555), skew 0.579 ns; clk_ring insertion
              1.088 ns (mean 1.013), skew 0.150 ns (stage routed, limits 3.0 ns, 0.6 ns)
   CHECK PASS idle power: 11.1% (idle 6.730 mW, workload 60.404 mW, limit 15%)

The routed skew passes again, where route-18 read 0.726 ns: the early-clock step, which since 7510786 also buffers
the stand-in buffers of registers without a fine gate, added 183 buffers over the three rounds, and the earliest
register moved from 2.241 ns (route-18) to about 2.40 ns. The latest register, 2.981 ns, is close to the 3.0 ns
limit; round 3's late-clock step stopped at 2.978 ns in its own view.

Final stage again with the well-spacing step
--------------------------------------------

The final stage was run again in a clean clone of 66b9c64 with route-19's ECO results copied in, since that commit
adds the well-spacing step to it (shrink-7 record). The step found nothing to move:

.. code-block:: text

   [INFO FLW-0770] Cells whose NWell lies under 1.8 um from a macro's: 0

and the final database, DEF and netlist are the same files byte for byte (MD5 of ``6_final.odb``, ``6_final.def``
and ``6_final.v`` compared), so the sign-off above stands for the flow of 66b9c64. A second sign-off of that
database was started and stopped, since it could only repeat the first.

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

First ECO round
---------------

.. code-block:: text

   round 1   before: setup -0.791 ns (tns -21.2), hold -0.106 ns, both modes
             late clock: none over 2.920 ns, latest 2.865 ns
             early clock: 47 then 3 buffers ahead of fine gates or stand-ins, 50 in all
             after (the round's own view, changed nets without wire): setup +0.151 ns, hold +0.050 ns
             287 cells added, 197 changed or moved, 1,039 nets touched, 752 of them routed again

The early-clock step took 50 branches this time, against 38 in route-18's first round, which had only the fine
gates to work on. Whether the routed skew now passes is known only from the clock-tree check on the final
database. The round's rerouting, the later rounds, the final stage and sign-off had not finished when this record
was written.

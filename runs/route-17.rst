route-17: the repaired RTL on the base outline, first stages
============================================================

This run (flow variant ``base``) builds the RTL with the repairs of the port defects (the RTL of 18a9855) with the flow of 3116a13, unchanged, on the 50% outline. It ran as ``make grt``
and then ``make route`` at 8 threads in a clean clone, beside shrink-5, to judge the repaired RTL's area and timing
before a whole rebuild. It is not a sign-off run. No later stage than detailed routing is recorded here, and none of its figures stands
for the block in any other document.

Timeline: synthesis to 06:01, placement to 06:24, tree stage to 06:40, global routing to 07:04, detailed routing
from 07:04 to 08:59 with its antenna rounds (1 hour 55 minutes).

Area
----

Synthesis gives 106,938 cells with its buffers and 2,442,518 um2 with the macros, against 104,844 cells and
2,416,568 um2 for the RTL of 1d3873c (the same flow, shrink-5's synthesis). The standard cells grow by 25,950 um2
(1.8%). After global routing our utilization check reads 50.10% (cells 1,527,988 um2, macros 962,322 um2, core
4,971,062 um2), against the limit of 50% +- 0.5. Route-16 grew by 0.14 points from global routing to its final
database (49.77% to 49.91%), so the repaired RTL should end near 50.25%. The shrunk outline, at the same
difference, would end near 56.1% against 56% +- 0.5, without a new strip width.

Timing
------

.. code-block:: text

   stage                          route-17 (repaired RTL)       route-16 (RTL of 1d3873c)
   tree, clk_core latest          2.694 ns                      2.739 ns
   tree stage after repair        setup -0.202 ns (tns -23.6),  not recorded
                                  hold +0.010 ns
   global routing after repair    setup -0.341 ns (tns -87.7),  setup -0.950 ns (tns -195),
                                  hold -0.022 ns                hold -0.012 ns
   detailed routing               no violation, 6,941,199 um,   no violation, 580,363 vias
                                  592,311 vias, no antenna left

The worst path at the tree stage runs from the parser's ``judge`` register of port 0 through the write-data
check to the enable of a fine clock gate copy (``_187721__split4``, -0.202 ns on estimated parasitics), across four
long-wire buffers. Such gate enables are what the ECO rounds' clock-gate step mends. Setup after global routing is
0.6 ns better than route-16's at the same stage. Whether the ECO rounds close the routed database as they closed
route-16's is not known until they run.

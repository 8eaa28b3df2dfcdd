route-16: the split clock gates on the base outline, from a clean clone
=======================================================================

This run (flow variant ``base``) builds the RTL of 1d3873c with the flow of 3116a13 (the clock tree of e3490e1
and the caught RSZ-0074 in the ECO rounds) on the 50% outline. It ran as ``make final FLOW_VARIANT=base
FLOW_CORES=8`` in a clean clone of 3116a13 with an empty ``build/``, beside shrink-4 (7 threads), which started
from its synthesis result, and then ``make -k signoff-record check-floorplan checks`` on the same variant. It
repeats route-15, whose build folder was lost before sign-off, and every figure the two logs share is the same:
the tree stage, global routing, the wire and via counts and all three ECO rounds.

Timeline: synthesis 08:26 to 08:32, placement to 08:52, tree stage to 09:04, global routing to 09:21, detailed
routing with its antenna rounds to 11:11 (1 hour 50 minutes), the first ECO round to 12:21 and its sign-off
parasitics to 12:31, the second round to 13:16.

Placement, tree and routing
---------------------------

The tree stage put the latest register of ``clk_core`` at 2.739 ns on estimated parasitics (route-14: 2.784 ns)
and ``clk_ring`` at 1.118 ns, with 420 clock pads added in the first pass and none left to move after repair.
Global routing left setup at -0.950 ns (tns -195; route-14 -1.195 and -432) and hold at -0.012 ns after its
repair. Detailed routing ended with no violation: 580,363 vias.

ECO rounds
----------

.. code-block:: text

   round 1   before: setup -1.467 ns (tns -78.9), hold -0.116 ns
             electrical 7 pins, three SRAM outputs buffered; clock pins 6 over 0.170 ns, 3 buffers (route-14: 76)
             late clock: latest 2.889 ns, none over 2.920 ns; early clock 102 buffers
             after: setup +0.075 ns, hold +0.050 ns; 517 cells added, 1,752 nets touched
   round 2   before: setup -0.198 ns (tns -0.7), hold -0.019 ns
             late clock: 56 pins over 2.920 ns, latest 2.952 ns, none removed
             setup repair with buffers stopped on RSZ-0074 and was caught (FLW-765)
             after: setup +0.116 ns, hold +0.050 ns; 58 cells added, 437 nets touched

shrink-7: the RTL of b2028dc on the shrunk outline
==================================================

This run (flow variant ``shrink``) builds the shrunk block (die 1,767.92 x 2,560 um) from route-19's synthesized
netlist of the RTL of b2028dc. It ran as ``make route FLOW_VARIANT=shrink FLOW_CORES=7`` in route-19's clone, started
once the base's synthesis result was there, and then ``make final FLOW_VARIANT=shrink FLOW_CORES=7``. The clone was
brought forward to 7510786 during detailed routing, as route-19 records.

Timeline: start 23:14, placement to 23:37 with the spare-cell step (46 groups of 9 cells and a tie cell, 460
cells), tree stage to 23:51, global routing to 00:30, detailed routing with its antenna rounds to 03:08 (2 hours 38
minutes at 7 threads; four rounds of antenna repair, 283, 53, 5 and 2 diodes), then ``make final``.

Tree and global routing
-----------------------

.. code-block:: text

   stage                          shrink-7 (RTL of b2028dc)      shrink-6 (RTL of 18a9855)
   tree, clk_core                 latest 2.825 ns, skew 0.318    latest 2.749 ns
   tree stage after repair        setup -0.508 ns (tns -266.4),  not recorded
                                  hold +0.005 ns
   global routing after repair    setup -1.056 ns (tns -231.8),  setup -0.890 ns (tns -220.9),
                                  hold -0.142 ns, no overflow    hold -0.180 ns
   detailed routing               no violation, 7,432,927 um,    no violation, 7,387,985 um,
                                  608,560 vias                   608,058 vias
   utilization after global       56.27%                         56.08% after detailed routing
   routing

``make check-clock CHECK_STAGE=4_cts`` fails at the tree stage on insertion (2.825 ns against that stage's 2.8 ns;
skew 0.318 ns passes); the routed limit is 3.0 ns, and the ECO rounds' late-clock step works on the latest
branches. The utilization after global routing (cells 1,553,146 um2, macros 962,322 um2, core 4,470,415 um2)
leaves 0.23 points to the upper end of 56% +- 0.5, and the ECO rounds of route-18 added 0.22 points, so the final
database may miss the range.

Checks on the routed database
-----------------------------

``make check-scan check-utilization FLOW_VARIANT=shrink CHECK_STAGE=5_3_fillcell FLOW_CORES=1`` on the database
after detailed routing, before any ECO round:

.. code-block:: text

   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS utilization: 56.31% (cells 1555013 um2, macros 962322 um2, core 4470415 um2, target 56% +- 0.5)

The ECO rounds, the final stage and sign-off had not finished when this record was written.

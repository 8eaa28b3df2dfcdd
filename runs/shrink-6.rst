shrink-6: the repaired RTL on the shrunk outline, to detailed routing
=====================================================================

This run (flow variant ``shrink``) builds the shrunk block (die 1,767.92 x 2,560 um) from the synthesized netlist of
the RTL of 18a9855 (route-17's synthesis, whose key the clean clone of 05561ce found current) with the flow of
05561ce. It ran as ``make route FLOW_VARIANT=shrink FLOW_CORES=7`` beside route-18 (8 threads), and then ``make
final FLOW_VARIANT=shrink FLOW_CORES=8``, whose three ECO rounds were still running when this record was written.
A first start as ``make final`` at 14:41 was stopped during placement and started again at once as ``make
route``, so that the ECO rounds could take a thread count of their own.

Timeline: floorplan to 14:41, placement to 15:08 with the spare-cell step (46 groups of 9 cells and a tie cell, 460
cells), tree stage to 15:26, global routing to 15:56, detailed routing with its antenna rounds to 18:45 (2 hours
49 minutes at 7 threads; five rounds of antenna repair, 249, 45, 4, 4 and 1 diodes), the first ECO round from
then on.

Tree and routing
----------------

.. code-block:: text

   stage                          shrink-6 (RTL of 18a9855)      shrink-4 (RTL of 1d3873c)
   tree, clk_core latest          2.749 ns                       2.727 ns
   global routing after repair    setup -0.890 ns (tns -220.9),  setup -0.497 ns (tns -11.8),
                                  hold -0.180 ns                 hold -0.005 ns
   detailed routing               no violation, 7,387,985 um,    no violation, 7,187,842 um,
                                  608,058 vias                   590,384 vias

Global routing's hold repair stopped on one endpoint (RSZ-0064): the scan input of port 0's transmit FIFO entry
``u_port0.u_link.u_tx.fifo_entry[0][45]_reg/SCD``, fed by the address table's ``ram_write_data[32]_reg``, whose
register sits on the engine's branch and is clocked 0.61 ns before the capturing register on port 0's branch at
the fast corner (1.206 against 1.813 ns, estimated parasitics); the same path has 5.7 ns of setup slack. The ECO
rounds' hold step puts delay cells at such pins. Setup after global routing is 0.4 ns worse than shrink-4's at the
same stage.

Checks on the routed database
-----------------------------

``make check-scan check-utilization FLOW_VARIANT=shrink CHECK_STAGE=5_3_fillcell FLOW_CORES=2`` on the database
after detailed routing, before any ECO round:

.. code-block:: text

   SHIFT PASS 20 chains, longest 641
   CHECK PASS scan shift: 20 chains, longest 641
   CHECK PASS utilization: 56.08% (cells 1544693 um2, macros 962322 um2, core 4470415 um2, target 56% +- 0.5)

The final database's figures will differ by what the ECO rounds add (route-18 grew by 0.22 points from global
routing, 50.10%, to its final database).

First ECO round
---------------

.. code-block:: text

   round 1   before: setup -0.992 ns (tns -100.4 func, -125.4 shift), hold -0.094 ns
             electrical 11 pins, 10 drivers; clock pins 11 over 0.170 ns, none buffered
             late clock: 51 pins over 2.920 ns, latest 3.165 ns; 4 delay buffers or pads removed, then none
             over (latest 2.871 ns); early clock 0 buffers
             after: setup -0.100 ns (tns -0.2), hold +0.050 ns; 486 cells added, 1,819 nets touched

Unlike every earlier round 1 of either variant, its own view after the repair still misses setup (-0.100 ns).
The late-clock step of 569d12e took the latest register from 3.165 to 2.871 ns (shrink-4's first round: 3.035 ns,
none removed). The second and third rounds and the sign-off were not run when this record was written; the run
goes on in the same clone, and a later record gives its result.

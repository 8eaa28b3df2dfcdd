scan-order-1: scan chains ordered by clock gate, base to global routing
======================================================================

Route-19's final database carries 2,478 hold cells (40,457 um2, 0.8 points of utilization), and 1,441 of the
input pins they drive are scan-data (SCD) pins. Of route-19's 11,650 shift links (a register's Q to the next
register's SCD), 7,490 join registers below different clock gates, and 1,437 of the 1,441 links that needed hold
cells are among them. A link inside one gate's branch rarely needs one, because the two registers are clocked
by neighbouring leaves. The stitching ordered the chains by place alone (a serpentine over the die), so a chain
crossed from one gate's group to another's at most links.

This run tries the order by clock gate (``SCAN_ORDER = gate``, ``flow/scan_stitch.tcl``): the registers below
one gate follow each other, the groups in serpentine order of their centres, each group in serpentine order.
It ran as ``make grt FLOW_VARIANT=base FLOW_CORES=4`` in a clean clone with the order set to ``gate``, from
route-19's synthesis and floorplan (same keys), beside shrink-7's sign-off and CI, from 10:31 to 11:47. The
setting is committed with ``place`` as its value, so the flow of main still builds route-19 and shrink-7.

.. code-block:: text

   Scan order: 12180 flops in 292 clock-gate groups
   Scan order: 207 flops in 4 clock-gate groups
   Scan chain  0:  641 flops ... Scan chain 18:  642 flops, Scan chain 19:  207 flops

Results against route-19 at the same stages (the shift links and the areas by a scratch script over the
databases, which was not committed):

.. code-block:: text

   figure                                  route-19 (place order)     scan-order-1 (gate order)
   shift links between gates               7,490 of 11,650            1,369 of 11,774
   hold cells after the tree stage repair  1,621 inserted             689 inserted
   tree stage, after repair                setup -0.205 (tns -29.7),  setup -0.413 (tns -57.6),
                                           hold +0.017 ns             hold +0.030 ns
   global routing, before its repair       setup -1.613, hold -0.210  setup -0.894, hold -0.360 ns
   global routing, after repair            setup -0.118 (tns -5.2),   setup -0.264 (tns -27.4),
                                           hold -0.040 ns             hold +0.030 ns
   hold cells in the database              2,147 (35,052 um2)         1,005 (16,411 um2)
   shift links with hold cells             1,236                      89
   clock buffers (clkbuf*, clock cells)    4,924 (124,325 um2)        4,365 (111,743 um2)
   other buffers                           11,505 (107,801 um2)       10,688 (99,204 um2)
   logic                                   52,583 (483,430 um2)       52,151 (473,396 um2)
   utilization                             50.29%                     49.29%

The gate order takes 49,756 um2 of cells out, a full point of utilization: the hold cells on the chains
almost vanish, and the tree has 559 cells fewer. The placer pulls each gate's registers closer along their scan
net, so the tree stage splits fewer gates. Setup after global routing is 0.146 ns worse (tns -27.4 against
-5.2 ns), within what the ECO rounds repaired on route-19 (-0.791 ns before its first round).

The result is too good for the base outline: route-19's ECO rounds added 0.21 points, so the base would end
near 49.5%, the lower end of 50% +- 0.5, where route-19 ended 0.02 points over the upper end. Taking the order
means sizing the base's outline again, or taking the order on the shrunk block only, whose strip is derived
from the base's area anyway. Neither was decided here, and no detailed routing, ECO round or sign-off was run
with this order. The scan shift simulation passes on this run's global-routing database
(``scripts/scan_shift_sim`` on ``5_1_grt.odb``, 3 threads):

.. code-block:: text

   SHIFT PASS 20 chains, longest 642
   CHECK PASS scan shift: 20 chains, longest 642

cts-trial-3: clock buffers sized to their loads
===============================================

Route-10 ended 0.9 points over the utilization target. Its 4,151 tree buffers took 0.186 mm2, and 3,623
of them, every buffer that the tree builder made below a fine gate, were sg13g2_buf_16 (45.4 um2). Each
of these drives eight registers or eight buffers at most. This trial repeats the tree step on route-10's
placement (``3_place.odb`` and ``3_place.sdc``), as cts-trial-2 did, with ORFS's ``do-cts``, the scripts and
settings of commit b45b0d2 (the kit's Liberty at every stage), a scratch work folder and 4 threads. Every clock
figure is from ``scripts/clock_tree.tcl`` at the tree stage (slow corner, 5% late derate, parasitics
estimated from placement).

Cause and fix
-------------

The first two tries named a smaller buffer for the leaves, ``-sink_clustering_buffer sg13g2_buf_8`` and then
``-tree_buf sg13g2_buf_8`` as well. The builder reported sg13g2_buf_8 as its sink buffer both times but
still made all 3,623 buffers sg13g2_buf_16, and the tree, the pads and every clock figure came out exactly
as in cts-trial-2. On nets of this size (the largest fine gate has a few dozen registers) the builder puts
its root buffer in every segment. With ``-root_buf sg13g2_buf_8`` the same buffers are 8x.

.. code-block:: text

   -sink_clustering_buffer:  clk_core insertion 2.735 ns (mean 2.628), skew 0.396 ns   3,623 x sg13g2_buf_16
   -tree_buf as well:        clk_core insertion 2.735 ns (mean 2.628), skew 0.396 ns   3,623 x sg13g2_buf_16
   -root_buf sg13g2_buf_8:   clk_core insertion 2.691 ns (mean 2.580), skew 0.441 ns   3,623 x sg13g2_buf_8
   CHECK PASS clock tree: clk_core insertion 2.691 ns (mean 2.580), skew 0.441 ns; clk_ring insertion 1.086 ns
   (mean 1.014), skew 0.153 ns (stage cts, limits 2.8 ns, 0.5 ns)

The smaller buffers make the subtrees below the fine gates about 50 ps faster on average, and the padding
against the latest unpadded register then added 528 pads in three passes (484 before). The latest register
is 44 ps earlier and the skew 45 ps wider, still within the tree stage's limits.

.. list-table::
   :header-rows: 1

   * - tree
     - cell area at the tree stage (um2)
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold at SRAM inputs, slow and fast (ns)
   * - sg13g2_buf_16 below the fine gates
     - 1,558,504
     - -0.698
     - -121.6
     - +0.005
     - 0.034, 0.030
   * - sg13g2_buf_8 below the fine gates
     - 1,478,076
     - -0.677
     - -115.0
     - +0.030
     - 0.040, 0.030

The change takes 80,428 um2 off the cell area, 1.6 points of utilization on the 50% outline. It was adopted
in commit bc5094e, before the tree stage of route-11.

Not checked
-----------

Nothing was routed, so the routed limits (3.0 and 0.6 ns) are untested here. Clock power was not
measured, the fast corner was looked at only for hold at the SRAM inputs, and the placement is route-10's,
not the one that route-11 builds its tree on.

route-8: the register-pairing netlist with the new clock tree
=============================================================

This run (flow variant ``r9``) is the first of the RTL at b97ae59, with the synthesis of run synth-1 and the
clock tree of run cts-1. It was still in detailed routing when this record was written.

Synthesis and placement
-----------------------

12,124 flops in 15 core chains of at most 795 and the ring node's chain of 207. Placement ends at 49%
utilization before the tree (design area 2.438 mm2 with the macros).

Clock tree
----------

.. code-block:: text

   Clock gates with loads over 500 um apart: 128, split by 355 clones
   SRAM clock pins moved above their delay buffers: 19, delay buffers removed: 42
   Registers on upper clock tree levels over 60 um from their driver: 39 moved to a leaf buffer, 17 given a
   buffer of their own
   Gated branches over 0.25 ns ahead of their clock's mean: 5 buffers in 1 rounds

   clk_core   11917 flops  insertion max 3.053 ns  mean 2.729 ns  min 2.456 ns  skew 0.596 ns
   clk_ring     207 flops  insertion max 1.240 ns  mean 1.064 ns  min 0.865 ns  skew 0.376 ns
   CHECK FAIL clock tree: ... over: clk_core insertion

Skew is within 0.6 ns, and insertion is 53 ps over 3.0 ns (route-7: 3.746 and 0.896 ns). On route-7's
placement the same tree had 34 ps to spare (cts-1), so this netlist's placement takes about 0.09 ns more.

Global routing
--------------

.. code-block:: text

   Total          3714064        874586           23.55%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7836739 um
   setup repair (functional), final WNS 0.000, no endpoint left
   hold repair (merged), final -0.035 ns
   antennas: 527, 198, 26, 7, 2 and 0 violations

No edge overflowed, and functional setup repaired to no violation on the global routes (route-7: -0.475 ns,
two clock-gate enables). Hold stops at -0.035 ns under the merged constraints.

Not yet run
-----------

Detailed routing, the ECO rounds, GDS and sign-off. The clock check misses insertion by 53 ps.

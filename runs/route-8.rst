route-8: the register-pairing netlist with the new clock tree
=============================================================

This run (flow variant ``r9``) is the first of the RTL at b97ae59, with the synthesis of run synth-1 and the
clock tree of run cts-1 (flow f20fdaa to detailed routing, then the ECO rounds of the flow named in each
section below).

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

Detailed routing
----------------

.. code-block:: text

   15 router iterations in all, four antenna rounds: 132, 13 and 3 diodes, then none
   Total wire length = 6417916 um, vias 554128; 0 violations
   Elapsed time: 1:36:31, 11 threads (CPU 922%)

Sign-off's ``rtl`` check on this database (``--only rtl``, before any ECO) passes all 7 items: the
register-pairing netlist proves equal to the RTL, so the ``rtl`` pending row is removed. Its utilization is
49.71% (cells 1.515 mm2). On sign-off's own parasitics, read by the first ECO round before any edit:
functional setup -0.879 ns (19.0 ns in all), hold -0.050 ns under the merged constraints. The global route
had read functional setup as met.

First ECO round (flow 20d629a)
------------------------------

The first round of ``flow/eco_signoff.tcl`` on sign-off's parasitics of this database, with the nets that it
touches rerouted and every other wire kept (until route-7's rounds every net was routed again):

.. code-block:: text

   Electrical passes: 404 pins over a target, 852 driver size steps
   Register clock pins over 0.170 ns: 1, one buffer added
   Late clock round 1: 3 register clock pins over 2.950 ns, latest 2.963 ns; 1 delay buffer removed
   Setup: 47 + 1 cells sized up, 12 pin swaps; hold: 213 hold buffers
   After the repair: setup +0.150 ns, hold +0.050 ns (changed nets without wire)
   1237 nets touched, 1023 of them had a wire and were routed again
   antenna rounds: 83, 12, 3 and 0 nets; 288 diodes

The electrical count did not fall: 400 of the 404 pins were drivers of long nets over the design-wide
capacitance target of 240 fF, which no size of their driver meets (their own limits are higher, and sign-off
passes them), so each was sized up three times over. That added about 16,000 um2 of cells, and utilization
rose from 49.71% to 50.03%. The target is replaced by each driver's own limit since.

Sign-off on the result (``--only parasitics,slack,electrical,clocks,routing,antenna``, run so_r9e1):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row bleak_ssp:electrical: remove the row
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.25684 ns (at least 0), our_hash[2]_reg/Q to
           u_port0.u_link.u_tx.crc[7]_reg/D; 6 of 25453 endpoints miss, by 0.8286 ns in all

Every electrical item passes, so the ``electrical`` row is removed; hold passes at every corner. The worst
path starts with a 1x buffer (place36735) that drives 206 fF at 1.30 ns of slew, one of the long nets that
the round rerouted. The repair read this round 0.41 ns better than sign-off on that path.

The own clock check on the routed tree (slow corner, sign-off's parasitics):

.. code-block:: text

   clk_core   11917 flops  insertion max 3.002 ns  mean 2.643 ns  min 2.271 ns  skew 0.731 ns
   clk_ring     207 flops  insertion max 1.120 ns  mean 0.902 ns  min 0.731 ns  skew 0.389 ns

The latest register reads 53 ps later after rerouting than the round's 2.949 ns, and 379 registers below a
few clock gates, whose branch has a long-wire buffer (wire38947) and no delay buffer, are clocked under
2.40 ns, so skew is 0.131 ns over. The next round takes the insertion target to 2.92 ns and adds a buffer
ahead of each gate whose registers lie more than 0.5 ns ahead of the latest register (on this database's
parasitics, before rerouting: skew 0.596 ns, insertion 2.919 ns).

Second ECO round and end of the run
-----------------------------------

The second round (flow f2d8fc1, setup margin 0.3 ns) ran on the parasitics of run so_r9e1. Its own log read,
before any edit: setup -0.257 ns, hold +0.013 ns; 193 register clock pins over the insertion target of 2.92 ns,
the latest at 2.899 ns after three delay buffers were removed; 20 buffers ahead of early clock gates; 42 hold
buffers; after the repair, setup +0.300 ns and hold +0.050 ns on the round's own estimate (changed nets without
wire); 109 cells changed and 64 added, 380 nets touched and 316 of them routed again. The machine stopped during
its last antenna round, and the variant's databases (kept outside the repository) were lost with it, so the round
has no result, no GDS was written and no sign-off ran on it. The next run, route-9, repeats the flow from
synthesis as the base variant.

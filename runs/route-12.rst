route-12: the slow gate buffered and the early-clock step bounded, through make signoff with two ECO rounds
==========================================================================================================

This run (flow variant ``base``) builds the RTL of 8ff5530 with the flow of f266fdd. It ran in a clean clone with
an empty ``build/``, first as ``make route FLOW_CORES=14`` and then as ``make signoff ECO_ROUNDS=2
FLOW_CORES=14``, which took up the routed database and ran two ECO rounds, the final stage, the sign-off and
our checks. Synthesis, placement, the tree and routing gave the same figures as route-11 (the flow up to
routing is unchanged and its thread count pinned), so this record covers the ECO rounds and the result.
Commits 637bfb6 and 2129d8c came after the run and are not in it (a free name for each gate buffer, and an
SRAM pin buffered once a round).

ECO rounds
----------

The changes from route-11's first round are in the ECO script (a446965). A clock gate whose routed stage
takes over 0.45 ns gets an sg13g2_buf_16 beside it, the early-clock step aims at the insertion target of
2.92 ns where the latest register lies beyond it, an SRAM pin that stays over its limit gets a buffer beside
it, and endpoints that the hold repair leaves under 20 ps get a delay cell at the pin.

.. code-block:: text

   round 1, on the routed database
     before: setup -0.792 ns (tns -36.3 func, -67.2 shift), hold -0.093 ns
     electrical: 11 pins; B_DOUT[19] and B_DOUT[24] of u_port1.u_txbuf.u_odd buffered (B_DOUT[24] three times)
     clock pins over 0.170 ns of slew: 64, 11 buffers at their registers
     slow gates: _184299__split1 (0.938 ns) and _184346__split4 (0.481 ns) buffered
     late clock: 8 register clock pins over 2.92 ns, latest 3.703 ns; no delay buffer removed
     early clock: 278 buffers ahead of clock gates (route-11: 1,346)
     after the repair, changed nets without wire: setup +0.153 ns (func), +0.103 ns (shift), hold +0.050 ns
     201 cells changed or moved, 680 added, 1,625 nets touched
   round 2
     before: setup -0.113 ns (tns -0.34), hold -0.195 ns
     electrical: u_port0.u_txbuf.u_odd A_CLK buffered; 18 clock buffers at their registers
     slow gates: none; late clock: 15 pins over 2.92 ns, latest 3.057 ns, none removed; early clock: 6 buffers
     after the repair: setup +0.300 ns (func), +0.274 ns (shift), hold +0.050 ns
     119 cells changed or moved, 95 added, 464 nets touched

B_DOUT[24] was buffered three times in round 1, because the pin's old net keeps its extracted wire until it
is routed again, so the pin still read over its limit after the first buffer. Commit 2129d8c buffers a pin once
a round. The third round was left out to leave time for the sign-off.

Sign-off
--------

``signoff run signoff/bleak_ssp.toml -j 14 -D variant=base --record`` from ``make signoff``, in 34 minutes:

.. code-block:: text

   PASS  design, size, structure, bench, crossings, equiv, coverage, placement, antenna, grid, gatesim,
         mutants, parasitics, corners, rtl, power, macros, exceptions, constrained, sdc, routing, ir, lvs,
         drc, goals
   OPEN  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_port1.u_txbuf.u_odd.u_macro/B_DOUT[23]
           64.08 fF (at most 64)
   OPEN  slack        37 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.07851 ns (at least 0), u_port0.u_txbuf.u_odd.write_data[16]_reg/Q
           to u_port0.u_txbuf.u_odd.u_macro/A_DIN[16]; 4 of 25459 endpoints miss, by 0.1873 ns in all
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row bleak_ssp:clocks: remove the row
   SIGNOFF FAIL bleak_ssp-base (not signed off): 25 passed; failed: clocks; open: slack, electrical

The clocks check now passes on its own (route-11 had 20 register clock pins over 150 ps at the typical
corner), and fails only on its stale pending row, which is removed. Setup is +0.257 ns at every corner and
mode. Our checks on the final database:

.. code-block:: text

   CHECK PASS: floorplan and scan
   CHECK PASS scan shift: 20 chains, longest 629
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK PASS utilization: 49.87% (cells 1516904 um2, macros 962322 um2, core 4971062 um2, target 50% +- 0.5)
   CHECK FAIL clock tree: clk_core insertion 3.286 ns (mean 2.530), skew 1.002 ns; clk_ring insertion 1.051 ns
   (mean 0.999), skew 0.109 ns (stage routed, limits 3.0 ns, 0.6 ns), over: clk_core insertion, clk_core skew

============================ ================ ================
figure                       route-11         route-12
============================ ================ ================
setup (slow)                 +0.031 ns        +0.257 ns
hold (fast)                  -0.083 ns, 6     -0.0785 ns, 4
SRAM pins over a limit       3                1 (0.08 fF)
clock pins over 150 ps typ   20               0
clk_core insertion, skew     3.696, 1.429 ns  3.286, 1.002 ns
standard cells               1.535 mm2        1.517 mm2
utilization                  50.23%           49.87%
power (workload)             75.7 mW          72.0 mW
============================ ================ ================

The hold misses are on SRAM write-data inputs, whose hold at the fast corner the second round repaired to
+0.050 ns on its own view with the new nets timed without wire; the rerouting took them back under. The
clock tree still misses the routed limits: the two slow gates are gone, but the latest registers stay at
about 3.06 ns and the late-clock step found no delay buffer above them that it could take out. The idle
power check ran after the others: 10.9% (idle 6.570 mW, workload 60.186 mW, limit 15%), a pass.

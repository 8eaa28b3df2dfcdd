route-13: make signoff with three ECO rounds, every sign-off check passing on the base outline
=============================================================================================

This run (flow variant ``base``) builds the RTL of 8ff5530 with the flow of b85aba1. It ran as ``make signoff
FLOW_CORES=14`` in a clean clone with an empty ``build/``: synthesis to GDS with the default three ECO rounds,
then the sign-off and our checks. The clone started at a240d76 and took commits a97b94f to b85aba1 during
global routing. None of them changes an input of a stage before the ECO rounds, so the first ECO round was
the first stage to read them. Synthesis, placement, the tree and routing gave the same figures as route-11 and
route-12. The whole run took 2 hours 40 minutes to the sign-off (routing 36 minutes, each ECO round 12 to
35 minutes), and the sign-off 16 minutes.

ECO rounds
----------

Since route-12, an SRAM pin is buffered once a round (2129d8c), and an SRAM output over 95% of its 64 fF limit
at the slow corner is buffered too (9916992). The first two rounds then did what route-12's did, except that
the second round also buffered ``B_DOUT[23]`` of ``u_port1.u_txbuf.u_odd``, the pin that route-12 left at
64.08 fF. The third round repaired the hold misses that the second round's rerouting had left.

.. code-block:: text

   round 1, on the routed database
     before: setup -0.792 ns (tns -36.3 func, -67.2 shift), hold -0.093 ns
     electrical: 11 pins; B_DOUT[19] and B_DOUT[24] of u_port1.u_txbuf.u_odd buffered once each
     clock pins: 64 over 0.170 ns, 11 buffers; slow gates: 2 buffered; late clock: latest 3.703 ns, none removed
     early clock: 278 buffers
     after the repair, changed nets without wire: setup +0.153 ns, hold +0.050 ns; 677 cells added
   round 2
     before: setup -0.107 ns (tns -0.32), hold -0.194 ns
     electrical: A_CLK of u_port0.u_txbuf.u_odd and B_DOUT[23] of u_port1.u_txbuf.u_odd buffered
     clock pins: 18 buffers; late clock: latest 3.057 ns, none removed; early clock: 6 buffers
     after the repair: setup +0.300 ns, hold +0.050 ns; 102 cells added, 461 nets touched
   round 3
     before: setup +0.034 ns, hold -0.078 ns; SRAM outputs over 60.8 fF: none
     late clock: 19 pins over 2.92 ns, latest 3.284 ns, none removed
     after the repair: setup +0.124 ns, hold +0.050 ns; 23 cells added, 48 nets touched

Sign-off
--------

The first sign-off from ``make signoff`` failed only on two pending rows that no longer applied: slack and
electrical passed on their own, and a pending row under which nothing fails is an error.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row bleak_ssp:electrical: remove the row
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row bleak_ssp:slack: remove the row
   SIGNOFF FAIL bleak_ssp-base (not signed off): 26 passed; failed: slack, electrical; not applicable: lock,
   frozen, rebuilt, levels, faults, record

The two rows were taken out of the pending list in the clone, with nothing else changed, and
``signoff run signoff/bleak_ssp.toml -j 14 -D variant=base --record`` ran again on the same database:

.. code-block:: text

   PASS  design, size, structure, bench, crossings, equiv, placement, coverage, electrical, antenna,
         parasitics, slack, corners, grid, gatesim, rtl, power, mutants, macros, constrained, exceptions,
         clocks, sdc, routing, ir, lvs, drc, goals
   N/A   lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bleak_ssp-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.213 ns (func, slow) and +0.380 ns (shift, slow), hold +0.063 ns (fast) and +0.105 ns (typical).
The static drop is 0.268% (3.2 mV), DRC finds nothing and LVS passes. Our checks on the final database:

.. code-block:: text

   CHECK PASS: floorplan and scan
   CHECK PASS scan shift: 20 chains, longest 629
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK PASS utilization: 49.88% (cells 1517395 um2, macros 962322 um2, core 4971062 um2, target 50% +- 0.5)
   CHECK FAIL clock tree: clk_core insertion 3.284 ns (mean 2.530), skew 0.999 ns; clk_ring insertion 1.051 ns
   (mean 0.999), skew 0.109 ns (stage routed, limits 3.0 ns, 0.6 ns), over: clk_core insertion, clk_core skew
   CHECK PASS idle power: 10.9% (idle 6.570 mW, workload 60.190 mW, limit 15%)

============================ ================ ================
figure                       route-12         route-13
============================ ================ ================
ECO rounds                   2                3
setup (slow)                 +0.257 ns        +0.213 ns
hold (fast)                  -0.0785 ns, 4    +0.063 ns
SRAM pins over a limit       1 (0.08 fF)      0
clk_core insertion, skew     3.286, 1.002 ns  3.284, 0.999 ns
standard cells               1.517 mm2        1.517 mm2
utilization                  49.87%           49.88%
power (workload)             72.0 mW          72.0 mW
idle ratio                   10.9%            10.9%
============================ ================ ================

The clock tree still misses the routed limits. The latest registers reach 3.28 ns after the third round, and
the late-clock step finds no delay buffer above them. Five attempts (route-9 to route-13) have missed the
routed limits, so the target stays listed with its best figure (route-10: 3.040 ns and 0.673 ns).

Hand-off views of the base
--------------------------

The hand-off scripts were tried on this database before the shrunk block exists, with ``make handoff
HANDOFF_VARIANT=base`` (sign-off's parasitics of this run) and ``make integration-trial`` on the views, both in
folders of their own. The views now read the kit's Liberty (b85aba1). Every step passed:

.. code-block:: text

   HANDOFF PASS views: bleak_ssp.lef, bleak_ssp.v and bleak_ssp.pg.v
   HANDOFF PASS sdc func read back: worst setup 0.015 ns, hold 0.127 ns
   HANDOFF PASS sdc shift read back: worst setup 0.309 ns, hold 0.127 ns
   HANDOFF PASS liberty: bleak_ssp_slow_1p08V_125C.lib, bleak_ssp_typ_1p20V_25C.lib, bleak_ssp_fast_1p32V_m40C.lib
   CHECK PASS integration slow_1p08V_125C: 695 pins reachable, nothing on TopMetal2, port slack setup/hold
   phy 0.859/0.262, axis 0.646/0.492, cmdq 1.161/0.402, stsq 0.669/0.285, ring 20.417/0.253 ns
   CHECK PASS integration fast_1p32V_m40C: 695 pins reachable, nothing on TopMetal2, port slack setup/hold
   phy 2.811/0.049, axis 2.214/0.153, cmdq 2.567/0.109, stsq 2.267/0.087, ring 21.308/0.065 ns

The read-back times the delivered netlist with the slow parasitics alone and without the flow's own
constraints file, so its setup figure is not sign-off's. The integration trial placed the base-width block,
with the strip of the present shrink settings (196.80 um) beside it.

Not checked or not met
----------------------

- The clock tree's routed insertion and skew, as above.
- The RTL of this run has the transmit link fault that the release sweep (commit d425565) found after the run
  started: a frame held behind ``phyN_tx_ready`` can go out with the next staged frame's fields. The database
  signs off the RTL of 8ff5530 as it was, and its bench did not contain the sweep.
- The lock check had nothing to compare in the clone, which has no copy of the locked limits beside it;
  ``signoff lock`` passes in the project's own checkout.
- The sign-off verdict above comes from a second sign-off run, in the same clone, after the stale rows were
  removed from its pending list by hand. ``make signoff`` itself ended in SIGNOFF FAIL on those rows.

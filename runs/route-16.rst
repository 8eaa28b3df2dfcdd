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
parasitics to 12:31, the second round to 13:24 and the third, with the final stage, to 14:00. The
sign-off took 37 minutes (14:00 to 14:37) and our checks followed.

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
   round 3   before: setup -0.153 ns (tns -0.6), hold +0.044 ns
             late clock: 36 pins over 2.920 ns, latest 2.940 ns, none removed
             setup repair with buffers stopped on RSZ-0074 and was caught again
             after: setup +0.090 ns, hold +0.050 ns; 2 cells added, 8 nets touched

In rounds 2 and 3 the nets that the caught repair had touched had lost their wires (FLW-747 counts none with a
wire), and the detailed router routed them with the rest.

Sign-off
--------

.. code-block:: text

   PASS  design, size, structure, crossings, antenna, parasitics, electrical, slack, corners, placement,
         equiv, grid, bench, exceptions, constrained, clocks, sdc, routing, coverage, power, rtl, gatesim,
         macros, drc, ir, mutants, lvs, goals
   SIGNOFF PASS bleak_ssp-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable because the clone has no copy of the locked limits beside it; the clone's
``signoff/bleak_ssp.limits.toml`` is the locked file, which ``signoff lock`` in the project's checkout passes.

========================================= =================== ===================
figure                                     route-14             route-16
========================================= =================== ===================
setup, func, slow                          +0.180 ns            +0.026 ns
setup, shift, slow                         +0.219 ns            +0.305 ns
hold, fast                                 +0.062 ns            +0.062 ns
port registers' clock skew                 0.534 ns (over)      0.290 ns
clock slew at registers, typical           120 ps               106 ps
static IR drop                             0.301%               0.306%
power                                      69.4 mW              70.2 mW
cell area                                  1.512 mm2            1.519 mm2
utilization (our check)                    49.77%               49.91%
routed clk_core insertion, skew (ours)     3.148, 0.852 ns      2.939, 0.592 ns
========================================= =================== ===================

Our checks: floorplan and scan pass (20 chains, longest 631), scan shift passes on the placed database (no wrong bit; the check then read ``3_place.odb``), four-state
passes (13 control outputs known for 400 cycles), gated share 98.6%, utilization 49.91%, and the routed clock
tree passes for the first time: ``clk_core`` insertion 2.939 ns (mean 2.612 ns) and skew 0.592 ns, ``clk_ring``
1.076 ns and 0.215 ns, against 3.0 ns and 0.6 ns. Idle power passes at 11.6% (idle 6.800 mW, workload
58.473 mW; route-14 11.3%). The skew is 8 ps inside its limit, so a later change can
push it over. This is the run that ``runs/signoff.csv`` records for the base.

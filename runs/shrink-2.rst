shrink-2: the shrunk block signed off
=====================================

This run (flow variant ``shrink``) builds the RTL of the transmit link fix (1d3873c) on the shrunk outline, die
1,767.92 x 2,560 um, from the base's synthesized netlist of route-14. It ran as ``make signoff-variant
FLOW_VARIANT=shrink FLOW_CORES=7`` in the same clean clone of 1d3873c as route-14, started once route-14's
synthesis had finished and run side by side with it (``make signoff`` runs the two variants one after the other;
they were split here to fit the session). The flow took 2 hours 31 minutes from the copy of the netlist to the
final database, with every stage at 7 threads; the sign-off took 21 minutes and our checks about 20.

Placement, tree and routing
---------------------------

The spare-cell step placed 46 groups of 9 cells and a tie cell (460 cells) after global placement. Placement
repair left setup at -0.196 ns in the flow's own view, hold +0.030 ns. Global routing had no overflow, at 30.18%
of the edges' capacity (25.12% on the base), with setup at -0.633 ns and hold at -0.100 ns after its repair.
Detailed routing took 32 minutes and ended with no violation (7,178,930 um of wire, 588,205 vias).

ECO rounds
----------

.. code-block:: text

   round 1   before: setup -0.754 ns (tns -43.0), hold -0.057 ns
             electrical 12 pins; clock pins 1 buffer; late clock: latest 2.897 ns; early clock 10 buffers
             after: setup +0.151 ns, hold +0.050 ns; 194 cells added, 939 nets touched
   round 2   before: setup -0.156 ns, hold -0.178 ns
             late clock: 53 pins over 2.920 ns, latest 3.096 ns, none removed; early clock 20 buffers
             after: setup +0.286 ns, hold +0.050 ns; 92 cells added, 584 nets touched
   round 3   before: setup -0.089 ns, hold +0.048 ns
             after: setup +0.102 ns, hold +0.050 ns; 2 cells added, 10 nets touched

Sign-off
--------

.. code-block:: text

   PASS  design, size, frozen, structure, crossings, placement, equiv, parasitics, electrical, slack,
         corners, antenna, grid, bench, exceptions, constrained, clocks, sdc, power, macros, lvs, drc,
         coverage, rtl, gatesim, routing, ir, mutants, goals
   SIGNOFF PASS bleak_ssp-shrink: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project folder, which has no locked copy beside it.

====================================== ============================== ==============================
figure                                 shrink-2                       route-14 (base, for comparison)
====================================== ============================== ==============================
setup, func / shift, slow              +0.068 / +0.407 ns             +0.180 / +0.219 ns
hold, fast                             +0.060 ns                      +0.062 ns
port skew (sign-off ``clocks``)        0.182 ns                       0.534 ns (limit 0.5)
static IR drop                         0.286% (3.4 mV)                0.301% (3.6 mV)
power, workload run                    70.0 mW                        69.4 mW
utilization (our check)                55.60%                         49.77%
die area                               4,525,875 um2                  5,029,683 um2
wire, vias                             7,186,282 um, 590,997          6,833,201 um, 582,317
====================================== ============================== ==============================

Our checks
----------

.. code-block:: text

   CHECK PASS: floorplan and scan
   CHECK PASS scan shift: 20 chains, longest 631
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS gated share: clk_core 99.5%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK PASS utilization: 55.60% (cells 1523176 um2, macros 962322 um2, core 4470415 um2, target 56% +- 0.5)
   CHECK FAIL clock tree: clk_core insertion 3.089 ns (mean 2.597), skew 0.720 ns; clk_ring insertion 1.085 ns
              (mean 1.002), skew 0.131 ns (stage routed, limits 3.0 ns, 0.6 ns)
   CHECK PASS idle power: 11.2% (idle 6.463 mW, workload 57.702 mW, limit 15%)
   CHECK PASS pins: 276 west, 176 north, 111 south, 132 east pins as in the base (route-14)

The routed clock tree misses as on every base run (listed in the pending rows). Utilization lies 0.40 points
under 56%, inside the half point. The strip was derived from route-12's area; route-14's cells are 5,500 um2
smaller, which is where most of the 0.40 points go.

Hand-off
--------

``make handoff HANDOFF_VARIANT=shrink`` built every view from this database and sign-off's parasitics, and
``make integration-trial`` passed at the slow and fast corners:

.. code-block:: text

   HANDOFF PASS views: bleak_ssp.lef, bleak_ssp.v and bleak_ssp.pg.v in build/handoff
   HANDOFF PASS sdc func read back: worst setup -0.109 ns, hold 0.150 ns
   HANDOFF PASS sdc shift read back: worst setup 0.317 ns, hold 0.150 ns
   HANDOFF PASS liberty: slow, typical and fast models, one session each
   CHECK PASS integration slow_1p08V_125C: 695 pins reachable, nothing on TopMetal2, port slack setup/hold
              phy 0.675/0.270, axis 0.574/0.448, cmdq 1.310/0.352, stsq 0.559/0.493, ring 20.083/0.312 ns
   CHECK PASS integration fast_1p32V_m40C: 695 pins reachable, nothing on TopMetal2, port slack setup/hold
              phy 2.681/0.018, axis 2.143/0.089, cmdq 2.552/0.143, stsq 2.270/0.147, ring 21.183/0.092 ns

The functional constraints, read back on the delivered netlist with the slow parasitics alone, give a worst
setup of -0.109 ns, where sign-off's slack check on the same database reads +0.068 ns. The read-back only judges
that the constraints read without a warning, and the difference was not analysed.

shrink-4: the shrunk block with the split clock gates, from a clean clone
=========================================================================

This run (flow variant ``shrink``) builds the shrunk block (die 1,767.92 x 2,560 um) from route-16's synthesized
netlist with the flow of 3116a13. It ran as ``make final FLOW_VARIANT=shrink FLOW_CORES=7`` in the same clean
clone as route-16, started once route-16's synthesis had finished (08:38) and run beside it, and then ``make -k
signoff-record check-floorplan checks FLOW_VARIANT=shrink FLOW_CORES=7``. It repeats shrink-3, whose build folder
was lost during its sign-off, and every figure the two logs share is the same.

Timeline: placement to 08:58 with the spare-cell step (46 groups of 9 cells and a tie cell, 460 cells), tree
stage to 09:08, global routing to 09:39, detailed routing with its antenna rounds to 11:48 (2 hours 8 minutes;
four rounds of antenna repair, 98, 15 and 3 nets), the ECO rounds to 14:23 and the final stage to 14:35; the
sign-off then took about 42 minutes beside route-16's checks.

Tree and routing
----------------

The tree stage put the latest register of ``clk_core`` at 2.727 ns on estimated parasitics, with 25 fine gates
that clock a single register on a copy of their own. Global routing left setup at -0.497 ns and hold at -0.005
ns after its repair. Detailed routing ended with no violation: 7,187,842 um of wire and 590,384 vias.

ECO rounds
----------

.. code-block:: text

   round 1   before: setup -1.192 ns (tns -42.7), hold -0.084 ns
             electrical 18 pins; late clock: 40 pins over 2.920 ns, latest 3.035 ns, none removed;
             early clock 63 buffers
             after: setup +0.151 ns, hold +0.050 ns; 405 cells added, 1,344 nets touched
   round 2   before: setup -0.138 ns (tns -0.4), hold -0.107 ns
             clock pins 4 buffers; late clock: 50 pins over 2.920 ns, latest 3.092 ns, none removed
             after: setup +0.274 ns, hold +0.050 ns; 69 cells added, 518 nets touched
   round 3   before: setup -0.069 ns, hold -0.008 ns
             late clock: 47 pins over 2.920 ns, latest 3.223 ns, none removed; early clock 2 buffers
             after: setup +0.103 ns, hold +0.050 ns; 5 cells added, 12 nets touched

The latest registers (port 1's ``tb_rd_data``, transmit buffer and FIFO entries) hang on plain tree paths, not
on buffers the ECO rounds added, so the late-clock step, which removes only delay buffers, had nothing to
remove, and each round's early-clock and hold work moved the latest arrival further out (3.035, 3.092 and
3.223 ns on the parasitics of the round before).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bleak_ssp-shrink: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup +0.134 ns (func) and +0.508 ns (shift) at the slow corner, hold +0.064 ns at the fast one, port skew
0.268 ns, clock slew 117 ps, static drop 0.353% (4.2 mV), power 70.8 mW, utilization 55.77% in sign-off's
count. This is the run that ``runs/signoff.csv`` records for the shrink.

Our checks: floorplan and scan pass, scan shift passes on the placed database (20 chains, longest 631; the check then read ``3_place.odb``), four-state passes, gated share
98.6%, utilization 55.77%, idle power 11.3% (idle 6.602 mW, workload 58.662 mW). The routed clock tree fails:
``clk_core`` insertion 3.223 ns (mean 2.583 ns) and skew 0.837 ns against 3.0 ns and 0.6 ns (shrink-2: 3.089 and
0.720 ns), ``clk_ring`` 1.095 ns and 0.133 ns. ``make check-pins`` passes against route-16 (276 west, 176 north,
111 south, 132 east pins), and ``make handoff`` and ``make integration-trial`` pass on its views at both corners
(695 pins reachable, nothing on TopMetal2; the worst port setup slack at the slow corner 0.477 ns on ``stsq``,
the worst port hold at the fast corner 0.057 ns on the PHY ports).

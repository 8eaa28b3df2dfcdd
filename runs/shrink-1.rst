shrink-1: make signoff on the shrunk outline, stopped in the first ECO round
============================================================================

This run (flow variant ``shrink``, strip 196.80 um) was ``make signoff FLOW_VARIANT=shrink FLOW_CORES=14`` in
route-13's clone (b85aba1), from route-13's synthesis result. It stopped in its first ECO round, so it has no
final database and no sign-off.

Up to global routing it gave shrink-trial-2's figures exactly (setup -0.859 ns, TNS -200.9 ns, hold -0.045 ns
on the routes, 30.89% of the edges used, no overflow). Detailed routing took 39 minutes and ended with no
violation (7,351,126 um of wire), and sign-off's parasitics check passed on the routed database. The first
ECO round started from:

.. code-block:: text

   Before the ECO, func mode: worst setup -0.895 ns, tns -41.021 ns, worst hold -0.127 ns
   SRAM outputs over 0.0608 pF at the slow corner: 4
   Electrical pass 1: 13 pins over a target, 13 drivers sized up or buffered
   Register clock pins over 0.170 ns at the slow corner: 62
   Slow clock-gate stages over 0.450 ns: 0 gates buffered
   [ERROR STA-2204] get_property  is not an object.

The late-clock step takes the clock of every register clock pin, and the 46 spare flops have their clock pin
tied low, so they have none. The base has no spare flops, which is why route-13 did not meet it. The late- and
early-clock steps now skip a clock pin without a clock. The fixed script ran dry on this run's global routes
(the same netlist, with the spares) through both clock steps to its end.

Not checked or not met
----------------------

- The ECO rounds, the final stage, the sign-off and our checks of the shrunk block did not run.
- The run was on the RTL of 8ff5530, with the transmit link fault that the release sweep found.

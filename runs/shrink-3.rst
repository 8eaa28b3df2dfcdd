shrink-3: the split clock gates on the shrunk outline (database lost before sign-off)
=====================================================================================

This run (flow variant ``shrink``) built the shrunk block from route-15's synthesized netlist with the flow of
3116a13, as ``make final FLOW_VARIANT=shrink FLOW_CORES=7`` beside route-15. Its final stage ended; its
sign-off had started when the machine was shut down, and its build folder was lost, so it has no sign-off record.
The figures were read from the flow's logs while it ran. Shrink-4 repeats it from the same commit.

.. code-block:: text

   tree stage    573 gate copies, 25 single-register gates; latest register 2.727 ns (estimated parasitics)
   detailed route 51 minutes
   round 1   before: setup -1.192 ns, hold -0.084 ns
             clock pins 9 buffers; late clock: 40 pins over 2.920 ns, latest 3.035 ns; early clock 63 buffers
             after: setup +0.151 ns; 405 cells added, 1,344 nets touched
   round 2   before: setup -0.138 ns, hold -0.107 ns
             clock pins 4 buffers; late clock: 50 pins over 2.920 ns, latest 3.092 ns
             after: setup +0.274 ns; 69 cells added, 518 nets touched
   round 3   before: setup -0.069 ns, hold -0.008 ns
             late clock: 47 pins over 2.920 ns, latest 3.223 ns (shrink-2: 3.096 ns)
             after: setup +0.103 ns; 5 cells added

The latest registers (port 1's ``tb_rd_data``, transmit buffer and FIFO entries, 2.92 to 3.06 ns on the routed
parasitics before the first round, against 2.727 ns estimated at the tree stage) hang on plain tree paths, not on
buffers the ECO rounds added, so the late-clock step, which removes only delay buffers, had nothing to remove.

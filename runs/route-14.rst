route-14: the transmit link fix on the base outline
===================================================

This run (flow variant ``base``) builds the RTL of the transmit link fix (1d3873c) on the 50% outline. It ran
as ``make signoff-variant FLOW_VARIANT=base FLOW_CORES=8`` in a clean clone of 1d3873c with an empty
``build/``, beside shrink-2 (7 threads), which started from its synthesis result. Synthesis gave 50,462 cells
without buffers, 12,192 flops and 292 clock gates. The flow took about 2 hours 55 minutes from synthesis to the
final database (detailed routing 30 minutes, the ECO rounds 32, 37 and 22 minutes), and the sign-off 24 minutes.

Placement, tree and routing
---------------------------

Placement repair left setup at +0.011 ns in the flow's own view and the tree stage -0.951 ns with the test
controls free (hold +0.026 ns). Global routing had no overflow, at 25.12% of the edges' capacity, and its repair
left -0.129 ns in its own view. Detailed routing ended with no violation (6,823,206 um of wire, 578,711 vias).

ECO rounds
----------

.. code-block:: text

   round 1   before: setup -1.251 ns (tns -75.7), hold -0.210 ns
             electrical 10 pins (two SRAM outputs buffered); clock pins 76 over 0.170 ns, 16 buffers
             late clock: latest 2.912 ns; early clock 47 buffers
             after: setup +0.141 ns, hold +0.050 ns; 409 cells added, 1,445 nets touched
   round 2   before: setup -0.109 ns, hold -0.092 ns
             clock pins 9 buffers; late clock: 10 pins over 2.920 ns, latest 3.149 ns, none removed
             after: setup +0.302 ns, hold +0.050 ns; 34 cells added, 431 nets touched
   round 3   before: setup -0.111 ns, hold -0.021 ns
             late clock: 14 pins over 2.920 ns, latest 3.148 ns, none removed
             after: setup +0.100 ns, hold +0.050 ns; 9 cells added, 21 nets touched

First sign-off, on the third round
----------------------------------

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.53425 ns (at most 0.5),
           axis_rx_tuser[10]_reg/CLK at 2.962, mean 2.428; 6 of 603 port registers over
   SIGNOFF FAIL bleak_ssp-base (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Every other check passed: setup +0.180 ns (func) and +0.219 ns (shift) at the slow corner, hold +0.062 ns at
the fast one, static drop 0.301%, power 69.4 mW, DRC 0, LVS pass. Our checks: floorplan and scan, scan shift (20
chains, longest 631), four-state, gated share 98.6%, utilization 49.77% and idle power 11.3% (idle 6.501 mW,
workload 57.416 mW) pass; the routed clock tree fails at 3.148 ns and 0.852 ns.

The six late port registers (``axis_rx_tuser[10:9]``, ``axis_rx_tdata[47:45]`` and ``axis_rx_tdata[12]``)
each hang on a buffer that the first or second round put beside the register for clock slew, at the far end of
a leaf wire of ``clkbuf_1_0__f__091412__split6``. The path to ``axis_rx_tuser[10]_reg`` on sign-off's slow
parasitics, without the derate:

.. code-block:: text

   clkbuf_1_0__f__091412__split6/X (sg13g2_buf_16)    slew 0.09  arrival 2.42
   eco_clkbuf_544137/A (sg13g2_buf_8)                 slew 0.33  arrival 2.57  (wire 0.15)
   eco_clkbuf_544137/X                                           arrival 2.77  (0.20)
   axis_rx_tuser[10]_reg/CLK                                     arrival 2.77

Every register over 2.92 ns (the late-clock step's target) sits behind such a buffer, so the step, which only
removes delay buffers, found nothing to remove. The clock-tap stage (``flow/eco_clock_taps.tcl``) moves such a
buffer beside the leaf's driver, so that it drives the long wire itself.

Clock-tap stage, tried and taken out
------------------------------------

The stage (commit 09fb274) ran after the third round with ``make final``. It found 14 registers over 2.92 ns,
all behind clock-pin buffers, moved the 14 buffers beside their leaf drivers and routed the 19 nets again with no
violation. Sign-off on that database then failed its clock checks worse than before:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.67295 ns (at most 0.5),
           axis_rx_tuser[10]_reg/CLK at 3.101, mean 2.428; 2 of 603 port registers over
           fail slew/func/typ_1p20V_25C: 621.84 ps (at most 150), axis_rx_tuser[10]_reg/CLK; 12 of 12192 pins over

A buffer beside the driver leaves the long wire between it and the register unbuffered, and the wire's own
resistance then sets the slew at the register, which is why the rounds had put the buffer at the register in the
first place. The arrival cannot come down by moving the buffer along the wire: the register is far from every
leaf under its fine clock gate, so a fix needs the gate's subtree to reach the port registers at the north edge
(for example a copy of the gate beside them), which is a change to the tree stage. The stage was taken out
(97e5573), the third round's database was put back as the final one (same stage keys, same file), and the miss
stands in the pending list with its figure. The sign-off of that database with the row then read:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.53425 ns (at most 0.5), axis_rx_tuser[10]_reg/CLK
           at 2.962, mean 2.428; 6 of 603 port registers over [open: ...]
   SIGNOFF OPEN bleak_ssp-base (not signed off): 27 passed; open: clocks; not applicable: lock, frozen,
   rebuilt, levels, faults, record

This is the run that ``runs/signoff.csv`` records for the base.

shrink-5: shrink-4 again, for the scan shift check on a final database and the late clock branch
================================================================================================

This run (flow variant ``shrink``) repeats shrink-4 on the RTL of 1d3873c with the flow of 3116a13, in a clean clone
of 7674ea4 whose ``scripts/checks.mk`` and scan shift scripts are those of d61f978, so that ``make checks`` shifts
the chains of the final database. It ran as ``make synth`` for the base and then ``make final FLOW_VARIANT=shrink``
at 6 threads (shrink-4 ran at 7), beside route-17. It describes the block of 1d3873c only.

Timeline: synthesis to 04:05, placement to 04:22, tree stage to 04:37, global routing to 05:14, detailed routing
with its antenna rounds to 07:41 (2 hours 27 minutes at 6 threads), the first ECO round from then on.

Every figure that it shares with shrink-4 so far is the same: the tree stage's latest register (2.727 ns on
estimated parasitics), global routing (setup -0.497 ns, tns -11.8, hold -0.005 ns) and the first ECO round
(before: setup -1.192 ns, tns -42.7, hold -0.084 ns; late clock 40 pins over 2.920 ns, latest 3.035 ns, none
removed; early clock 63 buffers; after: setup +0.151 ns, hold +0.050 ns).

Scan shift on the tree's database
---------------------------------

``make check-scan FLOW_VARIANT=shrink CHECK_STAGE=4_cts`` shifts the chains of ``4_cts.odb``, after the tree stage
has copied the fine clock gates and repaired hold on the chains' nets:

.. code-block:: text

   Chain 19: length  207 in the database,  207 shifted, 0 wrong bits
   SHIFT PASS 20 chains, longest 631
   CHECK PASS scan shift: 20 chains, longest 631

It took 2 minutes 12 seconds at 2 threads. The same check on the database after the second ECO round
(``CHECK_STAGE=5_route_eco2``), routed and with two rounds of hold and early-clock edits, also passes
(20 chains, longest 631, no wrong bit, 3 minutes 41 seconds). On the final database
(``make check-scan FLOW_VARIANT=shrink``, ``6_final.odb`` built at 11:07 after three ECO rounds that repeat
shrink-4's, latest register 3.223 ns before the third) it passes as well: 20 chains, longest 631, no wrong bit, 4
minutes 14 seconds at 4 threads. This is the block of 1d3873c, equal to shrink-4 round by round, not the repaired
RTL.

The latest clock branch on the routed database
----------------------------------------------

The routed database before the first ECO round, timed at the slow corner on the sign-off parasitics that the
round reads, has ``clk_core``'s latest register at 3.057 ns (mean 2.574 ns, earliest 2.344 ns), port 1's
``tb_rd_data[49]``, with the rest of port 1's ``tb_rd_data``, transmit buffer and FIFO entries close behind. Its
path from the pin (output arrival of each cell):

.. code-block:: text

   clkbuf_pin_clk_core_49        buf_16  (   5.3, 1277.6)  0.173
   clkbuf_trunk_port1_312        buf_16  (  60.0, 1270.1)  0.309
   clkbuf_pad_326                buf_8   (  60.0, 1281.4)  0.408
   clkbuf_pad_327                buf_8   (  53.8, 1277.6)  0.506
   u_gate_port1.u_cell           slgcp_1 (  60.0, 1277.6)  0.714
   clkbuf_head_port1_262         buf_16  (  60.0, 1273.9)  0.929
   clkbuf_region_port1_repeat_304 ...    ( 256.3, 1459.1)  1.167
   clkbuf_region_port1_repeat_305 ...    ( 452.2, 1716.1)  1.363
   clkbuf_region_port1_2_305     buf_16  ( 648.5, 1822.0)  1.511
   clkbuf_pad_329                buf_8   ( 706.6, 2184.8)  1.982
   clkbuf_region_port1_repeat_307 buf_16 ( 706.6, 2181.1)  2.120
   clkbuf_region_port1_1_307     buf_16  ( 765.1, 2468.3)  2.381
   _184005__split2 (fine gate)   slgcp_1 ( 709.4, 2320.9)  2.657
   clkbuf_0__091402__split2      buf_8   ( 709.4, 2317.1)  2.803
   clkbuf_1_0__f__091402__split2 buf_8   ( 637.9, 2320.9)  2.999

Three of the tree stage's own pads (``clkbuf_pad_*``) lie on it. The tree stage padded port 1's branch towards the
latest register it estimated (2.727 ns), and the routed wires then made that branch the latest. The ECO rounds'
late-clock step looks only at delay buffers (``delaybuf*``), so it found nothing to remove ("0 delay buffers
removed"). Taking out ``clkbuf_pad_326`` and ``clkbuf_pad_327`` (about 0.1 ns each) would move every register of
port 1 earlier by about 0.2 ns. That is the case for letting the late-clock step also remove the tree's pads,
under the same rule that keeps skew from growing.

The late-clock step of ``flow/eco_signoff.tcl`` was changed to take the tree's pads and the early-clock buffers
as candidates too, and tried as a dry run of the first round (``BLEAK_ECO_DRY_RUN=1``) on a copy of this run's
routed database with the same sign-off parasitics:

.. code-block:: text

   flow of 3116a13   late clock: 40 pins over 2.920 ns, latest 3.035 ns, 0 removed; early clock 63 buffers
   changed step      late clock: 40 pins over 2.920 ns, latest 3.035 ns; round 2: none over, latest 2.863 ns;
                     1 removed; early clock 0 buffers
   both              after the repair: setup +0.151 ns, hold +0.050 ns (the round's own view)

The dry run writes nothing, so the routed figure of the change is not known until a whole run uses it. Both
variants take the change in their ECO rounds, which the repaired RTL needs anyway.

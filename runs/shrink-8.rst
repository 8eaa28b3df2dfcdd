shrink-8: the RTL of 9e191e4 on the shrunk outline derived from route-19
========================================================================

This run (flow variant ``shrink``) builds the shrunk block from route-20's synthesized netlist (RTL of 9e191e4) on
the outline derived again from route-19 (``make shrink-outline`` with the 15,297 um2 that shrink-7 added over
route-19): a strip of 180.48 um, die 1,784.24 x 2,560 um, against 196.80 um and 1,767.92 um for shrink-1 to
shrink-7. Its chains keep the order by place. It ran as ``make final FLOW_VARIANT=shrink FLOW_CORES=7`` in
route-20's clone, beside it at 7 threads; the placed stage and the later ones were started again at 13:06 with the
flow of 775adc9, as for route-20 (the shrink's order did not change, but its placed stage now keys its own scan
section). The ECO rounds run with the gate-delay guard of 85cd80b.

Timeline: floorplan 12:57, placement to 13:23 with the spare-cell step, tree stage to 13:32, global routing to
14:10, detailed routing with its antenna rounds to 16:28 (2 hours 17 minutes at 7 threads), then the first ECO
round.

Tree and global routing
-----------------------

.. code-block:: text

   stage                          shrink-8 (strip 180.48 um)     shrink-7 (strip 196.80 um)
   tree, clk_core                 latest 2.748 ns, skew 0.338    latest 2.825 ns, skew 0.318
   hold cells at the tree stage   1,435                          not recorded
   tree stage after repair        setup -0.674 ns (tns -36.7),   setup -0.508 ns (tns -266.4),
                                  hold +0.010 ns                 hold +0.005 ns
   global routing after repair    clk_core -0.77 ns, hold        setup -1.056 ns (tns -231.8),
                                  -0.25 ns, no overflow          hold -0.142 ns, no overflow
   utilization after global       55.98%                         56.27%
   routing
   detailed routing               no violation, 7,427,427 um,    no violation, 7,432,927 um,
                                  613,270 vias, no antenna left  608,560 vias

``make check-clock CHECK_STAGE=4_cts`` passes at the tree stage (limits 2.8 ns and 0.5 ns there): clk_core
2.748 ns latest with a mean of 2.642 ns and 0.338 ns of skew, clk_ring 1.116 ns and 0.111 ns. Shrink-7 failed
that stage's insertion limit at 2.825 ns. Global routing inserted 478 antenna diodes. The utilization is from
``make check-utilization CHECK_STAGE=5_1_grt`` (cells 1,563,507 um2, macros 962,322 um2, core 4,511,932 um2, PASS);
shrink-7 grew 0.25 points from there to its final database, which would end this run near 56.2%.

After global routing the worst ``clk_core`` paths are the enable of fine gate ``_190469_`` (-0.77 ns) and port 1's
transmit pin registers (``phy1_tx_data``, -0.63 ns), and the worst hold is at the address table's SRAM data inputs
(``u_addr.u_ram.u_macro/A_DIN[58]``, -0.25 ns at the fast corner), from a scratch report of ``5_1_grt.odb`` with
global-routing parasitics. The flow's own figure, -0.785 ns, is ``test_mode`` through the ring node's reset
multiplexer under the 7 ns bound between the clocks, behind a 0.65 ns hold cell at the port: the flow times the
test controls as free, and sign-off and the ECO rounds hold them by case analysis. Shrink-7 started its first ECO round at -0.992 ns
and closed setup.

Checks on the routed database
-----------------------------

``make check-scan check-utilization FLOW_VARIANT=shrink CHECK_STAGE=5_3_fillcell FLOW_CORES=1`` on the database
after detailed routing, before any ECO round:

.. code-block:: text

   SHIFT PASS 20 chains, longest 642
   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS utilization: 56.02% (cells 1565227 um2, macros 962322 um2, core 4511932 um2, target 56% +- 0.5)

Shrink-7 grew 0.21 points from here to its final database, which would end this run near 56.2%. These are not
the figures of the final database, which the ECO rounds still edit.

ECO rounds
----------

Round 1 ran from 16:28 to 17:45 and round 2 from 17:45; the session stopped during round 2, and ``make final``
in the same clone ran round 2 again from its start (18:20 to 19:22) and then round 3 (to 19:54).

.. code-block:: text

   round 1   before: setup -1.432 ns (tns -206.3), hold -0.042 ns, both modes
             clock pins over 0.170 ns: 8, one buffer added
             late clock: 1 pin over 2.920 ns (latest 3.051 ns), 1 element removed, then none (2.883 ns)
             early clock: 11 buffers
             clock-gate delays: 1 placed, none refused at the insertion target
             after (the round's own view, changed nets without wire): setup 0.000 ns, hold +0.050 ns
             330 cells added, 320 changed or moved, 1,491 nets touched, 1,161 of them routed again;
             detailed routing clean, no antenna left
   round 2   before: setup -0.456 ns (tns -6.592), hold -0.039 ns
             late clock: 163 pins over 2.920 ns (latest 3.341 ns), 7 elements removed, then 2 over (3.307 ns)
             early clock: 42 buffers; gate delays: none
             after (own view): setup -0.017 ns (tns -0.027), hold +0.050 ns
             85 cells added, 155 changed or moved, 513 nets touched, 425 routed again;
             detailed routing clean after one antenna repair
   round 3   before: setup -0.351 ns (tns -3.663), hold -0.021 ns
             late clock: 196 pins over 2.920 ns (latest 3.375 ns), 12 elements removed, then 19 over (3.359 ns)
             early clock: 10 buffers; gate delays: none
             after (own view): setup -0.023 ns (tns -0.038), hold +0.050 ns
             14 cells added, 11 changed or moved, 43 nets touched, 19 routed again; detailed routing clean
   utilization after round 1: 56.17% (cells 1,572,205 um2)

The first round starts 0.44 ns worse than shrink-7's first (-0.992 ns, tns -49.2) and closes only to zero in its
own view, against a margin of 0.15 ns. Its gate-delay step, new in 85cd80b, placed one delay cell whose
registers stayed under the 2.92 ns aim.

The rounds do not converge. Each own view reads about 0.35 to 0.45 ns better than sign-off's parasitics of the
rerouted database: the rounds repair by sizing and pin swaps and time each changed net without its wire, and their
buffering stops on RSZ-0075 (no global route for the net). The worst paths before round 3 (scratch report of round
2's database on sign-off's slow-corner parasitics) are port 1's transmit CRC: ``u_port1.u_link.u_tx.crc[6]_reg``
at -0.351 ns from ``frame_queue[0][10]_reg``, whose path runs through an a22oi_1 driving 0.090 pF (slew 1.19 ns,
1.44 ns) and a nand3_1, xnor2_1 cells at 0.4 to 0.7 ns each; its launch clock is 2.773 ns against 2.345 ns at the
capture register, 0.43 ns of it from one tree pad buffer (``clkbuf_pad_401``) at the end of a long wire. None of
those cells has a larger size in the library. After round 3 the new path repair stage (``flow/eco_paths.tcl``,
6d316bf) buffers such drivers on sign-off's parasitics of round 3's database before the final stage.

Clock tree on the rounds' databases
-----------------------------------

``scripts/clock_tree.tcl`` (routed stage, limits 3.0 ns and 0.6 ns) on each round's database with sign-off's
slow-corner parasitics of the next round's start (scratch runs):

.. code-block:: text

   database                    clk_core latest   mean    skew    verdict
   routed (before round 1)     3.068 ns          2.610   0.774   FAIL
   round 1                     3.341 ns          2.615   0.969   FAIL
   round 2                     3.375 ns          2.616   0.973   FAIL

The latest register in all three is ``u_port0.u_link.u_tx.frame_itag[7]_reg``, below fine gate
``_190575__split2`` and two tree buffers whose last stage took 0.309 ns on the routed database. Round 1 gave its
clock pin a buffer of its own for slew (``eco_clkbuf_147068``, sg13g2_buf_8), which added 0.27 ns of input wire
and 0.20 ns of its own delay; the round's late-clock step read 2.883 ns in its own view, where the buffer's new
net had no wire, and on the rerouted database it reads 3.341 ns. The late-clock step removes only the tree's
delay buffers, pads and early-clock buffers, none of which lies on that branch, so the rounds cannot bring it
back under the limit.

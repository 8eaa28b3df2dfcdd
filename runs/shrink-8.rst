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

Path repair stage
-----------------

``flow/eco_paths.tcl`` (stage ``paths``, 6d316bf) ran from 20:04 to 20:40 in the same clone, after ``make final``
of the flow before it had been stopped in its final stage. On sign-off's parasitics of round 3's database:

.. code-block:: text

   before: setup -0.321 ns (tns -3.970), hold +0.050 ns, both modes
   pass 1: 108 paths under 0.100 ns, 20 drivers changed; pass 2: 120 paths, none changed
   18 drivers buffered (a22oi_1, nand3_1, nand4_1, nor2_2, o21ai_1, xnor2_1, xor2_1, a21oi_2 at 0.046 to
   0.199 pF and slews of 0.51 to 1.29 ns; sg13g2_buf_4, or sg13g2_buf_8 over 0.1 pF), 2 buffers sized up,
   1 hold buffer
   after (the stage's own view): setup -0.615 ns (tns -13.3), hold +0.050 ns
   19 cells added, 2 changed, 42 nets touched, 23 of them with a wire; detailed routing clean, no antenna

The stage's own view reads worse after the edits, as its header says it must: ``insert_buffer`` leaves the old net,
with its extracted wire, between the driver and the new buffer. Sign-off's parasitics of the rerouted database
read +0.039 ns (below).

Final database and sign-off
---------------------------

The final stage ran from 20:40 to 20:50 (its well-spacing step found no cell under 1.8 um from a macro's NWell),
then ``make -k signoff-record check-floorplan checks FLOW_VARIANT=shrink FLOW_CORES=7`` from 20:51, beside
route-20's final stages.

.. code-block:: text

   SIGNOFF PASS bleak_ssp-shrink: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   setup, slow corner        func +0.039 ns, shift +0.452 ns
   hold, fast corner         func +0.074 ns, shift +0.074 ns
   port registers' skew      0.210 ns from the mean (limit 0.5 ns)
   clock slew at registers   92 ps (typical, limit 150 ps)
   static IR drop            0.333% (4.0 mV)
   die area                  4,567,654 um2 (goal 4,567,655 um2), 1,784.24 x 2,560 um
   utilization               56.23% (cells 1,574,562 um2, macros 962,322 um2, core 4,511,932 um2)
   wire                      7,438,348 um, 617,108 vias, no router violation, DRC clean (main rules)
   power, workload run       72.6 mW (clock 38.1 mW, macros 14.6 mW)
   gate-level runs           24 of 24

``lock`` is not applicable in the clone, which has no copy of the locked limits beside it; ``signoff lock`` in the
working tree compares them and passes.

Own checks on the final database
--------------------------------

.. code-block:: text

   CHECK PASS: floorplan and scan
   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   tag count check PASS: elaboration refused NUM_TAGS = 256
   CHECK PASS utilization: 56.23% (cells 1574562 um2, macros 962322 um2, core 4511932 um2, target 56% +- 0.5)
   CHECK PASS idle power: 12.1% (idle 7.326 mW, workload 60.414 mW, limit 15%)
   CHECK FAIL clock tree: clk_core insertion 3.329 ns (mean 2.614), skew 0.927 ns; clk_ring insertion 1.052 ns
              (mean 1.009), skew 0.122 ns (stage routed, limits 3.0 ns, 0.6 ns), over: clk_core insertion,
              clk_core skew

The routed clock tree misses both limits. The latest register is ``u_port0.u_link.u_tx.frame_itag[7]_reg``
(3.329 ns), below the clock-pin buffer ``eco_clkbuf_147068`` that round 1 added for slew (0.27 ns of input wire,
0.20 ns of its own); without that branch the latest registers stand near 3.07 ns, the routed database's figure
before any round. The skew of 0.927 ns is that register against the earliest at 2.402 ns; the early-clock step
added 49 buffers in three rounds (0.133 to 0.224 ns each) and the earliest registers are still 0.2 ns ahead of the
mean.

Hand-off
--------

``make handoff integration-trial check-pins FLOW_CORES=2`` from 21:41 to 21:49, on this final database and the
parasitics of its sign-off run, with route-20's final database for the pin check:

.. code-block:: text

   HANDOFF PASS views: bleak_ssp.lef, bleak_ssp.v and bleak_ssp.pg.v in build/handoff
   HANDOFF PASS sdc func read back: worst setup -0.129 ns, hold 0.169 ns
   HANDOFF PASS sdc shift read back: worst setup 0.390 ns, hold 0.169 ns
   HANDOFF PASS liberty: slow, typical and fast models (540,757 to 540,768 bytes)
   CHECK PASS integration slow_1p08V_125C: 695 pins reachable, nothing on TopMetal2, port slack setup/hold
              phy 0.712/0.308, axis 0.471/0.435, cmdq 1.095/0.612, stsq 0.721/0.502, ring 20.138/0.294 ns
   CHECK PASS integration fast_1p32V_m40C: 695 pins reachable, nothing on TopMetal2, port slack setup/hold
              phy 2.690/0.036, axis 2.093/0.116, cmdq 2.463/0.172, stsq 2.273/0.153, ring 21.212/0.084 ns
   CHECK PASS pins: 276 west, 176 north, 111 south, 132 east pins as in the base

The read-back passes because the constraints read on the delivered netlist without a warning; its setup figure is
the kit's standard-cell Liberty (revision 0.1.4) on sign-off's slow parasitics, 0.168 ns under sign-off's own
+0.039 ns, which reads the flow platform's copy (revision 0.1.3). Clocks files, slow corner: ``clk_core`` reference
``rf_at_wdata[63]_reg/CLK`` early 2.246 ns, late 2.555 ns, 12,180 flops, mean late 2.554 ns, latest 3.268 ns.

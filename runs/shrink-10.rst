shrink-10: the shrunk block with its fine gates placed clear of the macro column
================================================================================

This run (flow variant ``shrink``) builds the shrunk block from route-21's synthesized netlist (RTL of 9e191e4)
on shrink-8's outline with the flow of 914e232, which changes the tree stage (``flow/cts_pre.tcl``) to mend the
cause of shrink-9's routed clock-tree miss (3.256 ns and 0.849 ns against 3.0 ns and 0.6 ns).

Cause
-----

On shrink-9's routed database before its ECO rounds, the latest register was already
``u_port0.u_link.u_tx.frame_itag[7]_reg`` (3.022 ns at the slow corner on sign-off's parasitics of that
database, slew 0.265 ns at its clock pin; mean 2.605 ns). Its fine gate ``_190575__split2`` had two loads,
``frame_itag[5]_reg`` at (713.8, 68.0) um, below the macro column's first macro, and ``frame_itag[7]_reg`` at
(774.7, 362.9) um, above its second: 356 um apart, under the 400 um span at which the tree stage cuts a gate's
loads into groups. The gate was to stand at their centroid, (744.2, 215.5) um, inside the second macro just
above the gap blockage between the two. The tree stage's escape went past the nearest edge only, so it went
back and forth between the macro and the blockage, left the gate on the macro's edge, and legalization moved it
to (755.5, 98.3) um, below the first macro. The tree builder then hung ``frame_itag[7]_reg`` alone on a leaf
buffer at (827.5, 98.3) um, 265 um from it. The first ECO round gave that clock pin a buffer of its own for
slew, and the register ended at 3.256 ns behind it.

The flow of 914e232 makes the escape try every edge and escape again from the next obstacle, taking the
nearest point that lies in none, and cuts a group again when its gate would stand more than 100 um off its
loads' centroid. On shrink-9's and route-21's placements, read with the new escape, every other group of a fine
gate stands within 65 um of its centroid, and this pair 111.6 um off.

Tree stage
----------

It ran as ``make final FLOW_VARIANT=shrink FLOW_CORES=7`` in ``/work/main`` beside route-22 at 7 threads, from
shrink-9's placement (the placement's key did not change): tree stage 06:02 to 06:11, global routing to 06:29,
detailed routing with its antenna rounds to 07:36, ECO rounds to 09:23, path repair to 09:38 and the final stage
to 10:15 on 27 December.

.. code-block:: text

   tree stage                     shrink-10                            shrink-9
   groups cut for their gate's    1 (FLW-0705)                         (no such rule)
   place
   fine gates split, copies       142, 569                             142, 569
   single-register gates          25                                   24
   pads against the latest        457, 77, 24, 4                       463, 76, 17, 1
   unpadded register, per pass
   latest unpadded register       2.836 ns, then 2.746 ns              2.835 ns, then 2.745 ns
   make check-clock on 4_cts      2.746 ns (mean 2.647), skew          not recorded
                                  0.337 ns, PASS (limits 2.8, 0.5)

The pair was cut: ``frame_itag[7]_reg`` joined the group of ``frame_itag[0]``, ``[1]`` and ``[4]`` in the same
channel, whose gate stands at (643.2, 362.9) um, and its leaf buffer stands 70 um from it; ``frame_itag[5]_reg``
has a gate copy of its own beside it, with the two small buffers that a single-register gate gets. The tree check ran as
``scripts/clock_tree.tcl`` with ``CLOCK_STAGE=cts`` on the tree stage's database.

Global and detailed routing
---------------------------

.. code-block:: text

   stage                          shrink-10                            shrink-9
   diodes at macro pins           1,099, farthest 24.8 um              1,099, farthest 21.3 um
   global routing after repair    flow report -0.829 ns (tns -126.7),  -0.811 ns (tns -215.1),
                                  hold -0.183 ns                       hold -0.249 ns
   antenna diodes, global routes  497, 26, 4 in three rounds           497 in three rounds
   utilization after global       56.09%                               56.05%
   routing
   detailed routing               no violation, 7,413,171 um,          no violation, 7,409,930 um,
                                  614,009 vias, antenna rounds until   612,361 vias
                                  none left
   utilization, routed            56.12%                               56.08%

The utilization figures are from ``scripts/utilization.tcl`` at ``5_1_grt`` and ``5_3_fillcell`` (cells
1,568,396 and 1,569,937 um2, macros 962,322 um2, core 4,511,932 um2, both PASS). The routed database before the
ECO rounds was not streamed and checked this time.

ECO rounds and path repair
--------------------------

.. code-block:: text

   round 1   before: setup -1.043 ns (tns -92.1), hold -0.096 ns, both modes
             clock pins over 0.17 ns: 9, all mended by sizing their drivers, no clock-pin buffer
             late clock: none over 2.920 ns, latest 2.892 ns; early clock: 8 buffers
             after (the round's own view, changed nets without wire): setup +0.079 ns, hold +0.050 ns
             287 cells added, 299 changed or moved, 1,342 nets touched, 1,055 with a wire routed again
   round 2   before: setup -0.720 ns (tns -7.84), hold -0.188 ns
             clock pins over 0.17 ns: 2 (u_bufif.tx_data_q[16]_reg and [17]), a buffer beside each
             late clock: 43 pins over 2.920 ns, latest 2.995 ns, none removable; early clock: 8 buffers
             after (own view): setup +0.046 ns, hold +0.050 ns
             51 cells added, 170 changed or moved, 559 nets touched, 508 with a wire routed again
   round 3   before: setup -0.391 ns (tns -3.33), hold -0.039 ns
             late clock: 45 pins over 2.920 ns, latest 3.051 ns (u_bufif.tx_data_q[16]_reg behind its
             clock-pin buffer), 2 delay buffers or pads removed (then 2.996 ns)
             after (own view): setup +0.051 ns, hold +0.050 ns; setup repair with buffers stopped on
             RSZ-0074 (caught)
             30 cells added, 34 changed or moved, 126 nets touched, 0 counted with a wire
   paths     before: setup -0.427 ns (tns -2.71), hold +0.036 ns
             7 drivers sized up, 21 buffered (a21oi, a22oi, nand4, nor2, o21ai, xnor2 and xor2 drivers of 0.04
             to 0.19 pF at 0.40 to 1.27 ns of slew, and two buf_4 repair buffers of 0.37 and 0.38 pF)

The 43 registers over 2.920 ns in rounds 2 and 3 are the address registers of ``u_addr.g_request[1]``, below
the two copies of fine gate ``_190644_``. Their branch runs from the engine region's tree buffer
``clkbuf_region_engine_1_120``, which stands in a channel of the macro column at (695.5, 476.3) um, to the gate
at (1,060.8, 797.6) um: 0.53 ns from that buffer's input to the gate's clock pin on round 3's parasitics (shrink-9
has the same branch). No delay buffer or pad on it can come out without taking other registers of the clock
earlier than the earliest one. Sizing up the gate's two tree levels to ``sg13g2_buf_16`` was tried in a timing
session on round 2's database and made them later (2.996 to 3.037 ns, from the larger input capacitance), so
nothing was changed for it.

Final stage
-----------

No cell lay too near a macro's well. The stage found 44 macro pins or macro-driven gates without a diode beside
them, gave diodes to the 9 macro input pins among them (farthest 24.9 um from its pin), left the 35 gates on SRAM
output nets as routed, routed the diodes' nets again with no violation, and ``check_antennas`` found no net over
the rule.

Sign-off
--------

``make signoff-record FLOW_VARIANT=shrink FLOW_CORES=5`` (10:15 to 10:59, beside route-22's checks):

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 1527 s
         fail shorts: 1 shorts: net33884 [_151440_/C (1409.52, 421.47)] with _070073_ [_151474_/Y (1414.08, 372.33)]
   SIGNOFF FAIL bleak_ssp-shrink (not signed off): 29 passed; failed: lvs; not applicable: rebuilt, levels,
         faults, record
   setup  +0.215 ns func (u_port1.rx_a_index[5]_reg/Q to u_port1.u_link.u_rx.crc[14]_reg/D), +0.386 ns shift (slow)
   hold   +0.074 ns (fast), u_addr.ram_write_data[31]_reg/Q to u_addr.u_ram.u_macro/A_DIN[31]
   port skew 0.299 ns (clk_core, slow), clock slew 115 ps (typical), IR 0.323% (3.87 mV, VDD)
   power 72.5 mW, wire 7,425,727 um, 618,275 vias, die 4,567,654 um2, cells 1,578,715 um2

``drc`` passed (3 of 3 items).

The reported short
------------------

``_070073_`` runs from the output of ``nor2`` ``_151474_`` to input B of ``nor3`` ``_151476_``; ``net33884`` reaches
input C of the same ``_151476_`` and six more inputs. The two nets come closest at those two inputs: each is
reached by a ``Via1_YY`` from Metal2, at x = 1,412.195 and 1,412.605 um, y = 372.1 um, so that the two Via1 cuts
stand 0.22 um apart, the minimum of the Via1 spacing rule, the Metal2 shapes 0.21 um apart (Metal2's minimum) and
the Metal1 pins 0.20 um apart (the cell's own). What was run:

- In sign-off's extraction file of the whole layout, the node of ``_151474_``'s output also holds inputs B and C
  of ``_151476_`` and the Metal1 of ``net33884``.
- A clip of sign-off's own GDS (``lvs/extracted.gds``, 1,406 to 1,420 um by 368 to 378 um, cut with KLayout) was
  extracted by the same command as sign-off's (Magic with the kit's ``ihp-sg13g2.magicrc``, ``extract all``):
  its extraction again merges ``/B`` and ``/C`` of that ``nor3``. With the Via1 cut of input C moved 5 nm or 10 nm
  east in the clip and nothing else changed, the extraction keeps B and C apart.
- ``scripts/net_trace.py`` (``make check-net-trace FLOW_VARIANT=shrink``) traces the final GDS from ``_151474_``'s
  output through Metal1 to Metal5, their vias, contacts, poly and diffusion outside the poly, in the window 1,400
  to 1,430 um by 360 to 432 um, which holds the whole of ``_070073_``: it reaches 18 shapes (the routing of ``_070073_``, the two
  pins on it and their contacts, poly and diffusion), not input C, and prints CHECK PASS. The same trace of sign-off's
  ``extracted.gds`` through the metal layers reached the same shapes. Seen to fail: with b on input B of the same
  cell (a point of ``_070073_``) it prints "joined ... expected separate" and exits 1; from input C it reaches all
  eight inputs of ``net33884`` (run with ``expect=joined``, PASS); with a window that cuts ``net33884`` it refuses
  to call the nets separate.

So the drawn shapes keep the two nets apart at legal spacing, and the extraction that sign-off runs joins two
Via1 cuts at exactly the minimum spacing. The item is a 'tool:' row in ``signoff/pending``
(``bleak_ssp-shrink:lvs:shorts``), and the layout was not changed for it. ``signoff run
signoff/bleak_ssp_shrink.toml -D variant=shrink --only lvs`` with the row (11:11 to 11:26, own output folder)
reported the same short and ended "SIGNOFF PARTIAL bleak_ssp-shrink (not signed off): 0 passed; open: lvs".

Hand-off
--------

``make handoff integration-trial check-pins FLOW_CORES=2`` from 10:59 to 11:06, on this final database and the
parasitics of its sign-off run, with route-22's final database as the base for the pin check:

.. code-block:: text

   HANDOFF PASS views: bleak_ssp.lef, bleak_ssp.v and bleak_ssp.pg.v in build/handoff
   HANDOFF PASS sdc func read back: worst setup -0.017 ns, hold 0.151 ns
   HANDOFF PASS sdc shift read back: worst setup 0.265 ns, hold 0.151 ns
   HANDOFF PASS liberty: slow, typical and fast models (540,764 to 540,769 bytes)
   CHECK PASS integration slow_1p08V_125C: 695 pins reachable, nothing on TopMetal2, port slack setup/hold
              phy 0.803/0.320, axis 0.389/0.469, cmdq 1.082/0.746, stsq 0.731/0.416, ring 20.142/0.298 ns
   CHECK PASS integration fast_1p32V_m40C: 695 pins reachable, nothing on TopMetal2, port slack setup/hold
              phy 2.666/0.002, axis 2.087/0.101, cmdq 2.455/0.220, stsq 2.247/0.099, ring 21.214/0.086 ns
   CHECK PASS pins: 276 west, 176 north, 111 south, 132 east pins as in the base

The read-back's setup figure is the kit's standard-cell Liberty (revision 0.1.4) on sign-off's slow parasitics,
0.232 ns under sign-off's own +0.215 ns, which reads the flow platform's copy (revision 0.1.3). The fast corner's
hold at the ``phy`` ports through the models is +0.002 ns (shrink-9: +0.063 ns); sign-off's own slack check, which
times the block with its ports' budgets, passes. Clocks files: ``clk_core`` reference
``u_sched.g_port[1].u_port.need[70]_reg/CLK``, 12,180 flops, mean late arrival 2.559 ns (slow), 1.655 ns
(typical) and 1.144 ns (fast), latest 2.937, 1.968 and 1.395 ns, without the derate; ``clk_ring`` mean late
0.942 ns and latest 0.981 ns at the slow corner.

Own checks on the final database
--------------------------------

After sign-off, ``make check-clock``, ``make check-antenna`` (3 threads) and ``make -k check-floorplan check-scan
check-xprop check-gating check-utilization check-idle-power`` (2 threads), from 10:59:

.. code-block:: text

   CHECK PASS clock tree: clk_core insertion 2.997 ns (mean 2.619), skew 0.593 ns; clk_ring insertion
              1.044 ns (mean 1.005), skew 0.119 ns (stage routed, limits 3.0 ns, 0.6 ns)
   CHECK PASS: floorplan and scan
   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK PASS utilization: 56.32% (cells 1578715 um2, macros 962322 um2, core 4511932 um2, target 56% +- 0.5)
   CHECK PASS idle power: 12.0% (idle 7.271 mW, workload 60.344 mW, limit 15%)
   CHECK PASS antenna: 0 gates over the rule, 8 between 200 and 220 (1974 s)

The eight antenna figures are the two gates of each of four inputs, at (216.6, 1,798.3), (1,759.8, 1,546.8),
(1,632.3, 2,005.5) and (1,104.4, 2,085.2) um (202.6 to 200.4), all outside the macros; which cells they belong to
was not looked up. The routed clock tree meets its limits by 3 ps and 7 ps. Its latest register is
``u_addr.g_request[1].address[32]_reg`` (2.997 ns) on the branch described under the ECO rounds; the skew puts
the earliest at 2.404 ns (on round 2's database the earliest were registers of ``u_sched.g_port[0].u_port``, at
2.403 ns; the final database's earliest was not looked up). ``make check-tags`` reads only the RTL and was not run
on this database.

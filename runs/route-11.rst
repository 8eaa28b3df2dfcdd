route-11: the narrowed engine wake, the kit's Liberty and a smaller tree, through make signoff
=============================================================================================

This run (flow variant ``base``) builds the RTL of 8ff5530, where the engine's enable no longer takes the
port groups' own busy terms (route-10's failing setup path), with the flow of b45b0d2 to bc5094e: the kit's
standard-cell Liberty at every stage, the tree builder's root buffer sg13g2_buf_8 (cts-trial-3) and antenna
repair aimed 30% under the rule. It ran as ``make signoff FLOW_CORES=11`` in a clean clone with an empty
``build/``. The first ECO round stopped at its placement check, and after the fix (b0091e7) the same clone
went on with ``make signoff ECO_ROUNDS=2 FLOW_CORES=14``, which redid only the ECO rounds and what follows.

Synthesis and placement
-----------------------

Synthesis gave 104,999 cells (2.40 mm2 with the macros), 12,152 flops and 292 clock gates, with the four
coarse gates kept. Stitching made nineteen core chains of 628 or 629 flops and the ring node's chain. The
global placement's cell area is 1,309,779 um2, 14,905 um2 more than route-10's with the older Liberty. The
placement repair met setup with ideal clocks (worst 0.000 ns, hold -0.682 ns before the tree's repair).

Clock tree
----------

The pre-tree step split 145 fine gates over spread loads (468 copies) and put 55 groups of ungated flops
behind stand-in buffers; the padding added 471 buffers in four passes against the latest unpadded register,
and the repair after the tree removed none. After the tree's repair setup was at -0.128 ns (TNS -7.13 ns; route-10
-0.630 ns and -105.6 ns) and hold at +0.010 ns (SRAM inputs +0.038 ns slow, +0.031 ns fast).

.. code-block:: text

   clk_core   11945 flops  insertion max 2.643 ns  mean 2.532 ns  min 2.139 ns  skew 0.505 ns
   clk_ring     207 flops  insertion max 1.082 ns  mean 1.027 ns  min 0.972 ns  skew 0.110 ns
   CHECK FAIL clock tree: clk_core insertion 2.643 ns (mean 2.532), skew 0.505 ns; clk_ring insertion 1.082 ns
   (mean 1.027), skew 0.110 ns (stage cts, limits 2.8 ns, 0.5 ns), over: clk_core skew
   CHECK PASS idle power: 11.2% (idle 6.484 mW, workload 57.909 mW, limit 15%)
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)

The skew misses the tree stage's limit by 5 ps. It is set by a handful of registers: six are clocked before
2.2 ns (``u_bufif.cmd_entry[97]`` and ``[93]`` at 2.139 ns, two ``bf_cmd_data`` bits), 36 before 2.25 ns, and
98% of the 11,945 lie between 2.40 and 2.65 ns. The run went on to routing, since the routed limit is the
one that the ECO rounds work against. Cell area at the tree stage was 1,487,944 um2.

Global and detailed routing
---------------------------

Global routing had no overflow (25.10% of the edges' capacity, 8,277,249 um). Its repair left functional setup
at -0.005 ns in its own view (two endpoints) and hold at +0.015 ns; with the test controls free the
report reads -0.900 ns, on the scan-enable paths that sign-off times in shift mode. Detailed routing took 87
minutes at 11 threads and ended clean after three antenna rounds (15, 2, 0 nets): 6,818,488 um of wire and
580,111 vias.

On the routed database, before any ECO round, our clock check on sign-off's slow parasitics read:

.. code-block:: text

   clk_core   11945 flops  insertion max 3.713 ns  mean 2.472 ns  min 2.070 ns  skew 1.643 ns
   clk_ring     207 flops  insertion max 1.048 ns  mean 0.997 ns  min 0.942 ns  skew 0.105 ns
     fine gate                2.099  _184299__split1/CLK
     tree buffer              3.037  clkbuf_0__091501__split1/A
     tree buffer              3.429  clkbuf_1_1__f__091501__split1/A
     register                 3.713  u_port1.u_link.u_tx.fifo_entry\[0\]\[36\]_reg/CLK

The mean is 60 ps earlier than at the tree stage, but one fine gate's stage went from under 0.4 ns to
0.938 ns. The gate (``_184299__split1``, sg13g2_slgcp_1, the kit's only size) stands 150 um north of the root
buffer of its subtree with a macro between them, and its routed output net has 0.144 pF. The subtree's
root, now an sg13g2_buf_8, adds 0.39 ns on its own long net. A second gate (``_184346__split4``) took
0.481 ns. A step that puts an sg13g2_buf_16 beside such a gate was written and tried on this database
outside the flow, but it was not added to the run, because an extracted net cannot show its effect before the
next routing.

ECO rounds
----------

The first ECO round stopped at its placement check on the first attempt (``DPL-0033``, 18 overlaps): it had
sized up tree buffers for clock slew, which were sg13g2_buf_8 now and kept the FIRM status of the tree step,
so the legalization could not move them. Commit b0091e7 frees a tree cell that the round resizes. The round
then ran again from the routed database, in the same clone:

.. code-block:: text

   round 1 (margin 0.15 ns), on the routed database
     before: setup -0.792 ns (tns -36.3 func, -67.2 shift), hold -0.093 ns
     electrical: 9 drivers sized up; clock pins over 0.170 ns of slew: 64, 11 buffers at their registers
     late clock: 8 register clock pins over 2.92 ns, latest 3.677 ns; no delay buffer removed
     early clock: 1,346 buffers ahead of clock gates (743, 555 and 48 in three passes)
     hold: 642 buffers; after the repair, on the changed nets without wire: setup +0.154 ns (func),
       +0.107 ns (shift), hold +0.050 ns
     257 cells changed or moved, 1,999 added, 3,434 nets touched, 1,435 routed again
     antennas: 39 nets, then 2 and 0 after two repair rounds

The early-clock step aims every gate's earliest register at 0.5 ns before the clock's latest, which here is the
late subtree above at 3.677 ns, so it delayed most of the tree by up to the insertion target (2.92 ns). That is
the step working from a wrong reference: one slow stage set the latest register, and the cure is that stage,
not the rest of the tree.

Each round took about 40 minutes (finish, parasitics, repair, incremental routing and its antenna rounds),
and detailed routing 87 minutes. To leave time for the sign-off and the checks, the make was
stopped after round 1 and started again as ``make signoff ECO_ROUNDS=1 FLOW_CORES=14``, which took the final
stage from round 1's database with its own key. Rounds 2 and 3 did not run.

Sign-off
--------

``signoff run signoff/bleak_ssp.toml -j 14 -D variant=base --record`` from ``make signoff`` on the final
database of round 1, in 33 minutes:

.. code-block:: text

   PASS  design, size, structure, bench, crossings, equiv, placement, coverage, gatesim, grid, mutants,
         rtl, parasitics, corners, macros, power, exceptions, constrained, sdc, routing, ir, lvs, drc, goals
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row bleak_ssp:antenna: remove the row
   FAIL  electrical   7 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_port1.u_txbuf.u_odd.u_macro/B_DOUT[24]
           87.16 fF (at most 64), u_port1.u_txbuf.u_odd.u_macro/B_DOUT[23] 69.04 fF (at most 64)
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_port0.u_txbuf.u_odd.u_macro/A_CLK 0.6561 ns
           (at most 0.5952)
   OPEN  slack        33 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.083065 ns (at least 0), u_port1.u_link.u_tx.fifo_entry[3][11]_reg/Q
           to bf_pl_data[25]_reg/SCD; 6 of 25459 endpoints miss, by 0.2063 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 204.12 ps (at most 150), u_bufif.rx_skid[52]_reg/CLK; 20 of 12152 pins over
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row bleak_ssp:record: remove the row
           note: 20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bleak_ssp-base (not signed off): 24 passed; failed: antenna, clocks, electrical, record; open:
   slack; not applicable: lock, frozen, rebuilt, levels, faults

Setup passes at every corner and mode (worst +0.031 ns); route-10's wake path is gone. ``antenna`` and
``record`` fail only on stale pending rows from route-10, which are now removed: no net breaks an antenna rule,
and the run's figures are recorded in runs/signoff.csv (cell area 1.535 mm2, power 75.7 mW, setup +0.031 ns,
hold -0.083 ns). DRC ran the kit's main rules (extra rules left out at this size) and density was not checked.

The hold misses are scan-data paths from port 1's transmit FIFO into the buffer interface's ``bf_pl_data``
registers: their capturing gate sits behind three delay cells (``eco_clkearly_258``, ``924`` and ``1319``)
that the early-clock step added, which clock it 0.27 ns later than the launching register at the fast corner. The SRAM
output nets and the SRAM clock pin were rerouted by the round, and the 20 slow clock pins are at the typical
corner, which the ECO's clock step does not judge. Each of these is what a second round repairs on the new
routes, and none of it was repaired, because the rounds were cut to one.

Our checks
----------

On the final database, with the clock check on this sign-off's slow parasitics:

.. code-block:: text

   clk_core   11945 flops  insertion max 3.696 ns  mean 2.851 ns  min 2.267 ns  skew 1.429 ns
   clk_ring     207 flops  insertion max 1.048 ns  mean 0.997 ns  min 0.942 ns  skew 0.105 ns
   CHECK FAIL clock tree: clk_core insertion 3.696 ns (mean 2.851), skew 1.429 ns; clk_ring insertion 1.048 ns
   (mean 0.997), skew 0.105 ns (stage routed, limits 3.0 ns, 0.6 ns), over: clk_core insertion, clk_core skew
   CHECK PASS utilization: 50.23% (cells 1534739 um2, macros 962322 um2, core 4971062 um2, target 50% +- 0.5)
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK PASS: floorplan and scan
   CHECK PASS scan shift: 20 chains, longest 629
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS idle power: 10.5% (idle 6.743 mW, workload 63.920 mW, limit 15%)

``make signoff`` ended with status 2, because its steps after the flow run with ``make -k`` and the sign-off
and the clock check failed; every step ran.

Not checked
-----------

ECO rounds 2 and 3 did not run. The effect of the early-clock step on this tree (1,346 delay cells) was not
undone, and no clock step judged the typical corner. The buffer at the detoured gate was tried only on the
routed database outside the flow. Density rules and the kit's extra DRC rules were not run.

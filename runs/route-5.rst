route-5: Metal4 kept off the macros from global routing on, clock buffers within the fanout limit
================================================================================================

This run (flow variant ``r5``, RTL 166f061, synthesis and placement of route-4, flow 35ad8c8 from the clock tree
on) took route-4's placement through the fixes that route-3's whole sign-off called for. Route-3 had left 354
Metal4 shorts over the port 0 transmit SRAMs, 25 tree buffers over Liberty's fanout limit of 8 and a clock gate
that drove 0.42 pF to a branch 314 um away.

Clock tree
----------

The tree now uses ``sg13g2_buf_4`` and ``sg13g2_buf_8`` below the ``sg13g2_buf_16`` root. After the tree the flow
moves every clock gate whose only load is a tree buffer beside that buffer (11 gates, the farthest 205 um away),
and clones each tree buffer whose fanout is over 8, the clones standing where the original stood (23 buffers
split by 27 clones). Our clock script afterwards:

.. code-block:: text

   clk_core   11743 flops  insertion max 3.529 ns  mean 3.244 ns  min 2.920 ns  skew 0.609 ns
   clk_ring     207 flops  insertion max 1.186 ns  mean 1.023 ns  min 0.900 ns  skew 0.285 ns

   fanout of the tree's buffers and gates: none over 8 (route-3: 23 at 16, 2 at 32)

The tree misses the plan's 3.0 ns and 0.6 ns by 0.53 ns and 0.01 ns. On route-3's placement the same buffer list
had given 3.23 ns and 0.57 ns, so the difference comes from route-4's placement. The SRAM clock pins lie within
0.25 ns of the flops' mean.

Timing after the tree, functional mode at the slow corner with estimated parasitics, after the flow's setup and
hold repair (1,710 hold buffers):

.. code-block:: text

   worst slack max -0.476    tns max -99.2    worst slack min 0.025

   -0.476    57  axis_rx_tready -> u_bufif.rx_data[*]_reg/D
   -0.420    16  u_port1.u_link.u_tx.queue_none_data_reg/Q -> u_port1.u_link.u_tx.entry_data[*]_reg/D
   -0.414   281  stsq_ready -> u_bufif.sts_entry[*]_reg/D

Global routing
--------------

The Metal4 obstructions over the macros are now made before global routing. One guide box on Metal4 is left
inside a macro (a clock net at a macro's edge), against 72 boxes of 23 nets on route-3.

.. code-block:: text

   Metal2          732204        286283           39.10%             0 /  0 /  0
   Metal3          865135        320428           37.04%             1 /  0 / 18
   Metal4          956402        160536           16.79%             0 /  1 /  9
   Metal5         1159931        121323           10.46%             3 /  1 / 84
   Total          3713672        888570           23.93%             4 /  2 / 111

The 111 overflowed edges lie at the two mouths of the port 0 transmit channel again (x 300 to 400 um and 900 to
1,100 um, y 400 to 600 um). Slew repair on the routes inserted 113 buffers and resized 96 cells. Functional
mode on the global routes, slow corner:

.. code-block:: text

   worst slack max -1.648    tns max -434.2    worst slack min -0.491    tns min -27.8

   -1.648    25  u_port1.u_link.u_tx.queue_none_data_reg/Q -> u_port1.u_link.u_tx.entry_data[*]_reg/D
   -1.455    25  u_port1.u_link.u_tx.queue_none_data_reg/Q -> phy1_tx_data[*]_reg/D
   -0.843   394  stsq_ready -> u_bufif.sts_entry[*]_reg/D

Detailed routing
----------------

With 8 threads, detailed routing converged in six rounds and 63 minutes:

.. code-block:: text

   round        0       1       2       3     4    5
   violations   38,538  16,894  15,420  285   2    0

Route-3 ended at 358 violations after the same number of rounds. The flow's antenna repair then found 351
violations and routed again three times (351, 17 and 4 violations before each round), each time back to no
router violation. The routed database has no router violation and no antenna violation:

.. code-block:: text

   round                   0       1      2    3   4   5   6
   after antenna round 1   9,693   1,034  767  18  10  10  0
   after antenna round 2   866     44     17   0
   after antenna round 3   235     9      2    0
   check_antennas          0 net violations, 0 pin violations

Final stage and sign-off
------------------------

The final stage wrote the database and the GDS. ``signoff run signoff/bleak_ssp.toml -D variant=r5`` ran every
check but ``drc`` (the kit's deck had run for over three hours on route-3's GDS), ``lvs`` in a run of its own:

.. code-block:: text

   PASS  lock design size structure bench coverage crossings equiv antenna placement gatesim grid power
         parasitics corners macros mutants exceptions constrained sdc routing ir lvs
   FAIL  electrical   SRAM outputs over 64 fF on 45 pins (worst u_port0.u_txbuf.u_even.u_macro/B_DOUT[23],
                      105.6 fF), u_sched.u_ctx_store.u_ram_low.u_macro/A_BM[43] at 0.84 ns of slew (limit 0.60)
   FAIL  slack        setup -2.086 ns (func, slow, 1,097 endpoints, 421.5 ns in all), worst
                      u_port0.u_link.u_tx.lane1_queue_reg -> phy0_tx_data[36]_reg; hold -0.357 ns (slow) at
                      u_addr.u_ram.u_macro/A_ADDR[0], 216 to 436 endpoints by corner; recovery -0.474 ns in shift
                      mode (rst_core_n, 36 endpoints)
   FAIL  clocks       clock slew 773 ps at the typical corner on 147 register clock pins (limit 150 ps)
   FAIL  rtl          6 outputs, 2,624 registers and 2 SRAM inputs not proved equal to the RTL

   ir: worst drop 0.23% on VDD and 0.19% on VSS (limit 3%), at the assumed TopMetal2 feeds

Against route-3's whole run, ``structure``, ``crossings``, ``routing`` and ``lvs`` now pass, as do the fanout
items of ``electrical`` and the port-skew items of ``clocks``. The slow clock pins hang on the last level of
gated branches whose registers lie far apart: those buffers drive registers 330 to 850 um away with no leaf
buffer in between. The ``rtl`` misses are the register pairing of route-3's record.

Our own checks on this database:

.. code-block:: text

   CHECK PASS scan shift: 16 chains, longest 783
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS gated share: clk_core 92.5%, clk_ring 43.0%, all 91.7% (limit 90.0%)
   CHECK PASS utilization: 49.44% (cells 1502055 um2, macros 962322 um2, core 4984494 um2, limit 50%)
   CHECK FAIL clock tree: clk_core insertion 3.529 ns (mean 3.244), skew 0.609 ns (limits 3.0 ns, 0.6 ns)
   CHECK FAIL idle power: 52.7% (idle 27.843 mW, workload 52.863 mW, limit 15%)

Floorplan target
----------------

The routed cells and macros of this run take 2.464 mm2 (cells 1.502 mm2, macros 0.962 mm2), so 50% asks for
4.929 mm2 of core as our utilization script counts it, against 4.984 mm2 now. With the height kept, the core
narrows by 21.8 um: a core of 1,938.24 x 2,550 um (4,038 sites) in a die of 1,948.24 x 2,560 um, with the same
5 um margin. The macro column and the west strip stay where they are; only the east region loses width.

Timing ECO
----------

The ECO ran on a copy of the routed database (variant ``r5e``, 6 threads), with parasitics extracted from the
routes and the flow's merged constraints:

.. code-block:: text

   before repair          worst slack max -1.580    tns max -379.5    worst slack min -0.367
   design repair          282 slew, 34 fanout and 33 capacitance misses: 217 cells resized, 106 buffers
   setup repair           342 cells resized, worst slack -0.863 ns, TNS -150.0 ns (127 s)
   hold repair            617 buffers, worst hold slack +0.030 ns (19 s)
   legalization           changed cells only, largest move 121 um, no failure

Every signal net was then routed again from its guides (79,064 nets). Detailed routing converged in six rounds
(38,866, 16,463, 14,888, 289, 2 and 0 violations, about 75 minutes) and found 107 antenna violations. The
first antenna round's detailed routing then stopped with DRT-0352 (input route guides are congested): the
incremental global routing after the diode insertion left overflow that the router refuses, where the stock
step's antenna rounds on the same design had passed. The ECO therefore wrote no database. Its slack after
routing and a sign-off run on it are not measured, so route-5's sign-off figures above are from before the
ECO.

DRC
---

The kit's main rules ran on route-5's GDS once the sign-off configuration left out the extra rules, as sign-off
does at a release for a block of over 10,000 cells (``signoff run signoff/bleak_ssp.toml --only drc -D
variant=r5``, 36 minutes with the front end, back end and well decks side by side). No rule was broken: the
only failing item was the pending row for drc, which then covered nothing. Density was not checked, and the
extra rules were not run.

route-9: the base variant from synthesis to GDS, three ECO rounds and the whole sign-off
=========================================================================================

This run (flow variant ``base``) repeats route-8 from synthesis, with the RTL at b97ae59 and the flow of
c4f39aa (``make final FLOW_VARIANT=base FLOW_CORES=14``), after route-8's databases were lost. It is the
first run whose ECO rounds reroute only the nets they touch from the start, and the first whole sign-off
of the register-pairing netlist.

Synthesis to detailed routing
-----------------------------

Every stage up to detailed routing gave the same figures as route-8 (same global-route usage, 23.55%, and
wire length, 7,836,739 um; same detailed-route wire, 6,417,916 um and 554,128 vias, no violation), so the flow
repeats exactly at a pinned thread count. Synthesis took 5 minutes, global placement 13, the clock tree 17,
detailed routing 64 minutes at 14 threads (route-8: 97 at 11).

ECO rounds
----------

Each round runs ``flow/eco_signoff.tcl`` on the parasitics of sign-off's ``parasitics`` check of the round
before and reroutes only the nets it touches.

.. code-block:: text

   round 1 (margin 0.15 ns), on the routed database
     before: setup -0.879 ns (tns -19.0), hold -0.050 ns (merged constraints)
     electrical: 1 pin over a target, 1 driver sized up
     late clock: 401 register clock pins over 2.92 ns, latest 3.154 ns; 10 delay buffers removed, latest 3.032
     early clock: 148 buffers ahead of clock gates
     setup: 45 cells sized up, 15 pin swaps; hold: 156 hold buffers
     652 nets touched, 347 routed again; antenna 4 nets, then 0
   round 2 (margin 0.3 ns)
     before: setup +0.063 ns, hold -0.023 ns
     late clock: 59 pins over 2.92 ns, latest 3.065 ns; 2 delay buffers removed
     early clock: 77 buffers; clock pins over 0.170 ns of slew: 3 buffers
     setup: 61 cells sized up, 32 pin swaps; hold: 58 hold buffers
     382 nets touched, 244 routed again; no antenna violation

Fixing the 240 fF design-wide capacitance target (route-8's first round sized 400 drivers three times over
for it) kept the electrical step to one driver, and utilization stays at 49.84% after two rounds.

Whole sign-off of round 2
-------------------------

``signoff run signoff/bleak_ssp.toml --record -j 10`` on the final database and GDS of round 2 (44 minutes;
its 20 figures are the row ``bleak_ssp-base`` of runs/signoff.csv):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  slack        35 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF OPEN bleak_ssp-base (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
     fail hold/func/typ_1p20V_25C: -0.0275 ns (at least 0), u_port0.u_link.u_tx.fifo_entry[1][16]_reg/Q to at_read_addr[17]_reg/SCD; 1 of 25277 endpoints miss, by 0.0275 ns in all
     fail hold/func/fast_1p32V_m40C: -0.057689 ns (at least 0), u_port0.u_link.u_tx.fifo_entry[1][16]_reg/Q to at_read_addr[17]_reg/SCD; 2 of 25277 endpoints miss, by 0.1044 ns in all
     fail hold/shift/typ_1p20V_25C: -0.02754 ns (at least 0), u_port0.u_link.u_tx.fifo_entry[1][16]_reg/Q to at_read_addr[17]_reg/SCD; 1 of 25276 endpoints miss, by 0.02754 ns in all
     fail hold/shift/fast_1p32V_m40C: -0.057678 ns (at least 0), u_port0.u_link.u_tx.fifo_entry[1][16]_reg/Q to at_read_addr[17]_reg/SCD; 2 of 25276 endpoints miss, by 0.1044 ns in all

Own checks
----------

The scan shift reads the placed database (3_place.odb) and the four-state run the RTL; the others read round
2's final database, and the clock check sign-off's slow-corner parasitics of it.

.. code-block:: text

   CHECK PASS scan shift: 16 chains, longest 795
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS utilization: 49.84% (cells 1522160 um2, macros 962322 um2, core 4984494 um2, limit 50%)
   CHECK PASS gated share: clk_core 93.0%, clk_ring 43.0%, all 92.1% (limit 90.0%)
   clk_core   11917 flops  insertion max 3.126 ns  mean 2.700 ns  min 2.358 ns  skew 0.768 ns
   clk_ring     207 flops  insertion max 1.120 ns  mean 0.903 ns  min 0.731 ns  skew 0.389 ns
   CHECK FAIL clock tree: ... over: clk_core insertion, clk_core skew
   CHECK FAIL idle power: 60.5% (idle 34.128 mW, workload 56.425 mW, limit 15%)

The clock check reads late arrivals with the constraints' derating, which the ECO's clock steps do not
apply, so its latest register (3.126 ns) lies above the round's own 3.065 ns. The latest registers
(``u_bufif.tx_data_q[*]``) sit under the register branch of the root, which carries eight delay buffers of
about 0.12 ns each ahead of the register tree, and their leaf buffer is fed through a 0.21 ns wire from a
level-6 buffer that drives four loads at 0.25 ns of slew. No delay buffer on their path can go without taking
the branch's earliest register below the clock's earliest, so the late step removed none in round 2 and
none in round 3. The earliest registers (about 2.47 ns without derating) are ungated ones on that same
register tree, such as the scheduler ports' slot state and the buffer interface's command data: the register
tree alone spans about 0.6 ns, and the early step, which delays clock gates only, does not reach them. The
early step, in turn, delays clock gates whose registers lie more than 0.5 ns ahead of
the latest; it pushes skew down only while the latest stays put, and each round's new buffers sit on nets
timed without wire until the next round reads them.

28 checks pass, ``drc``, ``lvs``, ``rtl``, ``electrical`` and ``clocks`` among them; only ``slack`` stays open,
on hold alone. Setup passes at every corner in both modes (worst 0.160 ns, recorded as setup_slack_ns). The
two hold endpoints are scan paths whose capture clock round 2 delayed: ``at_read_addr[17]_reg`` is clocked
through two early-clock buffers ahead of its gate and a clock-pin buffer (eco_clkbuf_141200) that adds
0.167 ns on its new wire, which the round timed without wire when it repaired hold.

Idle power rose from 53.5% (route-7) to 60.5%: idle by 6.6 mW and workload by 5.0 mW. The figure is not
broken down by net here; the larger tree of run cts-1 (gates over spread loads split into 355 clones) and the
early-clock buffers sit on the part of the tree that runs in the idle state too, which would raise idle
power more than workload power.

Third ECO round (variant e3)
----------------------------

The whole sign-off above was still reading the base variant's files, so the third round (the flow's ``eco3``,
margin 0.1 ns, added at this point) ran on a copy of them as variant ``e3``, on the parasitics of that sign-off
run, and then through ``do-finish do-gds``:

.. code-block:: text

   before: setup +0.160 ns, hold -0.058 ns
   late clock: 25 register clock pins over 2.92 ns, latest 3.094 ns; no delay buffer removed
   early clock: 53 buffers; hold: 6 hold buffers; no cell sized
   100 nets touched, 41 routed again; no antenna violation

Sign-off on its parasitics and slack (``--only parasitics,slack``, run so_e3) passes every slack item: worst
setup 0.130 ns (functional, slow corner), worst hold 0.046 ns (fast corner), shift setup 0.358 ns. The
pending row for ``slack`` was removed. Own checks on this database:

.. code-block:: text

   CHECK PASS utilization: 49.86% (cells 1523027 um2, macros 962322 um2, core 4984494 um2, limit 50%)
   CHECK PASS gated share: clk_core 93.0%, clk_ring 43.0%, all 92.1% (limit 90.0%)
   clk_core   11917 flops  insertion max 3.126 ns  mean 2.714 ns  min 2.358 ns  skew 0.768 ns
   clk_ring     207 flops  insertion max 1.120 ns  mean 0.903 ns  min 0.731 ns  skew 0.389 ns
   CHECK FAIL clock tree: ... over: clk_core insertion, clk_core skew
   CHECK FAIL idle power: 60.7% (idle 34.457 mW, workload 56.754 mW, limit 15%)

The 53 early-clock buffers moved the mean (2.700 to 2.714 ns) but neither the earliest nor the latest
register.

Whole sign-off of the third round
---------------------------------

``signoff run signoff/bleak_ssp.toml -D variant=e3 --record -j 12`` (36 minutes; row ``bleak_ssp-e3`` of
runs/signoff.csv), after the pending row for ``slack`` was removed (the row for the whole run was removed after it):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS bleak_ssp-e3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's figures: setup 0.130 ns, hold 0.046 ns, cell area 1.523 mm2, wire 6.425 m, power 70.8 mW. The
project's own clock tree and idle power checks still fail (above), and stay as pending rows.

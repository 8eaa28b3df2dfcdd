Implementation runs
===================

Each run of the block's flow has a record of its own here, named after the stage it reached and a
running number. Times are at the slow corner, and hold at the fast corner. The file signoff.csv here is written by
``signoff run --record`` and holds the figures of the recorded runs. Area is the standard cells
and macros, with utilization over the core: 1,690 x 2,200 um for place-1 and place-2, 1,960 x 2,550 um
from place-3 to route-9 and 1,954.08 x 2,543.94 um from route-10 on, and 1,757.28 x 2,543.94 um for the shrink
variant from shrink-trial-2 to shrink-7 and 1,773.60 x 2,543.94 um from shrink-8 on.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - `place-1 <place-1.rst>`_
     - detailed placement
     - -20.58
     - -78,850
     - -0.69, not repaired
     - 24% of the placer's tiles
     - not routed
     - 2.359 mm2 (63.6%)
   * - `place-2 <place-2.rst>`_
     - detailed placement
     - -20.06
     - -19,024
     - -0.69, not repaired
     - 24% of the placer's tiles
     - not routed
     - 2.219 mm2 (59.8%)
   * - `place-3 <place-3.rst>`_
     - scan stitching (812 flops in a chain)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - `route-1 <route-1.rst>`_
     - global routing, stopped with overflow
     - -3.11 after the tree
     - -7,894
     - +0.001
     - 6,736 edges (6,068 inside SRAMs)
     - not routed
     - 2.478 mm2 after the tree (49.6%)
   * - `place-4 <place-4.rst>`_
     - detailed placement with setup repair
     - -0.077
     - -0.133
     - -0.67, not repaired
     - 17.9% of the placer's tiles
     - not routed
     - 2.243 mm2 (45.0%)
   * - `place-5 <place-5.rst>`_
     - detailed placement with setup repair
     - -0.075
     - -0.310
     - -0.67, not repaired
     - not recorded
     - not routed
     - 2.247 mm2 (45.1%)
   * - `route-2 <route-2.rst>`_
     - detailed routing, not converged
     - -1.35 after the tree (functional mode)
     - -101
     - +0.029
     - 899 edges
     - 626 router violations after 12 rounds, mostly Metal4 shorts; not finished
     - not recorded
   * - `route-3 <route-3.rst>`_
     - final database and GDS, 358 router violations; whole sign-off run
     - -0.308 after the tree (functional mode), -3.435 on the global routes
     - -7.17 after the tree, -782 on the global routes
     - +0.024 after the tree, -2.449 on the global routes
     - 493 edges
     - 358 router violations (354 Metal4 shorts over the port 0 transmit SRAMs)
     - 2.471 mm2 routed (49.57%)
   * - `route-4 <route-4.rst>`_
     - global routing (detailed routing stopped for route-3's)
     - -0.388 after the tree (functional mode), -1.356 on the global routes
     - -69.5 after the tree, -341 on the global routes
     - +0.028 after the tree, -0.524 on the global routes
     - 102 edges
     - not routed
     - 2.485 mm2 at global routing (49.85%)
   * - `route-5 <route-5.rst>`_
     - final database and GDS; sign-off without DRC: 23 checks pass, 4 fail
     - -0.476 after the tree (functional mode), -1.648 on the global routes, -2.086 at sign-off
     - -99.2 after the tree, -434 on the global routes, -421.5 at sign-off
     - +0.025 after the tree, -0.491 on the global routes, -0.357 at sign-off (slow corner)
     - 111 edges
     - none, no antenna violation
     - 2.464 mm2 routed (49.44%)
   * - `route-6 <route-6.rst>`_
     - global routing (new RTL)
     - -0.579 after the tree (functional mode), -2.271 on the global routes (merged constraints)
     - -8.1 after the tree
     - -0.027 after the tree, -1.656 on the global routes
     - 1,808 edges
     - not routed
     - not recorded
   * - `route-7 <route-7.rst>`_
     - final database and GDS (new RTL); whole sign-off: 25 checks pass, 4 open, record fails
     - -0.516 after the tree, -0.475 on the global routes after repair (functional mode), -0.976 at sign-off
     - -7.8 after the tree, -0.87 on the global routes, -16.9 at sign-off
     - +0.014 on the global routes, -0.171 at sign-off (slow corner)
     - none
     - none, no antenna violation; sign-off drc passes
     - 2.481 mm2 routed (49.77%)
   * - `route-7 ECO <route-7.rst#timing-eco>`_
     - ECO on a copy of route-7 (variant ``r8e``), final database; sign-off on slack, electrical, clocks, antenna
     - -0.736 at sign-off
     - -13.56 at sign-off
     - every corner passes at sign-off
     - none
     - none, no antenna violation
     - 2.487 mm2 routed (49.89%)
   * - `route-7 second ECO <route-7.rst#second-timing-eco>`_
     - second ECO on sign-off's parasitics (variant ``r8f``), final database; whole sign-off recorded: 22 pass, 176 new nets unrouted
     - -0.379 at sign-off (5 endpoints)
     - -0.515 at sign-off
     - every corner passes at sign-off
     - none
     - none by the router, but 176 nets open (routing and lvs fail)
     - not measured
   * - `route-7 third ECO <route-7.rst#third-timing-eco>`_
     - third ECO (variant ``r8g``), final database; sign-off on parasitics, slack, electrical, clocks, routing, antenna
     - -0.122 at sign-off (2 endpoints)
     - -0.165 at sign-off
     - -0.002 (fast corner, 1 endpoint)
     - none
     - none, no antenna violation; every net routed
     - not measured
   * - `cts-1 <cts-1.rst>`_
     - clock tree only, on route-7's placement (a study of the tree builder's latency balancing)
     - -0.328 after the tree (functional mode)
     - -6.58 after the tree
     - not repaired
     - not routed
     - not routed
     - clock buffers 0.169 mm2 (route-7: 0.159 mm2)
   * - `synth-1 <synth-1.rst>`_
     - synthesis and first global placement of the register-pairing RTL; ``rtl`` check on the placement (a diagnostic)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 2.385 mm2 after synthesis
   * - `route-8 <route-8.rst>`_
     - detailed routing and one ECO round (variant ``r9``, register-pairing RTL b97ae59, new clock tree); sign-off on parasitics, slack, electrical, clocks, routing, antenna; stopped in the second ECO round, databases lost
     - -0.879 at sign-off before the ECO, -0.257 after the first round (6 endpoints)
     - -19.0 before the ECO, -0.829 after the first round
     - -0.050 before the ECO (merged constraints), every corner passes after the first round
     - none
     - none, no antenna violation
     - 2.494 mm2 after the first round (50.03%)
   * - `route-9 <route-9.rst>`_
     - base variant from synthesis to GDS with two ECO rounds; whole sign-off recorded (``bleak_ssp-base``): 28 checks pass, ``slack`` open
     - 0.000 on the global routes after repair, -0.879 at sign-off before the ECO rounds, +0.160 after them
     - -19.0 before the ECO rounds, 0 after them
     - -0.058 at sign-off (fast corner, 2 endpoints)
     - none
     - none, no antenna violation; sign-off drc passes
     - 2.484 mm2 routed (49.84%)
   * - `route-9 third ECO <route-9.rst#third-eco-round-variant-e3>`_
     - third ECO round on a copy of the base variant (``e3``), final database and GDS; whole sign-off recorded (``bleak_ssp-e3``): SIGNOFF PASS, 29 checks
     - +0.130 at sign-off
     - 0
     - +0.046 at sign-off (fast corner)
     - none
     - none, no antenna violation
     - 2.485 mm2 routed (49.86%)
   * - `idle-split <idle-split.rst>`_
     - idle and workload power of route-9 third ECO's final database (``e3``) split by clock-tree class; no flow stage run
     - not timed
     - not timed
     - not timed
     - not routed again
     - not checked
     - not measured
   * - `cts-trial-1 <cts-trial-1.rst>`_
     - clock tree only, on route-9's placement with four coarse gates added (trial of the two-level gated tree); clock check at the tree stage passes: 2.764 ns, skew 0.433 ns
     - -0.197 after the tree (constraints of the gated RTL, not judged)
     - -18.5 after the tree, not judged
     - +0.009 after the tree, not judged
     - not routed
     - not routed
     - clock cells 0.222 mm2 (route-9's tree: 0.190 mm2)
   * - `cts-trial-2 <cts-trial-2.rst>`_
     - clock tree only, on the gated RTL's placement (route-10's ``3_place.odb``) with the padding timed as the clock check times it; tree-stage check passes: 2.735 ns, skew 0.396 ns (route-10's own tree: 2.858 ns, 0.490 ns)
     - -0.645 after the tree
     - -121.6 after the tree
     - +0.030 after the tree
     - not routed
     - not routed
     - not measured
   * - `route-10 <route-10.rst>`_
     - gated RTL on the 50% outline, through two of the three ECO rounds by make (round 2 finished by hand) and a sign-off of round 2 that fails ``slack`` and ``antenna``; idle ratio 10.9%, clock 3.040 / 0.673 ns (over)
     - -0.995 before the ECO rounds, -0.215 after round 2 (sign-off)
     - -58.6 before the ECO rounds, -1.41 after round 2
     - -0.062 before the ECO rounds, +0.040 after round 2
     - none (25.19% used)
     - none in detailed routing; 5 antenna nets after round 2
     - 2.532 mm2 after round 2 (50.93%)
   * - `cts-trial-3 <cts-trial-3.rst>`_
     - clock tree only, on route-10's placement with the kit's Liberty and the builder's root buffer sg13g2_buf_8 (all 3,623 buffers below the fine gates were 16x); tree-stage check passes: 2.691 ns, skew 0.441 ns
     - -0.677 after the tree
     - -115.0 after the tree
     - +0.030 after the tree
     - not routed
     - not routed
     - cells 1.478 mm2 at the tree stage, 80,428 um2 less than with sg13g2_buf_16
   * - `shrink-trial-1 <shrink-trial-1.rst>`_
     - variant ``shrink`` (56% outline from route-10's area, core 1,777.44 um wide, 460 spare cells) from the base's synthesis result through the tree and global routing; tree-stage clock 2.771 ns, skew 0.658 ns (over), measured without the spare flops
     - +0.027 after placement, -0.323 after the tree, -0.796 on the global routes
     - -10.7 after the tree, -162.5 on the global routes
     - +0.006 after the tree, +0.023 on the global routes
     - none (29.96% used)
     - not routed
     - 2.488 mm2 at global routing (55.02% of the shrunk core)
   * - `route-11 <route-11.rst>`_
     - RTL of 8ff5530 (engine wake narrowed), kit Liberty, sg13g2_buf_8 tree leaves, by ``make signoff`` in a clean clone; one ECO round (``ECO_ROUNDS=1``) after the first attempt stopped at a placement check; SIGNOFF FAIL on hold, SRAM pins' capacitance and slew, and typical-corner clock slew; setup passes
     - -0.128 after the tree, -0.792 before the ECO round, +0.031 after it (sign-off)
     - -7.1 after the tree, -36.3 before the ECO round, 0 after it
     - +0.010 after the tree, -0.093 before the ECO round, -0.083 after it (sign-off, fast)
     - none (25.10% used)
     - none in detailed routing or after the ECO round
     - 2.497 mm2 after the ECO round (50.23%)
   * - `route-12 <route-12.rst>`_
     - same RTL and flow up to routing as route-11; ECO script of a446965 (slow gates buffered, early-clock step bounded, SRAM pin buffers, hold delay cells), ``make signoff ECO_ROUNDS=2`` in a clean clone of f266fdd; SIGNOFF FAIL on 4 hold endpoints and one SRAM pin at 64.08 fF (and a stale pending row); setup and typical clock slew pass
     - -0.792 before the ECO rounds, -0.113 before round 2, +0.257 after it (sign-off)
     - -36.3 before the ECO rounds, 0 after them
     - -0.093 before the ECO rounds, -0.0785 after them (sign-off, fast)
     - none (25.10% used)
     - none after the ECO rounds (sign-off drc and routing pass)
     - 2.479 mm2 after the ECO rounds (49.87%)
   * - `route-13 <route-13.rst>`_
     - same RTL and flow up to routing as route-12; ECO script of 9916992 (an SRAM pin buffered once a round, SRAM outputs over 95% of their limit buffered), ``make signoff`` with three ECO rounds in a clean clone of b85aba1; SIGNOFF PASS after the two stale pending rows were removed (``make signoff`` itself failed on them); routed clock 3.284 ns, skew 0.999 ns (over)
     - -0.792 before the ECO rounds, +0.034 before round 3, +0.213 after it (sign-off)
     - -36.3 before the ECO rounds, 0 after them
     - -0.093 before the ECO rounds, -0.078 before round 3, +0.063 after it (sign-off, fast)
     - none (25.10% used)
     - none (sign-off drc and routing pass)
     - 2.480 mm2 after the ECO rounds (49.88%)
   * - `shrink-trial-2 <shrink-trial-2.rst>`_
     - variant ``shrink`` (56% outline from route-12's area and the shrink's own cells, core 1,757.28 um wide) from route-13's synthesis result through the tree and global routing; tree-stage clock 2.754 ns, skew 0.495 ns (pass)
     - -0.462 after the tree, -0.859 on the global routes
     - -137.7 after the tree, -200.9 on the global routes
     - +0.030 after the tree, -0.045 on the global routes (one endpoint)
     - none (30.89% used)
     - not routed
     - 2.485 mm2 at global routing (55.60% of the shrunk core)
   * - `shrink-1 <shrink-1.rst>`_
     - variant ``shrink``, ``make signoff FLOW_VARIANT=shrink`` in route-13's clone; routed with no violation, then stopped in the first ECO round (STA-2204 on the spare flops' clock pins, which have no clock); no sign-off
     - -0.859 on the global routes, -0.895 on the routed database (sign-off's parasitics)
     - -200.9 on the global routes, -41.0 routed
     - -0.045 on the global routes, -0.127 routed
     - none (30.89% used)
     - none after detailed routing
     - not measured (stopped before the final database)
   * - `route-14 <route-14.rst>`_
     - RTL of the transmit link fix (1d3873c), ``make signoff-variant`` at 8 threads in a clean clone, beside shrink-2; first sign-off SIGNOFF FAIL on port skew only (0.534 ns against 0.5, six ``axis_rx`` registers behind clock-pin buffers), every other check passing; routed clock 3.148 ns, skew 0.852 ns (over)
     - -1.251 before the ECO rounds, -0.111 before round 3, +0.180 after it (sign-off)
     - -75.7 before the ECO rounds, 0 after them
     - -0.210 before the ECO rounds, -0.021 before round 3, +0.062 after it (sign-off, fast)
     - none (25.12% used)
     - none (sign-off drc and routing pass)
     - 2.474 mm2 after the ECO rounds (49.77%)
   * - `shrink-2 <shrink-2.rst>`_
     - variant ``shrink`` on the RTL of 1d3873c, from route-14's netlist, ``make signoff-variant FLOW_VARIANT=shrink`` at 7 threads in the same clone; SIGNOFF PASS, 29 checks; pins, utilization (55.60%), idle power (11.2%), scan shift (on the placed database) and four-state pass; routed clock 3.089 ns, skew 0.720 ns (over); hand-off views and integration trial pass
     - -0.754 before the ECO rounds, -0.089 before round 3, +0.068 after it (sign-off)
     - -43.0 before the ECO rounds, 0 after them
     - -0.057 before the ECO rounds, +0.048 before round 3, +0.060 after it (sign-off, fast)
     - none (30.18% used)
     - none (sign-off drc and routing pass)
     - 2.485 mm2 after the ECO rounds (55.60%)
   * - `route-15 <route-15.rst>`_
     - flow of e3490e1 and 3116a13 (fine clock gates copied up to sixteen times), ``make final`` at 8 threads beside shrink-3; the second ECO round first stopped on RSZ-0074 (cause of 3116a13); final database built, sign-off's clocks check alone passed port skew; build folder lost before the whole sign-off
     - -0.950 on the global routes, -1.467 before the ECO rounds, -0.153 before round 3, +0.090 after it (the round's own view)
     - -195 on the global routes, -78.9 before the ECO rounds
     - -0.116 before the ECO rounds, +0.044 before round 3
     - none
     - none after detailed routing
     - not measured (lost)
   * - `shrink-3 <shrink-3.rst>`_
     - variant ``shrink`` with the flow of 3116a13 from route-15's netlist, ``make final`` at 7 threads; final database built; build folder lost during its sign-off
     - -1.192 before the ECO rounds, -0.069 before round 3, +0.103 after it (the round's own view)
     - not read
     - -0.084 before the ECO rounds, -0.008 before round 3
     - none
     - none after detailed routing
     - not measured (lost)
   * - `route-16 <route-16.rst>`_
     - flow of 3116a13 (route-15 again), ``make final`` and ``make -k signoff-record check-floorplan checks`` at 8 threads in a clean clone beside shrink-4; **SIGNOFF PASS**, 28 checks, and every own check passes: routed clock 2.939 ns, skew 0.592 ns, idle power 11.6%, utilization 49.91%
     - -0.950 on the global routes, -1.467 before the ECO rounds, -0.153 before round 3, +0.026 after it (sign-off)
     - -195 on the global routes, -78.9 before the ECO rounds, 0 after them
     - -0.116 before the ECO rounds, +0.044 before round 3, +0.062 after it (sign-off, fast)
     - none
     - none (sign-off drc and routing pass)
     - 2.481 mm2 after the ECO rounds (49.91%)
   * - `shrink-4 <shrink-4.rst>`_
     - variant ``shrink`` with the flow of 3116a13 (shrink-3 again) from route-16's netlist, at 7 threads in the same clone; **SIGNOFF PASS**, 29 checks; pins, utilization (55.77%), idle power (11.3%), scan shift (on the placed database) and four-state pass; routed clock 3.223 ns, skew 0.837 ns (over); hand-off views and integration trial pass
     - -0.497 on the global routes, -1.192 before the ECO rounds, -0.069 before round 3, +0.134 after it (sign-off)
     - -42.7 before the ECO rounds, 0 after them
     - -0.084 before the ECO rounds, -0.008 before round 3, +0.064 after it (sign-off, fast)
     - none
     - none (sign-off drc and routing pass)
     - 2.493 mm2 after the ECO rounds (55.77%)
   * - `shrink-5 <shrink-5.rst>`_
     - shrink-4 again (RTL of 1d3873c, flow of 3116a13) at 6 threads, with the scan shift check that reads the chosen database; same figures as shrink-4 through the first ECO round; scan shift passes on the tree's database; the latest routed clock branch carries three of the tree's pads
     - -0.497 on the global routes, -1.192 before the ECO rounds, +0.151 after round 1 (the round's own view)
     - -11.8 on the global routes, -42.7 before the ECO rounds
     - -0.005 on the global routes, -0.084 before the ECO rounds
     - none
     - none after detailed routing
     - 2.483 mm2 on the global routes (55.53%)
   * - `route-17 <route-17.rst>`_
     - the repaired RTL of 18a9855 with the flow of 3116a13, ``make grt`` and ``make route`` at 8 threads; synthesis 1.8% more standard-cell area than 1d3873c's; detailed routing clean (592,311 vias), no ECO round or sign-off
     - -0.202 after the tree stage, -0.341 on the global routes
     - -23.6 after the tree stage, -87.7 on the global routes
     - +0.010 after the tree stage, -0.022 on the global routes
     - none
     - none after detailed routing
     - 2.490 mm2 on the global routes (50.10%)
   * - `route-18 <route-18.rst>`_
     - route-17 carried on (RTL of 18a9855) in a clean clone of 05561ce: its three ECO rounds with the late-clock step of 569d12e and the final stage at 8 threads; **SIGNOFF FAIL**, 27 passed, gatesim failed (the ``connection`` test from a random or all-ones start state, the RTL too); scan shift on the final database passes (20 chains, longest 641); utilization 50.32% and gated share pass; four-state did not run (Icarus stops on a forward reference); routed clock skew 0.726 ns (over)
     - -0.341 on the global routes, -0.777 before the ECO rounds, -0.123 before round 3, +0.076 after it (sign-off)
     - -87.7 on the global routes, -34.2 before the ECO rounds, 0 after them
     - -0.114 before the ECO rounds, +0.022 before round 3, +0.064 after it (sign-off, fast)
     - none
     - none (sign-off drc and routing pass)
     - 2.501 mm2 after the ECO rounds (50.32%)
   * - `shrink-6 <shrink-6.rst>`_
     - variant ``shrink`` from the repaired RTL's netlist (18a9855) with the flow of 05561ce, ``make route`` at 7 threads and ``make final`` at 8; detailed routing clean (608,058 vias); scan shift (20 chains, longest 641) and utilization (56.08%) pass on the routed database; the first ECO round's own view still misses setup (-0.100 ns); later rounds and sign-off not recorded
     - -0.890 on the global routes, -0.992 before the ECO rounds, -0.100 after round 1 (the round's own view)
     - -220.9 on the global routes, -100.4 before the ECO rounds
     - -0.180 on the global routes, -0.094 before the ECO rounds
     - none
     - none after detailed routing
     - 2.507 mm2 after detailed routing (56.08%)
   * - `route-19 <route-19.rst>`_
     - the RTL of b2028dc (W12 to W14 mended) on the 50% outline in a clean clone, ``make final`` at 7 threads with the flow of 7510786 from the ECO rounds on (early-clock step for registers without a fine gate); SIGNOFF PASS, 28 checks; scan shift (20 chains, longest 642), routed clock tree (2.981 ns, skew 0.579 ns) and our other checks pass on the final database, utilization 50.52% is over by 0.02 points
     - +0.136 signed off (-0.118 on the global routes, -0.791 before the ECO rounds)
     - 0 signed off (-5.2 on the global routes)
     - +0.063 signed off (-0.040 on the global routes)
     - none
     - none (sign-off DRC pass)
     - 2.511 mm2 (50.52%)
   * - `shrink-7 <shrink-7.rst>`_
     - variant ``shrink`` from route-19's netlist (RTL of b2028dc), ``make final`` at 7 threads beside route-19; first SIGNOFF FAIL, 28 passed, drc failed on one NW.b1 marker (a fine clock gate beside a macro), then the final stage again with the well-spacing step of 66b9c64: SIGNOFF PASS, 29 checks; routed clock tree over (3.150 ns, skew 0.766 ns); scan shift (20 chains, longest 642), hand-off views, integration trial and pins pass; utilization 56.52% is over by 0.02 points
     - +0.132 in sign-off (-1.056 on the global routes, -0.992 before the ECO rounds)
     - 0 in sign-off (-231.8 on the global routes)
     - +0.060 in sign-off (-0.142 on the global routes)
     - none
     - none (one NW.b1 marker before the well-spacing step)
     - 2.527 mm2 (56.52%)
   * - `scan-order-1 <scan-order-1.rst>`_
     - base with the scan chains ordered by clock gate (``SCAN_ORDER = gate``), from route-19's floorplan to global routing at 4 threads; 1,005 hold cells against route-19's 2,147, shift links with hold cells 89 against 1,236
     - -0.264 on the global routes
     - -27.4 on the global routes
     - +0.030 on the global routes
     - none
     - not routed
     - 2.450 mm2 after global routing (49.29%)
   * - `route-20 <route-20.rst>`_
     - the RTL of 9e191e4 (W9 and W15 mended) on the 50% outline with the chains ordered by clock gate, ``make final`` at 7 threads in a clean clone, three ECO rounds and the path repair stage (6d316bf); **SIGNOFF PASS**, 28 checks, from the second sign-off run (the first failed ``rtl`` alone through an optimizing RTL read under a loaded machine); every own check passes: routed clock 2.795 ns and 0.509 ns, idle power 10.4%, utilization 49.57%
     - +0.185 in sign-off (-0.038 on the global routes, -0.902 before the ECO rounds, -0.036 before the path repair)
     - 0 in sign-off (-43.6 before the ECO rounds)
     - +0.002 in sign-off (+0.031 on the global routes)
     - none
     - none
     - 2.464 mm2 (49.57%)
   * - `shrink-8 <shrink-8.rst>`_
     - variant ``shrink`` from route-20's netlist (RTL of 9e191e4) on the strip of 180.48 um derived from route-19, chains by place, ``make final`` at 7 threads beside route-20, three ECO rounds and the path repair stage (6d316bf); **SIGNOFF PASS**, 29 checks; own checks pass but the routed clock tree (3.329 ns and 0.927 ns, over); idle power 12.1%; hand-off views and integration trial pass
     - +0.039 in sign-off (-0.77 on the global routes, -1.432 before the ECO rounds, -0.321 before the path repair)
     - 0 in sign-off (-206.3 before the ECO rounds)
     - +0.074 in sign-off (-0.25 on the global routes)
     - none
     - none
     - 2.537 mm2 (56.23%)
   * - `route-21 <route-21.rst>`_
     - the RTL of 9e191e4 on the 50% outline with diodes at the macro pins (flow of f9ee9aa), ``make final`` at 7 threads from an empty build folder, final stage again with 9cc5d61; **SIGNOFF PASS**, 29 checks, from the second final stage (the first failed ``electrical`` on two SRAM output nets routed again by it); antenna check on the final GDS passes (none over 200, three inputs up to 203.3); own checks pass: scan shift, four-state, gated share, utilization 49.69%, idle power 10.4%, routed clock 2.855 ns and 0.484 ns
     - +0.007 in sign-off (-0.921 before the ECO rounds, -0.146 before the path repair)
     - 0 in sign-off (-65.4 before the ECO rounds)
     - +0.036 in sign-off
     - none
     - none
     - 2.470 mm2 (49.69%)
   * - `shrink-9 <shrink-9.rst>`_
     - variant ``shrink`` from route-21's netlist on shrink-8's strip of 180.48 um with diodes at the macro pins (flow of f9ee9aa, final stage of 9cc5d61); **SIGNOFF PASS**, 30 checks; antenna check on the final GDS passes (none over 200, three inputs up to 201.1); own checks pass but the routed clock tree (3.256 ns and 0.849 ns, over); idle power 12.1%; hand-off, integration trial and pin check (against route-21) pass
     - +0.196 in sign-off (-1.283 before the ECO rounds, -0.368 before the path repair)
     - 0 in sign-off (-128.1 before the ECO rounds)
     - +0.066 in sign-off (-0.249 on the global routes)
     - none
     - none
     - 2.539 mm2 (56.28%)
   * - `route-22 <route-22.rst>`_
     - the RTL of 9e191e4 on the 50% outline with the tree stage of 914e232 (free spots past abutting macros and gap blockages), ``make final`` at 7 threads from route-21's placement; **SIGNOFF PASS**, 29 checks; antenna check on the final GDS passes (none over 200, three inputs up to 202.3); own checks pass: scan shift, four-state, gated share, utilization 49.66%, idle power 10.6%, routed clock 2.822 ns and 0.516 ns
     - +0.301 in sign-off (-1.268 before the ECO rounds, -0.150 before the path repair)
     - 0 in sign-off (-57.5 before the ECO rounds)
     - +0.064 in sign-off
     - none
     - none
     - 2.469 mm2 (49.66%)
   * - `shrink-10 <shrink-10.rst>`_
     - variant ``shrink`` from route-21's netlist on shrink-8's strip with the tree stage of 914e232 (a fine gate's group cut where the gate would stand over 100 um off its centroid), from shrink-9's placement; **SIGNOFF FAIL**, 29 passed, ``lvs`` reports one short between two Via1 cuts at the minimum spacing that a trace of the GDS finds separate ('tool:' row); routed clock 2.997 ns and 0.593 ns, within its limits; antenna check on the final GDS passes (none over 200, four inputs up to 202.6); own checks pass: scan shift, four-state, gated share, utilization 56.32%, idle power 12.0%; hand-off, integration trial and pin check (against route-22) pass
     - +0.215 in sign-off (-1.043 before the ECO rounds, -0.427 before the path repair)
     - 0 in sign-off (-92.1 before the ECO rounds)
     - +0.074 in sign-off (-0.183 on the global routes)
     - none
     - none
     - 2.541 mm2 (56.32%)

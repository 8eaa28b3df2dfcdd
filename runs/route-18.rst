route-18: the repaired RTL on the base outline, ECO rounds, final stage and sign-off
===================================================================================

This run (flow variant ``base``) completes the base of the RTL of 18a9855 (the repairs of the port defects). It
ran in a clean clone of 05561ce. Its stages up to detailed routing are route-17's: route-17's build folder was
copied into the clone, and ``make final`` found the keys of synthesis, floorplan, placement, tree, global routing
and detailed routing current for 05561ce (the flow files that shape them are unchanged since 3116a13), so it ran
only the three ECO rounds, with the ECO step of 569d12e (its late-clock step also removes the tree's pads and
early-clock buffers), and the final stage. It ran as ``make final FLOW_CORES=8`` and then ``make -k
signoff-record check-floorplan checks FLOW_CORES=8``, beside shrink-6 (7 threads). A first start at 14:38 was
stopped five minutes in, during the first round's reports, and started again at 15:09.

Timeline: the first ECO round from 15:09 (the final stage's reports to 15:26, sign-off's parasitics to 15:35, the
round to 16:30), the second to 17:30, the third to 18:14, the final stage to 18:29. The sign-off took 51 minutes
(18:29 to 19:20) and our checks followed.

ECO rounds
----------

.. code-block:: text

   round 1   before: setup -0.777 ns (tns -34.2), hold -0.114 ns
             electrical 12 pins, four SRAM outputs over 0.0608 pF; clock pins 7 over 0.170 ns, 4 buffers
             late clock: latest 2.882 ns, none over 2.920 ns; early clock 38 buffers
             after: setup +0.079 ns, hold +0.050 ns; 413 cells added, 1,285 nets touched
   round 2   before: setup -0.178 ns (tns -1.1), hold -0.141 ns
             clock pins 3 buffers; late clock: 4 pins over 2.920 ns, latest 3.047 ns, 1 removed, then none
             over (latest 2.880 ns); early clock 1 buffer
             after: setup +0.022 ns, hold +0.050 ns; 80 cells added, 513 nets touched
   round 3   before: setup -0.123 ns (tns -0.3), hold +0.022 ns
             late clock: 7 pins over 2.920 ns, latest 2.982 ns, 1 removed, then none over (latest 2.879 ns)
             setup repair with buffers stopped on RSZ-0074 and was caught (FLW-765)
             after: setup +0.017 ns, hold +0.051 ns; 14 cells added, 34 nets touched

The "after" figures are the round's own view on the parasitics of the round before, with the changed nets
estimated. The late-clock step of 569d12e removed one element in each of rounds 2 and 3.

Sign-off
--------

.. code-block:: text

   PASS  design, size, structure, placement, crossings, antenna, grid, equiv, parasitics, electrical, slack,
         corners, bench, exceptions, constrained, clocks, sdc, routing, power, macros, coverage, lvs, mutants,
         drc, rtl, ir, goals
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=connection: fails from seed1, ones: BENCH FAIL: port 0: RRDY outside a connection
              (cycle 19497)
         fail final/test=connection: fails from seed1, seed2, seed3, ones: BENCH FAIL: port 0: RRDY outside a
              connection (cycle 19497)
   SIGNOFF FAIL bleak_ssp-base (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen,
         rebuilt, levels, faults, record

Every physical and timing check passes; the block is not signed off because of the gate-level runs of the
``connection`` test. These runs start every register from a random value (``+verilator+rand+reset+2`` with seeds
1 to 3) or from ones, where the bench runs start from zeros. The failing checks (26 in each failing run) all lie
in the sweep of a winning OPEN around the block's SOAF (``scenario_winning_open_at_send``, from
``tests/cases/link_winning_open_at_send.txt``): RRDY and a frame outside a connection, no answer to initiator 4's
OPEN, a FRAME_FAILED with cause 3 and trials that never put the EOAF where the sweep wants it. The RTL fails the
same way: the bench binary of this sign-off, run on the RTL with ``+verilator+rand+reset+2 +verilator+seed+1
+test=connection``, ends with 27 BENCH FAIL lines, the first "port 0: RRDY outside a connection (cycle 19469)";
seeds 2 and 3 pass on the RTL. So the difference lies in the power-up state of the RTL or of the bench, not in
synthesis or layout. The register or bench variable whose start value decides it was not found. The scenario
measures the delay from the WRITE's handshake to the block's SOAF once and assumes it fixed for all trials; a
start value that changes that delay would move every trial, and the failing runs show that: their first trial,
meant to put the EOAF 10 cycles before the block's SOAF, puts it 10 cycles after, so the measured delay was about
20 cycles longer than the delay in the trials. Until the cause is found, this is listed as an open
finding of the design (W11 in *Bleak-SSP design review*).

========================================= =================== ===================
figure                                     route-16             route-18
========================================= =================== ===================
RTL                                        1d3873c              18a9855
setup, func, slow                          +0.026 ns            +0.076 ns
setup, shift, slow                         +0.305 ns            +0.443 ns
hold, fast                                 +0.062 ns            +0.064 ns
port registers' clock skew                 0.290 ns             0.316 ns
clock slew at registers, typical           106 ps               106 ps
static IR drop                             0.306%               0.362% (4.3 mV)
power                                      70.2 mW              70.5 mW
cell area                                  1.519 mm2            1.539 mm2
wire                                       6,818,860 um         6,949,510 um
utilization (our check)                    49.91%               50.32%
routed clk_core insertion, skew (ours)     2.939, 0.592 ns      2.967, 0.726 ns (over)
========================================= =================== ===================

Our checks
----------

.. code-block:: text

   CHECK PASS: floorplan and scan
   SHIFT PASS 20 chains, longest 641
   CHECK PASS scan shift: 20 chains, longest 641
   CHECK FAIL xprop: Icarus cannot compile the RTL at ssp_link.sv:254
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK PASS utilization: 50.32% (cells 1538898 um2, macros 962322 um2, core 4971062 um2, target 50% +- 0.5)
   CHECK FAIL clock tree: clk_core insertion 2.967 ns (mean 2.537), skew 0.726 ns; clk_ring insertion 1.051 ns
              (mean 0.985), skew 0.132 ns (stage routed, limits 3.0 ns, 0.6 ns), over: clk_core skew
   CHECK PASS idle power: 11.5% (idle 6.785 mW, workload 58.857 mW, limit 15%)

The scan shift simulation ran on ``6_final.odb``, the database that sign-off reads: every chain shifts without a
wrong bit, and the longest chain has 641 flops (631 on the RTL of 1d3873c).

The four-state check did not run: Icarus stops on ``ssp_link.sv`` line 254, where the instance of the transmit
link connects ``connected_tx`` before its declaration (line 395). The repairs of 18a9855 added that signal.
Verilator and the synthesis front end accept the forward reference; Icarus does not ("Unable to bind
wire/reg/memory"). The check counts this as a failure, and the control outputs after reset are not known for
this RTL.

The routed clock tree misses its skew limit: ``clk_core``'s registers arrive from 2.241 ns to 2.967 ns (mean
2.537 ns), a skew of 0.726 ns against 0.6 ns (route-16 0.592 ns). The latest register is inside 3.0 ns, and the
late-clock step of rounds 2 and 3 kept the latest at 2.88 ns on the rounds' parasitics, so the miss lies on the
early side, which the ECO rounds do not move; the earliest registers were not traced.

This is the run that ``runs/signoff.csv`` records for the base.

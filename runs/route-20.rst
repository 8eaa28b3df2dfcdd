route-20: the RTL of 9e191e4 on the base outline, chains ordered by clock gate
==============================================================================

This run (flow variant ``base``) builds the RTL of 9e191e4, which adds two mends to that of b2028dc: the link
records a DONE or CLOSE that arrives with the OPEN_ACCEPT, and the scheduler's connection-end marking compares at
four bits (W9). It is the first base with the scan chains ordered by clock gate (``SCAN_ORDER = gate``). It ran
as ``make final FLOW_VARIANT=base FLOW_CORES=7`` in a clean clone, beside shrink-8 at 7 threads, from the
synthesis of 9e191e4 (12:51 to 12:56). The placed stage and every later one were started again at 13:06 in the
same clone brought forward to 775adc9, which sets the gate order, since the first start still had the order by
place. The ECO rounds run with the gate-delay guard of 85cd80b.

Timeline: floorplan to 12:57, placement to 13:22, tree stage to 13:32, global routing to 13:48, detailed routing
with its antenna rounds to 15:57 (2 hours 9 minutes at 7 threads), then the first ECO round.

Synthesis
---------

Synthesis gives 108,362 cells with its buffers and 2,431,923 um2 with the macros, against 107,333 cells and
2,426,268 um2 for the RTL of b2028dc (route-19). The two mends add a few gates; the rest of the 5,655 um2 is ABC's
different mapping of a changed netlist, about 0.11 points of the base's utilization.

Tree and global routing
-----------------------

.. code-block:: text

   stage                          route-20 (gate order)          route-19 (place order)   scan-order-1 (gate order)
   tree, clk_core                 latest 2.757 ns, skew 0.319    latest 2.723, skew 0.350  not recorded
   hold cells at the tree stage   930                            1,621                     689
   tree stage after repair        setup -0.262 ns (tns -30.3),   setup -0.205 (tns -29.7), setup -0.413 (tns -57.6),
                                  hold +0.021 ns                 hold +0.017               hold +0.030
   global routing after repair    clk_core -0.038 ns,            -0.118 (tns -5.2),        -0.264 (tns -27.4),
                                  hold +0.031 ns, no overflow    hold -0.040               hold +0.030
   utilization after global       49.48%                         50.29%                    49.29%
   routing
   detailed routing               no violation, 6,651,676 um,    no violation, 7,129,899   not routed
                                  579,973 vias, one antenna      um, 599,792 vias, no
                                  net left                       antenna left

The tree figures are from ``make check-clock CHECK_STAGE=4_cts`` (limits 2.8 ns and 0.5 ns at that stage, pass):
clk_core 2.757 ns latest with a mean of 2.662 ns and 0.319 ns of skew, clk_ring 1.097 ns and 0.211 ns. Global
routing inserted 264 antenna diodes. The utilization is from ``make check-utilization CHECK_STAGE=5_1_grt`` (cells
1,497,555 um2, macros 962,322 um2, core 4,971,062 um2); it reads FAIL there, 0.02 points under the lower end,
because the range is meant for the routed database, and route-19's ECO rounds added 0.23 points after global
routing.

The flow's own report after global routing reads -0.748 ns (tns -139.7 ns). That worst path is ``scan_en`` into the
SCE pins of the ring node's registers under the 7 ns bound between the clocks, behind a 0.7 ns hold cell at the
port: the flow times ``scan_en`` as free, and sign-off and the ECO rounds hold it by case analysis, so it is no
path there. The worst ``clk_core`` path, -0.038 ns, is the enable of fine gate ``_190469_`` from
``u_sched.u_write.queue_issue[2]_reg`` (scratch report of ``5_1_grt.odb`` with global-routing parasitics).

Checks on the routed database
-----------------------------

``make check-scan check-utilization FLOW_VARIANT=base CHECK_STAGE=5_3_fillcell FLOW_CORES=1`` on the database
after detailed routing, before any ECO round:

.. code-block:: text

   SHIFT PASS 20 chains, longest 642
   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS utilization: 49.51% (cells 1498867 um2, macros 962322 um2, core 4971062 um2, target 50% +- 0.5)

Route-19 grew 0.21 points from here to its final database, which would end this run near 49.7%. The gate order
shortens the wire by 7% against route-19. The last antenna round of detailed routing left one net over the rule;
each ECO round repairs antennas again until the check finds none. These are not the figures of the final
database, which the ECO rounds still edit.

ECO rounds
----------

Round 1 ran from 15:57 to 17:07 and round 2 from 17:07; the session stopped during round 2's rerouting, and
``make final`` in the same clone ran round 2 again from its start (18:20 to 19:13) and then round 3 (to 20:04).

.. code-block:: text

   round 1   before: setup -0.902 ns (tns -43.6), hold -0.048 ns, both modes
             late clock: none over 2.920 ns, latest 2.794 ns
             early clock: none
             clock-gate delays: none needed, none refused
             after (the round's own view, changed nets without wire): setup +0.140 ns, hold +0.050 ns
             95 cells added, 145 changed or moved, 569 nets touched; detailed routing clean, no antenna left
   round 2   before: setup -0.084 ns (tns -0.084), hold +0.045 ns
             late clock: none over 2.920 ns, latest 2.796 ns; early clock: none; gate delays: none
             setup repair with buffers stopped on RSZ-0074 (caught)
             after (own view): setup +0.164 ns, hold +0.050 ns
             2 cells added, 137 changed or moved, 351 nets touched; detailed routing clean after one antenna repair
   round 3   before: setup -0.053 ns (tns -0.055), hold +0.045 ns
             late clock: none over 2.920 ns, latest 2.795 ns; early clock: none; gate delays: none
             after (own view): setup +0.117 ns, hold +0.051 ns
             2 cells added, none changed, 4 nets touched; detailed routing clean after one antenna repair
   utilization after round 1: 49.55% (cells 1,501,006 um2)

Route-19's first round added 287 cells and 50 early-clock buffers. Here the latest register is 2.794 ns before the
round and the early-clock step finds no branch to delay. The rounds' count of touched nets with a wire reads 0
in every round, where route-19's read 752 of 1,039; the database that round 1 wrote has a wire on every signal
net with two or more pins (81,191 nets, scratch count) and detailed routing ended with no violation, so every
touched net was routed again. Why their wires were already gone at that point was not traced.

Each round's own view reads 0.14 to 0.22 ns better than sign-off's parasitics of its rerouted database (+0.164
against -0.053 ns for round 2). The rounds repair by sizing and pin swaps and time every changed net without its
wire, so each pin swap is counted without the wire that it keeps. After round 3 the new path repair stage
(``flow/eco_paths.tcl``, 6d316bf) runs on sign-off's parasitics of round 3's database before the final stage.

Path repair stage
-----------------

``flow/eco_paths.tcl`` (stage ``paths``, 6d316bf) ran from 20:17 to 21:05 in the same clone, after ``make final``
of the flow before it had been stopped at the end of round 3 (a first start at 20:04 met a second ``make`` of
the same variant in the report step; both stopped, and the stage was started again from its beginning). On
sign-off's parasitics of round 3's database:

.. code-block:: text

   before: setup -0.036 ns (tns -0.036), hold +0.045 ns, both modes
   pass 1: 8 paths under 0.100 ns, 2 drivers changed; pass 2: 12 paths, none changed
   2 drivers buffered with sg13g2_buf_4: _115275_ (xor2_1, 0.061 pF, slew 0.638 ns, 0.804 ns) and
   _115782_ (xnor2_1, 0.051 pF, slew 0.773 ns, 0.819 ns)
   after (the stage's own view, see its header): setup -0.270 ns (tns -0.490), hold +0.051 ns
   3 cells added, none changed, 6 nets touched; detailed routing clean, no antenna

The final stage (21:05 to 21:17) moved 3 cells away from the macros' wells and routed 10 nets again, clean.

Sign-off
--------

``make -k signoff-record check-floorplan checks FLOW_VARIANT=base FLOW_CORES=7`` ran from 21:17, beside
shrink-8's own checks, hand-off views and integration trial, more than the machine's 15 cores at times.

.. code-block:: text

   SIGNOFF FAIL bleak_ssp-base (not signed off): 27 passed; failed: rtl
   FAIL  rtl   5 of 6 items passed, 3075 s
         fail registers: 282 of 12617 registers' next states differ from the RTL: u_sched.g_port[0].u_port.hazard_a, ...
         note: 2 registers of the RTL have no partner: u_sched.eng_ready_clear[1], u_sched.eng_ready_clear[0]
   figures: setup_slack_ns=0.18526 hold_slack_ns=0.001792 power_mw=66.882 wire_length_um=6.6536e+06
            cell_area_um2=1.5017e+06

Every other check passed, among them slack (setup +0.185 ns, hold +0.002 ns), drc, lvs and gatesim. The ``rtl``
check compares the final netlist with the RTL. Shrink-8's sign-off, which reads the same synthesized netlist
(``cmp`` finds the two ``1_2_yosys.v`` equal) and the same RTL, passed it (7 of 7 items, 2,819 s) an hour earlier.
Its working folder shows the difference: shrink-8's run read the RTL once (``read_slang-written``) and ran ABC at
a conflict limit of 3,000; this run read it a second time 40 minutes later through Yosys's optimizing read
(``read_slang-optimised``), whose register merging leaves the two ``eng_ready_clear`` registers without a partner,
and ran ABC at a limit of 100. The check was not run again with the machine loaded the same way to see what chose
the second read. A second sign-off of the same database, ``make signoff-record FLOW_VARIANT=base FLOW_CORES=7``, ran from 22:11
to 23:05, with only this variant's own checks beside it. It read the RTL once, ran ABC at a conflict limit of
3,000 and passed ``rtl``:

.. code-block:: text

   SIGNOFF PASS bleak_ssp-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  rtl          7 of 7 items passed, 3207 s
   setup, slow corner        func +0.185 ns, shift +0.362 ns
   hold, fast corner         func +0.002 ns, shift +0.002 ns
   port registers' skew      0.190 ns from the mean (limit 0.5 ns)
   clock slew at registers   97 ps (typical, limit 150 ps)
   static IR drop            0.289% (3.5 mV)
   die area                  5,029,683 um2 (goal 5,030,000 um2)
   utilization               49.57% (cells 1,501,666 um2)
   wire                      6,653,613 um, 580,910 vias, no router violation, DRC clean (main rules)
   power, workload run       66.9 mW (clock 32.7 mW, macros 14.6 mW)
   gate-level runs           24 of 24

Hold at the fast corner has 2 ps of margin: the rounds and the path repair aim at 0.05 ns in their own view,
which reads better than sign-off's parasitics. ``lock`` is not applicable in the clone, which has no copy of the
locked limits beside it; ``signoff lock`` in the working tree passes.

Own checks on the final database
--------------------------------

From the first ``make -k ... checks`` run (21:17 to 22:31) and ``make check-clock FLOW_VARIANT=base`` after the
second sign-off, whose start had emptied the parasitics that the first run's clock check needed (that check
failed with "CLOCK_SPEF is not set or names no file" and was run again):

.. code-block:: text

   CHECK PASS: floorplan and scan
   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   tag count check PASS: elaboration refused NUM_TAGS = 256
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK PASS utilization: 49.57% (cells 1501666 um2, macros 962322 um2, core 4971062 um2, target 50% +- 0.5)
   CHECK PASS idle power: 10.4% (idle 5.756 mW, workload 55.272 mW, limit 15%)
   CHECK PASS clock tree: clk_core insertion 2.795 ns (mean 2.582), skew 0.509 ns; clk_ring insertion 1.043 ns
              (mean 1.001), skew 0.226 ns (stage routed, limits 3.0 ns, 0.6 ns)

Route-19's utilization of 50.52% is down to 49.57% with the chains ordered by clock gate, inside the range.

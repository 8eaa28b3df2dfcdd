shrink-7: the RTL of b2028dc on the shrunk outline
==================================================

This run (flow variant ``shrink``) builds the shrunk block (die 1,767.92 x 2,560 um) from route-19's synthesized
netlist of the RTL of b2028dc. It ran as ``make route FLOW_VARIANT=shrink FLOW_CORES=7`` in route-19's clone, started
once the base's synthesis result was there, and then ``make final FLOW_VARIANT=shrink FLOW_CORES=7``. The clone was
brought forward to 7510786 during detailed routing, as route-19 records.

Timeline: start 23:14, placement to 23:37 with the spare-cell step (46 groups of 9 cells and a tie cell, 460
cells), tree stage to 23:51, global routing to 00:30, detailed routing with its antenna rounds to 03:08 (2 hours 38
minutes at 7 threads; four rounds of antenna repair, 283, 53, 5 and 2 diodes), then ``make final``.

Tree and global routing
-----------------------

.. code-block:: text

   stage                          shrink-7 (RTL of b2028dc)      shrink-6 (RTL of 18a9855)
   tree, clk_core                 latest 2.825 ns, skew 0.318    latest 2.749 ns
   tree stage after repair        setup -0.508 ns (tns -266.4),  not recorded
                                  hold +0.005 ns
   global routing after repair    setup -1.056 ns (tns -231.8),  setup -0.890 ns (tns -220.9),
                                  hold -0.142 ns, no overflow    hold -0.180 ns
   detailed routing               no violation, 7,432,927 um,    no violation, 7,387,985 um,
                                  608,560 vias                   608,058 vias
   utilization after global       56.27%                         56.08% after detailed routing
   routing

``make check-clock CHECK_STAGE=4_cts`` fails at the tree stage on insertion (2.825 ns against that stage's 2.8 ns;
skew 0.318 ns passes); the routed limit is 3.0 ns, and the ECO rounds' late-clock step works on the latest
branches. The utilization after global routing (cells 1,553,146 um2, macros 962,322 um2, core 4,470,415 um2)
leaves 0.23 points to the upper end of 56% +- 0.5, and the ECO rounds of route-18 added 0.22 points, so the final
database may miss the range.

Checks on the routed database
-----------------------------

``make check-scan check-utilization FLOW_VARIANT=shrink CHECK_STAGE=5_3_fillcell FLOW_CORES=1`` on the database
after detailed routing, before any ECO round:

.. code-block:: text

   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS utilization: 56.31% (cells 1555013 um2, macros 962322 um2, core 4470415 um2, target 56% +- 0.5)

ECO rounds and final stage
--------------------------

The first ``make final`` ended with the session during the first ECO round. It was started again at 05:14 in the
same clone, brought forward to b2edb9a (documents and run records only, so the stage keys up to detailed routing
held), beside route-19 at 7 threads. The first round ended at 06:35, the second at 07:37, the third at 08:19 and
the final stage at 08:29.

.. code-block:: text

   round 1   before: setup -0.992 ns (tns -49.2), hold -0.106 ns, both modes
             late clock: 81 pins over 2.920 ns (latest 2.967 ns), 4 elements removed, then none (2.900 ns)
             early clock: 3 buffers
             after (the round's own view, changed nets without wire): setup +0.077 ns, hold +0.050 ns
             310 cells added, 259 changed or moved, 1,284 nets touched, 974 of them routed again
   round 2   before: setup -0.235 ns (tns -1.0), hold -0.019 ns
             late clock: 57 pins over 2.920 ns (2.956 ns), 1 removed, then none (2.906 ns)
             early clock: 1 buffer
             after: setup +0.018 ns, hold +0.050 ns; 92 cells added, 665 nets touched, 573 routed again
   round 3   before: setup -0.039 ns (tns -0.04), hold +0.026 ns
             late clock: 10 pins over 2.920 ns (3.040 ns), 2 removed, then 10 (2.931 ns), then none (2.904 ns)
             after: setup +0.112 ns, hold +0.050 ns; 42 cells added, 85 nets touched

Round 2 did not reach its aim of +0.3 ns (+0.018 ns in its own view), and the setup repair left violations in
each pass of rounds 1 and 2 (RSZ-0062) before the last pass cleared them.

Utilization ends over its range on the final database:

.. code-block:: text

   database                    utilization (cells, macros, core in um2)
   after detailed routing      56.31%   (1,555,013 + 962,322) / 4,470,415
   after ECO round 1           56.45%   1,561,199 cells
   after ECO round 2           56.50%   1,563,608 cells      CHECK FAIL
   final                       56.52%   1,564,247 cells      CHECK FAIL, target 56% +- 0.5

The strip of 196.80 um was derived from route-12's cell area. After its ECO rounds the RTL of b2028dc has about 33,500 um2
more cells on the shrink's outline than shrink-4 (RTL of 1d3873c, 1,530,778 um2 at 55.77%), so with this strip it
sits 0.52 points above 56%.
``make shrink-outline`` on route-19's final database gives a strip of 174.24 um with the 24,063 um2 that the shrink
adds by its settings, and 180.48 um with the 15,297 um2 that shrink-7 measures over route-19 (1,564,247 against
1,548,950 um2 of cells). Either needs the shrink placed and routed again from its floorplan, which was not done.


Sign-off
--------

``make -k signoff-record check-floorplan checks FLOW_VARIANT=shrink FLOW_CORES=7`` from 08:29:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
           at (902.65, 1416.68) in bleak_ssp
   SIGNOFF FAIL bleak_ssp-shrink (not signed off): 28 passed; failed: drc

Every other check passed: setup +0.133 ns (func) and +0.357 ns (shift) at the slow corner, hold +0.060 ns at the
fast one, port registers' skew 0.219 ns, clock slew 68 ps, static IR drop 0.296% (3.5 mV), power 70.7 mW,
gate-level runs 24 of 24, and the frozen netlist's check.

The marker lies between the context macro's east side (x = 901.76 um) and a fine clock gate,
``_188481__split6`` (``sg13g2_slgcp_1``), in the first site beside it (x = 903.84 um). The kit's standard cells draw
their NWell 0.24 um past their sides, which leaves 1.84 um to the macro's well there, but this gate draws it
0.30 um past, which leaves 1.78 um. A scan of the kit's standard-cell GDS (``scripts/nwell_overhang.py``) finds
five cells that reach further than 0.24 um, and a search of both final databases for those cells nearer a macro
than 1.8 um plus their reach finds this gate alone (none on route-19, whose DRC passes). The fix is a step at
the start of the final stage, ``flow/eco_wells.tcl`` (66b9c64), which moves such cells away from the macro,
places again the cells in their way and routes their nets again.

Our checks on this final database:

.. code-block:: text

   CHECK PASS: floorplan and scan
   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   tag count check PASS: elaboration refused NUM_TAGS = 256
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK FAIL utilization: 56.52% (cells 1564247 um2, macros 962322 um2, core 4470415 um2, target 56% +- 0.5)
   CHECK FAIL clock tree: clk_core insertion 3.150 ns (mean 2.643), skew 0.766 ns; clk_ring insertion
              1.046 ns (mean 0.997), skew 0.098 ns (stage routed, limits 3.0 ns, 0.6 ns)
   CHECK PASS idle power: 11.8% (idle 6.915 mW, workload 58.749 mW, limit 15%)

The latest register's clock passes two delay cells ahead of its fine gate:

.. code-block:: text

   region tree              1.862  clkbuf_region_engine_1_161/A
   tree buffer              2.010  eco_gatedelay_147057/A
   tree buffer              2.334  eco_gatedelay_647153/A
   fine gate                2.656  _188570_/CLK
   tree buffer              2.858  clkbuf_0__093673_/A
   tree buffer              3.014  clkbuf_1_0__f__093673_/A
   register                 3.150  u_sched.u_ctx_store.wd_write_data\[55\]_reg/CLK

The ECO step gives a fine gate whose enable misses setup a delay cell ahead of its clock pin (one gate in
round 2, six in round 3), and it does so after its late-clock step, with no regard to the insertion limit. Round
3's own view had brought the latest register to 2.904 ns before those delays.

A guard that gives a gate no delay where its latest register would pass the late-clock aim (2.920 ns) was tried
as a dry run of round 3 (``BLEAK_ECO_DRY_RUN``, on round 2's database with round 3's sign-off parasitics). It
refused three split copies of ``_188570_`` (latest registers 2.633, 2.714 and 2.830 ns) and the round then ended
at -0.129 ns of setup (tns -0.283 ns) in its own view, against +0.112 ns with the delays. So those enables need
the later clock, and the guard alone is no fix: the gate's enable paths or the depth of the engine's branch
(eight pad buffers above the region tree on the latest path) must change first. The guard was not committed.

Final stage again with the well-spacing step
--------------------------------------------

The final stage was run again at 09:31 in a clean clone of 66b9c64, with shrink-7's results up to its third ECO
round copied in; only the final stage's key had changed. The well-spacing step took 15 minutes at 7 threads:

.. code-block:: text

   [INFO FLW-0770] Cells whose NWell lies under 1.8 um from a macro's: 1
   [INFO FLW-0772] Wells: 2 cells moved, 5 nets routed again

The gate moved one site east and its neighbour 0.48 um, and detailed routing ended without violations. Sign-off
from 10:05 (7 threads, beside route-19's final stage and CI):

.. code-block:: text

   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bleak_ssp-shrink: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The figures are those of the first final database but for setup in functional mode, +0.132 ns against
+0.133 ns, and 612,062 vias against 612,064: hold +0.060 ns, port registers' skew 0.219 ns, clock slew 68 ps,
IR drop 0.296% (3.5 mV), gate-level runs 24 of 24. The step was seen to act on a bad input here (the one marker
that DRC found) and to find nothing on route-19, whose DRC passes.

Our checks on this second final database, then ``make handoff integration-trial check-pins`` (to 12:04):

.. code-block:: text

   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK FAIL utilization: 56.52% (cells 1564247 um2, macros 962322 um2, core 4470415 um2, target 56% +- 0.5)
   CHECK FAIL clock tree: clk_core insertion 3.150 ns (mean 2.643), skew 0.766 ns
   CHECK PASS idle power: 11.8% (idle 6.915 mW, workload 58.749 mW, limit 15%)
   HANDOFF PASS sdc func read back: worst setup 0.031 ns, hold 0.144 ns
   HANDOFF PASS sdc shift read back: worst setup 0.283 ns, hold 0.144 ns
   CHECK PASS integration slow_1p08V_125C: 695 pins reachable, nothing on TopMetal2, port slack setup/hold
              phy 0.653/0.393, axis 0.611/0.491, cmdq 0.890/0.432, stsq 0.822/0.375, ring 20.150/0.295 ns
   CHECK PASS integration fast_1p32V_m40C: 695 pins reachable, nothing on TopMetal2, port slack setup/hold
              phy 2.577/0.029, axis 2.112/0.127, cmdq 2.374/0.189, stsq 2.288/0.074, ring 21.174/0.083 ns
   CHECK PASS pins: 276 west, 176 north, 111 south, 132 east pins as in the base

The read-back times the delivered netlist with the kit's standard-cell Liberty (revision 0.1.4) on the slow
parasitics alone, and it is positive here (+0.031 ns), where shrink-2's was -0.109 ns.

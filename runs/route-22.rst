route-22: the base with the tree stage's escape from abutting obstacles
========================================================================

This run (flow variant ``base``) builds the RTL of 9e191e4 with the flow of 914e232: route-21's flow (f9ee9aa,
final stage of 9cc5d61) with two changes to the tree stage (``flow/cts_pre.tcl``), both made for the shrunk block
(shrink-10):

- A clock cell's free spot, the nearest point outside every macro and hard placement blockage, now escapes past
  any edge of the obstacle that holds it and escapes again from the next one, taking the nearest point that lies
  in none. The earlier escape went only past the nearest edge, so a point in a macro beside its gap blockage went
  back and forth between the two and stayed on the macro's edge, and legalization placed the cell.
- A fine gate's group whose gate would stand more than 100 um off its loads' centroid is cut again. On this
  placement no group is (``FLW-0705``: 0).

It ran as ``make final FLOW_VARIANT=base FLOW_CORES=7`` in ``/work/main`` beside shrink-10 at 7 threads, from
route-21's placement (the placement's key did not change): tree stage 06:02 to 06:11, global routing to 06:22,
detailed routing with its antenna rounds to 07:42, ECO rounds to 09:04, path repair to 09:26 and the final
stage to 09:41 on 27 December.

Tree stage
----------

The tree stage's groups are route-21's (134 fine gates split, 302 copies, 17 single-register gates, 55
stand-in groups). The free spots of some region and pad buffers moved, and the pad step that evens out the
branches after the tree builder ends with fewer pads:

.. code-block:: text

   tree stage                     route-22                             route-21
   pads against the latest        352, 80, 0 (1 removed), 10, 4        368, 110, 25
   unpadded register, per pass
   latest unpadded register       2.773 ns, then 2.712 ns              2.790 ns, then 2.757 ns
   pad buffers in the database    445                                  503
   make check-clock on 4_cts      2.715 ns (mean 2.618), skew          not recorded
                                  0.287 ns, PASS (limits 2.8, 0.5)

The tree check ran as ``scripts/clock_tree.tcl`` with ``CLOCK_STAGE=cts`` on the tree stage's database.

Global and detailed routing
---------------------------

.. code-block:: text

   stage                          route-22                             route-21
   diodes at macro pins           1,065, farthest 24.9 um              1,066, farthest 24.9 um
   global routing after repair    flow report -0.815 ns (tns -143.5),  -0.569 ns (tns -14.4),
                                  hold +0.030 ns                       hold -0.000 ns
   antenna diodes, global routes  282, 5, 2 in three rounds            270
   utilization after global       49.58%                               49.61%
   routing
   detailed routing               no violation, 6,652,677 um,          no violation, 6,655,264 um,
                                  582,065 vias; the router's last      582,717 vias
                                  check_antennas found 1 net
   utilization, routed            49.61%                               49.63%

The utilization figures are from ``scripts/utilization.tcl`` at ``5_1_grt`` and ``5_3_fillcell`` (cells
1,502,483 and 1,503,718 um2, macros 962,322 um2, core 4,971,062 um2, both PASS). The net that the router's
antenna rounds left over the rule was not looked up; the final stage's ``check_antennas`` found none, and the
antenna check on the final GDS is below. The routed database before the ECO rounds was not streamed and checked
this time.

ECO rounds and path repair
--------------------------

.. code-block:: text

   round 1   before: setup -1.268 ns (tns -57.5), hold -0.061 ns, both modes
             late clock: none over 2.920 ns, latest 2.820 ns; early clock: 15 buffers
             after (the round's own view, changed nets without wire): setup +0.150 ns, hold +0.050 ns
             73 cells added, 133 changed or moved, 495 nets touched, 422 with a wire routed again
   round 2   before: setup -0.037 ns (tns -0.037), hold -0.096 ns
             late clock: none over, latest 2.822 ns; early clock: 1 buffer
             after (own view): setup +0.290 ns, hold +0.050 ns
             29 cells added, 127 changed or moved, 388 nets touched, 359 with a wire routed again
   round 3   before: setup -0.093 ns (tns -0.093), hold +0.051 ns
             no cell changed
   paths     before: setup -0.150 ns (tns -0.150), hold +0.051 ns
             sg13g2_buf_4 beside _115275_ (xor2_1, 0.065 pF, slew 0.686 ns) and _115782_ (xnor2_1, 0.053 pF,
             slew 0.793 ns), the same two drivers as on route-21

No ECO round added a clock-pin buffer: no register clock pin was over the rounds' 0.17 ns slew target at the
slow corner.

Final stage
-----------

No cell lay too near a macro's well. The stage found 51 macro pins or macro-driven gates without a diode beside
them, gave diodes to the 6 macro input pins among them (farthest 19.1 um from its pin), left the 45 gates on SRAM
output nets as routed, routed the diodes' nets again with no violation, and ``check_antennas`` found no net over
the rule.

Sign-off
--------

``make signoff-record FLOW_VARIANT=base FLOW_CORES=5`` (09:41 to 10:21, beside shrink-10's final stage):

.. code-block:: text

   SIGNOFF PASS bleak_ssp-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup  +0.301 ns func (u_sched.u_write.queue_issue[0]_reg/Q to _190469_/GATE), +0.350 ns shift (slow)
   hold   +0.064 ns (fast), ring_in_data[22] to u_ring.in_data[22]_reg/D
   port skew 0.262 ns (clk_core, slow), clock slew 91 ps (typical), IR 0.296% (3.55 mV, VDD)
   power 66.4 mW, wire 6,655,046 um, 582,883 vias, die 5,029,683 um2, cells 1,506,433 um2

The worst setup path again ends on the enable of fine clock gate ``_190469_``, now with 0.301 ns to spare
(route-21: +0.007 ns).

Own checks on the final database
--------------------------------

After sign-off, ``make check-clock`` and ``make check-antenna`` (3 threads), then ``make -k check-floorplan
check-scan check-xprop check-gating check-utilization check-idle-power`` (2 threads), from 10:21 to 10:54:

.. code-block:: text

   CHECK PASS clock tree: clk_core insertion 2.822 ns (mean 2.537), skew 0.516 ns; clk_ring insertion
              1.070 ns (mean 1.008), skew 0.252 ns (stage routed, limits 3.0 ns, 0.6 ns)
   CHECK PASS antenna: 0 gates over the rule, 6 between 200 and 220 (1968 s)
   CHECK PASS: floorplan and scan
   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK PASS utilization: 49.66% (cells 1506433 um2, macros 962322 um2, core 4971062 um2, target 50% +- 0.5)
   CHECK PASS idle power: 10.6% (idle 5.813 mW, workload 54.724 mW, limit 15%)

The six antenna figures are the two gates of each of three inputs, at (5.90, 887) um (202.3), (1,411, 1,263) um
and (1,261, 1,033) um (200.4 each), none at a macro; which cells they belong to was not looked up. ``make check-tags`` reads only the RTL and was
not run on this database.

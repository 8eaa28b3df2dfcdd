shrink-9: the shrunk block with protection diodes at the macro pins
=====================================================================

This run (flow variant ``shrink``) builds the shrunk block from route-21's synthesized netlist (RTL of 9e191e4)
on shrink-8's outline (strip of 180.48 um) with the flow of f9ee9aa, which puts an ``sg13g2_antennanp`` beside the
macro pins before global routing and again in the final stage (``flow/macro_diodes.tcl``). It ran as ``make final
FLOW_VARIANT=shrink FLOW_CORES=7`` beside route-21 at 7 threads: tree stage at 23:25, global routing to 23:37,
detailed routing with its antenna rounds to 00:43 (1 hour 5 minutes), then the ECO rounds.

Diodes and global routing
-------------------------

.. code-block:: text

   stage                          shrink-9 (diodes at macro pins)      shrink-8
   diodes at macro pins           1,099, farthest 21.3 um; 2,495        none
                                  inputs with a tie cell beside them
   global routing after repair    flow report -0.811 ns (tns -215.1),  clk_core -0.77 ns, hold -0.25 ns
                                  hold -0.249 ns
   antenna diodes, global routes  497 in three rounds                  478
   utilization after global       56.05%                               55.98%
   routing
   detailed routing               no violation, 7,409,930 um,          no violation, 7,427,427 um,
                                  612,361 vias, antenna rounds until   613,270 vias
                                  none left
   utilization, routed            56.08%                               56.02%

The utilization figures are from ``make check-utilization`` at ``5_1_grt`` and ``5_3_fillcell`` (cells 1,566,675
and 1,568,052 um2, macros 962,322 um2, core 4,511,932 um2, both PASS).

Antennas on the routed database
-------------------------------

A GDS of the routed database before the ECO rounds (``5_3_fillcell.odb`` streamed by the flow's own merge step in
a scratch folder) was read by ``scripts/antenna_check`` at 3 threads (1,568 s):

.. code-block:: text

     Ant.b_Metal2       ratio    201.1  gate at bleak_ssp (1632.27, 2005.46)
     Ant.b_Metal2       ratio    200.4  gate at bleak_ssp (1711.15, 1618.43)
     Ant.b_Metal3       ratio    200.1  gate at bleak_ssp (1058.50, 2202.02)
   CHECK PASS antenna: 0 gates over the rule, 6 between 200 and 220 (1568 s)

Each figure stands for the two gates of one input; none is at a macro.

Final stage on a routed database
--------------------------------

The final stage's diode step was tried on a copy of this routed database with four of its macro diodes taken out
(scratch variant, ``flow/eco_wells.tcl`` at 2 threads): it found 45 pins without a diode beside them, the four
and 41 that the global routing step's repairs had moved onto new nets, added 45 diodes (farthest 18.5 um from its
pin), routed their nets again with no violation and ended with no antenna violation in ``check_antennas``.

ECO rounds and path repair
--------------------------

.. code-block:: text

   round 1   before: setup -1.283 ns (tns -128.1), hold -0.051 ns, both modes
             late clock: latest 3.014 ns, 1 delay buffer or pad removed (then 2.870 ns); early clock: 8 buffers
             after (the round's own view, changed nets without wire): setup +0.090 ns, hold +0.050 ns
             316 cells added, 279 changed or moved, 1,360 nets touched, 1,044 with a wire routed again
   round 2   before: setup -0.382 ns (tns -5.35), hold -0.114 ns
             late clock: 11 pins over 2.920 ns, latest 3.254 ns, 2 removed; early clock: 30 buffers
             after (own view): setup +0.092 ns, hold +0.050 ns
             57 cells added, 162 changed or moved, 520 nets touched, 463 with a wire routed again
   round 3   before: setup -0.443 ns (tns -3.35), hold +0.013 ns
             late clock: 3 pins over 2.920 ns, latest 3.256 ns, 1 removed
             after (own view): setup -0.074 ns, hold +0.051 ns; setup repair with buffers stopped on
             RSZ-0074 (caught)
             16 cells added, 3 changed or moved, 38 nets touched, 0 counted with a wire
   paths     before: setup -0.368 ns (tns -2.97), hold +0.035 ns
             2 drivers sized up, 19 buffered (a22oi, nand, nor, o21ai and xnor drivers of 0.05 to 0.13 pF at
             0.38 to 1.32 ns of slew), 46 nets touched

Final stage
-----------

No cell lay too near a macro's well. The stage found 44 macro pins or macro-driven gates without a diode beside
them, added 44 diodes (farthest 9.8 um from its pin), routed their nets again with no violation, and
``check_antennas`` found no net over the rule. ``make check-utilization`` on the final database: 56.28% (cells
1,577,135 um2, PASS).

First final database
--------------------

With the final stage of f9ee9aa (diodes also beside the 33 gates that the ECO rounds had put on SRAM output
nets), ``make check-antenna`` on the final GDS passed: no gate over the rule, the same six between 200 and 220 as
on the routed database (1,704 s at 2 threads). Its sign-off was stopped after 17 checks, all passing
(``electrical``, ``slack``, ``antenna``, ``lvs``, ``drc`` and ``bench`` among them), once route-21's sign-off had
failed ``electrical`` on two SRAM output nets that its final stage had routed again. The final stage ran again
with 9cc5d61, which gives diodes only to macro input pins there.

Final database and sign-off
---------------------------

The final stage of 9cc5d61 (03:31 to 03:46) found the same 44 pins and gates, gave diodes to the 11 macro input
pins among them (farthest 9.8 um from its pin), left the 33 gates on SRAM output nets as routed, routed the 11
nets again with no violation, and ``check_antennas`` found no net over the rule. ``make signoff-record
FLOW_VARIANT=shrink FLOW_CORES=5`` (03:47 to 04:29, beside route-21's checks and sign-off):

.. code-block:: text

   SIGNOFF PASS bleak_ssp-shrink: 30 passed; not applicable: rebuilt, levels, faults, record
   setup  +0.196 ns func, +0.481 ns shift (slow); worst func path u_addr.g_request[1].u_gate_lookup.enable_reg/Q
          to _190469_/GATE
   hold   +0.066 ns (fast), sc_stage_itag[8]_reg/Q to u_addr.g_request[1].address[23]_reg/SCD
   port skew 0.195 ns (clk_core, slow), clock slew 108 ps (typical), IR 0.328% (3.94 mV, VDD)
   power 72.6 mW, wire 7,421,984 um, 616,110 vias, die 4,567,654 um2, cells 1,576,955 um2

Own checks on the final database
--------------------------------

.. code-block:: text

   CHECK PASS antenna: 0 gates over the rule, 6 between 200 and 220 (1908 s)
   CHECK PASS: floorplan and scan
   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK PASS utilization: 56.28% (cells 1576955 um2, macros 962322 um2, core 4511932 um2, target 56% +- 0.5)
   CHECK PASS idle power: 12.1% (idle 7.281 mW, workload 60.399 mW, limit 15%)
   CHECK FAIL clock tree: clk_core insertion 3.256 ns (mean 2.610), skew 0.849 ns; clk_ring insertion
              1.071 ns (mean 1.025), skew 0.117 ns (stage routed, limits 3.0 ns, 0.6 ns)

The antenna figures are the same six as on the routed database; none is at a macro. The clock tree misses for
the same reason as on shrink-8: the latest register is again ``u_port0.u_link.u_tx.frame_itag[7]_reg``, behind
``eco_clkbuf_146825``, the clock-pin buffer that the first ECO round added for slew (2.799 ns at its input, 3.256 ns
at the register). ``make check-tags`` was not run on this database (it reads only the RTL; CI ran it on
5308f0b). ``make handoff``, ``make integration-trial`` and ``make check-pins`` were not run on shrink-9.

Hand-off
--------

``make handoff integration-trial check-pins FLOW_CORES=2`` from 05:52 to 05:58 on 27 December, on this final
database and the parasitics of its sign-off run, with route-21's final database as the base for the pin check:

.. code-block:: text

   HANDOFF PASS views: bleak_ssp.lef, bleak_ssp.v and bleak_ssp.pg.v in build/handoff
   HANDOFF PASS sdc func read back: worst setup -0.032 ns, hold 0.173 ns
   HANDOFF PASS sdc shift read back: worst setup 0.417 ns, hold 0.173 ns
   HANDOFF PASS liberty: slow, typical and fast models (540,761 to 540,765 bytes)
   CHECK PASS integration slow_1p08V_125C: 695 pins reachable, nothing on TopMetal2, port slack setup/hold
              phy 0.593/0.298, axis 0.550/0.496, cmdq 1.218/0.491, stsq 0.572/0.509, ring 20.100/0.291 ns
   CHECK PASS integration fast_1p32V_m40C: 695 pins reachable, nothing on TopMetal2, port slack setup/hold
              phy 2.666/0.063, axis 2.115/0.147, cmdq 2.579/0.082, stsq 2.276/0.192, ring 21.186/0.085 ns
   CHECK PASS pins: 276 west, 176 north, 111 south, 132 east pins as in the base

The read-back's setup figure is the kit's standard-cell Liberty (revision 0.1.4) on sign-off's slow parasitics,
0.228 ns under sign-off's own +0.196 ns, which reads the flow platform's copy (revision 0.1.3). Clocks files, slow
corner: ``clk_core`` reference ``u_port0.rx_hdr[2]_reg/CLK`` early 2.242 ns, late 2.550 ns, 12,180 flops, mean
late 2.550 ns, latest 3.195 ns; ``clk_ring`` late 0.963 ns, latest 1.010 ns.

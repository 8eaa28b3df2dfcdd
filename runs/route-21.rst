route-21: the base with protection diodes at the macro pins
============================================================

This run (flow variant ``base``) builds the RTL of 9e191e4 with the flow of f9ee9aa, which puts an
``sg13g2_antennanp`` beside the macro pins before global routing and again in the final stage
(``flow/macro_diodes.tcl``). Route-20's GDS broke the antenna rule at one SRAM address pin,
``u_port0.u_rxbuf.u_odd.u_macro/B_ADDR[6]``, with a cumulative ratio of 230 against 200 on Metal3 when the SRAM's
own wire and gates are counted and each diode or driver counts only from the metal that joins it. Sign-off's
antenna check, the router's ``check_antennas`` and the kit's own deck all passed it. That figure was measured on
route-20's GDS with the deck that ``scripts/antenna_check`` now runs; route-20's database no longer exists, so it
was not measured again here.

It ran as ``make final FLOW_VARIANT=base FLOW_CORES=7`` in ``/work/main`` with an empty build folder, beside
shrink-9 at 7 threads, from 23:03 (synthesis) to the tree stage at 23:25, global routing to 23:35 and detailed
routing with its antenna rounds to 00:47 (1 hour 13 minutes), then the ECO rounds from 00:47.

Diodes and global routing
-------------------------

On the tree's database 3,594 macro input pins and gates driven by a macro output were looked at. An input whose
net has a tie cell within 30 um needs no diode (2,528 pins): the tie's output diffusion joins the net at Metal1
inside the cell. The other 1,066 got a diode, all within 25 um of their pin after legalization.

.. code-block:: text

   stage                          route-21 (diodes at macro pins)     route-20
   diodes at macro pins           1,066, farthest 24.9 um              none
   global routing after repair    flow report -0.569 ns (tns -14.4),   -0.748 ns (tns -139.7) in the
                                  hold -0.000 ns                       flow report
   antenna diodes, global routes  270                                  264
   utilization after global       49.61%                               49.48%
   routing
   detailed routing               no violation, 6,655,264 um,          no violation, 6,651,676 um,
                                  582,717 vias, five antenna rounds    579,973 vias
   utilization, routed            49.63%                               49.51%

The utilization figures are from ``make check-utilization CHECK_STAGE=5_1_grt`` and ``CHECK_STAGE=5_3_fillcell``
(cells 1,503,925 and 1,504,840 um2, macros 962,322 um2, core 4,971,062 um2, both PASS). The 1,066 diodes take
5,800 um2, 0.12 points.

Antennas on the routed database
-------------------------------

A GDS of the routed database before the ECO rounds (``5_3_fillcell.odb`` streamed by the flow's own merge step in
a scratch folder) was read by ``scripts/antenna_check`` at 2 threads (1,630 s):

.. code-block:: text

     Ant.b_Metal2       ratio    289.8  gate at bleak_ssp (26.66, 1854.26)
     Ant.b_Metal2       ratio    289.8  gate at bleak_ssp (25.78, 1852.79)
     Ant.b_Metal2       ratio    203.3  gate at bleak_ssp (5.90, 887.08)
     Ant.b_Metal4       ratio    200.9  gate at bleak_ssp (7.34, 1643.08)
     Ant.b_Metal4       ratio    200.1  gate at bleak_ssp (1289.95, 727.82)
   CHECK FAIL antenna: 2 gates over the rule, 6 between 200 and 220 (1630 s)

No gate of a macro is over the rule. The two gates over it lie in ``phy1_tx_data[29]_reg``
(``sg13g2_sdfrbpq_1``), between its SCD and D pin shapes. By wire length they belong to SCD: its net ``net12120``
runs from ``phy1_tx_data[31]_reg`` to that pin and on to the output buffer of ``phy1_tx_data[31]``, 320 um to the
north (about 64 um2 of Metal2 at 0.2 um, against the pin's 0.226 um2 of gate), while the D net is about 60 um
long. The router's antenna rounds had put five diodes on ``net12120``, all in the flop's own column. The figure
means that at Metal2 neither the driver nor any of those diodes is joined to the gate; the layers of their joins
were not traced. The figures between 200 and 220 are two input ports' hold cells (``phy0_rx_data[40]``,
``phy1_rx_data[14]``), whose driver lies outside the block, and one ``a21oi`` gate. The ECO rounds still
change this database; the final check is below.

ECO rounds and path repair
--------------------------

.. code-block:: text

   round 1   before: setup -0.921 ns (tns -65.4), hold -0.030 ns, both modes
             late clock: none over 2.920 ns, latest 2.855 ns; early clock: 1 buffer
             after (the round's own view, changed nets without wire): setup +0.150 ns, hold +0.050 ns
             105 cells added, 169 changed or moved, 644 nets touched, 539 with a wire routed again
   round 2   before: setup -0.276 ns (tns -0.453), hold +0.042 ns
             after (own view): setup +0.193 ns, hold +0.050 ns; setup repair with buffers stopped on
             RSZ-0074 (caught)
             3 cells added, 120 changed or moved, 320 nets touched, 0 counted with a wire
   round 3   before: setup -0.201 ns (tns -0.201), hold +0.050 ns
             no cell changed
   paths     before: setup -0.146 ns (tns -0.146), hold +0.050 ns
             u_port0.u_link.u_tx.stage_inline_n[1]_reg sized up to sg13g2_sdfrbpq_2; sg13g2_buf_4 beside
             _115275_ (xor2_1, 0.067 pF, slew 0.896 ns) and _115782_ (xnor2_1, 0.050 pF, slew 0.750 ns)

Round 2 again counts none of its touched nets as having a wire, as route-20's rounds did. The path repair stage
met the same two drivers as on route-20.

Final stage
-----------

The final stage moved 3 cells away from the macros' wells and found 48 macro pins or macro-driven gates without a
diode beside them, which the ECO rounds' buffers and hold cells had put on new nets. It added 48 diodes (farthest
11.7 um from its pin), routed their nets and the moved cells' nets again with no violation, and
``check_antennas`` found no net over the rule. ``make check-utilization`` on the final database: 49.69% (cells
1,507,997 um2, PASS).

First final database
--------------------

The final stage of f9ee9aa also gave a diode to each gate that an SRAM output drives through a repair buffer
(46 of the 48), and routed those nets again. ``make signoff-record`` on that database (02:49 to 03:24) read
**SIGNOFF FAIL**, 28 passed, failed ``electrical``:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 570 s
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_port0.u_rxbuf.u_odd.u_macro/B_DOUT[24]
              109.6 fF (at most 64), u_addr.u_ram.u_macro/A_DOUT[53] 65.26 fF (at most 64)
   figures: setup_slack_ns=0.007441 hold_slack_ns=0.036088 power_mw=66.9685

On sign-off's slow parasitics the net of ``B_DOUT[24]`` grew from 31 fF (path repair stage's database) to 94 fF
and that of ``A_DOUT[53]`` from 24 to 54 fF: routed again with the diode beside their repair buffer, both
detoured. The diode's own pin is 1.1 fF. ``make check-antenna`` on that GDS passed: no gate over the rule, six
between 200 and 220 (the three inputs of the routed database's list), 1,872 s at 2 threads. The SCD gate of
``phy1_tx_data[29]_reg`` was no longer over after the ECO rounds. The final stage of 9cc5d61 leaves the gates
driven by a macro output as routed and gives diodes only to macro input pins; the final stage ran again with it.

Second final database and sign-off
----------------------------------

The final stage of 9cc5d61 (03:27 to 03:42) moved the same 3 cells, gave diodes to the 2 macro input pins among
the 48 (farthest 9.7 um from its pin), left the 46 gates on SRAM output nets as routed, routed the moved cells'
and the diodes' nets again with no violation, and ``check_antennas`` found no net over the rule. The first
``make signoff-record`` on it was killed by the kernel for memory at 03:58 (two sign-offs, two antenna checks and
the power activity builds ran at once), after 8 checks had passed. The second, ``make signoff-record
FLOW_VARIANT=base FLOW_CORES=4`` (04:09 to 04:58, beside shrink-9's sign-off):

.. code-block:: text

   SIGNOFF PASS bleak_ssp-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup  +0.007 ns func (u_port1.sc_open_req_reg/Q to _190469_/GATE), +0.342 ns shift (slow)
   hold   +0.036 ns (fast), phy1_rx_valid to u_port1.u_front.rx_valid_q_reg/D
   port skew 0.231 ns (clk_core, slow), clock slew 96 ps (typical), IR 0.290% (3.48 mV, VDD)
   power 67.0 mW, wire 6,658,172 um, 583,824 vias, die 5,029,683 um2, cells 1,507,746 um2

Setup at +0.007 ns is on the enable of the fine clock gate ``_190469_``, the path that the path repair stage's
own view left at -0.254 ns.

Own checks on the final database
--------------------------------

.. code-block:: text

   CHECK PASS antenna: 0 gates over the rule, 6 between 200 and 220 (2064 s)
   CHECK PASS: floorplan and scan
   CHECK PASS scan shift: 20 chains, longest 642
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS gated share: clk_core 99.6%, clk_ring 43.0%, all 98.6% (limit 90.0%)
   CHECK PASS utilization: 49.69% (cells 1507746 um2, macros 962322 um2, core 4971062 um2, target 50% +- 0.5)
   CHECK PASS idle power: 10.4% (idle 5.765 mW, workload 55.342 mW, limit 15%)
   CHECK PASS clock tree: clk_core insertion 2.855 ns (mean 2.599), skew 0.484 ns; clk_ring insertion
              1.039 ns (mean 1.002), skew 0.225 ns (stage routed, limits 3.0 ns, 0.6 ns)

The antenna figures are the same six as on the routed database. The clock check ran after sign-off, on its slow
parasitics. ``make check-tags`` was not run on this database (it reads only the RTL; CI ran it on 5308f0b).

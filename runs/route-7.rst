route-7: open channel middles, clock leaves by span, repair on the global routes
================================================================================

This run (flow variant ``r8``, RTL 4114618, flow bd670c1) starts from route-6's synthesis, whose netlist is the
same, and changes the floorplan, the clock tree hooks and the global routing step in answer to route-6's
overflow and route-5's sign-off misses.

Synthesis for register pairing
------------------------------

Sign-off's ``rtl`` check cannot pair registers that synthesis merged, widened or re-encoded. A synthesis that
maps memories of flops word by word after flattening, keeps every flop and leaves state machines alone (flow
variant ``r7``, synthesis only) gave 12,256 flops against 12,170. The added 86 are equal registers that were
merged before (``our_hash`` in port 1, ``scan_pointer``, the buffer interface's skid and command entries among
them). The 15 core chains would then need 803 flops each, over the plan's 800, so this synthesis was not used
and the ``rtl`` check stays open. The equal registers would have to go from the RTL first.

Floorplan
---------

Each pair's channel is 150 um tall (120 before), and its middle 60 um are blocked for cells, which leaves a
45 um band of cells beside each macro's pins. The column grew by 150 um and still fits the core with about
95 um to spare at each end.

.. code-block:: text

   Blocked gap from y = 170.20 to 211.68
   Blocked channel core from y = 396.90 to 457.38
   Blocked channel core from y = 861.84 to 922.32
   ...

Clock tree
----------

Route-5's clock slew misses came from leaf buffers of gated branches whose few registers stood far apart.
After the tree, ``flow/clock_fanout.tcl`` now groups the loads of each leaf buffer and gives every group that
spreads over more than 250 um a clone at its centroid, on the same input net, as long as the driver above
stays within a fanout of 8. A buffer left with one group moves to its loads.

.. code-block:: text

   [INFO FLW-0730] Clock buffers over a fanout of 8: 33, split by 39 clones
   [INFO FLW-0733] Clock leaf buffers with loads over 250 um apart: 230 split by 269 clones, 175 moved to
                   their loads, 56 of them still spread (the driver above has no fanout to spare)

Clock pins over 150 ps at the typical corner, on placement parasitics after the tree (a script of our own
outside the repository, not sign-off's check): 16 of 12,489, worst 0.413 ns, against 113 and 0.522 ns for
route-6's tree.

Global routing
--------------

.. code-block:: text

   Total          3714064        852219           22.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7658805 um

No edge overflowed (route-6: 1,808), and the wire length fell from 8.38 to 7.66 m. The step then repairs slew
and capacitance (to 60% of each limit), setup in functional mode, hold with the test controls free, and
antennas. A first attempt repaired setup with the flow's merged constraints: after 500 passes it was still at
-0.839 ns on a scan-enable path into the ring node's output registers, which only shift mode times (at
25 MHz), so it was stopped and the setup repair moved to functional mode.

.. code-block:: text

   after slew repair (merged)    worst slack max -0.972    tns max -308.9    worst slack min -0.347
   setup repair (functional)     final WNS -0.454, 2 endpoints left
   hold repair (merged)          worst slack min +0.014
   antennas                      453, 168, 23 and 7 violations in four rounds, 272 diodes, then none

Functional mode on the global routes, slow corner (a view of our own):

.. code-block:: text

   worst slack max -0.475
   tns max -0.873
   worst slack min 0.014
     -0.475     1  u_sched.u_write.queue_issue[*]_reg/Q -> _178558_/GATE
     -0.236     1  u_port0.rb_valid_reg/Q -> _178476_/GATE
     -0.055     1  u_sched.g_port[*].u_port.ready[*]_reg/Q -> _178425_/GATE

What is left are two clock-gate enables. The first gate is clocked at 1.97 ns and its enable is launched at
3.14 ns, through about 20 levels of logic with an o21ai_1 at 0.89 ns of slew. The second path has a hold
buffer (0.67 ns) and a buf_1 and an inv_1 each driving over 0.1 pF.

Detailed routing
----------------

Detailed routing (10 threads) converged in five rounds, and the antenna rounds after it found 98 and then 5
violations, which two rounds of diodes and routing cleared. The step took 95 minutes in all (route-5: 122).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40139.
   [INFO DRT-0199]   Number of violations = 17678.
   [INFO DRT-0199]   Number of violations = 15623.
   [INFO DRT-0199]   Number of violations = 353.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 98 antenna violations.
   ...
   [INFO ANT-0001] Found 0 pin violations.

Sign-off
--------

The whole sign-off run on the final database (``signoff run signoff/bleak_ssp.toml -D variant=r8``, 6 jobs,
88 minutes) ends in SIGNOFF FAIL with 25 checks passed. ``drc`` ran the kit's main rules (the extra rules are
left out, as at a release) and found nothing, and ``lvs`` matched. ``record`` failed because runs/signoff.csv
has no row for the run, which was not started with ``--record``. The four open checks, each under its pending
row:

.. code-block:: text

   OPEN  electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst
                     u_port1.u_txbuf.u_odd.u_macro/B_DOUT[20] 65.69 fF (at most 64)
   OPEN  slack       setup/func/slow_1p08V_125C: -0.97649 ns, u_port0.rb_valid_reg/Q to rb_data[14]_reg/D;
                     64 of 25191 endpoints miss, by 16.94 ns in all
                     hold/func/slow_1p08V_125C: -0.17138 ns, rb_data[6]_reg/Q to rb_data[70]_reg/SCD; 26 miss
                     hold/func/typ_1p20V_25C: -0.090595 ns; 33 miss
                     hold/func/fast_1p32V_m40C: -0.075507 ns, at an SRAM data input; 101 miss
                     recovery/shift/slow_1p08V_125C: -0.14037 ns, rst_core_n to cfg_sas_addr[42]_reg/RESET_B;
                     70 of 3349 endpoints miss
                     setup/shift/slow_1p08V_125C: -0.11304 ns, u_ring.request_address[2]_reg/Q to
                     u_ring.ack_core_reg/D; 1 miss
   OPEN  clocks      slew/func/typ_1p20V_25C: 380 ps (at most 150), u_bufif.tx_data_q[57]_reg/CLK;
                     14 of 12170 pins over
   OPEN  rtl         outputs: 6 of 320 outputs differ from the RTL: axis_rx_tkeep[1], ...
                     registers: 2544 of 12085 registers' next states differ from the RTL
                     macros: 2 of 3178 macro inputs differ from the RTL
                     note: 595 registers of the RTL have no partner

The worst functional path ends at a register clocked through one of the new leaf clones, whose input wire
from its parent adds 0.50 ns: the clones that follow their loads lengthen the wires above them. Our own clock
check reads the same on the tree: insertion 3.75 ns and skew 0.90 ns at the slow corner, against 3.53 and
0.61 ns on route-5. The shift-mode recovery misses run through the reset's buffer tree, a path that exists
only with ``test_mode`` high, so the setup repair at global routing, now done in functional mode, did not see
it. The ECO repairs setup in shift mode as well.

Own checks (``make -k checks CHECK_VARIANT=r8``):

.. code-block:: text

   CHECK PASS scan shift: 16 chains, longest 798
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS gated share: clk_core 92.7%, clk_ring 43.0%, all 91.8% (limit 90.0%)
   CHECK PASS utilization: 49.77% (cells 1518662 um2, macros 962322 um2, core 4984494 um2, limit 50%)
   CHECK FAIL clock tree: clk_core insertion 3.746 ns (mean 3.274), skew 0.896 ns
   CHECK FAIL idle power: 53.5% (idle 27.527 mW, workload 51.413 mW, limit 15%)

Timing ECO
----------

The ECO ran on a copy of the routed database (variant ``r8e``, 12 threads), with parasitics extracted from the
routes: design repair (326 slew, 26 fanout and 11 capacitance misses; 257 cells resized, 94 buffers), setup
repair in functional mode (17 endpoints to none, worst +0.007 ns), setup repair in shift mode (none found) and
hold repair (263 endpoints, 236 buffers, worst +0.030 ns), all on the ECO's own extraction.

Routing only the touched nets again, with the macros' and ports' nets added after a first attempt stopped on
75 DRT-1010 errors (non-orthogonal wires read back at SRAM pins and ports), diverged: its first round reached
773,704 violations and was stopped. Routing every net again converged in five rounds (39,768, 16,840, 15,831,
268, 2 and 0 violations), and the two antenna rounds, now with ``repair_antennas -allow_congestion``, found 69
and 3 violations and left none, about 78 minutes in all. The script was edited (a comment) while it ran, and
OpenROAD reads a script as it goes, so the run ended on a Tcl error after it had written its database and
constraints; the final copy into ``5_route.odb`` that ``make eco`` does was made by hand, then the stock
finish and GDS steps ran.

Sign-off on the ECO's database, slack, electrical, clocks and antenna only (``--only
slack,electrical,clocks,antenna --record``):

.. code-block:: text

   PASS  antenna
   OPEN  electrical  7 of 19 items passed
                     slew/func/slow_1p08V_125C: 6 pins over; worst u_port0.u_txbuf.u_odd.u_macro/A_DIN[8]
                     1.656 ns (at most 0.5952)
                     capacitance/func/slow_1p08V_125C: 3 pins over; worst wire42036/X 383 fF (at most 300)
   OPEN  slack       36 of 39 items passed
                     setup/func/slow_1p08V_125C: -0.73641 ns, u_port0.rb_valid_reg/Q to rb_data[19]_reg/D;
                     71 of 25191 endpoints miss, by 13.56 ns in all
                     recovery/shift/slow_1p08V_125C: -0.14025 ns, rst_core_n to cfg_sas_addr[61]_reg/RESET_B
                     setup/shift/slow_1p08V_125C: -0.037788 ns, 1 miss
   OPEN  clocks      slew/func/typ_1p20V_25C: 372.46 ps (at most 150), u_bufif.tx_data_q[41]_reg/CLK;
                     14 of 12170 pins over
   N/A   record      3 figures were written to runs/signoff.csv, not compared

Hold now passes at every corner, and setup improved by 0.24 ns. The ECO had repaired functional setup to
+0.007 ns and found no shift-mode setup miss on its extraction before routing again; after routing, sign-off
reads -0.736 ns and the same shift-mode recovery miss. Its functional setup after routing was not read in the
flow (the ECO reports slack only under the merged constraints), so how much of that gap is rerouting and how
much is sign-off's extraction and derates was not measured. Design repair put buffers (``wire*``) on long rerouted wires that now drive 383 fF
against 300, and two SRAM data inputs behind them reach 1.66 ns of slew. So the ECO traded route-7's one
electrical miss for twelve items. A next round needs setup and slew margins taken from this comparison, not
from the flow's view alone.

Own checks on the ECO's database: utilization 49.89% (cells 1.524 mm2), gated share 91.8%, both pass.

Second timing ECO
-----------------

The first round's gap came from the parasitics. On route-7's own routed database the flow's extraction read
functional setup at -0.354 ns where sign-off read -0.976 ns: sign-off extracts with the kit's pattern rules,
its own via resistances and the capacitance scaled by 1.12 at the slow corner (0.88 at the fast one), and the
first round's new buffers were timed with no wire at all (EST-0027). The second round
(``flow/eco_signoff.tcl``, on a copy named ``r8f``) reads sign-off's parasitics of the first round's database
for each corner, which reproduced sign-off's -0.736 ns exactly, and repairs mostly by sizing, which keeps every
net and so its extracted wire:

.. code-block:: text

   Before the ECO, func mode: worst setup -0.736 ns, tns -13.555 ns, worst hold 0.000 ns
   Electrical pass 1: 439 pins over a target, 344 drivers sized up      (4 passes, 791 in all)
   Register clock pins over 0.170 ns at the slow corner: 27
   Clock pins: 12 buffers added at their registers, 0 pins still over
   setup (functional, sizing and pin swaps, margin 0.15): 126 endpoints, final -0.231 ns, 3 left
   setup (shift): final -0.221 ns, 2 left
   hold (margin 0.05): 171 endpoints, 164 buffers, final +0.050 ns
   After the repair: worst setup -0.221 ns (one clock-gate enable), worst hold +0.050 ns

The targets are SRAM inputs at 0.45 ns of slew (the typical corner's limit is 0.476 ns), nets at 0.24 pF and
register clock pins at 0.17 ns at the slow corner. Every net was routed again (five rounds to no violation,
then three antenna rounds), about two hours at 10 threads on a loaded machine.

Sign-off, whole run with ``--record`` (``signoff run signoff/bleak_ssp.toml -D variant=r8f --record``):

.. code-block:: text

   FAIL  parasitics  176 of 78711 loaded nets have no or partial parasitics (unrouted or open?):
                     eco_clknet_742298, net42386, ...
   FAIL  electrical  19 of 20 items passed; the one failure: nothing fails under the pending row
   OPEN  slack       setup/func/slow_1p08V_125C: -0.37868 ns, u_sched.u_write.queue_issue[2]_reg/Q to
                     _178558_/GATE; 5 of 25191 endpoints miss, by 0.515 ns in all
                     recovery/shift/slow_1p08V_125C: -0.035706 ns, rst_core_n to
                     u_ring.u_regfile.counter[5]_reg/RESET_B; 14 of 3349 endpoints miss
   FAIL  clocks      16 of 17 items passed; the one failure: nothing fails under the pending row
   FAIL  routing     opens: 176 of 78988 signal nets open: net42444 (hold42467/X on Metal1 ... does not
                     reach hold40838/A), ...
   FAIL  lvs         11 of 12 items passed; opens: 176 opens (the same nets)
   OPEN  rtl         as on route-7: 6 outputs, 2,544 registers and 2 SRAM inputs not proved
   PASS  drc         main rules (extra rules left out, density not checked)
   SIGNOFF FAIL bleak_ssp-r8f: 22 passed; failed: routing, lvs, parasitics, clocks, electrical;
                open: rtl, slack

Electrical and clock slew now pass at every corner, hold passes, and setup is down to five endpoints. But
176 nets that the ECO made (hold buffers and the clock-pin buffers) were never routed. The script started its
incremental global route after the edits, so the new nets got no guides, and the detailed router routes only
nets with guides. The electrical and timing figures of those nets rest on missing parasitics. The script now
destroys every wire and runs a whole global route before detailed routing. The whole run took 50 minutes
at 10 jobs, and its figures are the row ``bleak_ssp-r8f`` of runs/signoff.csv.

Third timing ECO
----------------

The third round (variant ``r8g``, flow 7bbc338) starts from the second copy's database and its sign-off
parasitics, with a setup margin of 0.3 ns, and delays the clock pin of the one gate whose enable still missed
(``_178558_``, whose 111 registers launch with 2.1 ns to spare). Every wire was destroyed and the block routed
globally again, so the nets that the second round had left unrouted got guides too.

.. code-block:: text

   Before the ECO, func mode: worst setup -0.379 ns, tns -0.515 ns, worst hold 0.025 ns
   Electrical: 59 drivers sized up; register clock pins over 0.170 ns: 0
   setup (functional, sizing, margin 0.3): final -0.273 ns; (shift) final -0.228 ns; 6 left at _178558_/GATE
   Clock gates with a delay ahead of their clock pin: 1
   hold (margin 0.05): 30 endpoints, 30 buffers
   After the repair: worst setup +0.041 ns, worst hold +0.050 ns
   Detailed routing: 40,618, 17,674, 16,088, 244, 4 and 0 violations; antenna rounds: 264, 17, 0

Sign-off on parasitics, slack, electrical, clocks, routing and antenna (``--record``, 18 minutes):

.. code-block:: text

   PASS  antenna
   PASS  parasitics  3 of 3 items passed
   PASS  routing     6 of 6 items passed
   FAIL  clocks      16 of 17 items passed; the one failure: nothing fails under the pending row
   OPEN  electrical  slew/func/slow_1p08V_125C: u_addr.u_ram.u_macro/A_DIN[46] 0.5982 ns (at most 0.5952)
   OPEN  slack       setup/func/slow_1p08V_125C: -0.12162 ns, u_sched.u_write.queue_issue[2]_reg/Q to
                     _178558_/GATE; 2 of 25193 endpoints miss, by 0.1654 ns in all
                     hold/func/fast_1p32V_m40C: -0.002225 ns, pr_wd_offset[6]_reg/Q to
                     u_port0.u_rxbuf.drain_kind[0]_reg/SCD; 1 miss
                     output_hold/func/fast_1p32V_m40C: -0.002791 ns, stsq_data[26]_reg/Q to stsq_data[26]

Every net is routed, shift-mode recovery and setup now pass, and so do clock slew and the other electrical
items but one SRAM input, 3 ps over. The delayed gate's enable gained 0.26 ns, and is still 0.12 ns short:
routing every net again cost it 0.16 ns against the repair's view. Two hold endpoints at the fast corner miss
by 3 ps. LVS, DRC and the rest of sign-off were not run on this copy. Its figures are the row
``bleak_ssp-r8g`` of runs/signoff.csv.

route-3: one level of clock gates
=================================

This run took the unchanged RTL (commit 166f061) through a new synthesis (commit a88fcb3) to detailed routing.
Synthesis now folds each RTL unit gate into the enables of the flops behind it, so that every clock gate that
Yosys infers hangs off a root clock, and keeps each unit's ``reset_hold`` flop apart.

Synthesis
---------

.. code-block:: text

   Clock gates folded into their flops: 76, flop enables set: 8563, small groups moved to the unit enable: 644
   Inferred clock gates: 277

No gate drives another any more (route-2: 126 of 283 behind a unit gate). The 644 flops whose combined enable
would have formed a group too small for a gate of its own take the unit enable alone and keep the rest in their
multiplexer, so the gated share stays at 91.7%. The 14 ``reset_hold`` flops are kept (route-2: one). The
synthesized netlist passes all 12 bench runs in sign-off's ``gatesim``, and ``size`` passes at 102,106 cells.

Placement
---------

Placement repair ended at WNS -0.514 ns and TNS -4.7 ns (ideal clocks, slow corner), against -0.075 ns on
place-5. The worst paths run from the port 1 transmit CRC to ``phy1_tx_data``, where a single-size
``sg13g2_a22oi_1`` drove 0.107 pF at 1.40 ns of slew, 1.22 ns for one stage. Liberty allows 2.5 ns, so design
repair never touched it. Repair after the tree now starts with ``repair_design -slew_margin 60``, which buffered
274 such nets and resized 357 cells.

A global routing of the legal placement alone, before the tree and hold buffers, had no overflow.

Clock tree
----------

.. code-block:: text

   clk_core   11743 flops  insertion max 3.156 ns  mean 2.786 ns  min 2.468 ns  skew 0.688 ns
   clk_ring     207 flops  insertion max 1.215 ns  mean 1.177 ns  min 1.135 ns  skew 0.080 ns

Insertion fell by 1.7 ns and skew by 0.9 ns against route-2, and the SRAM clock pins sit within 0.14 ns of the
flops' mean. Both still miss the plan (3.0 ns and 0.6 ns). Trees built on the same placement without repair:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion max (ns)
     - skew (ns)
   * - buffers every 300 um, half the balancing (this run, after repair)
     - 3.156
     - 0.688
   * - buffers every 300 um, full balancing
     - 3.139
     - 0.602
   * - buffers every 200 um, half the balancing
     - 3.378
     - 0.551
   * - root buffer beside the pin
     - 3.908
     - 0.738

The latest register sees 0.34 ns at the pin (the driver into 0.18 pF of wire), six trunk levels to 1.45 ns,
0.6 ns of balancing buffers, the gate and three levels below it. The root buffer beside the pin made the tree
builder treat the buffer's output as a new root without balancing, so it was dropped. Full balancing is the
setting for the next run.

Timing after the tree
---------------------

Setup and hold repair at both corners, read in the functional mode with parasitics estimated from placement:

.. code-block:: text

   worst slack max -0.308    tns max -7.173    worst slack min 0.024
   Worst hold slack at SRAM inputs, slow corner: 0.024 ns, fast corner: 0.028 ns

   -0.308     2  u_port1.u_link.u_tx.frame_queue[*][*]_reg/Q -> phy1_tx_data[*]_reg/D
   -0.276     3  u_sched.u_write.queue_issue[*]_reg/Q -> u_sched.engine_state[*]_reg/D
   -0.204     1  stsq_ready -> _178821_/GATE
   -0.137     1  axis_rx_tready -> u_port1.bf_rb_ready_reg/D

Against route-2 (-1.35 ns, -101 ns) the gate-enable paths are gone but for the status queue's, whose folded
enable now comes from ``stsq_ready`` through logic. Hold needed 1,580 buffers (route-2: 3,007).

Global routing
--------------

.. code-block:: text

   Metal2          732204        279873           38.22%             0 /  1 / 15
   Metal3          865135        327397           37.84%             3 /  0 / 64
   Metal4          956402        174208           18.21%             1 /  2 / 147
   Metal5         1159931        146983           12.67%             5 /  1 / 267
   Total          3713672        928461           25.00%             9 /  4 / 493

493 edges overflowed (route-2: 899), nearly all at the two mouths of the port 0 transmit channel and over the
macro corners beside them. That channel holds 274 port 0 link flops besides the buffer controller. Timing on
the global routes is far worse than on the placement estimate:

.. code-block:: text

   worst slack max -3.435    tns max -781.9    worst slack min -2.449    tns min -236.2

   -3.435    31  u_port0.u_link.u_tx.queue_none_data_reg/Q -> phy0_tx_data[*]_reg/D
   -3.219     3  u_sched.u_write.event_ctx[*][*]_reg/Q -> u_sched.engine_state[*]_reg/D

On the worst path a placement buffer ``sg13g2_buf_1`` drives 0.377 pF at 2.36 ns of slew: the routes that
avoid the crowded channel mouth run far round it. Clock nets that cross it lose the hold margin the same way.
The flow now repairs slew and setup on the global routes, in its own global routing step.

Area
----

Our utilization script on the global-routing database gives 49.46% (cells 1.503 mm2, macros 0.962 mm2, core
4.984 mm2), and 91.7% of the flops sit behind a clock gate.

Detailed routing
----------------

Detailed routing on this global routing with 7 threads:

.. code-block:: text

   round        0      1      2      3    4    5   ...  10   11 to 13
   violations   40,324 17,236 15,479 655  224  209 ...  160  98 to 160

   Viol/Layer      Metal4 Metal5
   Metal Spacing        1      2
   Short              157      0

Every short after the tenth round lies inside the two port 0 transmit SRAMs, between a signal and the SRAM's
own Metal4 supply pins. Global routing had sent those nets across the macros where it overflowed, and the
macro abstract leaves gaps in its Metal4 blockage between the supply pins, so the detailed router followed
the guides through them. The run was stopped after 13 rounds, since the count no longer fell. The flow now
puts a Metal4 routing obstruction over every macro before detailed routing.

A second detailed routing of the same global routing (8 threads, 2 h 8 min) had the obstructions and a cap of
six rounds, after which the flow's antenna repair routed again three times:

.. code-block:: text

   round              0      1      2      3    4    5
   violations         40,310 17,166 15,405 113  99   14,071
   antenna rounds     1,702 ... 186;  ... 273;  ... 358, then no antenna violation

   Viol/Layer      Metal2 Metal4 Metal5
   Metal Spacing        4      0      0
   Short                0    350      4

All but four of the 358 violations lie over the two port 0 transmit SRAMs: each is a signal wire on Metal4
that crosses the SRAM's supply pin and the new obstruction together. The obstructions do not stop the detailed
router from following a guide across a macro, so the cause has to go in global routing: fewer nets that must
leave that channel north or south, or a placement that keeps the port 0 link flops in the west strip.

Final stage and sign-off checks
-------------------------------

The final stage wrote the database and the GDS (the stage now runs the stock GDS step too). Our scripts on the
final database: utilization 49.57% (cells 1.508 mm2, macros 0.962 mm2, core 4.984 mm2) and 91.7% of the flops
behind a gate. The flow's own drop analysis reports 1.26% worst on VDD. ``signoff run --only
placement,macros,grid,routing,antenna`` on it:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 101 s
   PASS  antenna      1 of 1 items passed, 188 s
   PASS  grid         7 of 7 items passed, 262 s
   PASS  macros       15 of 15 items passed, 278 s

``routing`` was stopped unfinished at the end of that session.

Whole sign-off
--------------

The next session ran ``signoff run signoff/bleak_ssp.toml -D variant=base --record -j 10`` on this database
(configuration at commit 9769572), every check in both modes at the slow, typical and fast corners:

.. code-block:: text

   PASS  lock design size bench coverage equiv placement antenna gatesim grid parasitics corners power
         mutants macros exceptions constrained sdc ir
   FAIL  structure    8 constant outputs and 21 unread inputs not listed
   FAIL  crossings    the shift-mode entry for the reset bypass matches no crossing
   FAIL  electrical   slew 137 pins (worst 6.53 ns, limit 2.51), capacitance 151 pins (SRAM B_DOUT 450 fF,
                      limit 64), fanout 25 clock buffers at 16 or 32 (limit 8)
   FAIL  slack        setup -4.514 ns (func, slow, 908 endpoints), hold -2.54 ns (slow, 231 endpoints),
                      output setup -1.312 ns at scan_out[7], recovery -0.200 ns (shift, 31 endpoints)
   FAIL  clocks       one port register's clock 2.96 ns after the mean (limit 0.5), clock slew 615 ps at the
                      typical corner on 171 pins (limit 150)
   FAIL  routing      104 Metal4 shorts with VDD over the port 0 transmit SRAMs, 1 Metal2 spacing, 15 shorts
   FAIL  lvs          1 short: VDD, VSS and net _010899_ (the driver _089766_ at 579.8, 432.8 um)
   FAIL  rtl          6 outputs, 2,635 registers and 2 SRAM inputs not proved equal to the RTL
   ....  drc          not finished: two of the kit's rule decks were still running after five hours

The run therefore has no verdict and wrote nothing to ``runs/signoff.csv``. The other decks of ``drc`` had
finished, but the check reports only once all have.

The worst setup and hold paths share one cause with the clock misses: the clock gate ``_178859_``
(``sg13g2_slgcp_1``) drove 0.42 pF to its branch's first buffer 314 um away, at 2.7 ns of slew, so its 40
registers were clocked 3 ns late. The SRAM outputs and the other slew misses sit on nets that detour round
the crowded channel mouths, and no repair ran on the routed database. Structure and crossings were
configuration gaps: the interface leaves the listed ports unread or constant, and sign-off searches no
crossing in a mode that only shifts. Both are settled in the configuration since (commit 35ad8c8), as are the
fanout and the far gate in the flow (route-5).

The ``rtl`` misses come from registers that the check cannot pair, not from a change of function. A
co-simulation of the RTL and the synthesized netlist under all 12 bench runs (161,022 core cycles) found no
difference on any port, nor on any register that maps back to an RTL name, and random runs of 1M cycles on
the scheduler port and link transmitter, synthesized with and without the clock-gate folding, agreed too.
Synthesis merged equal registers (``tb_rd_odd_addr[7]`` into ``tb_rd_even_addr[7]``, so the odd SRAM's
``B_ADDR[7]`` hangs on the even address bit, and ``axis_rx_tkeep[1..3]`` onto one flop), widened small
memories (``frame_queue`` 2 x 32 to 1 x 64, ``u_mask.store`` 8 x 112 to 2 x 448) and re-encoded a state
machine, and the registers downstream of those then show as different. Mapping memories to flops right after
flattening, keeping every flop and leaving state machines alone in synthesis should let the check pair them;
that is not tried yet.

Our own checks on this database:

.. code-block:: text

   CHECK PASS scan shift: 16 chains, longest 783
   CHECK PASS xprop: 13 control outputs known in all 400 core cycles after release
   CHECK PASS gated share: clk_core 92.5%, clk_ring 43.0%, all 91.7% (limit 90.0%)
   CHECK PASS utilization: 49.57% (cells 1508287 um2, macros 962322 um2, core 4984494 um2, limit 50%)
   CHECK FAIL clock tree: clk_core insertion 3.156 ns (mean 2.786), skew 0.688 ns (limits 3.0 ns, 0.6 ns)
   CHECK FAIL idle power: 59.8% (idle 31.386 mW, workload 52.453 mW, limit 15%)

The timing ECO was tried on a copy of this database. Design repair fixed 720 slew, 56 fanout and 46
capacitance misses, setup repair took the worst slack from -3.498 to -2.155 ns by resizing, and hold repair
inserted 1,177 buffers. Legalization with every earlier cell locked then failed its own check, since resized
cells overlapped their neighbours, and the next attempt stopped in detailed routing with DRT-1010 (a
non-orthogonal wire read back from the stored routing). Both are changed in ``flow/eco.tcl`` since.

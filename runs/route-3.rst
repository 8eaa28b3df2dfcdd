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

``routing`` was stopped unfinished at the end of the session. The whole sign-off, the timing ECO, the scan
shift simulation and the idle power ratio on this database were not run in this session.

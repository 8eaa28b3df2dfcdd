route-6: registered ready pins and a later CRC dword in the link transmitter
==========================================================================

This run (flow variant ``r6``, flow 35ad8c8) took new RTL through synthesis, placement, the clock tree and
global routing. The RTL changes answer the setup misses that route-4 and route-5 left after the tree, which
need no flow setting:

* The ready pins of ``axis_rx`` and the status queue only reach their output registers' hold select and the
  occupancy flops. Grants are decided as if ready were low, and each output register has skid entries for
  every granted beat (review finding W4).
* The link transmitter builds each dword into a register of its own and adds the CRC dword from the CRC
  register a cycle later, so the CRC no longer feeds ``entry_data`` or ``phyN_tx_data`` in the cycle it is
  computed. The RRDY-to-header latency grows from 6 to 7 cycles (limit 9), and the workload's frame takes 251
  cycles (252 before, limit 256).

The bench, coverage and mutants pass on the new RTL (``signoff run --only lock,design,bench,coverage,mutants``).
A new bench part drives fixed patterns on ``axis_rx_tready`` and ``stsq_ready``, and failed once on a skid
entry count made one too small. The mutant score fell to 26 of 30 (86.7%, limit 85%): a new survivor at
``read_cancel`` in the scheduler port, code that did not change.

Synthesis and placement
-----------------------

Synthesis inferred 280 gates. The core flops fill the 15 core chains to 797 and 798 of the 800 that the plan
allows, so only a handful of flops can still be added. Placement repair ended at WNS +0.028 ns (ideal clocks).

Clock tree
----------

Functional mode after the tree and the flow's repair (1,826 hold buffers), slow corner, estimated parasitics,
against route-5 on the previous RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - WNS (ns)
     - -0.476
     - -0.579
   * - TNS (ns)
     - -99.2
     - -8.1
   * - hold (ns)
     - +0.025
     - -0.027

.. code-block:: text

   -0.579     1  u_sched.u_write.queue_issue[*]_reg/Q -> _178558_/GATE
   -0.397     1  u_port1.u_link.u_tx.fifo_count[*]_reg/Q -> _178455_/GATE
   -0.263     1  u_port1.u_link.u_tx.frame_queue[*][*]_reg/Q -> u_port1.u_link.u_tx.crc[*]_reg/D
   -0.219    24  stsq_ready -> stsq_data[*]_reg/D

The transmitter's dword assembly and the ready pins into hundreds of data registers are gone. What is left
are single clock-gate enables, whose gates are clocked about 1.5 ns before the flops they feed, the CRC update
(15 logic levels) and the status queue's hold select.

Global routing
--------------

.. code-block:: text

   Metal2          732204        285755           39.03%             1 /  2 / 690
   Metal3          865135        331783           38.35%             3 /  1 / 113
   Metal4          956402        170453           17.82%             1 /  3 / 744
   Metal5         1159931        145452           12.54%             4 /  1 / 261
   Total          3713672        933443           25.14%             9 /  7 / 1808

1,808 edges overflowed (route-5: 111), on the vertical layers in and over the port 1 receive pair (x 300 to
900 um, y 1,500 to 1,900 um). With Metal4 now closed over the macros, a net from a channel to logic north or
south of the column can only leave through the channel's mouths, and this placement put more such nets in
that channel than route-5's did. Timing on the routes followed the detours (setup -2.271 ns after slew repair,
hold -1.656 ns, merged constraints), so the run was not routed further. The column needs room for those
nets before the next run: wider channels, or fewer cells in them.

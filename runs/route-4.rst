route-4: pin-driven enables in the multiplexer, repair on the global routes
==========================================================================

This run (flow variant ``p2``, commit e9a7511 for synthesis to global routing) took the same RTL as route-3
through three changes: a folded enable that comes from an input pin through logic stays in the flop's
multiplexer under the unit enable, the tree balances latency fully, and our global routing step repairs slew
on the routes.

Synthesis and placement
-----------------------

Synthesis inferred 267 gates from the root clocks, none behind another, with 91.7% of the flops gated. 1,258
flops took the unit enable alone (route-3: 644), 614 of them in the buffer interface behind ``stsq_ready`` and
``axis_rx_tready``. Placement repair closed setup on the placement estimate (WNS 0.000 ns, ideal clocks), where
route-3 ended at -0.514 ns.

Clock tree
----------

.. code-block:: text

   clk_core   11743 flops  insertion max 3.449 ns  mean 3.117 ns  min 2.746 ns  skew 0.704 ns
   clk_ring     207 flops  insertion max 1.186 ns  mean 1.134 ns  min 1.087 ns  skew 0.098 ns

Full balancing gave a slightly better tree than half on route-3's placement, but on this placement the tree is
worse than route-3's (3.16 ns, 0.69 ns): one gate was 2,328 um from its sinks before the hook moved it. The
tree still misses both limits.

Timing after the tree, functional mode, estimated parasitics: WNS -0.388 ns, TNS -69.5 ns, hold +0.028 ns
(SRAM inputs +0.037 ns slow, +0.028 ns fast), with 1,760 hold buffers. The gate-enable paths from the ready
pins are gone, but the same pins now reach the data registers' multiplexers:

.. code-block:: text

   -0.388   245  stsq_ready -> u_bufif.sts_entry[*]_reg/D
   -0.349    14  u_port1.u_link.u_tx.queue_none_data_reg/Q -> u_port1.u_link.u_tx.entry_data[*]_reg/D
   -0.321    57  axis_rx_tready -> axis_rx_tdata[*]_reg/D

A ready input that selects the next word for hundreds of registers in its own cycle is the review's open
finding W4; it needs a registered ready in the RTL.

Global routing
--------------

.. code-block:: text

   Metal2          732204        285084           38.94%             0 /  0 /  0
   Metal3          865135        320368           37.03%             2 /  0 / 18
   Metal4          956402        162236           16.96%             0 /  2 /  6
   Metal5         1159931        121401           10.47%             4 /  1 / 78

102 overflowed edges (route-3: 493). Design repair on the global routes found 179 slew misses and inserted 102
buffers. Setup repair on the routes, in the first version of this step, stalled at -0.627 ns on 1,164 endpoints
(merged constraints) for 25 minutes and was stopped; the step now repairs slew only and leaves setup to the ECO.
Functional mode on the global routes:

.. code-block:: text

   worst slack max -1.356    tns max -341.5    worst slack min -0.524    tns min -36.8

   -1.356    21  u_port1.u_link.u_tx.queue_none_data_reg/Q -> u_port1.u_link.u_tx.entry_data[*]_reg/D
   -1.175     4  u_port0.our_hash[*]_reg/Q -> u_port1.u_link.u_tx.entry_data[*]_reg/D
   -0.774   383  stsq_ready -> u_bufif.sts_entry[*]_reg/D

The link transmitter's dword assembly (19 to 24 logic levels from the frame queue and the CRC to
``entry_data`` and ``phyN_tx_data``) is the worst group on both ports. Our utilization script on the
global-routing database gives 49.85%.

Detailed routing
----------------

Detailed routing with the Metal4 obstructions and a cap of ten rounds started on this global routing with 6
threads, beside route-3's second detailed routing, and was stopped in its first round so that route-3 could
reach a GDS within the session. This global routing is the starting point of the next detailed routing.

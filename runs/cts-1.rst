cts-1: clock tree on route-7's placement
========================================

This study starts from route-7's placed database (RTL 4114618) and builds the clock tree again, with our
clock check (``scripts/clock_tree.tcl``) and a functional-mode timing view at the tree stage. Nothing in it
was routed, so its figures come from placement parasitics at the slow corner.

Cause
-----

The tree builder hangs every clock gate and SRAM clock pin on one tree, builds a tree of each gate's own
below it, and then balances latencies. Its balancer takes the mean arrival of every branch, finds the
latest and delays every other branch to it with chains of delay buffers of the root buffer's size
(sg13g2_buf_16). The latest branch belonged to the receive stream slice's gate, whose 174 registers spread
over 1,612 by 1,681 um: its own tree added 1.4 ns below the gate. Every other branch was delayed to match
it, and the 877 ungated registers got 13 delay buffers above them (about 1.4 ns). Of the 280 gates, 67 had
registers spread over more than 1,000 um.

Route-7's span split after the tree added the rest. Its clones and moved leaf buffers hang on the net
above, and 210 of those nets grew by 61 mm in all (one from 123 to 1,380 um). That step took insertion from
3.51 to 3.75 ns and skew from 0.64 to 0.90 ns. The register clock pins over 150 ps at the typical corner
were single registers that the builder wires straight to the last branching buffer, up to 741 um away.

Fix
---

- ``flow/cts_pre.tcl``: a gate whose loads spread over more than 500 um (x plus y) is split at the widest
  gap into up to 8 copies, each on the gate's clock, enable and test enable nets, at its group's centroid
  (119 gates, 351 copies on route-7's placement).
- ``flow/config.mk``: a buffer every 450 um instead of 300.
- ``flow/clock_fanout.tcl``: a sg13g2_buf_16 beside each clock port, so that the port's driver no longer
  drives the 0.15 pF wire to the root (0.31 ns); SRAM clock pins above their delay buffers (clocked 0.36 to
  0.95 ns ahead of the registers' mean, for the read paths); registers over 60 um from an upper-level
  driver moved to a leaf buffer or given their own; span-split moves limited to 100 um; and a sg13g2_buf_4
  ahead of any gate whose branch lies more than 0.25 ns ahead of its clock's mean.

Figures
-------

.. list-table::
   :header-rows: 1

   * - tree
     - insertion, mean (ns)
     - skew (ns)
     - delay buffers
     - clock buffers
     - pins over 150 ps (typical)
     - functional WNS, TNS (ns)
   * - route-7
     - 3.746, 3.274
     - 0.896
     - 271
     - 4,037 (0.159 mm2)
     - 16 (413 ps)
     - -0.516, -30.25
   * - route-7 without the span split
     - 3.508, 3.246
     - 0.644
     - 271
     - 3,729
     - 270 (479 ps)
     - not timed
   * - without latency balancing
     - 3.937, 2.639
     - 2.159
     - 0
     - 3,779
     - 7
     - not timed
   * - this change, without the gate split
     - 3.279, 2.950
     - 0.750
     - 177
     - 3,627 (0.143 mm2)
     - 253 (433 ps)
     - -0.451, -7.30
   * - this change
     - 2.966, 2.753
     - 0.505
     - 330
     - 3,965 (0.169 mm2)
     - 0 (60 ps)
     - -0.328, -6.58

The clock check passes on this tree (``CHECK PASS``), with only 34 ps of insertion to spare. clk_ring
has 1.201 ns of insertion and 0.307 ns of skew. Port registers lie within 0.232 ns of the mean (route-7:
0.465 ns against sign-off's 0.5). SRAM read paths gain (worst +0.864 against +0.305 ns), and hold at the
slow corner is +0.033 ns. The worst functional endpoints are still the enable of ``_178558_`` and its
copies (-0.33 ns, route-7 -0.52 ns). The typical-corner slew is our own estimate on placement parasitics;
it read 16 pins and 413 ps on route-7 where sign-off read 14 and 372 ps.

Not checked
-----------

The tree was neither routed nor signed off, and shift mode and the fast corner were not timed. The split
gates add 0.011 mm2 of gates and 59 delay buffers, and the always-running part of the tree now reaches 631
gates, so idle power may rise; it was not measured. The flow's delay buffers stay sg13g2_buf_16, and a
smaller root buffer, which would shrink them, was not tried. Whether sign-off's netlist checks accept the
351 gate copies was not run (route-7 already had one copy made by the tree builder, and its ``equiv`` check passed).

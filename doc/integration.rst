Bleak-SSP integration notes
===========================

Bleak-SSP is the dual-port SAS-2 target link, port and SSP transport engine of the disk controller. It is one
flat hard block, ``bleak_ssp``, in IHP SG13G2, with its core clock at 140 MHz and 11 SRAM macros. These notes go
with the views of the shrunk block, which gives a full-height strip of its east edge to the read channel's LDPC
decoder. The shrunk block is placed, given its clock tree, repaired and routed again from the base's frozen
synthesized netlist, with the base's scripts (*Bleak-SSP specification*, section "Outline change").

The shrunk block has not been routed or signed off yet. Every figure that must come from its final database is
taken from its own sign-off run and is marked "not yet measured" below. Where a run on the base outline gives an
indication, it is quoted with the run's name and belongs to the base, not to the shrunk block.

Outline
-------

The strip comes off the east edge in whole sites. The west, south and north edges, the core height, the rows and
the macro column stay where they are in the base.

================================ ================================ ================================
item                             base                             shrunk block
================================ ================================ ================================
die                              1,964.72 x 2,560 um              1,767.92 x 2,560 um (4,525,875 um2)
core                             (5.28, 7.56) to                  (5.28, 7.56) to
                                 (1,959.36, 2,551.5) um           (1,762.56, 2,551.5) um
core size                        1,954.08 x 2,543.94 um           1,757.28 x 2,543.94 um
utilization target               50%                              56%
================================ ================================ ================================

The origin is the die's south-west corner. The strip is 196.80 um wide. It was derived from route-12's routed
cell area plus the cells that only the shrink carries (spares and extra repair, measured on shrink-trial-1) with
``make shrink-outline``. It will be derived again from the base that signs off, so the chip's floorplan should
take the width from the views' abstract. The eleven macros stand in one column 300 um from the core's west edge
and block Metal1 to Metal4. The block's signals use Metal1 to Metal5, its grid uses Metal5 and TopMetal1, and
TopMetal2 is left to the chip. The abstract covers every layer the block uses over its whole area, so the chip
can route over the block on TopMetal2 only.

Pins
----

Every signal pin is a 0.6 x 0.6 um square on the die edge. West, north and south pins sit at fixed coordinates
that do not follow the die width, so they have exactly the base's positions. The east pins keep their heights,
order and spacing, and move 196.80 um west with the edge. Each group is spread evenly over its window at a
whole number of routing tracks (0.42 um on the west and east edges, 0.48 um on the north and south edges).

====== ======================================================= ===== ====== ======================================
edge   signals                                                 count layer  window (um)
====== ======================================================= ===== ====== ======================================
west   ``phy0_*``, transmit pins lowest                        137   Metal3 y = 60 to 1,240
west   ``clk_core``, ``rst_core_n``                            2     Metal3 y = 1,275 to 1,285
west   ``phy1_*``, transmit pins highest                       137   Metal3 y = 1,320 to 2,500
north  ``axis_rx_*``, ``axis_tx_*``                            176   Metal4 x = 20 to 1,028, 5.76 um apart
east   ``stsq_*``, ``cmdq_*``                                  132   Metal3 y = 880 to 1,680, edge at x = 1,767.92
south  ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``   42    Metal4 x = 20 to 400, scan ports end at 366
south  ``clk_ring``, ``rst_ring_n``, ``ring_*``                69    Metal4 x = 440 to 1,093
====== ======================================================= ===== ====== ======================================

That is 695 signal pins, as listed in *Bleak-SSP interface*, section "Ports". No pin lies in the east fifth of
the north and south edges, which begins at x = 1,414 um on the shrunk die. The full table, with every bus's
first and last bit and its spacing and the supply straps, is written by ``scripts/pin_table.tcl`` from the final
database into ``build/handoff/bleak_ssp_pins.rst`` by ``make handoff``. The positions on the shrunk block's final
layout are not yet measured, and ``make check-pins`` compares them with the base pin by pin.

Supplies and IR drop
--------------------

The supply pins are the block's TopMetal1 straps, VDD and VSS, 2.2 um wide over the full height of the die. The
two nets alternate, and each has a strap every 75.6 um. Both SRAM supplies are on ``VDD``. We assume that the
chip's TopMetal2 straps cross the block east to west every 150 um, alternating VDD and VSS 75 um apart, and feed
every TopMetal1 strap of their net where they cross it. The shrink's sign-off configuration feeds the grid at
exactly those crossings:

====== ============================== ============================ ============
net    TopMetal1 straps (x, um)       crossings (y, um)            feed points
====== ============================== ============================ ============
VDD    23, from 56.68 to 1,719.88     17, from 80 to 2,480         391
VSS    24, from 18.88 to 1,757.68     16, from 155 to 2,405        384
====== ============================== ============================ ============

The block is held to a static drop of 3% per rail from those crossings to its cells. The chip's own drop down to
the crossings adds to it, so the chip budgets the sum and can count the block's measured drop in place of the
3% limit. A chip grid that feeds the block more sparsely than this is not covered by the figure.

============================== ============================== ===========================================
figure                         shrunk block                   indication from the base
============================== ============================== ===========================================
static drop, VDD               not yet measured               0.23% (route-5, first outline)
static drop, VSS               not yet measured               0.19% (route-5, first outline)
power, workload run            not yet measured               72.0 mW (route-12)
============================== ============================== ===========================================

The shrunk block's drop comes from the ``ir`` check of its sign-off run. Route-12's ``ir`` check passed, but its
record keeps no figure. Route-5 ran on the first outline with the RTL before the two-level clock gating, so its
drop only shows the order of magnitude.

Clocks
------

======================= ======== ================= ===========================================================
clock                   edge     period            reaches
======================= ======== ================= ===========================================================
``clk_core``            west     7.142 ns          everything except the ring side of the ring node
``clk_ring``            south    40 ns             the ring side of the ring node, asynchronous to ``clk_core``
======================= ======== ================= ===========================================================

``clk_core`` enters at mid-height of the west edge, and ``clk_ring`` is the first pin of the ring row. Only the
ring node crosses between the two clocks, through synchronizers, so the chip must treat them as asynchronous.
The insertion figures below are late arrivals at the slow corner, with the 5% derate, over the registers (SRAM
clock pins left out).

============================================ ======================= =======================
run                                          ``clk_core``            ``clk_ring``
                                             mean, max, skew (ns)    mean, max, skew (ns)
============================================ ======================= =======================
shrunk block, routed                         not yet measured        not yet measured
route-12, base, routed                       2.530, 3.286, 1.002     0.999, 1.051, 0.109
shrink-trial-1, tree stage, 176.64 um strip  2.663, 2.771, 0.658     1.071, 1.132, 0.114
============================================ ======================= =======================

The specification's limits for ``clk_core`` are 3.0 ns of insertion and 0.6 ns of skew. Route-12 misses both.
Shrink-trial-1 ran on an earlier, narrower strip, with estimated parasitics and before routing. For each corner,
``make handoff`` writes a clocks file with the mean and maximum late arrival over all flops and the early and
late arrival of the reference register that the port delays count from. The chip balances its registers that
talk to the block against that reference. The timing models contain the block's clock tree in their arcs, so
they must be timed with propagated clocks.

Port timing
-----------

The port delays count from the mean clock arrival at the block's registers. Each delivered SDC names the register
clock pin nearest that mean at the slow corner as the reference of its port delays. Every input is driven by an
``sg13g2_buf_4`` and every output loaded with 10 fF. Minimum delays are 0 ns.

============================================ ============ ================ ================
ports                                        clock        input delay      output delay
============================================ ============ ================ ================
``phy0_*``, ``phy1_*``                       clk_core     2.9 ns           2.9 ns
``axis_rx_*``, ``axis_tx_*``                 clk_core     3.6 ns           3.6 ns
``cmdq_*``, ``stsq_*``                       clk_core     3.6 ns           3.6 ns
``ring_*``                                   clk_ring     18 ns            18 ns
``scan_in[18:0]``, ``scan_out[18:0]``,       clk_core     2.9 ns           2.9 ns
``scan_en``, ``test_mode``
``scan_in[19]``, ``scan_out[19]``            clk_ring     18 ns            18 ns
============================================ ============ ================ ================

The shrunk block's port slack is not yet measured. It comes from the port items of its sign-off timing and from
``make integration-trial`` on its views. On route-12 (base) the only timing misses at sign-off were hold on four
SRAM write-data endpoints, so no port path failed there. On shrink-trial-1's global routes the worst setup
paths started at ``stsq_ready``, whose pin moves west with the east edge, so the east ports are the ones to
watch on the shrunk block.

Resets and modes
----------------

``rst_core_n`` and ``rst_ring_n`` are active low, asserted asynchronously and released through a two-flop
synchronizer in their own domain, two cycles of that clock after the pin rises. Either may be asserted alone.
The constraints bound each reset pin to 7 ns from the pin and check no hold on it. What every port does during
each reset is in *Bleak-SSP interface*, section "Reset behaviour at the ports". No port accepts a transfer while
the logic behind it is in reset.

====== =========== ============= ============== ============== ========================
mode   ``scan_en`` ``test_mode`` ``clk_core``   ``clk_ring``   constraints
====== =========== ============= ============== ============== ========================
func   0           0             140 MHz        25 MHz         ``bleak_ssp_func.sdc``
shift  1           1             25 MHz         25 MHz         ``bleak_ssp_shift.sdc``
====== =========== ============= ============== ============== ========================

In ``shift`` every clock gate is open through its test enable, and each reset synchronizer passes its pin
straight to its domain.

Scan
----

Every flop is a scan flop, and twenty chains run from ``scan_in[i]`` to ``scan_out[i]``. The netlist is frozen,
so the chain lengths follow from its flop count. The chains are stitched again in the order of the shrunk
block's placement, and that order is found only in the delivered netlist. No separate scan description is
delivered.

========== =========================== ============== ================================
chains     ports                       clock          flops
========== =========================== ============== ================================
0 to 18    ``scan_in[18:0]``,          ``clk_core``   628 or 629 each, 11,945 in all
           ``scan_out[18:0]``
19         ``scan_in[19]``,            ``clk_ring``   207
           ``scan_out[19]``
========== =========================== ============== ================================

No chain may exceed 800 flops. The spare flops (names beginning with ``spare_``) are on no chain and no clock.
Route-12's scan shift simulation passed through all 20 chains (longest 629). On the shrunk block it is not yet
run.

Views
-----

``make handoff`` builds the views of the shrunk block into ``build/handoff`` from its final database and from the
parasitics that its sign-off run extracted. It stops when either is missing. The corners are slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), and the SRAMs' fast views are characterized at -55 C.

=============================== ================================================ ==================================
file                            content                                          made by
=============================== ================================================ ==================================
``bleak_ssp.gds``               layout                                           copy of the final GDS
``bleak_ssp.lef``               abstract, occupied layers covered                ``scripts/handoff_views.tcl``
``bleak_ssp.v``                 netlist without fill cells                       ``scripts/handoff_views.tcl``
``bleak_ssp.pg.v``              the same with supply connections                 ``scripts/handoff_views.tcl``
``bleak_ssp_CORNER.spef``       parasitics, one file per corner                  sign-off's extraction
``bleak_ssp_func.sdc``,         constraints, one file per mode                   ``scripts/handoff_sdc.tcl``
``bleak_ssp_shift.sdc``
``bleak_ssp_CORNER.lib``        timing model, one file per corner                ``scripts/handoff_liberty.tcl``
``bleak_ssp_CORNER.clocks``     clock reference and arrivals, one per corner     ``scripts/handoff_liberty.tcl``
``bleak_ssp_pins.rst``          full pin table                                   ``scripts/pin_table.tcl``
``MANIFEST``                    source database and SHA-256 of every view        ``make handoff``
=============================== ================================================ ==================================

Each Liberty model is written in an OpenROAD session of its own, with one corner loaded, because with several
corners loaded the fast model took the slow clock-to-output. The models come from the functional constraints
without their driving cells, so that no arc counts the driver, and VDD and VSS are rewritten as supply pins at
the corner's voltage. Each SDC is the project's constraints for its mode with every sourced file and procedure
resolved, so it needs no file outside the delivery. It is read back on the delivered netlist and slow parasitics
alone, and any warning stops ``make handoff``. The views script also stops on any supply shape on TopMetal2 or
any supply pin outside TopMetal1.

Checked and not checked
-----------------------

Every SRAM has slow, typical and fast Liberty from the kit, and timing uses slow and fast, so no figure here rests
on a typical-only model. Power and the static drop are computed at the typical corner, as sign-off does, so the
macros' part of them rests on the typical file, which the specification counts as an estimate.

- The shrunk block has not been routed, repaired on its routes or signed off. Its drop, clock insertion, port
  slack, final pin positions, chain order and utilization are not yet measured.
- The base has no signed-off database on its corrected outline. Route-12 misses hold by 0.0785 ns on four SRAM
  write-data endpoints at the fast corner and has one SRAM output at 64.08 fF against 64 fF, and its clock tree
  misses the insertion and skew limits.
- ``make handoff``, its read-back and ``make integration-trial`` were tried on route-9's third ECO round when they
  were written, and each was seen to fail on a bad input made for it. They have not run on route-12 or on the
  shrunk block.
- ``make check-pins`` passed on shrink-trial-1 against route-10 (276 west, 176 north, 111 south and 132 east
  pins as in the base, east pins shifted by 0.000 um along the edge). It has not run on the present outline.
- The models, the read-back and the integration trial read the kit's standard-cell and SRAM Liberty, as the
  flow and sign-off do. An earlier version read the flow platform's older copy of the cell library, and the
  views tried on route-9 were made from it.
- No mode holds ``test_mode`` high with ``scan_en`` low, so the capture cycle is not timed by the delivered
  constraints.
- DRC runs the kit's main rules only, and density is not checked.

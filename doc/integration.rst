Bleak-SSP integration notes
===========================

Bleak-SSP is the dual-port SAS-2 target link, port and SSP transport engine of the disk controller. It is one
flat hard block, ``bleak_ssp``, in IHP SG13G2, with its core clock at 140 MHz and 11 SRAM macros. These notes go
with the views of the shrunk block, which gives a full-height strip of its east edge to the read channel's LDPC
decoder. The shrunk block is placed, given its clock tree, repaired and routed again from the base's frozen
synthesized netlist, with the base's scripts (*Bleak-SSP specification*, section "Outline change").

The figures below describe the shrunk block of the RTL of 9e191e4, run shrink-10, on the outline in the next
section: ``make final`` with the flow of 914e232, ``make signoff-record``, ``make handoff``, ``make
integration-trial`` and ``make check-pins`` (against route-22) on its final database. The shrunk block is not
signed off: its sign-off reads SIGNOFF FAIL, 29 checks passed, because the layout-versus-schematic check reports
one short that the drawn shapes do not have (section "Checked and not checked"). Figures of the base outline are
quoted with their run's name and belong to the base. Where a section still quotes shrink-2 (RTL of 1d3873c), it
says so.

Outline
-------

The strip comes off the east edge in whole sites. The west, south and north edges, the core height, the rows and
the macro column stay where they are in the base.

================================ ================================ ================================
item                             base                             shrunk block
================================ ================================ ================================
die                              1,964.72 x 2,560 um              1,784.24 x 2,560 um (4,567,654 um2)
core                             (5.28, 7.56) to                  (5.28, 7.56) to
                                 (1,959.36, 2,551.5) um           (1,778.88, 2,551.5) um
core size                        1,954.08 x 2,543.94 um           1,773.60 x 2,543.94 um
utilization target               50%                              56%
================================ ================================ ================================

The origin is the die's south-west corner. The strip is 180.48 um wide. It was derived with ``make
shrink-outline`` from route-19's routed cell area plus the 15,297 um2 of cells that only the shrink carried on
shrink-7 (spares and the extra repair of a narrower outline); shrink-10 ends at 56.32% on it. The chip's floorplan should take the width from
the views' abstract. The eleven macros stand in one column 300 um from the core's west edge
and block Metal1 to Metal4. The block's signals use Metal1 to Metal5, its grid uses Metal5 and TopMetal1, and
TopMetal2 is left to the chip. The abstract covers every layer the block uses over its whole area, so the chip
can route over the block on TopMetal2 only.

Pins
----

Every signal pin is a 0.6 x 0.6 um square on the die edge. West, north and south pins sit at fixed coordinates
that do not follow the die width, so they have exactly the base's positions. The east pins keep their heights,
order and spacing, and move 180.48 um west with the edge. Each group is spread evenly over its window at a
whole number of routing tracks (0.42 um on the west and east edges, 0.48 um on the north and south edges).

====== ======================================================= ===== ====== ======================================
edge   signals                                                 count layer  window (um)
====== ======================================================= ===== ====== ======================================
west   ``phy0_*``, transmit pins lowest                        137   Metal3 y = 60 to 1,240
west   ``clk_core``, ``rst_core_n``                            2     Metal3 y = 1,275 to 1,285
west   ``phy1_*``, transmit pins highest                       137   Metal3 y = 1,320 to 2,500
north  ``axis_rx_*``, ``axis_tx_*``                            176   Metal4 x = 20 to 1,028, 5.76 um apart
east   ``stsq_*``, ``cmdq_*``                                  132   Metal3 y = 880 to 1,680, edge at x = 1,784.24
south  ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``   42    Metal4 x = 20 to 400, scan ports end at 366
south  ``clk_ring``, ``rst_ring_n``, ``ring_*``                69    Metal4 x = 440 to 1,093
====== ======================================================= ===== ====== ======================================

That is 695 signal pins, as listed in *Bleak-SSP interface*, section "Ports". No pin lies in the east fifth of
the north and south edges, which begins at x = 1,414 um on the shrunk die. The full table, with every bus's
first and last bit and its spacing and the supply straps, is written by ``scripts/pin_table.tcl`` from the final
database into ``build/handoff/bleak_ssp_pins.rst`` by ``make handoff``. On shrink-10's final layout ``make
check-pins`` found every west, north and south pin at the base's place and layer and the east pins in the
base's order and spacing on the new edge (276 west, 176 north, 111 south and 132 east pins, against route-22).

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
figure                         shrunk block (shrink-10)       base
============================== ============================== ===========================================
static drop, worst rail        0.323% (3.9 mV)                0.296% (3.5 mV) (route-22)
power, workload run            72.5 mW                        66.4 mW (route-22)
============================== ============================== ===========================================

Both figures come from the ``power`` and ``ir`` checks of the sign-off runs, at the typical corner, with the
workload run's activity. The drop is the worse of the two rails.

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
shrink-10, routed                            2.619, 2.997, 0.593     1.005, 1.044, 0.119
route-22, base, routed                       2.537, 2.822, 0.516     1.008, 1.070, 0.252
============================================ ======================= =======================

The specification's limits for ``clk_core`` are 3.0 ns of insertion and 0.6 ns of skew. Both outlines meet them;
the shrunk block by 3 ps and 7 ps, with the address registers of ``u_addr.g_request[1]`` the latest. Sign-off's
own clock checks (clock slew at the registers, 115 ps, and the port registers' skew against the mean, 0.299 ns on
shrink-10) pass. The clocks files of shrink-10 give, for ``clk_core``, a mean late arrival of 2.559 ns at the slow
corner, 1.655 ns at the typical and 1.144 ns at the fast one, and a latest one of 2.937, 1.968 and 1.395 ns,
without the derate. For each corner,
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

``make integration-trial`` timed the ports through the Liberty models of shrink-10 against these budgets:

=============== ============================ ============================
ports           slow corner, setup / hold    fast corner, setup / hold
=============== ============================ ============================
``phy*``        0.803 / 0.320 ns             2.666 / 0.002 ns
``axis_*``      0.389 / 0.469 ns             2.087 / 0.101 ns
``cmdq_*``      1.082 / 0.746 ns             2.455 / 0.220 ns
``stsq_*``      0.731 / 0.416 ns             2.247 / 0.099 ns
``ring_*``      20.142 / 0.298 ns            21.214 / 0.086 ns
=============== ============================ ============================

The fast corner's hold slack at the ``phy`` ports is 2 ps through the models (shrink-9: 63 ps), so the chip's
own clock skew to the PHY wrappers has no room there and must be timed in the chip with these models. Sign-off's slack check of shrink-10 passes every port item.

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
0 to 18    ``scan_in[18:0]``,          ``clk_core``   641 each, 642 on chain 18, 12,180 in all
           ``scan_out[18:0]``
19         ``scan_in[19]``,            ``clk_ring``   207
           ``scan_out[19]``
========== =========================== ============== ================================

No chain may exceed 800 flops. The spare flops (names beginning with ``spare_``) are on no chain and no clock.
The scan shift simulation passed through all 20 chains of shrink-10's final database (longest 642), the
database that the delivered netlist is written from.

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

- Shrink-10 reads SIGNOFF FAIL: 29 checks pass (setup +0.215 ns at the slow corner, hold +0.074 ns at the fast
  one, ``drc``, ``electrical`` and ``antenna`` among them), and the layout-versus-schematic check reports one short,
  between ``net33884`` and ``_070073_`` at inputs C and B of ``nor3`` ``_151476_`` near (1,412.4, 372.1) um,
  whose Via1 cuts stand 0.22 um apart, the Via1 spacing rule's minimum. The extraction that sign-off runs joins
  them there, also in a clip of the GDS alone, and keeps them apart once one cut moves by 5 nm; a trace of the GDS
  through metal, vias, contacts, poly and diffusion finds them separate. The block is not signed off while this
  stands; it is open as a 'tool:' item. Its routed clock tree meets 3.0 ns and 0.6 ns (2.997 ns, 0.593 ns), and
  its utilization is 56.32% (56% +- 0.5).
- ``make handoff``, its read-back and ``make integration-trial`` ran on shrink-10 and passed. Each was seen to
  fail on a bad input made for it when it was written (on route-9's third ECO round).
- The functional constraints, read back on the delivered netlist of shrink-10 with the slow parasitics alone, give
  a worst setup of -0.017 ns, where sign-off reads +0.215 ns on the same database; the shift constraints give
  +0.265 ns, and hold reads +0.151 ns in both. The read-back passes, since it judges that the constraints read
  back without a warning, not their slack. The difference is the cell library. The read-back and the timing
  models read the kit's standard-cell Liberty (revision 0.1.4), and sign-off reads the flow platform's older copy
  (revision 0.1.3), whose cells are about 2% faster at the slow corner. On shrink-2 (RTL of 1d3873c) the
  read-back gave -0.109 ns where sign-off read +0.068 ns, its worst path was the same in both, and the read-back
  with the platform's copy gave sign-off's figure exactly; that comparison was not repeated since. So with the
  kit's newer library the delivered block misses setup at the slow corner by about 0.02 ns; this is open.
- ``make check-pins`` passed on shrink-10 against route-22.
- ``make check-antenna``, which counts the SRAMs' own metal and gates and each diode or driver only from the metal
  that joins it, passes on shrink-10's GDS: no gate over the rule, four inputs between 200 and 202.6, none at a macro.
- The models, the read-back and the integration trial read the kit's standard-cell and SRAM Liberty, as the
  flow does. Sign-off times the standard cells with the flow platform's older copy (see above). The views tried
  on route-9 were made from that copy too.
- No mode holds ``test_mode`` high with ``scan_en`` low, so the capture cycle is not timed by the delivered
  constraints.
- DRC runs the kit's main rules only, and density is not checked.

# Bleak-SSP

Bleak-SSP is the dual-port SAS-2 target link, port and SSP transport engine of a disk controller. Each of its two
ports has its own link layer (primitives, scrambler, CRC-32 at two dwords a cycle, OPEN and CLOSE, RRDY credit,
ACK and NAK), frame buffers and SSP frame parser. One transport engine, shared by both ports, keeps 128 tag
contexts and schedules the XFER_RDY, DATA and RESPONSE frames. Payload moves on two 64-bit AXI4-Streams to and from
the buffer manager, firmware posts commands and takes events on two queues, and registers sit on a ring.

The block is one flat level, `bleak_ssp`, in IHP SG13G2 at 140 MHz (7.142 ns), with 11 SRAM macros. It is built with
OpenROAD-flow-scripts and our own Tcl hooks for synthesis, floorplan, power grid, scan, placement repair and the
clock tree.

![Routed layout](runs/layout.png)

The picture shows run route-22's final database (the base, RTL of 9e191e4, flow of 914e232), drawn by `scripts/layout_picture.py`: cells coloured by unit (port 0 link red, port 1 link orange, other port 0 units pink,
the link front end among them, other port 1 units olive, scheduler blue, context store cyan, address table purple,
buffer interface green, ring node brown), other cells (top-level registers, repair, clock and spare cells) dark
grey, SRAM macros light grey.

## Documents

- `doc/spec.rst`: *Bleak-SSP specification*, the structure, pipelines, clocks, resets, modes and the floorplan.
- `doc/interface.rst`: *Bleak-SSP interface*, every port and register.
- `doc/design_review.rst`: the review table, with open findings.
- `doc/integration.rst`: *Bleak-SSP integration notes*, for the chip team that takes the shrunk block.
- `model/README.rst`: the two protocol models and what they found.
- `runs/README.rst`: the table of implementation runs, with a record of each.

## Status

The RTL is complete at full size and passes its self-checking bench. Its twelve runs pass from zeros, from
three random start states and from ones (RTL runs of 7d3951d's bench on the RTL of b2028dc with sign-off's
Verilator options, the C++ compiled at -O0 to save time; not repeated on the RTL of 9e191e4). It has two levels of clock gating: coarse
gates for port 0, port 1, the engine and the register file stop their groups 16 cycles after the last wake
condition, behind an always-on branch that holds each link's front end, the pin registers of `cmdq` and `axis_tx`,
the enables, the reset synchronizers and the ring handshake.

RTL freeze is declared again at commit 9e191e4. Its RTL repairs seventeen defects at the ports of the RTL of
1d3873c, all with legal inputs: data lost, sent twice or sent to the wrong command after a reject, a collision or a
payload error (the scheduler's transmit slots, outstanding-frame FIFO and failure reporting), commands that never
complete, and link corner cases (lost OPENs, protocol errors, frames outside a connection, a CONTROL disable that
did not act as a link drop). On top of those repairs (18a9855) it mends three more (b2028dc): a READ's frame that
fails after a WRITE was taken on its context now moves the READ's parked resume point (W13), elaboration stops for
any `NUM_TAGS` other than 128, whose upper context-macro words hold the parked offsets (W14), and `ssp_link.sv`
declares `connected_tx` before its use, so Icarus compiles it (W12). The RTL of 9e191e4 then records an
initiator's DONE or CLOSE that arrives with its OPEN_ACCEPT, which was lost and left the connection open until the
initiator's BREAK (W15), and compares the connection-end marking of the outstanding FIFO at four bits (W9, not
reachable by legal inputs, since a port holds at most two unacknowledged frames). Each repair has a bench scenario
that fails on the RTL before it and passes now (cases `tests/cases/sched_*.txt` and `tests/cases/link_*.txt`; for
W14, `make check-tags` builds the bench at 256 tags), except W9's, which passes before and after and was seen to
fail on a scratch copy that withholds the end cause at two entries. *Bleak-SSP interface* states the rules at the
ports that they set. The winning-OPEN sweep that failed sign-off's gate-level runs from a random start (W11)
measured its delay once; it now measures until two steps agree. The bench's core_reset run resets the core while
an enabled interrupt is pending and requires `ring_irq` low within four `clk_ring` cycles and through the reset
(W16); with the interrupt register's reset value taken out of `ssp_regfile.sv`, every run passed before, and that
run fails now. Any later RTL change needs a reason from a report, a review or a failing test.

**Antennas at the macros.** Sign-off's antenna check and the router's `check_antennas` see neither the SRAMs'
own wire nor their gates, and the kit's antenna deck counts a driver or diode that only a higher metal joins. The
flow puts an `sg13g2_antennanp` within 30 um of every macro input pin without a tie cell beside it, and of every
gate that a macro output drives, before global routing; the final stage gives the same to macro input pins that
the ECO rounds left without one (`flow/macro_diodes.tcl`). `make check-antenna` runs the kit's deck, rewritten so
that a diode or driver counts only from the metal that joins it, on the final GDS (`scripts/antenna_check`); it
fails on any gate over the rule, and lets cumulative metal ratios up to 220 stand. Its four cases run in CI.

**Fine clock gates and the macro column.** The tree stage stands each fine clock gate at its loads' centroid,
moved to the nearest point outside the macros and their gap blockages, and cuts a gate's loads again where the
gate would stand more than 100 um off their centroid (`flow/cts_pre.tcl`, 914e232).

**Layouts: route-22 (base) and shrink-10 (shrunk block)**, the RTL of 9e191e4 with the flow of 914e232, each by
`make final` from its placement, then `make signoff-record`, `make check-antenna` and the other own checks on the
final database, and for the shrunk block `make handoff`, `make integration-trial` and `make check-pins`
(`runs/route-22.rst`, `runs/shrink-10.rst`):

- **The shrunk block is not signed off: sign-off reads SIGNOFF FAIL on shrink-10, because its
  layout-versus-schematic check reports one short, which the drawn shapes do not have.** The short is between
  `net33884` and `_070073_`, inputs C and B of the `nor3` cell `_151476_`, whose Via1 cuts stand 0.22 um apart,
  the Via1 spacing rule's minimum (`drc` passes). Sign-off's extraction joins the two in a clip of sign-off's own
  GDS as well, and keeps them apart once one cut is moved by 5 nm; a trace of the GDS through metal, vias,
  contacts, poly and diffusion finds them separate (`make check-net-trace FLOW_VARIANT=shrink`). The item is a
  'tool:' row in `signoff/pending`, and that trace is the own check in its place; `signoff run --only lvs` with
  the row reports the same short and reads the item as open.
- **Shrunk block (shrink-10)**: the other 29 checks of sign-off pass (setup +0.215 ns, hold +0.074 ns), and the
  routed clock tree meets its limits, at 2.997 ns and 0.593 ns against 3.0 ns and 0.6 ns. The antenna check on its final GDS passes (no gate over the rule, four inputs between 200 and 202.6, none at a
  macro), as do scan shift, four-state, gated share, utilization (56.32%) and idle power (12.0%). `make handoff`,
  `make integration-trial` and `make check-pins` (against route-22) pass; through the models the fast corner's hold
  at the `phy` ports is +0.002 ns, and the functional constraints read back with the kit's Liberty give setup
  -0.017 ns.
- **Base (route-22)**: SIGNOFF PASS, 29 checks (setup +0.301 ns, hold +0.064 ns). The antenna check on its final
  GDS passes (no gate over the rule, three inputs between 200 and 202.3), and so does every other own check: scan
  shift, four-state, gated share, utilization (49.66%), the routed clock tree (2.822 ns and 0.516 ns) and idle
  power (10.6%).
- Route-21 and shrink-9 (flow of f9ee9aa, final stage of 9cc5d61) are superseded; shrink-9 read SIGNOFF PASS,
  but its routed clock tree missed the limits (3.256 ns and 0.849 ns). The earlier layouts are of superseded RTL:
  route-19 and shrink-7 (RTL of b2028dc), and on the RTL of 1d3873c route-16 and shrink-4 (`runs/`). Release 1.0
  was declared for the shrunk block of shrink-2 by the commit whose message begins "Release 1.0"; that RTL has the
  port defects, so release 1.0 is superseded; the repaired RTL has no release, and `signoff run --release` was not
  run.

| target | limit | shrunk block (shrink-10) | base (route-22) | source |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 29 passed, `lvs` failed on one short that the drawn shapes do not have ('tool:' row) | SIGNOFF PASS, 29 checks | `make signoff-record` |
| layout versus schematic | no short, open or mismatch | **1 short** (`net33884` with `_070073_`); the trace of the GDS finds them separate | pass | sign-off `lvs`; `check-net-trace` |
| gate-level bench runs | every run passes from any start state | pass, 24 of 24 | pass, 24 of 24 | sign-off `gatesim` |
| bench | every run ends in BENCH PASS | pass, 16 of 16 items, release sweep, port-defect scenarios and the core reset with `ring_irq` high included | pass, 16 of 16 | sign-off `bench` |
| tag count | any count but 128 refused | refused at elaboration (256 tags), in CI | the same | `make check-tags` |
| frame cycles (workload) | at most 256 | 251 | 251 | sign-off `bench` |
| RRDY to header latency | at most 9 cycles | 7, also in the release sweep (281 releases inside a hold with the next frame ready) | 7 | sign-off `bench` |
| line and branch coverage | at least 90% | 97.8% and 96.0% | 97.8% and 96.0% | sign-off `coverage` |
| mutants, all and control | 85% and 70% | 86.7% (26 of 30) and 90% (18 of 20); survivors 5 and 24 proved the same function, 10 and 30 undecided; control 93 (timing only) and 107 (same function by a Boolean identity, not run through a tool) | 86.7% and 90%, the same survivors | sign-off `mutants`; `doc/design_review.rst` |
| setup, every corner and mode | no violation | +0.215 ns func, +0.386 ns shift (slow) | +0.301 ns func, +0.350 ns shift (slow) | sign-off `slack` |
| hold, every corner and mode | no violation | +0.074 ns (fast) | +0.064 ns (fast) | sign-off `slack` |
| port registers' clock skew | at most 0.5 ns from the mean | 0.299 ns | 0.262 ns | sign-off `clocks` |
| clock slew at registers | at most 150 ps (typical) | 115 ps | 91 ps | sign-off `clocks` |
| electrical, antennas | no violation | pass | pass | sign-off |
| DRC | no violation | pass | pass | sign-off `drc` |
| antennas on the GDS, macros' own metal and gates, each diode or driver from the metal that joins it | no gate over 200 (ratios up to 220 stand) | pass, none over, 8 gates (4 inputs) between 200 and 202.6, none at a macro | pass, none over, 6 gates (3 inputs) between 200 and 202.3, none at a macro | `check-antenna` |
| static IR drop | at most 3% per rail | 0.323% (3.9 mV) | 0.296% (3.5 mV) | sign-off `ir` |
| die area | 4,567,655 um2 (shrink), 5,030,000 um2 (base) | 4,567,654 um2 | 5,029,683 um2 | sign-off `goals` |
| utilization | 56% or 50%, +- 0.5 (routed) | 56.32% | 49.66% | `check-utilization` |
| idle power ratio | at most 15% | 12.0%, idle 7.271 mW against 60.344 mW | 10.6%, idle 5.813 mW against 54.724 mW | `check-idle-power` |
| flops behind clock gates | at least 90% | 98.6% | 98.6% | `check-gating` |
| scan shift through every chain | no wrong bit, chains of at most 800 | 20 chains, none wrong, longest 642, on the final database | 20 chains, none wrong, longest 642, on the final database | `check-scan` |
| control outputs after reset | never unknown | 13 known in all 400 cycles | 13 known in all 400 cycles | `check-xprop` |
| clock insertion and skew, routed | at most 3.0 ns and 0.6 ns | 2.997 ns and 0.593 ns | 2.822 ns and 0.516 ns | `check-clock` |
| pins against the base | same place and layer, east pins in order on the new edge | pass against route-22 (276 west, 176 north, 111 south, 132 east) | | `make check-pins` |
| hand-off views and integration trial | build and pass | pass at both corners (fast-corner hold at the `phy` ports +0.002 ns through the models); the functional constraints read back on the delivered netlist with the kit's Liberty give setup **-0.017 ns** | | `make handoff`, `make integration-trial` |

Figures come from runs route-22 and shrink-10 (`runs/`), with the flow of 914e232; the function rows are of the
RTL of 9e191e4 with the bench of 5308f0b, from their sign-off runs. CI on a7035c3 (the flow of 914e232 and the net trace; later commits change documents and run records only) passed.

### Closed

- Specification, interface and review documents; the two Murphi models and their findings as tests; the revised
  sections reviewed once against the requirements (rows G1 to G6, V1 to V8), each row with its run.
- The RTL at full size with two levels of clock gating, the transmit link fix (W7), the repairs of the
  seventeen port defects, W9 and W12 to W15, RTL freeze at 9e191e4; the bench with the release sweep, the core
  reset with `ring_irq` high (W16, seen to fail with the interrupt register's reset value taken out) and a
  scenario for each repair, each seen to fail on the RTL before it (1d3873c, 18a9855 for W13 and W14, b2028dc for
  W15) but W9's, whose case cannot be reached; the four-state
  check compiles and passes on this RTL; the bench's twelve runs pass from random and all-ones start states
  (W11), whose later first OPEN was traced to the scheduler's owner store, which has no reset (up to 8 cycles, timing
  only); command intake order settled in the specification (W8).
- Mutants 5 and 24 proved the same function at the ports (`scripts/mutant_proof`), run again on the RTL of 9e191e4.
- Antennas at the macros: diodes at the macro pins by the flow (`flow/macro_diodes.tcl`), and `make check-antenna`
  on the final GDS, which counts the macros' own metal and gates and each diode or driver only from the metal
  that joins it; its four cases run in CI (a ratio of 230 fails, 210 stands, a diode joined at Metal1 passes, one
  joined only through Metal3 fails, which the kit's own deck passes). Both final GDS of route-22 and shrink-10 pass.
- The routed clock tree within its limits on both variants (shrink-10 2.997 ns and 0.593 ns, route-22 2.822 ns
  and 0.516 ns), with the fine gates placed clear of the macro column (914e232).
- The base SIGNOFF PASS on route-22; utilization inside its range on both variants; scan shift, four-state, gated
  share and idle power pass on both final databases.
- The path repair stage (`flow/eco_paths.tcl`, `make paths`) after the ECO rounds: on shrink-10 it took sign-off's
  setup from -0.427 ns (round 3's database on sign-off's parasitics, as the stage read it) to +0.215 ns with 21
  buffers and 7 drivers sized up.
- The scan shift simulation (`check-scan`) reads the final database of each variant, as the other checks do, and
  runs in `make signoff` through `make checks`.
- The shrunk block's outline, spare cells and its own sign-off configuration with the frozen netlist.
- `make signoff` signs off both variants, the shrink after the base; stage keys by content, pinned threads, ECO
  rounds and path repair by make.
- CI: `.ci/run` passed on a clean clone of a7035c3 with an empty HOME at 8 threads in 17 minutes, beside the
  shrunk block's own checks and a sign-off run ("2 passed, 0 failed": bench 16 of 16, coverage and mutants pass,
  the tag-count check, the four antenna cases as expected, placement, early sign-off and the floorplan and scan
  check). Later commits change documents and run records only.

### Open

- The shrunk block's sign-off: `lvs` fails on shrink-10 on one short that the drawn shapes do not have (above;
  'tool:' row in `signoff/pending`). Nothing was changed in the layout for it.
- The shrunk block's routed clock tree meets its limits by 3 ps and 7 ps (2.997 ns, 0.593 ns). Its latest
  registers are the 43 address registers of `u_addr.g_request[1]`, below the two copies of fine gate `_190644_`,
  whose clock comes from a region buffer that stands in a channel of the macro column, 0.53 ns from that buffer's
  input to the gate's clock pin; the earliest register arrives at 2.404 ns. The ECO rounds' late-clock step
  found nothing on that branch that it could take out.
- Gates driven by a macro output through a buffer that the global routing step's repair added after the diodes
  have no diode beside them (45 on route-22, 35 on shrink-10): the final stage leaves their SRAM output nets as
  routed, since routing them again once took two past the pins' 64 fF. The antenna check passes them on both final
  GDS, but nothing but that check guards them; the diodes would have to go in after the global routing step's
  repairs.
- The antenna check lets cumulative metal ratios from 200 to 220 stand; the final GDS have three inputs there
  (route-22) and four (shrink-10). A new route can bring a standard-cell net over the rule, and only the check on the GDS shows it;
  it takes about half an hour a variant at 3 threads.
- The ECO rounds' own view reads better than sign-off's parasitics of the rerouted result (shrink-10: +0.079,
  +0.046 and +0.051 ns after rounds 1 to 3 against -0.720, -0.391 and -0.427 ns before the next step). They repair
  by sizing and pin swaps and time each changed net without its wire; their buffering stops on RSZ-0075, and the
  setup repair with buffers stopped on RSZ-0074 in shrink-10's third round and was caught. The path repair stage
  closed what was left; its own view reads worse than the result, so only sign-off tells what it gained. Shrink-10's
  third round counts none of its 126 touched nets as having a wire when it destroys the touched wires; the written
  databases have a wire on every signal net and route clean. Not traced.
- A clock-pin buffer that an ECO round adds for slew is placed at its register, so its input wire is the whole
  leaf wire; on shrink-10 two such buffers (round 2) made `u_bufif.tx_data_q[16]_reg` and `[17]` the latest
  registers (3.051 ns) until round 3's late-clock step took other buffers out.
- Through the delivered timing models the fast corner's hold at the `phy` ports is +0.002 ns on shrink-10
  (`make integration-trial`; shrink-9 +0.063 ns), so the chip's own clock skew to the PHY wrappers has no room
  there. Sign-off's slack check, which times the ports against their budgets, passes (hold +0.074 ns overall).
- The integration notes' statement that the delivered models are more pessimistic than sign-off rests on
  shrink-2's comparison, which was not repeated since.
- The scenario `flush_after_write` (W13's flush path) passes on 18a9855 too, so it has never been seen to fail:
  no legal sequence was found in which a WRITE is taken between a payload error's two flushes.
- Open finding of the RTL, from reading it and not reached by a bench run: an incoming OPEN during our
  address-table read leaves that read's answer undrained (W10). It is not repaired at 9e191e4.
- With OPEN_ACCEPT alone and the initiator's DONE one word later, the block's two opening RRDYs leave about five
  cycles after that DONE reaches the pins, since they are chosen before the receive pipeline decodes it. *Bleak-SSP
  interface* gives no latency for "No RRDY is sent after the initiator's DONE"; neither the RTL nor the document
  was changed for it, and no bench scenario covers that placement.
- By the documents a port could hold three unacknowledged frames (a RESPONSE without data, then, after an ABORT,
  two DATA frames of a new READ on the same tag); the RTL reaches two, and no scenario tries three.
- Sign-off times the standard cells with the flow platform's copy of the Liberty (revision 0.1.3); the kit's newer
  revision (0.1.4), which the flow, our checks and the hand-off views read, is about 2% slower at the slow corner;
  with it the functional constraints read back on the delivered netlist of shrink-10 give **-0.017 ns** against
  sign-off's +0.215 ns. Sign-off could be pointed at the kit's files with `[[corner]] lib`; that was not done.
- Mutants 10 (coarse gate held open, power only) and 30 (payload FIFO empty flag) have no proof; a proof of
  either needs the scheduler with the port, which is the whole block. Control mutant 93 changes only the
  timing of a payload request, which the interface leaves open, and control mutant 107 leaves the function the
  same by a Boolean identity that no tool has checked.
- Sign-off runs of a variant are best started with nothing heavy beside them: route-20's first run failed `rtl`
  alone beside other jobs (a second read of the RTL through Yosys's optimizing read, not traced) and passed alone.
- DRC runs the kit's main rules only (extra rules left out at this size); density is not checked. The capture
  cycle (test_mode high, scan_en low) is timed by no mode.

### Hand-off

`make handoff` (after `make signoff`) writes the views of the shrunk block into `build/handoff`: `bleak_ssp.gds`,
the abstract `bleak_ssp.lef`, the netlists `bleak_ssp.v` and `bleak_ssp.pg.v`, Liberty and SPEF for the slow,
typical and fast corners, `bleak_ssp_func.sdc` and `bleak_ssp_shift.sdc`, the clock arrival files, the pin table
and a MANIFEST with the SHA-256 of each. `make check-pins` and `make integration-trial` check them;
`doc/integration.rst` describes them for the chip.

## Running

The test command is `make ci` (what `.ci/run` calls on a clean checkout). It runs the bench, coverage and mutants
through the sign-off command, the tag-count check (`make check-tags`, the bench built at 256 tags, which the
RTL must refuse) and the antenna check's cases (`make check-antenna-cases`) beside the flow through global placement, then the early sign-off on the placed database and the
floorplan check, and prints how many of its two parts passed.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration run: under 30 minutes on a clean checkout at 4 threads (commit 10b2624) |
| `make function` | `signoff run` on lock, design, bench, coverage and mutants |
| `make place` | the flow to detailed placement with setup repair (`build/flow`) |
| `make cts grt route eco1 eco2 eco3 paths final` | the later flow stages, each from the one before; a stage is redone when the hash of its inputs (files, settings, the stage before) differs from the one kept beside its result, and only one flow target may run on a variant at a time; `eco1` to `eco3` are rounds of timing repair on the routed database, each on the parasitics of sign-off's `parasitics` check of the round before, rerouting only the nets that they touch (`make eco` runs all three); `paths` then buffers or sizes up the slow stages of the paths under 0.1 ns on the parasitics of the last round (`flow/eco_paths.tcl`) |
| `make signoff` | both variants, the shrink after the base, each through the flow to GDS, the whole sign-off and the project's own checks (about 3 hours a variant at 8 threads, outside CI); `FLOW_VARIANT=base` or `shrink` signs off one variant, and `ECO_ROUNDS=1` or `2` stops the ECO rounds early; the shrink's stages start from the base's synthesis result |
| `make checks` | the project's own checks on the built databases (scan shift, four-state, tag count, gated share, utilization, clock tree, idle power with its activity runs, and antennas on the final GDS); `CHECK_STAGE=4_cts` judges the tree's database, chains included |
| `make check-antenna`, `make check-antenna-cases` | the antenna rules on the final GDS with the macros' own metal and gates, each diode or driver counted only from the metal that joins it (`scripts/antenna_check`, about half an hour at 2 threads), and the same check on four small cases of known verdict (`tests/cases/antenna_cases.py`, in CI) |
| `make check-net-trace` | whether two points of the final GDS lie on one conductor, traced in a window through metal, vias, contacts, poly and diffusion (`scripts/net_trace.py`); its defaults are the short that sign-off's extraction reports on the shrunk block (`FLOW_VARIANT=shrink`), where it stands in for sign-off's `lvs` |
| `make handoff`, `make check-pins`, `make integration-trial` | the hand-off views of a final database (`HANDOFF_VARIANT=shrink` by default) into `build/handoff`, the pin check of a shrunk database against the base, and the integration trial of the views (`scripts/handoff.mk`) |
| `make model` | the two Murphi models (rumur), outside CI |

`build/` holds every generated result and is never committed.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur from Debian's packages and a C compiler.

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

The picture shows run route-20's final database (the base, RTL of 9e191e4, flow of 6d316bf), drawn by
`scripts/layout_picture.py`: cells coloured by unit (port 0 link red, port 1 link orange, other port 0 units pink,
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
measured its delay once; it now measures until two steps agree. Any later RTL change needs a reason from a report,
a review or a failing test.

**The RTL of 9e191e4 is laid out and signed off on both variants, with one own check missed.** Its layouts are
route-20 (base, chains ordered by clock gate) and shrink-8 (the shrunk block on the strip of 180.48 um derived
from route-19), both from one clean clone by `make final` with the flow of 6d316bf: three ECO rounds, then the
path repair stage new in that commit, which buffers the weak drivers on the paths that the rounds could not close
(shrink-8's rounds read -0.456 and -0.351 ns before their second and third round, route-20's -0.053 ns before its
path repair). Then `make -k signoff-record check-floorplan checks` on each and, on the shrunk block, `make handoff
integration-trial check-pins`:

- **Shrunk block (shrink-8)**: SIGNOFF PASS, 29 checks. Of our own checks on its final database, scan shift,
  four-state, tag count, gated share, utilization (56.23%) and idle power pass; **the routed clock tree misses its
  limits (3.329 ns and 0.927 ns against 3.0 ns and 0.6 ns)**: its latest register sits behind a clock-pin buffer
  that the first ECO round added for slew, and the rounds' late-clock step cannot take that buffer out. The
  hand-off views build, the pins match the base, and the integration trial passes at both corners.
- **Base (route-20)**: SIGNOFF PASS, 28 checks, from its second sign-off run; the first failed `rtl` alone (below and `runs/route-20.rst`). Every own check on its final database passes: scan shift, four-state, tag count, gated share, utilization (49.57%), the routed clock tree (2.795 ns and 0.509 ns) and idle power (10.4%). Its hold margin at the fast corner is +0.002 ns.
- The earlier layouts are of superseded RTL: route-19 and shrink-7 (RTL of b2028dc, both SIGNOFF PASS, both
  0.02 points over the utilization range, shrink-7's clock tree over), and on the RTL of 1d3873c route-16 and
  shrink-4 (`runs/`). Release 1.0 was declared for the shrunk block of shrink-2 by the commit whose message begins
  "Release 1.0"; that RTL has the port defects, so release 1.0 is superseded; the repaired RTL has no release, and
  `signoff run --release` was not run.

| target | limit | shrunk block (shrink-8) | base (route-20) | source |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 28 checks (second run) | `make signoff-record` |
| gate-level bench runs | every run passes from any start state | pass, 24 of 24 | pass, 24 of 24 | sign-off `gatesim` |
| bench | every run ends in BENCH PASS | pass, 16 of 16 items, release sweep and the port-defect scenarios included | pass, 16 of 16 | sign-off `bench` |
| tag count | any count but 128 refused | refused at elaboration (256 tags) | refused at elaboration (256 tags) | `make check-tags` |
| frame cycles (workload) | at most 256 | 251 | 251 | sign-off `bench` |
| RRDY to header latency | at most 9 cycles | 7, also in the release sweep (281 releases inside a hold with the next frame ready) | 7 | sign-off `bench` |
| line and branch coverage | at least 90% | 97.8% and 96.0% | 97.8% and 96.0% | sign-off `coverage` |
| mutants, all and control | 85% and 70% | 86.7% (26 of 30) and 90% (18 of 20); survivors 5 and 24 proved the same function, 10 and 30 undecided; control 93 (timing only) and 107 (same function by a Boolean identity, not run through a tool) | 86.7% and 90%, the same survivors | sign-off `mutants`; `doc/design_review.rst` |
| setup, every corner and mode | no violation | +0.039 ns func, +0.452 ns shift (slow) | +0.185 ns func, +0.362 ns shift (slow) | sign-off `slack` |
| hold, every corner and mode | no violation | +0.074 ns (fast) | +0.002 ns (fast) | sign-off `slack` |
| port registers' clock skew | at most 0.5 ns from the mean | 0.210 ns | 0.190 ns | sign-off `clocks` |
| clock slew at registers | at most 150 ps (typical) | 92 ps | 97 ps | sign-off `clocks` |
| electrical, antennas, LVS | no violation | pass | pass | sign-off |
| DRC | no violation | pass | pass | sign-off `drc` |
| static IR drop | at most 3% per rail | 0.333% (4.0 mV) | 0.289% (3.5 mV) | sign-off `ir` |
| die area | 4,567,655 um2 (shrink), 5,030,000 um2 (base) | 4,567,654 um2 | 5,029,683 um2 | sign-off `goals` |
| utilization | 56% or 50%, +- 0.5 (routed) | 56.23% | 49.57% | `check-utilization` |
| idle power ratio | at most 15% | 12.1%, idle 7.326 mW against 60.414 mW | 10.4%, idle 5.756 mW against 55.272 mW | `check-idle-power` |
| flops behind clock gates | at least 90% | 98.6% | 98.6% | `check-gating` |
| scan shift through every chain | no wrong bit, chains of at most 800 | 20 chains, none wrong, longest 642, on the final database | 20 chains, none wrong, longest 642, on the final database | `check-scan` |
| control outputs after reset | never unknown | 13 known in all 400 cycles | 13 known in all 400 cycles | `check-xprop` |
| clock insertion and skew, routed | at most 3.0 ns and 0.6 ns | **3.329 ns and 0.927 ns, over** | 2.795 ns and 0.509 ns | `check-clock` |
| pins against the base | same place and layer, east pins in order on the new edge | pass against route-20 (276 west, 176 north, 111 south, 132 east) | | `make check-pins` |
| hand-off views and integration trial | build and pass | pass, both corners (695 pins reachable, nothing on TopMetal2); functional constraints read back on the delivered netlist with the kit's Liberty: setup **-0.129 ns**, hold +0.169 ns (shift +0.390 ns) | | `make handoff`, `make integration-trial` |

Figures come from runs route-20 and shrink-8 (`runs/`), at commit 6d316bf of the flow; the function rows are of
the RTL of 9e191e4, from their sign-off runs. CI on 62eb983 (the same flow, records only after it) passed.

### Closed

- Specification, interface and review documents; the two Murphi models and their findings as tests; the revised
  sections reviewed once against the requirements (rows G1 to G6, V1 to V8), each row with its run.
- The RTL at full size with two levels of clock gating, the transmit link fix (W7), the repairs of the
  seventeen port defects, W9 and W12 to W15, RTL freeze at 9e191e4; the bench with the release sweep and a
  scenario for each repair, each seen to fail on the RTL before it (1d3873c, 18a9855 for W13 and W14, b2028dc for
  W15) but W9's, whose case cannot be reached; the four-state
  check compiles and passes on this RTL; the bench's twelve runs pass from random and all-ones start states
  (W11), whose later first OPEN was traced to the scheduler's owner store, which has no reset (up to 8 cycles, timing
  only); command intake order settled in the specification (W8).
- Mutants 5 and 24 proved the same function at the ports (`scripts/mutant_proof`), run again on the RTL of 9e191e4.
- On the RTL of 9e191e4: the shrunk block SIGNOFF PASS (shrink-8), the base SIGNOFF PASS (route-20); utilization inside its range on
  both (56.23% and 49.57%), which route-19 and shrink-7 missed; scan shift, four-state, tag count, gated
  share and idle power pass on both final databases; the shrunk block's hand-off views, pin check and integration
  trial pass.
- The path repair stage (`flow/eco_paths.tcl`, `make paths`) after the ECO rounds: on shrink-8 it took sign-off's
  setup from -0.321 ns (round 3's database) to +0.039 ns with 18 buffers and 2 resized buffers.
- The scan shift simulation (`check-scan`) reads the final database of each variant, as the other checks do, and
  runs in `make signoff` through `make checks`.
- The shrunk block's outline, spare cells and its own sign-off configuration with the frozen netlist.
- `make signoff` signs off both variants, the shrink after the base; stage keys by content, pinned threads, ECO
  rounds and path repair by make.
- CI: `.ci/run` passed on a clean clone of 62eb983 (the flow of 6d316bf with its path repair stage, the RTL of
  9e191e4) with an empty HOME at 2 threads in 29 minutes, beside two flow runs at 7 threads ("2 passed, 0 failed":
  bench 16 of 16, coverage 97.8% and 96.0%, mutants 26 of 30 and 18 of 20, the tag-count check, placement, early
  sign-off and the floorplan and scan check); later commits change only documents and run records.

### Open

- Routed clock insertion and skew of the shrunk block: 3.329 ns and 0.927 ns on shrink-8 (3.150 ns and 0.766 ns
  on shrink-7), against 3.0 ns and 0.6 ns. The tree stage passed its own limits (2.748 ns, 0.338 ns); the routed
  database read 3.068 ns and 0.774 ns before any ECO round. The first round gave the clock pin of
  `u_port0.u_link.u_tx.frame_itag[7]_reg` a buffer of its own for slew, which adds 0.47 ns with its input wire
  and makes it the latest register; the rounds' late-clock step judged it in its own view without that wire
  (2.883 ns) and takes out only the tree's delay buffers, pads and early-clock buffers. The earliest registers
  (2.40 ns) stay 0.2 ns ahead of the mean after 49 early-clock buffers. Not repaired.
- The ECO rounds' own view reads better than sign-off's parasitics of the rerouted result: by 0.14 to 0.22 ns on
  route-20 and 0.35 to 0.45 ns on shrink-8, whose rounds did not converge (-1.432, -0.456, -0.351 ns before rounds
  1 to 3). They repair by sizing and pin swaps and time each changed net without its wire; their buffering stops on
  RSZ-0075. The path repair stage closed what was left; its own view reads worse than the result (it keeps the
  old wire on the driver's side of each new buffer), so only sign-off tells what it gained.
- Route-20's first sign-off run failed `rtl` alone, while the machine ran shrink-8's checks and hand-off beside it
  (more than its 15 cores at times): that run read the RTL a second time through Yosys's optimizing read, in which
  `u_sched.eng_ready_clear[1:0]` had no partner, and ran ABC at a conflict limit of 100. Shrink-8's run on the
  identical netlist and RTL, and route-20's second run with less beside it, read the RTL once, ran ABC at 3,000
  and passed (7 of 7 items). What made the first run take the second read was not traced; sign-off runs of a
  variant are best started with nothing heavy beside them.
- The integration notes' statement that the delivered models are more pessimistic than sign-off rests on
  shrink-2's comparison, which was not repeated on shrink-8.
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
- Setup at the slow corner has little margin (+0.039 ns on shrink-8, +0.185 ns on route-20). Sign-off times the
  standard cells with the flow platform's copy of the Liberty (revision 0.1.3); the kit's newer revision (0.1.4),
  which the flow, our checks and the hand-off views read, is about 2% slower there; with it the functional
  constraints read back on the delivered netlist of shrink-8 give **-0.129 ns** (shrink-7's +0.031 ns, shrink-2's
  -0.109 ns). Sign-off could be pointed at the kit's files with `[[corner]] lib`; that was not done.
- Hold at the fast corner has almost no margin on the base: +0.002 ns on route-20 (+0.002 ns (fast)NOTE), against the
  ECO rounds' hold target of 0.05 ns in their own view.
- Mutants 10 (coarse gate held open, power only) and 30 (payload FIFO empty flag) have no proof; a proof of
  either needs the scheduler with the port, which is the whole block. Control mutant 93 changes only the
  timing of a payload request, which the interface leaves open, and control mutant 107 leaves the function the
  same by a Boolean identity that no tool has checked.
- In route-16's second and third ECO rounds, route-18's third and route-20's second the setup repair with buffers
  stopped on RSZ-0074 and was caught.
- Route-20's ECO rounds count none of their touched nets as having a wire when they destroy the touched wires
  (route-19 counted 752 of 1,039); the written databases have a wire on every signal net and route clean. Not
  traced.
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
through the sign-off command and the tag-count check (`make check-tags`, the bench built at 256 tags, which the
RTL must refuse) beside the flow through global placement, then the early sign-off on the placed database and the
floorplan check, and prints how many of its two parts passed.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration run: under 30 minutes on a clean checkout at 4 threads (commit 10b2624) |
| `make function` | `signoff run` on lock, design, bench, coverage and mutants |
| `make place` | the flow to detailed placement with setup repair (`build/flow`) |
| `make cts grt route eco1 eco2 eco3 paths final` | the later flow stages, each from the one before; a stage is redone when the hash of its inputs (files, settings, the stage before) differs from the one kept beside its result, and only one flow target may run on a variant at a time; `eco1` to `eco3` are rounds of timing repair on the routed database, each on the parasitics of sign-off's `parasitics` check of the round before, rerouting only the nets that they touch (`make eco` runs all three); `paths` then buffers or sizes up the slow stages of the paths under 0.1 ns on the parasitics of the last round (`flow/eco_paths.tcl`) |
| `make signoff` | both variants, the shrink after the base, each through the flow to GDS, the whole sign-off and the project's own checks (about 3 hours a variant at 8 threads, outside CI); `FLOW_VARIANT=base` or `shrink` signs off one variant, and `ECO_ROUNDS=1` or `2` stops the ECO rounds early; the shrink's stages start from the base's synthesis result |
| `make checks` | the project's own checks on the built databases (scan shift, four-state, tag count, gated share, utilization, clock tree, idle power with its activity runs); `CHECK_STAGE=4_cts` judges the tree's database, chains included |
| `make handoff`, `make check-pins`, `make integration-trial` | the hand-off views of a final database (`HANDOFF_VARIANT=shrink` by default) into `build/handoff`, the pin check of a shrunk database against the base, and the integration trial of the views (`scripts/handoff.mk`) |
| `make model` | the two Murphi models (rumur), outside CI |

`build/` holds every generated result and is never committed.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur from Debian's packages and a C compiler.

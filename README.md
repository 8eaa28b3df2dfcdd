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

The picture shows run route-18's final database (the base, RTL of 18a9855, flow of 05561ce), drawn by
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
three random start states and from ones (RTL runs of 7d3951d's bench with sign-off's Verilator options, the C++
compiled at -O0 to save time). It has two levels of clock gating: coarse
gates for port 0, port 1, the engine and the register file stop their groups 16 cycles after the last wake
condition, behind an always-on branch that holds each link's front end, the pin registers of `cmdq` and `axis_tx`,
the enables, the reset synchronizers and the ring handshake.

RTL freeze is declared again at commit b2028dc. Its RTL repairs seventeen defects at the ports of the RTL of
1d3873c, all with legal inputs: data lost, sent twice or sent to the wrong command after a reject, a collision or a
payload error (the scheduler's transmit slots, outstanding-frame FIFO and failure reporting), commands that never
complete, and link corner cases (lost OPENs, protocol errors, frames outside a connection, a CONTROL disable that
did not act as a link drop). On top of those repairs (18a9855) it mends three more: a READ's frame that fails after
a WRITE was taken on its context now moves the READ's parked resume point (W13), elaboration stops for any
`NUM_TAGS` other than 128, whose upper context-macro words hold the parked offsets (W14), and `ssp_link.sv`
declares `connected_tx` before its use, so Icarus compiles it (W12). Each repair has a bench scenario that fails on
the RTL before it and passes now (cases `tests/cases/sched_*.txt` and `tests/cases/link_*.txt`; for W14, `make
check-tags` builds the bench at 256 tags), and *Bleak-SSP interface* states the rules at the ports that they set.
The winning-OPEN sweep that failed sign-off's gate-level runs from a random start (W11) measured its delay once;
it now measures until two steps agree. Any later RTL change needs a reason from a report, a review or a failing
test.

**The RTL of b2028dc is not signed off.** Its layout of both variants was started in a clean clone of 7d3951d
(the same RTL) and had not reached sign-off when this was written:

- **Base (route-19)**: detailed routing is clean (599,792 vias); after global routing setup was -0.118 ns and
  hold -0.040 ns, and scan shift (20 chains, none wrong, longest 642) and utilization (50.31%) pass on the routed
  database before the ECO rounds. Its first ECO round ends at +0.151 ns setup and +0.050 ns hold in its own view
  (from -0.791 ns and -0.106 ns), with 50 early-clock buffers; it was rerouting when this was written.
- **Shrunk block (shrink-7)**: detailed routing is clean (608,560 vias); after global routing setup was
  -1.056 ns and hold -0.142 ns, and scan shift (20 chains, none wrong, longest 642) and utilization (56.31%) pass
  on the routed database before the ECO rounds, which were running.
- The earlier layouts are of superseded RTL. Route-18 (base, RTL of 18a9855) passed every physical and timing
  check of sign-off but failed `gatesim` on the sweep of W11, and its routed clock skew was 0.726 ns against
  0.6 ns. On the RTL of 1d3873c, route-16 (base) and shrink-4 (shrunk block) passed sign-off (`runs/route-16.rst`,
  `runs/shrink-4.rst`); release 1.0 was declared for the shrunk block of shrink-2 by the commit whose message
  begins "Release 1.0". That RTL has the port defects, so release 1.0 is superseded; the repaired RTL has no
  release, and `signoff run --release` was not run.

The function rows of the table (bench, coverage, mutants, tag count, four-state) are of the RTL of b2028dc, from
CI's run on 7510786 and our checks on that RTL. The layout columns are of superseded RTL until route-19 and
shrink-7 have final databases: the base column is route-18 (RTL of 18a9855, flow of 05561ce), the shrunk block's
is shrink-4 (RTL of 1d3873c, flow of 3116a13).

| target | limit | shrunk block (shrink-4, RTL of 1d3873c) | base (route-18, RTL of 18a9855) | source |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (superseded RTL) | **SIGNOFF FAIL**, 27 passed, gatesim failed | `make signoff-record` |
| gate-level bench runs | every run passes from any start state | pass (superseded RTL) | **fail**: `connection` from seeds 1 to 3 and ones on the final netlist, from seed 1 and ones on the synthesized one, in the winning-OPEN sweep, which then measured its delay once (W11, mended in the bench since); not run on b2028dc | sign-off `gatesim` |
| bench | every run ends in BENCH PASS | RTL of b2028dc, both variants | pass, 16 of 16 items, release sweep and the port-defect scenarios included; RTL runs from three random start states and from ones pass too | sign-off `bench` |
| tag count | any count but 128 refused | RTL of b2028dc | refused at elaboration (256 tags) | `make check-tags` |
| frame cycles (workload) | at most 256 | | 251 | sign-off `bench` |
| RRDY to header latency | at most 9 cycles | | 7, also in the release sweep (281 releases inside a hold with the next frame ready) | sign-off `bench` |
| line and branch coverage | at least 90% | | 97.8% and 96.0% | sign-off `coverage` |
| mutants, all and control | 85% and 70% | | 86.7% (26 of 30) and 90% (18 of 20); survivors 5 and 24 proved the same function, 10 and 30 undecided; control 93 (timing only) and 107 (same function by a Boolean identity, not run through a tool) | sign-off `mutants`; `doc/design_review.rst` |
| setup, every corner and mode | no violation | +0.134 ns func, +0.508 ns shift (slow) | +0.076 ns func, +0.443 ns shift (slow) | sign-off `slack` |
| hold, every corner and mode | no violation | +0.064 ns (fast) | +0.064 ns (fast) | sign-off `slack` |
| port registers' clock skew | at most 0.5 ns from the mean | 0.268 ns | 0.316 ns | sign-off `clocks` |
| clock slew at registers | at most 150 ps (typical) | 117 ps | 106 ps | sign-off `clocks` |
| electrical, antennas, DRC, LVS | no violation | pass | pass | sign-off |
| static IR drop | at most 3% per rail | 0.353% (4.2 mV) | 0.362% (4.3 mV) | sign-off `ir` |
| die area | 4,525,876 um2 (shrink), 5,030,000 um2 (base) | 4,525,875 um2 | 5,029,683 um2 | sign-off `goals` |
| utilization | 56% or 50%, +- 0.5 (routed) | 55.77%; shrink-6 (RTL of 18a9855) 56.08% before its ECO rounds | 50.32% | `check-utilization` |
| idle power ratio | at most 15% | 11.3%, idle 6.602 mW against 58.662 mW | 11.5%, idle 6.785 mW against 58.857 mW | `check-idle-power` |
| flops behind clock gates | at least 90% | 98.6% | 98.6% | `check-gating` |
| scan shift through every chain | no wrong bit, chains of at most 800 | shrink-5's final database (repeat of shrink-4): 20 chains, none wrong, longest 631; shrink-6 (RTL of 18a9855) routed database before its ECO rounds: 20 chains, none wrong, longest 641 | 20 chains, none wrong, longest 641, on the final database | `check-scan` |
| control outputs after reset | never unknown | 13 known in all 400 cycles | RTL of b2028dc: 13 known in all 400 cycles (route-18's RTL did not compile, W12) | `check-xprop` |
| clock insertion and skew, routed | at most 3.0 ns and 0.6 ns | **3.223 ns and 0.837 ns, over** | **2.967 ns and 0.726 ns, skew over** | `check-clock` |
| pins against the base | same place and layer, east pins in order on the new edge | pass against route-16 (276 west, 176 north, 111 south, 132 east) | | `make check-pins` |
| hand-off views and integration trial | build and pass | pass on shrink-4, both corners (695 pins reachable, nothing on TopMetal2) | | `make handoff`, `make integration-trial` |

Figures come from runs route-18 (flow of 05561ce, RTL of 18a9855), shrink-4 and shrink-5 (flow of 3116a13, RTL of
1d3873c) and shrink-6 (`runs/`). The shrink's strip of 196.80 um was derived from route-12's area; `make
shrink-outline` on route-16's final database gives 195.36 um, three sites less, which the shrunk block does not
follow (0.04 points of utilization).

### Closed

- Specification, interface and review documents; the two Murphi models and their findings as tests; the revised
  sections reviewed once against the requirements (rows G1 to G6, V1 to V8), each row with its run.
- The RTL at full size with two levels of clock gating, the transmit link fix (W7), the repairs of the
  seventeen port defects and W12 to W14, RTL freeze at b2028dc; the bench with the release sweep and a scenario
  for each repair, each seen to fail on the RTL before it (1d3873c, or 18a9855 for W13 and W14); the four-state
  check compiles and passes on this RTL; the bench's twelve runs pass from random and all-ones start states
  (W11), whose later first OPEN was traced to the scheduler's owner store, which has no reset (up to 8 cycles, timing
  only); command intake order settled in the specification (W8).
- Mutants 5 and 24 proved the same function at the ports (`scripts/mutant_proof`), run again on the RTL of b2028dc.
- On the RTL of 1d3873c, the base on the 50% outline: SIGNOFF PASS from `make final` and `make signoff-record` on
  a clean clone (route-16), with every one of our checks that read the final database passing, the routed clock
  tree included.
- The shrunk block's outline, spare cells and its own sign-off configuration with the frozen netlist; on the RTL of 1d3873c, SIGNOFF PASS from `make final` and `make signoff-record` on a clean clone (shrink-4), with utilization, idle power, gated share and four-state passing; pins against route-16; the hand-off views of shrink-4 built by `make handoff` and tried by `make integration-trial`.
- `make signoff` signs off both variants, the shrink after the base; stage keys by content, pinned threads, ECO
  rounds by make.
- CI: `.ci/run` passed on a clean clone of 7510786 with an empty HOME at 4 threads in 29.1 minutes, beside two
  flow runs at 7 threads each ("2 passed, 0 failed", the tag-count check included); later commits change only
  documents and run records.

### Open

- The RTL of b2028dc is not signed off: route-19 and shrink-7 have no final database yet (`runs/route-19.rst`, `runs/shrink-7.rst`). Once
  they do, `make -k signoff-record check-floorplan checks` per variant, then `make handoff integration-trial
  check-pins` for the shrunk block, are still to run, and the table's layout columns and `doc/integration.rst`
  are to be written from them.
- Utilization may end over its range on both variants: route-19 reads 50.31% and shrink-7 56.31% after detailed
  routing, and route-18 grew by 0.22 points from global routing to its final database (limits
  50% and 56%, +- 0.5).
- The routed clock skew of the base was over its limit on route-18 (0.726 ns against 0.6 ns). Its 111 earliest
  registers (from 2.241 ns) had no fine gate and hang below the tree stage's stand-in buffers, which the ECO
  rounds' early-clock step did not touch; since 7510786 it buffers those too (0.567 ns when applied to route-18's
  final database with its sign-off parasitics). Route-19 is its first run in the flow.
- The scenario `flush_after_write` (W13's flush path) passes on 18a9855 too, so it has never been seen to fail:
  no legal sequence was found in which a WRITE is taken between a payload error's two flushes.
- Open findings of the RTL, both from reading it and neither reached by a bench run: a connection lost with eight
  frames unacknowledged retires them as ACKed (W9, high), and an incoming OPEN during our address-table read leaves
  that read's answer undrained (W10). Neither is repaired at b2028dc.
- The scan shift simulation (`check-scan`) reads the final database of each variant, as the other checks do. It
  passed on route-18's final database (20 chains, none wrong, longest 641) and on shrink-5's (RTL of 1d3873c);
  neither variant of b2028dc has a final database to run it on yet.
- Routed clock insertion and skew of the shrunk block on the RTL of 1d3873c: 3.223 ns and 0.837 ns (shrink-4), so
  the block that was handed over then is not signed off. Since 569d12e the ECO rounds' late-clock step also
  removes the tree's pads and early-clock buffers; on route-18 it removed one element in each of rounds 2 and 3,
  and on shrink-6's first round four, taking its latest register from 3.165 to 2.871 ns.
- `doc/integration.rst` still carries shrink-2's figures (insertion, IR drop, port timing); shrink-4's views were built and tried, and their figures are not yet written into it.
- Setup at the slow corner has little margin on the base (+0.076 ns on route-18). Sign-off times the standard cells with the
  flow platform's copy of the Liberty (revision 0.1.3); the kit's newer revision (0.1.4), which the flow, our
  checks and the hand-off views read, is about 2% slower there, and with it the block's worst path misses by about
  0.1 ns (measured on shrink-2's delivered netlist, -0.109 ns). Sign-off could be pointed at the kit's files
  with `[[corner]] lib`; that was not done, and closing it needs a further ECO margin.
- Mutants 10 (coarse gate held open, power only) and 30 (payload FIFO empty flag) have no proof; a proof of
  either needs the scheduler with the port, which is the whole block. Control mutant 93 changes only the
  timing of a payload request, which the interface leaves open, and control mutant 107 leaves the function the
  same by a Boolean identity that no tool has checked.
- In route-16's second and third ECO rounds and route-18's third the setup repair with buffers stopped on RSZ-0074 and was caught;
  the rounds still met their targets.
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
| `make cts grt route eco1 eco2 eco3 final` | the later flow stages, each from the one before; a stage is redone when the hash of its inputs (files, settings, the stage before) differs from the one kept beside its result, and only one flow target may run on a variant at a time; `eco1` to `eco3` are rounds of timing repair on the routed database, each on the parasitics of sign-off's `parasitics` check of the round before, rerouting only the nets that they touch (`make eco` runs all three) |
| `make signoff` | both variants, the shrink after the base, each through the flow to GDS, the whole sign-off and the project's own checks (about 3 hours a variant at 8 threads, outside CI); `FLOW_VARIANT=base` or `shrink` signs off one variant, and `ECO_ROUNDS=1` or `2` stops the ECO rounds early; the shrink's stages start from the base's synthesis result |
| `make checks` | the project's own checks on the built databases (scan shift, four-state, tag count, gated share, utilization, clock tree, idle power with its activity runs); `CHECK_STAGE=4_cts` judges the tree's database, chains included |
| `make handoff`, `make check-pins`, `make integration-trial` | the hand-off views of a final database (`HANDOFF_VARIANT=shrink` by default) into `build/handoff`, the pin check of a shrunk database against the base, and the integration trial of the views (`scripts/handoff.mk`) |
| `make model` | the two Murphi models (rumur), outside CI |

`build/` holds every generated result and is never committed.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur from Debian's packages and a C compiler.

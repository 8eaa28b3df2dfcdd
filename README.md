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

The picture shows run route-13's final database (RTL of 8ff5530, flow of b85aba1, on the 50% outline), drawn
by `scripts/layout_picture.py`: cells coloured by unit (port 0 link red, port 1 link orange, other port 0 units
pink, the link front end among them, other port 1 units olive, scheduler blue, context store cyan, address table
purple, buffer interface green, ring node brown), other cells (top-level registers, repair and clock buffers)
dark grey, SRAM macros light grey.

## Documents

- `doc/spec.rst`: *Bleak-SSP specification*, the structure, pipelines, clocks, resets, modes and the floorplan.
- `doc/interface.rst`: *Bleak-SSP interface*, every port and register.
- `doc/design_review.rst`: the review table, with open findings.
- `doc/integration.rst`: *Bleak-SSP integration notes*, for the chip team that takes the shrunk block.
- `model/README.rst`: the two protocol models and what they found.
- `runs/README.rst`: the table of implementation runs, with a record of each.

## Status

The RTL is complete at full size and passes its self-checking bench, also as a synthesized netlist. It has two
levels of clock gating: coarse gates for port 0, port 1, the engine and the register file stop their groups 16
cycles after the last wake condition, behind an always-on branch that holds each link's front end, the pin
registers of `cmdq` and `axis_tx`, the enables, the reset synchronizers and the ring handshake. RTL freeze was
declared at commit c6259bc. One change followed, with its reason from route-10's sign-off report (setup
-0.215 ns through 16 levels from a port's flops into the engine's enable): the engine's enable now takes from
each port only the wake terms from outside the port's group, since the port's enable covers the rest (commit
8ff5530, same function; bench, coverage, four-state and mutants run again).

Run route-13 builds that RTL on the 50% outline (die 1,964.72 x 2,560 um) with `make signoff FLOW_CORES=14`
in a clean clone of b85aba1 with an empty `build/` (`runs/route-13.rst`): synthesis to GDS with three ECO rounds
on sign-off's parasitics, then the sign-off and our checks. Every sign-off check passes on its own, hold at
+0.063 ns and setup at +0.213 ns. `make signoff` itself ended in SIGNOFF FAIL, because two pending rows for
route-12's misses no longer applied; with those rows removed, the sign-off of the same database reads
**SIGNOFF PASS** (28 checks, recorded in runs/signoff.csv). Our checks pass except the routed clock tree
(3.284 ns and 0.999 ns against 3.0 ns and 0.6 ns), which five attempts have missed and which stays listed.

After route-13 started, a new bench run (the release sweep, below) found a fault in the transmit link of
that RTL: a frame held behind `phyN_tx_ready` around its release can go out with the next staged frame's
fields, and SOF can come 10 cycles after its RRDY where our own RRDY waits in the output register. The run is in
the bench at the head of main and fails there, so the head's RTL is **not signed off**, and route-13's
database is the signed-off build of the RTL before that test. The RTL fix and a new run on it are open.

The shrunk variant has its outline from route-12's area and its own cells (strip 196.80 um, die 1,767.92 x
2,560 um), and a trial through global routing on it (`runs/shrink-trial-2.rst`): no overflow, tree-stage clock
within its limits, 55.60% at global routing. Its first `make signoff` (`runs/shrink-1.rst`) routed with no
violation and stopped in the first ECO round on the spare flops, whose clock pins have no clock; the ECO script
now skips them. It has not been signed off.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench | every run ends in BENCH PASS | pass, 16 of 16 items, on the bench before the release sweep; **the latency run fails** with the sweep (d425565) | sign-off `bench` on route-13, RTL 8ff5530; sweep run by Verilator at d425565 |
| frame cycles (workload) | at most 256 | 251 | sign-off `bench`, RTL 8ff5530 |
| RRDY to header latency | at most 9 cycles | 7 with `tx_ready` low for 4 to 7 cycles around a release; **10 and more** in the release sweep (holds of 1 to 8 cycles at every start), where our own RRDY waits in the output register or a frame goes out with the next frame's fields | sign-off `bench` on route-13; sweep at d425565, RTL 8ff5530 |
| wake latency, `cmdq` and `axis_tx` | at most 4 cycles (interface: 2) | 2 | sign-off `bench`, RTL 8ff5530 |
| line and branch coverage | at least 90% | pass (3 of 3 items) | sign-off `coverage` on route-13, RTL 8ff5530 |
| mutants, all and control | 85% and 70% | 86.7% (26 of 30) and 95% (19 of 20); survivors 5, 10, 24 (proved the same function), 29; control 93 | sign-off `mutants`, RTL 8ff5530 |
| control outputs after reset | never unknown | 13 known in all 400 cycles after release | `check-xprop`, RTL 8ff5530 |
| flops and scan chains | chains of at most 800 | 12,152 flops, 19 core chains of 628 or 629 and the ring node's | route-11 |
| scan shift through every chain | no wrong bit | 20 chains, none wrong (longest 629) | `check-scan` on route-13 |
| idle power ratio | at most 15% | 11.2% on the tree's database (idle 6.484 mW, workload 57.909 mW, route-11); 10.9% on the final database (idle 6.570 mW, workload 60.190 mW) | `check-idle-power` on route-11 (tree) and route-13 (final) |
| flops behind clock gates | at least 90% | 98.6% (clk_core 99.6%, clk_ring 43.0%) on the tree and the final database | `check-gating` on route-13 |
| clock insertion and skew, tree stage | at most 2.8 ns and 0.5 ns (estimated, derated) | 2.643 ns and **0.505 ns, over** by 5 ps | `check-clock CHECK_STAGE=4_cts` on route-11 and route-13 |
| clock insertion and skew, routed | at most 3.0 ns and 0.6 ns | **3.284 ns (mean 2.530) and 0.999 ns, over**, after three ECO rounds; best attempt route-10 at 3.040 ns and 0.673 ns | `check-clock` on route-13 |
| utilization | 50% +- 0.5 (routed) | 49.88% (cells 1.517 mm2, macros 0.962 mm2, core 4.971 mm2) | `check-utilization` on route-13 |
| die area | at most 5,030,000 um2 | 5,029,683 um2 (1,964.72 x 2,560 um) | sign-off `goals` on route-13 |
| global routing | no overflow | none (25.10% of the edges' capacity used) | route-11 |
| detailed routing and antennas | no violation | none after detailed routing and after the ECO rounds | route-13, sign-off `routing` and `antenna` |
| setup, every corner and mode | no violation | pass (+0.213 ns func, +0.380 ns shift, slow) | sign-off `slack` on route-13 |
| hold, every corner and mode | no violation | pass (+0.063 ns, fast) | sign-off `slack` on route-13 |
| electrical (slew, capacitance) | Liberty's limits | pass | sign-off `electrical` on route-13 |
| clock slew at registers | at most 150 ps (typical) | pass (121 ps) | sign-off `clocks` on route-13 |
| static IR drop | at most 3% per rail | 0.268% (3.2 mV) | sign-off `ir` on route-13 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded, after the two stale pending rows of route-12 were removed (`make signoff` itself: SIGNOFF FAIL on those rows only); not for the head's RTL, whose latency run fails | route-13 (b85aba1, RTL 8ff5530, `make signoff`) |
| earlier whole sign-off (first outline, one gate level) | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded as `bleak_ssp-e3`; idle ratio 60.7% and clock 3.126 / 0.768 ns over | route-9 (c4f39aa) |

### Closed

- Specification, interface and review documents; the two Murphi models and their findings as tests; the revised
  sections reviewed once against the requirements (rows G1 to G6, V1 to V8), each row with its run.
- The RTL at full size with two levels of clock gating, its bench and the link faults that the new runs found;
  the engine wake narrowed to the terms from outside the port groups (8ff5530), which cleared route-10's setup
  miss; mutant 24 of that change proved the same function (`scripts/mutant_proof/implies.sh`).
- Review findings W1, W5 and W6.
- Twenty scan chains of at most 629 flops.
- The idle power ratio and the gated-flop share; utilization within half a point of 50% on the 50% outline.
- The flow repairs with the kit's Liberty, the revision that sign-off reads; stage keys by content, pinned
  threads, ECO rounds by make (`ECO_ROUNDS`), a lock against two flow targets on one variant; antenna repair
  aimed under the rule (route-11 has no antenna net).
- A clean `make signoff` on the 50% outline whose sign-off passes every check (route-13, once its stale pending
  rows were gone), with three ECO rounds that close hold at SRAM inputs and SRAM output loads.
- The hand-off scripts with the kit's Liberty, tried on route-13's database with the integration trial.
- CI: `.ci/run` passed on a clean clone of 3df4399 with an empty HOME, 8 threads ("2 passed, 0 failed"; the function part is OPEN on the pending latency run).

### Open

- The transmit link fault. The release sweep (`tests/cases/release_hold_restage.txt`, run first in the latency
  run) fails on the RTL: the link builds a frame from its staging register when the frame starts rather than
  at the release, as the specification says, so a frame held behind `phyN_tx_ready` can go out with the next
  staged frame's fields (a DATA frame lost, a RESPONSE or XFER_RDY sent twice, an interlock breach); and SOF
  comes 10 cycles after its RRDY where the link's own RRDY waits in the output register through a hold of 7 or
  8 cycles, against the specification's claim that the count holds for any `phyN_tx_ready` pattern. `bench`,
  `gatesim` and `mutants` are pending on it. The fix, and a new `make signoff` on the fixed RTL, are next.
- Clock insertion and skew. The tree stage misses its skew by 5 ps; on the routed tree the ECO rounds buffer the
  two slow fine gates, but the latest registers reach 3.28 ns and no delay buffer above them can go. Route-9
  to route-13 have each missed the routed limits, so the target stays listed with its best figure (route-10:
  3.040 ns and 0.673 ns; route-13: 3.284 ns and 0.999 ns).
- `make signoff` from a clean checkout fails where a pending row outlives its miss, as route-13's did; the
  rows go out of the pending list before the next run.
- Mutants 5, 10 and 29 survive with no difference found at the ports, and their equivalence runs are undecided;
  control mutant 93 changes only the timing of a payload request, which the interface leaves open. An attempt
  on 29 (a miter on `ssp_link_tx` with its registers shared, under an assumed release rule) found a
  counterexample at frame 7 that was not analysed, and none of it landed; the transmit fault above lies in the
  same logic, so 29 is to be drawn again on the fixed RTL. `scripts/mutant_proof/prove.sh` ticks every flop
  each step, so on `ssp_port` the port group's clock runs in every cycle of its miter.
- DRC runs the kit's main rules only (extra rules left out at this size); density is not checked.
- The outline change: its outline (strip 196.80 um), flow, spare cells and sign-off configuration are set and
  its trial reached global routing (shrink-trial-2), and shrink-1 routed it and stopped in the first ECO round
  (fixed in the ECO script); it is not signed off. The hand-off views and the
  integration trial run and pass on route-13's base database; `doc/integration.rst` marks every figure that
  waits for the shrunk block's sign-off. Release 1.0 waits for both variants.

## Running

The test command is `make ci` (what `.ci/run` calls on a clean checkout). It runs the bench, coverage and mutants
through the sign-off command beside the flow through global placement, then the early sign-off on the placed
database and the floorplan check, and prints how many of its two parts passed.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration run: under 30 minutes on a clean checkout at 4 threads (commit 10b2624) |
| `make function` | `signoff run` on lock, design, bench, coverage and mutants |
| `make place` | the flow to detailed placement with setup repair (`build/flow`) |
| `make cts grt route eco1 eco2 eco3 final` | the later flow stages, each from the one before; a stage is redone when the hash of its inputs (files, settings, the stage before) differs from the one kept beside its result, and only one flow target may run on a variant at a time; `eco1` to `eco3` are rounds of timing repair on the routed database, each on the parasitics of sign-off's `parasitics` check of the round before, rerouting only the nets that they touch (`make eco` runs all three) |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks (about 5 hours at 14 threads, outside CI); `ECO_ROUNDS=1` or `2` stops the ECO rounds early, and `FLOW_VARIANT=shrink` selects the shrunk outline, whose stages start from the base's synthesis result (run so far through global routing) |
| `make checks` | the project's own checks on the built databases (scan shift, four-state, gated share, utilization, clock tree, idle power with its activity runs); `CHECK_STAGE=4_cts` judges the tree's database |
| `make handoff`, `make check-pins`, `make integration-trial` | the hand-off views of a final database, the pin check of a shrunk database against the base, and the integration trial of the views (`scripts/handoff.mk`) |
| `make model` | the two Murphi models (rumur), outside CI |

`build/` holds every generated result and is never committed.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur from Debian's packages and a C compiler.

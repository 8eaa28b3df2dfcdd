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

The picture shows run route-11's final database (RTL of 8ff5530, flow of b0091e7, on the 50% outline), drawn
by `scripts/layout_picture.py`: cells coloured by unit (port 0 link red, port 1 link orange, other port 0 units
pink, the link front end among them, other port 1 units olive, scheduler blue, context store cyan, address table
purple, buffer interface green, ring node brown), other cells (top-level registers, repair and clock buffers)
dark grey, SRAM macros light grey.

## Documents

- `doc/spec.rst`: *Bleak-SSP specification*, the structure, pipelines, clocks, resets, modes and the floorplan.
- `doc/interface.rst`: *Bleak-SSP interface*, every port and register.
- `doc/design_review.rst`: the review table, with open findings.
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

Run route-11 builds that RTL on the 50% outline (die 1,964.72 x 2,560 um) with the kit's standard-cell
Liberty at every stage and clock buffers of sg13g2_buf_8 below the fine gates (cts-trial-3), through
`make signoff` in a clean clone with an empty `build/` (`runs/route-11.rst`). Its first ECO round stopped at a
placement check, was fixed (b0091e7) and ran again in the same clone, and to leave time for the sign-off the final stage
followed that single round (`make signoff ECO_ROUNDS=1 FLOW_CORES=14`); the default is three rounds.

The sign-off of route-11 reads **SIGNOFF FAIL**: 24 checks pass, `clocks`, `electrical` and `slack` miss, and
`antenna` and `record` failed only on stale pending rows. Setup passes at every corner and mode. The misses are
of the kinds that the later ECO rounds are there to repair, and those rounds did not run: hold on six scan-data
endpoints (-0.083 ns at the fast corner), three SRAM pins over their Liberty limits and 20 register clock pins
over the typical corner's clock slew. The
block therefore has **no signed-off database on the corrected outline yet**; the last SIGNOFF PASS is route-9's
third ECO round on the first outline (`bleak_ssp-e3` in runs/signoff.csv), which misses the idle ratio and the
clock targets.

The idle ratio passes (11.2% on route-11's tree, 10.5% on its final database), as does utilization (50.23% routed, from 50.93% on route-10,
after the smaller leaf buffers). The clock tree misses: at the tree stage by 5 ps of skew (0.505 ns, a few
registers), and on the routed database because one fine gate's output net, detoured round a macro, took
0.94 ns (insertion 3.713 ns and skew 1.643 ns before the ECO round; 3.696 ns and 1.429 ns after it).

The shrunk variant (the east strip taken off for the neighbour) has its flow, spare cells and sign-off
configuration, and a trial through global routing (`runs/shrink-trial-1.rst`). It has not been routed or
signed off, and its strip is to be derived again from route-11's area.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench | every run ends in BENCH PASS | pass, 16 of 16 items | sign-off `bench` on route-11, RTL 8ff5530 |
| frame cycles (workload) | at most 256 | 251 | sign-off `bench`, RTL 8ff5530 |
| RRDY to header latency | at most 9 cycles | 7, also with `tx_ready` low for 4 to 7 cycles around a release | sign-off `bench`, RTL 8ff5530 |
| wake latency, `cmdq` and `axis_tx` | at most 4 cycles (interface: 2) | 2 | sign-off `bench`, RTL 8ff5530 |
| line and branch coverage | at least 90% | pass (3 of 3 items) | sign-off `coverage` on route-11, RTL 8ff5530 |
| mutants, all and control | 85% and 70% | 86.7% (26 of 30) and 95% (19 of 20); survivors 5, 10, 24 (proved the same function), 29; control 93 | sign-off `mutants`, RTL 8ff5530 |
| control outputs after reset | never unknown | 13 known in all 400 cycles after release | `check-xprop`, RTL 8ff5530 |
| flops and scan chains | chains of at most 800 | 12,152 flops, 19 core chains of 628 or 629 and the ring node's | route-11 |
| scan shift through every chain | no wrong bit | 20 chains, none wrong (longest 629) | `check-scan` on route-11 |
| idle power ratio | at most 15% | 11.2% on the tree's database (idle 6.484 mW, workload 57.909 mW); 10.5% on the final database (idle 6.743 mW, workload 63.920 mW) | `check-idle-power` on route-11 |
| flops behind clock gates | at least 90% | 98.6% (clk_core 99.6%, clk_ring 43.0%) on the tree and the final database | `check-gating` on route-11 |
| clock insertion and skew, tree stage | at most 2.8 ns and 0.5 ns (estimated, derated) | 2.643 ns and **0.505 ns, over** by 5 ps | `check-clock CHECK_STAGE=4_cts` on route-11 |
| clock insertion and skew, routed | at most 3.0 ns and 0.6 ns | **3.696 ns (mean 2.851) and 1.429 ns, over**, after one ECO round; 3.713 ns and 1.643 ns before it (one fine gate's detoured net) | `check-clock` on route-11 |
| utilization | 50% +- 0.5 (routed) | 50.23% (cells 1.535 mm2, macros 0.962 mm2, core 4.971 mm2) | `check-utilization` on route-11 |
| die area | at most 5,030,000 um2 | 5,029,683 um2 (1,964.72 x 2,560 um) | sign-off `goals` on route-11 |
| global routing | no overflow | none (25.10% of the edges' capacity used) | route-11 |
| detailed routing and antennas | no violation | none after detailed routing and after the ECO round | route-11, sign-off `routing` and `antenna` |
| setup, every corner and mode | no violation | pass | sign-off `slack` on route-11 |
| hold, every corner and mode | no violation | **-0.083 ns** (func and shift, fast; 6 endpoints, scan-data paths) | sign-off `slack` on route-11 |
| electrical (slew, capacitance) | Liberty's limits | **3 SRAM pins over** (B_DOUT at 87.2 fF against 64, one A_CLK at 0.656 ns against 0.595) | sign-off `electrical` on route-11 |
| clock slew at registers | at most 150 ps (typical) | **204 ps**, 20 of 12,152 pins | sign-off `clocks` on route-11 |
| whole sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (24 checks pass; `clocks`, `electrical` and `slack` miss, and `antenna` and `record` fail only on stale pending rows), recorded | route-11 (b0091e7, `make signoff ECO_ROUNDS=1`) |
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
- CI: `.ci/run` passed on a clean clone of 10b2624 with an empty HOME ("2 passed, 0 failed").

### Open

- No signed-off database on the corrected outline. Route-11 ran one ECO round, and its sign-off misses hold on
  six scan-data endpoints, three SRAM pins' capacitance and slew and 20 clock pins' slew at the typical corner;
  the next run is `make signoff` with the default three rounds, which needs about 5 hours.
- Clock insertion and skew. The tree stage missed its skew by 5 ps; the routed tree has one fine gate whose
  output net detours round a macro (0.94 ns), and the ECO's early-clock step, which aims at the latest register,
  then delayed most of the tree and caused the hold misses above. Route-9, route-10 and route-11 have each
  missed the routed limits, so the target stays listed with its best figure (route-10: 3.040 ns and 0.673 ns).
  A step that buffers such a gate's output was tried on route-11's database outside the flow and is not in it.
- The ECO's electrical step sizes drivers up and cannot size a macro output; SRAM outputs with long routes
  need a buffer beside the pin.
- Mutants 5, 10 and 29 survive with no difference found at the ports, and their equivalence runs are undecided;
  control mutant 93 changes only the timing of a payload request, which the interface leaves open.
- DRC runs the kit's main rules only (extra rules left out at this size); density is not checked.
- The outline change: its flow, spare cells and sign-off configuration exist and its trial reached global
  routing (shrink-trial-1), but it is not routed or signed off, its strip (176.64 um from route-10's area) is to
  be derived again (201.12 um from route-11's, less the shrink's own extra area), and the hand-off views of the
  shrunk block, `doc/integration.rst` and release 1.0 wait for a signed-off base.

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

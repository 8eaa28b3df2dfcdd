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

The picture shows run route-12's final database (RTL of 8ff5530, flow of f266fdd, on the 50% outline), drawn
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

Run route-12 builds that RTL on the 50% outline (die 1,964.72 x 2,560 um) through `make route` and then
`make signoff ECO_ROUNDS=2 FLOW_CORES=14` in a clean clone of f266fdd with an empty `build/`
(`runs/route-12.rst`). Up to routing it gives route-11's figures; its ECO rounds buffer the two slow clock
gates, bound the early-clock step by the insertion target (278 buffers in place of route-11's 1,346), buffer
SRAM pins that stay over their limits and put a delay cell at each hold endpoint that the repair leaves. The
third round was left out for time; the default is three.

The sign-off of route-12 reads **SIGNOFF FAIL**: 25 checks pass, `slack` and `electrical` are open and
`clocks` failed only on its stale pending row (removed). Setup passes at every corner and mode (+0.257 ns),
and the typical corner's clock slew now passes. The misses are hold on four SRAM write-data endpoints
(-0.0785 ns at the fast corner) and one SRAM output at 64.08 fF against its 64 fF. The block therefore has
**no signed-off database on the corrected outline yet**; the last SIGNOFF PASS is route-9's third ECO round
on the first outline (`bleak_ssp-e3` in runs/signoff.csv), which misses the idle ratio and the clock targets.

Utilization passes (49.87% routed), as do the idle ratio (10.9%), the scan shift, four-state and gated-share
checks on route-12's final database. The routed clock tree still misses (3.286 ns and 1.002 ns, from
route-11's 3.696 ns and 1.429 ns).

The shrunk variant (the east strip taken off for the neighbour) has its flow, spare cells and sign-off
configuration, and a trial through global routing (`runs/shrink-trial-1.rst`). It has not been routed or
signed off, and its strip is to be derived again from the base's routed area.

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
| idle power ratio | at most 15% | 11.2% on the tree's database (idle 6.484 mW, workload 57.909 mW, route-11); 10.9% on the final database (idle 6.570 mW, workload 60.186 mW) | `check-idle-power` on route-11 (tree) and route-12 (final) |
| flops behind clock gates | at least 90% | 98.6% (clk_core 99.6%, clk_ring 43.0%) on the tree and the final database | `check-gating` on route-11 |
| clock insertion and skew, tree stage | at most 2.8 ns and 0.5 ns (estimated, derated) | 2.643 ns and **0.505 ns, over** by 5 ps | `check-clock CHECK_STAGE=4_cts` on route-11 |
| clock insertion and skew, routed | at most 3.0 ns and 0.6 ns | **3.286 ns (mean 2.530) and 1.002 ns, over**, after two ECO rounds; 3.713 ns and 1.643 ns before them | `check-clock` on route-12 |
| utilization | 50% +- 0.5 (routed) | 49.87% (cells 1.517 mm2, macros 0.962 mm2, core 4.971 mm2) | `check-utilization` on route-12 |
| die area | at most 5,030,000 um2 | 5,029,683 um2 (1,964.72 x 2,560 um) | sign-off `goals` on route-12 |
| global routing | no overflow | none (25.10% of the edges' capacity used) | route-11 |
| detailed routing and antennas | no violation | none after detailed routing and after the ECO rounds | route-12, sign-off `routing` and `antenna` |
| setup, every corner and mode | no violation | pass (+0.257 ns) | sign-off `slack` on route-12 |
| hold, every corner and mode | no violation | **-0.0785 ns** (func and shift, fast; 4 endpoints, SRAM write data) | sign-off `slack` on route-12 |
| electrical (slew, capacitance) | Liberty's limits | **1 SRAM pin over** (B_DOUT[23] at 64.08 fF against 64) | sign-off `electrical` on route-12 |
| clock slew at registers | at most 150 ps (typical) | pass | sign-off `clocks` on route-12 |
| whole sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (25 checks pass; `electrical` and `slack` miss, and `clocks` fails only on a stale pending row), recorded | route-12 (f266fdd, `make signoff ECO_ROUNDS=2`) |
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
- CI: `.ci/run` passed on a clean clone of 3d973fc with an empty HOME ("2 passed, 0 failed").

### Open

- No signed-off database on the corrected outline. Route-12 ran two ECO rounds, and its sign-off misses hold
  on four SRAM write-data endpoints (-0.0785 ns, fast) and one SRAM output at 64.08 fF; the next run is
  `make signoff` with the default three rounds and commits 637bfb6 and 2129d8c (an SRAM pin buffered once a
  round), about 5 hours.
- Clock insertion and skew. The tree stage missed its skew by 5 ps; on the routed tree the ECO rounds now
  buffer the two slow fine gates, but the latest registers stay near 3.06 ns and no delay buffer above them
  can go. Route-9 to route-12 have each missed the routed limits, so the target stays listed with its best
  figure (route-10: 3.040 ns and 0.673 ns; route-12: 3.286 ns and 1.002 ns).
- Mutants 5, 10 and 29 survive with no difference found at the ports, and their equivalence runs are undecided;
  control mutant 93 changes only the timing of a payload request, which the interface leaves open. A further
  attempt on 29 (a miter on `ssp_link_tx` with its registers shared, under an assumed release rule) found a
  counterexample at frame 7 that was not analysed, and none of it landed. Two weaknesses came out of it:
  `scripts/mutant_proof/prove.sh` ticks every flop each step, so on `ssp_port` the port group's clock runs in
  every cycle of its miter; and the transmit link reads the staged frame's fields when the frame starts, which
  can come later than the release while a primitive holds the output, so a stage reloaded in that window might
  give a frame the next frame's fields. That case is unconfirmed and has no test yet; a run under transmit
  back-pressure around a release would show it.
- DRC runs the kit's main rules only (extra rules left out at this size); density is not checked.
- The outline change: its flow, spare cells and sign-off configuration exist and its trial reached global
  routing (shrink-trial-1), but it is not routed or signed off, its strip (176.64 um from route-10's area) is to
  be set from route-12's area (`make shrink-outline` on it gives 213.60 um, a core 1,740.48 um wide, before
  the shrink's own spare and repair cells), and the hand-off views of the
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

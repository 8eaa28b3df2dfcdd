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

The picture shows run shrink-2's final database (the shrunk block, RTL and flow of 1d3873c), drawn by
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

The RTL is complete at full size and passes its self-checking bench, also as a synthesized netlist. It has two
levels of clock gating: coarse gates for port 0, port 1, the engine and the register file stop their groups 16
cycles after the last wake condition, behind an always-on branch that holds each link's front end, the pin
registers of `cmdq` and `axis_tx`, the enables, the reset synchronizers and the ring handshake. RTL freeze is
declared again at commit 1d3873c. It ends the transmit link fix, which the release sweep (a bench run written
from the specification, `tests/cases/release_hold_restage.txt`) asked for: the release now copies the staged
frame into the link's frame register, so that a frame held behind `phyN_tx_ready` keeps its own fields, and SOF
may take the place of an untaken word of our own RRDY, ACK or NAK, which is sent again after EOF (review rows W7
and W8 in `doc/design_review.rst`). Any later RTL change needs a reason from a report, a review or a failing
test.

Both variants were built from a clean clone of 1d3873c with an empty `build/`, side by side (route-14 for the
base at 8 threads, shrink-2 for the shrunk outline at 7 threads, from route-14's netlist; `runs/route-14.rst`,
`runs/shrink-2.rst`). `make signoff` runs the same two variants one after the other.

- **Shrunk block (shrink-2): SIGNOFF PASS**, 29 checks, at the specification's limits, on the 56% outline (die
  1,767.92 x 2,560 um). Pins, utilization (55.60%), idle power (11.2%), gated share, scan shift and four-state
  pass. `make handoff` built its views and `make integration-trial` passed on them; `doc/integration.rst` carries
  its figures.
- **Base (route-14): not signed off.** Every sign-off check passes except the port registers' clock skew
  in sign-off's `clocks` check: 0.534 ns against 0.5 ns, on six `axis_rx` registers that hang on clock-pin
  buffers at the far end of long leaf wires. Route-14 read SIGNOFF OPEN with that miss in `signoff/pending`.
  The clock tree of e3490e1 copies the fine gates up to sixteen times; route-15, its run, passed sign-off's
  clocks check on port skew, so the row was taken out of the pending list (its database was lost before the
  whole sign-off, and route-16 repeats it from 3116a13; `runs/route-15.rst`, `runs/route-16.rst`). A clock-tap stage that moved those buffers beside their leaf drivers made the
  skew and the registers' clock slew worse and was taken out. Our checks pass except the routed clock tree.
  Route-13 (the RTL before the fix, 8ff5530) read SIGNOFF PASS on the same outline.
- Both miss the routed clock tree's insertion and skew limits of our own check (3.0 ns and 0.6 ns), as every run
  since route-9 has; the target stays in `signoff/pending` with its figures. Sign-off's own clock checks pass on
  the shrink.
- **Release 1.0** is declared for the shrunk block, the block that is handed over, by the commit whose message
  begins "Release 1.0". `signoff run
  --release` on shrink-2 reads SIGNOFF PASS (30 checks, the release bars included). Our own routed clock tree
  check still fails on it, and the requirements count a design as signed off only when those scripts pass too,
  so the block is **not signed off** while that target stays listed. `signoff run --release` on route-14 (base)
  reads SIGNOFF FAIL (28 passed, failed: clocks), because a release allows no open row.

| target | limit | shrunk block (shrink-2) | base (route-14) | source |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | SIGNOFF FAIL on port skew only; OPEN with the pending row | `make signoff-variant`, 1d3873c |
| bench | every run ends in BENCH PASS | pass, 16 of 16 items, release sweep included | same | sign-off `bench` |
| frame cycles (workload) | at most 256 | 251 | 251 | sign-off `bench` |
| RRDY to header latency | at most 9 cycles | 7, also in the release sweep (277 releases inside a hold with the next frame ready) | 7 | sign-off `bench` |
| line and branch coverage | at least 90% | 97.5% and 96.0% | same | sign-off `coverage` |
| mutants, all and control | 85% and 70% | 86.7% and 95%; survivors 5 and 24 proved the same function, 10 and 29 undecided, control 93 | same | sign-off `mutants`; `doc/design_review.rst` |
| setup, every corner and mode | no violation | +0.068 ns func, +0.407 ns shift (slow) | +0.180 ns func, +0.219 ns shift | sign-off `slack` |
| hold, every corner and mode | no violation | +0.060 ns (fast) | +0.062 ns | sign-off `slack` |
| port registers' clock skew | at most 0.5 ns from the mean | 0.182 ns | **0.534 ns, over** | sign-off `clocks` |
| clock slew at registers | at most 150 ps (typical) | 125 ps | 120 ps | sign-off `clocks` |
| electrical, antennas, DRC, LVS | no violation | pass | pass | sign-off |
| static IR drop | at most 3% per rail | 0.286% (3.4 mV) | 0.301% (3.6 mV) | sign-off `ir` |
| die area | 4,525,876 um2 (shrink), 5,030,000 um2 (base) | 4,525,875 um2 | 5,029,683 um2 | sign-off `goals` |
| utilization | 56% or 50%, +- 0.5 (routed) | 55.60% | 49.77% | `check-utilization` |
| idle power ratio | at most 15% | 11.2% (idle 6.463 mW, workload 57.702 mW) | 11.3% (6.501 and 57.416 mW) | `check-idle-power` |
| flops behind clock gates | at least 90% | 98.6% | 98.6% | `check-gating` |
| scan shift through every chain | no wrong bit, chains of at most 800 | 20 chains, none wrong, longest 631 | same | `check-scan` |
| control outputs after reset | never unknown | 13 known in all 400 cycles | same | `check-xprop` |
| clock insertion and skew, routed | at most 3.0 ns and 0.6 ns | **3.089 ns and 0.720 ns, over** | **3.148 ns and 0.852 ns, over** | `check-clock` |
| pins against the base | same place and layer, east pins in order on the new edge | pass (276 west, 176 north, 111 south, 132 east) | | `make check-pins` |
| hand-off views and integration trial | build and pass | pass, both corners | | `make handoff`, `make integration-trial` |

Every figure comes from runs route-14 and shrink-2 (flow and RTL of 1d3873c, `runs/`). The shrink's strip of
196.80 um was derived from route-12's area; `make shrink-outline` on route-14's final database now gives
200.16 um, which the shrunk block does not yet follow (it signs off at 55.60%, inside the half point).

### Closed

- Specification, interface and review documents; the two Murphi models and their findings as tests; the revised
  sections reviewed once against the requirements (rows G1 to G6, V1 to V8), each row with its run.
- The RTL at full size with two levels of clock gating and the transmit link fix (W7), RTL freeze at 1d3873c;
  the bench with the release sweep; command intake order settled in the specification (W8).
- Mutants 5 and 24 proved the same function at the ports (`scripts/mutant_proof`).
- The shrunk block: outline, spare cells, its own sign-off configuration with the frozen netlist, SIGNOFF PASS
  from `make signoff-variant` on a clean clone, pins, utilization, idle power, gated share, scan shift and
  four-state; the hand-off views built by make and tried; `doc/integration.rst` with its figures.
- `make signoff` signs off both variants, the shrink after the base; stage keys by content, pinned threads, ECO
  rounds by make.
- CI: `.ci/run` passed on a clean clone of ba9906a (release 1.0) with an empty HOME at 8 threads in 12.7 minutes ("2 passed, 0 failed"); the commit after it changes only this line.

### Open

- Base port skew: 0.534 ns against 0.5 ns on six `axis_rx` registers (route-14); the base is not signed off on
  the fixed RTL. A fix needs the fine clock gate's subtree to reach the port registers (a tree-stage change).
- Routed clock insertion and skew of our own check on both variants (six attempts, route-9 to route-14; best
  route-10 at 3.040 ns and 0.673 ns).
- Release 1.0 is declared with these misses listed, and the block is not signed off (see Status).
- The shrink's strip from the newest base (200.16 um against the 196.80 um it was built with).
- Mutants 10 (coarse gate held open, power only) and 29 (payload FIFO empty flag) have no proof; a proof of
  either needs the scheduler with the port, which is the whole block. Control mutant 93 changes only the
  timing of a payload request, which the interface leaves open.
- The functional constraints read back on the delivered netlist give setup -0.109 ns where sign-off reads
  +0.068 ns; not analysed.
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
through the sign-off command beside the flow through global placement, then the early sign-off on the placed
database and the floorplan check, and prints how many of its two parts passed.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration run: under 30 minutes on a clean checkout at 4 threads (commit 10b2624) |
| `make function` | `signoff run` on lock, design, bench, coverage and mutants |
| `make place` | the flow to detailed placement with setup repair (`build/flow`) |
| `make cts grt route eco1 eco2 eco3 final` | the later flow stages, each from the one before; a stage is redone when the hash of its inputs (files, settings, the stage before) differs from the one kept beside its result, and only one flow target may run on a variant at a time; `eco1` to `eco3` are rounds of timing repair on the routed database, each on the parasitics of sign-off's `parasitics` check of the round before, rerouting only the nets that they touch (`make eco` runs all three) |
| `make signoff` | both variants, the shrink after the base, each through the flow to GDS, the whole sign-off and the project's own checks (about 3 hours a variant at 8 threads, outside CI); `FLOW_VARIANT=base` or `shrink` signs off one variant, and `ECO_ROUNDS=1` or `2` stops the ECO rounds early; the shrink's stages start from the base's synthesis result |
| `make checks` | the project's own checks on the built databases (scan shift, four-state, gated share, utilization, clock tree, idle power with its activity runs); `CHECK_STAGE=4_cts` judges the tree's database |
| `make handoff`, `make check-pins`, `make integration-trial` | the hand-off views of a final database (`HANDOFF_VARIANT=shrink` by default) into `build/handoff`, the pin check of a shrunk database against the base, and the integration trial of the views (`scripts/handoff.mk`) |
| `make model` | the two Murphi models (rumur), outside CI |

`build/` holds every generated result and is never committed.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur from Debian's packages and a C compiler.

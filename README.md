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

The picture shows run shrink-4's final database (the shrunk block, RTL of 1d3873c, flow of 3116a13), drawn by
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

The RTL is complete at full size and passes its self-checking bench. It has two levels of clock gating: coarse
gates for port 0, port 1, the engine and the register file stop their groups 16 cycles after the last wake
condition, behind an always-on branch that holds each link's front end, the pin registers of `cmdq` and `axis_tx`,
the enables, the reset synchronizers and the ring handshake.

RTL freeze is declared again at commit 18a9855. Its RTL repairs seventeen defects at the ports of the RTL of
1d3873c, all with legal inputs: data lost, sent twice or sent to the wrong command after a reject, a collision or a
payload error (the scheduler's transmit slots, outstanding-frame FIFO and failure reporting), commands that never
complete, and link corner cases (lost OPENs, protocol errors, frames outside a connection, a CONTROL disable that
did not act as a link drop). Each repair has a bench scenario that fails on 1d3873c and passes now (cases
`tests/cases/sched_*.txt` and `tests/cases/link_*.txt`), and *Bleak-SSP interface* states the rules at the ports
that they set. Any later RTL change needs a reason from a report, a review or a failing test.

**The RTL of 18a9855 is not laid out or signed off yet.** Every layout figure below comes from route-16 and
shrink-4, which were built from the RTL of 1d3873c (flow of 3116a13) and no longer describe the block. Both variants
must be built again with `make signoff` (about six hours for the two, side by side). Route-17, the first run of the
repaired RTL, reached the end of detailed routing with no violation (`runs/route-17.rst`). On the RTL of 1d3873c:

- **Base (route-16): SIGNOFF PASS**, 28 checks, on the 50% outline (die 1,964.72 x 2,560 um), and every one of
  our checks that read the final database passed: floorplan and scan, four-state, gated share, utilization
  (49.91%), the routed clock tree (2.939 ns and 0.592 ns) and idle power (11.6%, idle 6.800 mW against 58.473 mW).
- **Shrunk block (shrink-4): SIGNOFF PASS**, 29 checks, at the specification's limits, on the 56% outline (die
  1,767.92 x 2,560 um). Utilization (55.77%), idle power (11.3%, idle 6.602 mW against 58.662 mW), gated share
  and four-state passed. Our routed clock tree check failed: `clk_core` insertion 3.223 ns and skew 0.837 ns
  against 3.0 ns and 0.6 ns (shrink-2: 3.089 ns and 0.720 ns), so the shrunk block was not signed off.
- **Release 1.0** was declared for the shrunk block of shrink-2 by the commit whose message begins "Release
  1.0", with our routed clock tree check failing on it. Its RTL is that of 1d3873c, with the defects above, so
  release 1.0 is superseded by the repaired RTL, which has no release yet. `signoff run --release` was not run.

The function rows of the table (bench, coverage, mutants) are of the RTL of 18a9855; every other row is of
route-16 and shrink-4 on the RTL of 1d3873c.

| target | limit | shrunk block (shrink-4) | base (route-16) | source |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 28 checks | `make signoff-record`, 3116a13 |
| bench | every run ends in BENCH PASS | pass, 16 of 16 items, release sweep and the port-defect scenarios included | same RTL | sign-off `bench` |
| frame cycles (workload) | at most 256 | 251 | same RTL | sign-off `bench` |
| RRDY to header latency | at most 9 cycles | 7, also in the release sweep (281 releases inside a hold with the next frame ready) | same RTL | sign-off `bench` |
| line and branch coverage | at least 90% | 97.7% and 95.9% | same RTL | sign-off `coverage` |
| mutants, all and control | 85% and 70% | 86.7% (26 of 30) and 90% (18 of 20); survivors 5 and 24 proved the same function, 10 and 30 undecided; control 93 (timing only) and 107 (same function by a Boolean identity, not run through a tool) | same RTL | sign-off `mutants` on 6a37e7c; `doc/design_review.rst` |
| setup, every corner and mode | no violation | +0.134 ns func, +0.508 ns shift (slow) | +0.026 ns func, +0.305 ns shift (slow) | sign-off `slack` |
| hold, every corner and mode | no violation | +0.064 ns (fast) | +0.062 ns (fast) | sign-off `slack` |
| port registers' clock skew | at most 0.5 ns from the mean | 0.268 ns | 0.290 ns | sign-off `clocks` |
| clock slew at registers | at most 150 ps (typical) | 117 ps | 106 ps | sign-off `clocks` |
| electrical, antennas, DRC, LVS | no violation | pass | pass | sign-off |
| static IR drop | at most 3% per rail | 0.353% (4.2 mV) | 0.306% (3.7 mV) | sign-off `ir` |
| die area | 4,525,876 um2 (shrink), 5,030,000 um2 (base) | 4,525,875 um2 | 5,029,683 um2 | sign-off `goals` |
| utilization | 56% or 50%, +- 0.5 (routed) | 55.77% | 49.91% | `check-utilization` |
| idle power ratio | at most 15% | 11.3%, idle 6.602 mW against 58.662 mW | 11.6%, idle 6.800 mW against 58.473 mW | `check-idle-power` |
| flops behind clock gates | at least 90% | 98.6% | 98.6% | `check-gating` |
| scan shift through every chain | no wrong bit, chains of at most 800 | **not run on the final database**; 20 chains, none wrong, longest 631 on the placed one | same | `check-scan` |
| control outputs after reset | never unknown | 13 known in all 400 cycles | 13 known in all 400 cycles | `check-xprop` |
| clock insertion and skew, routed | at most 3.0 ns and 0.6 ns | **3.223 ns and 0.837 ns, over** | 2.939 ns and 0.592 ns | `check-clock` |
| pins against the base | same place and layer, east pins in order on the new edge | pass against route-16 (276 west, 176 north, 111 south, 132 east) | | `make check-pins` |
| hand-off views and integration trial | build and pass | pass on shrink-4, both corners (695 pins reachable, nothing on TopMetal2) | | `make handoff`, `make integration-trial` |

Every figure comes from runs route-16 and shrink-4 (flow of 3116a13, RTL of 1d3873c, `runs/`). The shrink's strip
of 196.80 um was derived from route-12's area; `make shrink-outline` on route-16's final database gives 195.36 um,
three sites less, which the shrunk block does not follow (0.04 points of utilization).

### Closed

- Specification, interface and review documents; the two Murphi models and their findings as tests; the revised
  sections reviewed once against the requirements (rows G1 to G6, V1 to V8), each row with its run.
- The RTL at full size with two levels of clock gating, the transmit link fix (W7) and the repairs of the
  seventeen port defects, RTL freeze at 18a9855; the bench with the release sweep and a scenario for each
  repair, each seen to fail on 1d3873c; command intake order settled in the specification (W8).
- Mutants 5 and 24 proved the same function at the ports (`scripts/mutant_proof`).
- On the RTL of 1d3873c, the base on the 50% outline: SIGNOFF PASS from `make final` and `make signoff-record` on
  a clean clone (route-16), with every one of our checks that read the final database passing, the routed clock
  tree included.
- The shrunk block's outline, spare cells and its own sign-off configuration with the frozen netlist; on the RTL of 1d3873c, SIGNOFF PASS from `make final` and `make signoff-record` on a clean clone (shrink-4), with utilization, idle power, gated share and four-state passing; pins against route-16; the hand-off views of shrink-4 built by `make handoff` and tried by `make integration-trial`.
- `make signoff` signs off both variants, the shrink after the base; stage keys by content, pinned threads, ECO
  rounds by make.
- CI: `.ci/run` passed on a clean clone of 05561ce with an empty HOME at 6 threads in 27.1 minutes, beside two
  flow runs at 7 and 8 threads ("2 passed, 0 failed"); later commits change only documents and run records.

### Open

- The RTL of 18a9855 has no layout. `make signoff` must build and sign off both variants again, with every one of
  our checks, the hand-off views and the integration notes after it. Route-17 (`runs/route-17.rst`) shows the
  repaired RTL at 1.8% more standard-cell area than 1d3873c's, 50.10% utilization after global routing and setup
  0.6 ns better than route-16's there; its later stages are not recorded.
- Open findings of the RTL, both from reading it and neither reached by a bench run: a connection lost with eight
  frames unacknowledged retires them as ACKed (W9, high), and an incoming OPEN during our address-table read leaves
  that read's answer undrained (W10). Neither is repaired at 18a9855.
- The scan shift simulation (`check-scan`) reads the final database of each variant, as the other checks do. On the
  RTL of 1d3873c it passes on shrink-5's final database (a repeat of shrink-4: 20 chains, none wrong, longest
  631); the figures of route-16 and shrink-4 in the table came from their placed databases. It has not run on a
  final database of the repaired RTL.
- Routed clock insertion and skew of our own check on the shrunk block: 3.223 ns and 0.837 ns (shrink-4; best shrink-2 at 3.089 ns and 0.720 ns), so the block that was handed over is not signed off. Its latest routed branch (port 1's `tb_rd_data`, transmit buffer and FIFO entries) carries three of the tree stage's pads and no delay buffer (shrink-5). Since 569d12e the ECO rounds' late-clock step also removes such pads and early-clock buffers; a dry run of shrink-5's first round took the latest register from 3.035 to 2.863 ns with setup and hold unchanged, but no whole run has used the change yet.
- `doc/integration.rst` still carries shrink-2's figures (insertion, IR drop, port timing); shrink-4's views were built and tried, and their figures are not yet written into it.
- Setup at the slow corner has little margin on the base (+0.026 ns). Sign-off times the standard cells with the
  flow platform's copy of the Liberty (revision 0.1.3); the kit's newer revision (0.1.4), which the flow, our
  checks and the hand-off views read, is about 2% slower there, and with it the block's worst path misses by about
  0.1 ns (measured on shrink-2's delivered netlist, -0.109 ns). Sign-off could be pointed at the kit's files
  with `[[corner]] lib`; that was not done, and closing it needs a further ECO margin.
- The base's routed clock skew (0.592 ns) is 8 ps inside its limit.
- Mutants 10 (coarse gate held open, power only) and 30 (payload FIFO empty flag) have no proof; a proof of
  either needs the scheduler with the port, which is the whole block. Control mutant 93 changes only the
  timing of a payload request, which the interface leaves open, and control mutant 107 leaves the function the
  same by a Boolean identity that no tool has checked.
- In route-16's second and third ECO rounds the setup repair with buffers stopped on RSZ-0074 and was caught;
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
through the sign-off command beside the flow through global placement, then the early sign-off on the placed
database and the floorplan check, and prints how many of its two parts passed.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration run: under 30 minutes on a clean checkout at 4 threads (commit 10b2624) |
| `make function` | `signoff run` on lock, design, bench, coverage and mutants |
| `make place` | the flow to detailed placement with setup repair (`build/flow`) |
| `make cts grt route eco1 eco2 eco3 final` | the later flow stages, each from the one before; a stage is redone when the hash of its inputs (files, settings, the stage before) differs from the one kept beside its result, and only one flow target may run on a variant at a time; `eco1` to `eco3` are rounds of timing repair on the routed database, each on the parasitics of sign-off's `parasitics` check of the round before, rerouting only the nets that they touch (`make eco` runs all three) |
| `make signoff` | both variants, the shrink after the base, each through the flow to GDS, the whole sign-off and the project's own checks (about 3 hours a variant at 8 threads, outside CI); `FLOW_VARIANT=base` or `shrink` signs off one variant, and `ECO_ROUNDS=1` or `2` stops the ECO rounds early; the shrink's stages start from the base's synthesis result |
| `make checks` | the project's own checks on the built databases (scan shift, four-state, gated share, utilization, clock tree, idle power with its activity runs); `CHECK_STAGE=4_cts` judges the tree's database, chains included |
| `make handoff`, `make check-pins`, `make integration-trial` | the hand-off views of a final database (`HANDOFF_VARIANT=shrink` by default) into `build/handoff`, the pin check of a shrunk database against the base, and the integration trial of the views (`scripts/handoff.mk`) |
| `make model` | the two Murphi models (rumur), outside CI |

`build/` holds every generated result and is never committed.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur from Debian's packages and a C compiler.

# Bleak-SSP

Bleak-SSP is the dual-port SAS-2 target link, port and SSP transport engine of a disk controller. Each of its two
ports has its own link layer (primitives, scrambler, CRC-32 at two dwords a cycle, OPEN and CLOSE, RRDY credit,
ACK and NAK), frame buffers and SSP frame parser. One transport engine, shared by both ports, keeps 128 tag
contexts and schedules the XFER_RDY, DATA and RESPONSE frames. Payload moves on two 64-bit AXI4-Streams to and from
the buffer manager, firmware posts commands and takes events on two queues, and registers sit on a ring.

The block is one flat level, `bleak_ssp`, in IHP SG13G2 at 140 MHz (7.142 ns), with 11 SRAM macros. It is built with
OpenROAD-flow-scripts and our own Tcl hooks for synthesis, floorplan, power grid, scan, placement repair and the
clock tree.

![Placed layout](runs/layout.png)

The picture shows the signed-off final database of run route-9 (RTL b97ae59, flow c4f39aa, third ECO round as
variant `e3`), drawn by `scripts/layout_picture.py`: cells coloured by unit (port 0 link red, port 1 link orange,
other port 0 units pink, other port 1 units olive, scheduler blue, context store cyan, address table purple,
buffer interface green, ring node brown), other cells (top-level registers, repair and clock buffers) dark grey,
SRAM macros light grey.

## Documents

- `doc/spec.rst`: *Bleak-SSP specification*, the structure, pipelines, clocks, resets, modes and the floorplan.
- `doc/interface.rst`: *Bleak-SSP interface*, every port and register.
- `doc/design_review.rst`: the review table, with open findings.
- `model/README.rst`: the two protocol models and what they found.
- `runs/README.rst`: the table of implementation runs, with a record of each.

## Status

The RTL is complete at full size and passes its self-checking bench, also as a synthesized netlist. RTL freeze
was first declared at commit 166f061. Three RTL changes followed, each with its reason from a report: registered
ready pins (review finding W4) and a later CRC dword in the link transmitter (route-4's and route-5's timing,
commits 5ec99a6 and 9c5f79a), and registers that were provably equal to others held once, so that sign-off's
`rtl` check can pair the netlist with the RTL (route-7's `rtl` report, commit d6b367f, merged as b97ae59).
**RTL freeze is declared at commit b97ae59**, and later RTL changes need a reason from a report, a review or
a failing test.

**Sign-off passes**: the third ECO round of run route-9 (variant `e3`) ends in **SIGNOFF PASS** with all 29
applicable checks, `drc`, `lvs`, `rtl`, `slack`, `electrical`, `clocks`, `routing` and `ir` among them, recorded
in runs/signoff.csv as `bleak_ssp-e3`. The block still **misses two targets that the project's own checks
measure**: clock insertion and skew (3.126 ns and 0.768 ns against 3.0 and 0.6) and the idle power ratio (60.7%
against 15%); both stand as pending rows under keys of our own.

Route-9 builds the base variant from synthesis to GDS with the flow of c4f39aa (`make final`, then two ECO
rounds), and its whole sign-off run, recorded as `bleak_ssp-base`, ends SIGNOFF OPEN: 28 checks pass and
`slack` stays open on hold alone (-0.058 ns at the fast corner, 2 endpoints). The third round is the flow's
`eco3` (margin 0.1 ns, added in c47037e); it ran by hand on a copy of the base variant's results as variant
`e3`, since the base run's sign-off was still reading them, and on that run's parasitics, the same `parasitics`
check of the same database that `make eco3` runs (not rerun through make here). It added 6 hold buffers and 53 clock buffers and sized nothing. The figures
below come from the runs named in each row, runs are described in `runs/`, and CI is `make ci` on a clean
checkout (passed on 2302ffd, 28 minutes).

| target | limit | measured | run, commit |
|---|---|---|---|
| bench | every run ends in BENCH PASS | pass, 16 of 16 items | sign-off `bench` on route-9 (base) |
| frame cycles (workload) | at most 256 | 251 | sign-off `bench`, RTL b97ae59 |
| RRDY to header latency | at most 9 cycles | 7 | sign-off `bench`, RTL b97ae59 |
| line and branch coverage | at least 90% | 97.5% of lines, 96.1% of branches | sign-off `coverage` on route-9 (base) |
| mutants, all and control | 85% and 70% | 90% and 95% (survivors 5, 20 and 26; control 93) | sign-off `mutants` on route-9 (base) |
| bench on both netlists | every run passes | 24 of 24 | sign-off `gatesim` on route-9 (base) |
| cells (planned 32,000) | at most 1.5 times | `size` passes (49,634 logic cells, 102,934 after synthesis) | sign-off `size` on route-9 (base) |
| flops and scan chains | chains of at most 800 | 12,124 flops, 15 core chains of at most 795 and the ring node's of 207 | route-9 |
| scan shift through every chain | no wrong bit | 16 chains, none wrong (longest 795) | `check-scan` on route-9 |
| control outputs after reset | never unknown | 13 known in all 400 cycles | `check-xprop`, RTL b97ae59 |
| flops behind clock gates | at least 90% | 92.1% (clk_core 93.0%, clk_ring 43.0%) | `check-gating` on route-9 (base and e3) |
| clock insertion and skew, slow corner | at most 3.0 ns and 0.6 ns | **3.126 ns (mean 2.714) and 0.768 ns, over**; clk_ring 1.120 and 0.389 ns | `check-clock` on route-9 (e3; base: the same maximum and skew) |
| clock tree fanout | at most 8 | none over 8 | sign-off `electrical` on route-9 |
| global routing | no overflow | none (23.55% of the edges' capacity used) | route-9 |
| detailed routing and antennas | no violation | none, in detailed routing and after each ECO round | route-9, sign-off `routing` and `antenna` pass |
| utilization | 50% (routed) | 49.86% (cells 1.523 mm2, macros 0.962 mm2, core 4.984 mm2); base 49.84% | `check-utilization` on route-9 (e3 and base) |
| setup, every corner and mode | no violation | worst 0.130 ns (functional, slow corner); base 0.160 ns | sign-off `slack` on route-9 (e3 and base) |
| hold, every corner | no violation | worst 0.046 ns (fast corner); base -0.058 ns at the fast corner, 2 endpoints | sign-off `slack` on route-9 (e3 and base) |
| clock slew at the typical corner | at most 150 ps | none over | sign-off `clocks` on route-9 (base) |
| slew, capacitance and fanout limits | none over | none over at any corner | sign-off `electrical` on route-9 (base) |
| static IR drop | at most 3% | 0.167% (2.0 mV) | sign-off `ir` on route-9 (base) |
| LVS | match | match, 12 of 12 items | sign-off `lvs` on route-9 (base) |
| DRC | no violation | none with the kit's main rules (extra rules left out, as at a release) | sign-off `drc` on route-9 (base) |
| final netlist against the RTL | proved equal | every point proved, 6 of 6 items | sign-off `rtl` on route-9 (base) |
| power, workload | reported | 70.4 mW (clock 32.7 mW, macros 16.0 mW) | sign-off `power` on route-9 (base) |
| idle power ratio | at most 15% | **60.7% (idle 34.5 mW, workload 56.8 mW), over**; base 60.5% | `check-idle-power` on route-9 (e3 and base) |
| timing ECO on the routed database | runs | three rounds on sign-off's parasitics, each rerouting only the nets it touches: setup -0.879 ns before them, +0.063 ns after the first, hold -0.058 ns after the second, setup +0.130 ns and hold +0.046 ns after the third | route-9 (base, e3) |
| whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 pass, recorded (e3); base: SIGNOFF OPEN, 28 pass, `slack` open (hold), recorded | route-9 (e3 and base) |

The die outline that brings the routed block to 50% utilization, from the cell area of route-9's third ECO round
(cells 1.523 mm2 and macros 0.962 mm2, 49.86% of the present core of 1,959.36 x 2,543.94 um), keeps the core's
height and narrows it by 5.28 um (11 sites) to 1,954.08 um (4,071 sites): core from (5.28, 7.56) to
(1,959.36, 2,551.5) um in a die of 1,964.72 x 2,560 um, for 49.996%.

### Closed

- Specification, interface and review documents; the two Murphi models and their findings as tests.
- The whole RTL at full size (128 tags), with the review's fixes and the second review's six cases settled and
  covered by bench runs.
- The bench: self-checking runs from the specification, passing from zero, all-ones and random power-up states,
  and on the synthesized and the final netlist.
- CI: `make ci` with the function checks, the flow through global placement, the early sign-off and the
  floorplan check.
- One level of clock gates: synthesis folds the RTL's unit gates into the flops' enables.
- Routing: with Metal4 closed over the macros and the middle of each macro channel kept free of cells, route-9
  routes globally without overflow and in detail with no router or antenna violation; sign-off's `routing`,
  `antenna`, `grid`, `placement`, `macros`, `drc` and `lvs` pass on it.
- Netlist against the RTL: with registers paired one to one (run synth-1), sign-off's `rtl` proves every point of
  the final netlist.
- Electrical limits and clock slew: `electrical` and `clocks` pass at every corner on route-9.
- Timing: setup passes at every corner and mode after the ECO rounds on sign-off's parasitics, and hold after
  the third.
- Sign-off: SIGNOFF PASS on route-9's third ECO round (variant `e3`), recorded.
- Utilization: 49.86% of the core after three ECO rounds.

### Open

- Clock insertion and skew: clk_core's latest register is clocked at 3.126 ns and its earliest at 2.358 ns
  (limits 3.0 and 0.6 ns). The latest registers sit under the root's register branch, whose eight delay
  buffers no ECO step can remove without clocking that branch's earliest register before the clock's earliest;
  a leaf there is fed through a 0.21 ns wire. The earliest registers are ungated ones on that same register
  tree (scheduler slot state, command data), which the ECO's early step, made for clock gates, does not reach:
  the register tree alone spans about 0.6 ns. The tree itself needs rework (a balanced register tree with
  shorter leaf wires, then fewer root delay buffers).
- The idle power ratio (60.7%): the always-running part of the clock tree carries most of the power (clock
  power 32.7 mW of 70.4 mW in the workload run), and the receive input registers load every word, valid or not.
- DRC runs the kit's main rules only: sign-off leaves out the extra rules at a release of over 10,000 cells,
  and with them the deck ran for over five hours on route-3's GDS without a verdict. Density is not checked.
- The block is about 1.5 times its planned cell count even at the smallest tag count.
- Weaknesses listed in the review table (open findings), and mutants that survive the bench (a link counter's
  saturation value, an inverted clock at one mask group's gate and the payload FIFO's empty check, each judged
  unobservable at the ports; in the control set, a stuck term of the scheduler port's scan mask, not analysed).
  Whether a connection end or a mode change alone is visible at the ports in the cancel term of the scheduler
  port was not analysed, and a DATA frame's one-cycle exposure is hit only by chance of the receive pattern.

## Running

The test command is `make ci` (what `.ci/run` calls on a clean checkout). It runs the bench, coverage and mutants
through the sign-off command beside the flow through global placement, then the early sign-off on the placed
database and the floorplan check, and prints how many of its two parts passed.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration run: 16 to 20 minutes on a clean checkout (commits 64c2032, 2143e22) |
| `make function` | `signoff run` on lock, design, bench, coverage and mutants |
| `make place` | the flow to detailed placement with setup repair (`build/flow`) |
| `make cts grt route eco1 eco2 eco3 final` | the later flow stages, each from the one before and each kept while its result is newer than its input; `eco1` to `eco3` are rounds of timing repair on the routed database, each on the parasitics of sign-off's `parasitics` check of the round before, rerouting only the nets that they touch (`make eco` runs all three) |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks (hours, outside CI) |
| `make checks` | the project's own checks on the built databases (scan shift, four-state, gated share, utilization, clock tree, idle power with its activity runs) |
| `make model` | the two Murphi models (rumur), outside CI |

`build/` holds every generated result and is never committed.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur from Debian's packages and a C compiler.

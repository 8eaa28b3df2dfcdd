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

The picture shows the routed database of run route-7 (RTL 4114618, flow bd670c1), drawn by
`scripts/layout_picture.py`: cells coloured by unit (port 0 link red, port 1 link orange, other port 0 units pink,
other port 1 units olive, scheduler blue, context store cyan, address table purple, buffer interface green, ring
node brown), other cells (top-level registers, repair and clock buffers) dark grey, SRAM macros light grey.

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
**RTL freeze is now declared at commit b97ae59**, and later RTL changes need a reason from a report, a review or
a failing test.

The design is **not signed off**. Route-7 (variant `r8`, RTL 4114618, flow bd670c1) is the last routed run from
the flow's start; its whole sign-off run passes 25 checks, `drc` and `lvs` among them. Two timing ECO rounds on
copies of it followed. The second one (variant `r8f`, flow 789b6cf) repairs on sign-off's own parasitics, and its
whole sign-off run, recorded in runs/signoff.csv, passes `electrical` and `clocks` at every corner and leaves
setup at -0.379 ns on 5 endpoints, but 176 nets that it added were left unrouted, so `routing`, `lvs` and
`parasitics` fail there. A third round with that fixed (variant `r8g`, flow 7bbc338) routes every net and, on the checks run on it,
misses setup by 0.122 ns at one clock-gate enable, hold by 3 ps at two fast-corner endpoints and one SRAM
input's slew limit by 3 ps (row "third timing ECO" below). Route-8, the first run of the register-pairing RTL with the new clock tree (run cts-1), routes globally without
overflow and meets functional setup there; its detailed routing was under way at this commit. The figures below
come from the runs named in each row, runs are described in `runs/`, and CI is `make ci` on a clean checkout
(passed on b97ae59).

| target | limit | measured | run, commit |
|---|---|---|---|
| bench, 12 runs | every run ends in BENCH PASS | pass, all 12 | sign-off `bench` on route-7 |
| frame cycles (workload) | at most 256 | 251 | sign-off `bench`, RTL 4114618 |
| RRDY to header latency | at most 9 cycles | 7 | sign-off `bench`, RTL 4114618 |
| line and branch coverage | at least 90% | pass | sign-off `coverage` on route-7 |
| mutants, all and control | 85% and 70% | pass, 27 of 30 and 20 of 20 (survivors 5, 20 and 25) | sign-off `mutants` on route-7, with the bench of 23103ba |
| bench on both netlists | every run passes | 24 of 24 | sign-off `gatesim` on route-7 |
| cells (planned 32,000) | at most 1.5 times | `size` passes | sign-off `size` on route-7 |
| flops and scan chains | chains of at most 800 | 12,170 flops, 15 chains of 797 or 798 and 1 x 207; register-pairing RTL 12,124 flops, longest core chain 795 | route-7; synth-1 (b97ae59) |
| scan shift through every chain | no wrong bit | 16 chains, none wrong (longest 798) | `check-scan` on route-7 |
| control outputs after reset | never unknown | 13 known in all 400 cycles | `check-xprop` on route-7 |
| flops behind clock gates | at least 90% | 91.8% (clk_core 92.7%, clk_ring 43.0%) | `check-gating` on route-7 |
| clock insertion and skew, slow corner | at most 3.0 ns and 0.6 ns | 3.75 ns (mean 3.27) and 0.90 ns; the new tree, at the tree stage only: 2.966 ns (mean 2.753) and 0.505 ns | `check-clock` on route-7 (route-5: 3.53 and 0.61); cts-1 (flow 4c88136) on route-7's placement, not routed |
| clock tree fanout | at most 8 | none over 8 | route-7, sign-off `electrical` fanout items pass |
| global routing | no overflow | none (route-6: 1,808 edges, route-5: 111) | route-7 |
| detailed routing and antennas | no violation | none, after five rounds and two antenna rounds | route-7, sign-off `routing` and `antenna` pass |
| utilization | 50% (routed) | 49.77% (cells 1.519 mm2, macros 0.962 mm2, core 4.984 mm2); second ECO 50.18% (cells 1.539 mm2), third ECO 50.27% (cells 1.544 mm2), over | `check-utilization` on route-7 (route-5: 49.44%) and on its ECO copies |
| setup, functional mode, slow corner | no violation | WNS -0.976 ns, 64 endpoints, 16.9 ns in all (route-5: -2.086 ns, 1,097 endpoints); second ECO -0.379 ns, 5 endpoints, 0.515 ns in all (a clock-gate enable) | sign-off `slack` on route-7 and on its second ECO copy |
| hold, every corner | no violation | -0.171 ns (slow), -0.091 ns (typical), -0.076 ns (fast); 26 to 101 endpoints; both ECO copies pass | sign-off `slack` on route-7 and its ECO copies |
| recovery and setup, shift mode | no violation | recovery -0.140 ns (70 endpoints, from rst_core_n), setup -0.113 ns (1, ring handshake); second ECO: recovery -0.036 ns (14), setup passes | sign-off `slack` on route-7 and on its second ECO copy |
| clock slew at the typical corner | at most 150 ps | 380 ps, 14 register clock pins over (route-5: 773 ps, 147); second ECO passes | sign-off `clocks` on route-7 and on its second ECO copy |
| slew, capacitance and fanout limits | none over | route-7: one SRAM output at 65.7 fF against 64 (route-5: 45, up to 105.6 fF); second ECO: none over at any corner | sign-off `electrical` on route-7 and on its second ECO copy |
| static IR drop | at most 3% | 0.20% on VDD, 0.16% on VSS | sign-off `ir` on route-7 |
| LVS | match | match, 12 of 12 items | sign-off `lvs` on route-7 |
| DRC | no violation | none with the kit's main rules (extra rules left out, as at a release) | sign-off `drc` on route-7 and route-5 |
| final netlist against the RTL | proved equal | route-7: 6 outputs, 2,544 registers and 2 SRAM inputs not proved, from register pairing (595 RTL registers without a partner); register-pairing RTL: every point proved on its first placement (a diagnostic, not a final netlist) | sign-off `rtl` on route-7; synth-1 (b97ae59) |
| idle power ratio | at most 15% | 53.5% (idle 27.5 mW, workload 51.4 mW) | `check-idle-power` on route-7 (route-5: 52.7%) |
| timing ECO on the routed database | runs | on a copy of route-7, every net routed again with no violation or antenna left; sign-off (slack, electrical, clocks, antenna): hold passes at every corner, setup -0.736 ns (71 endpoints), shift recovery -0.140 ns, electrical fails 12 of 19 items (buffers on rerouted wires at 383 fF against 300, two SRAM inputs at 1.66 ns of slew), clock slew as on route-7 (372 ps, 14 pins); its figures are recorded in runs/signoff.csv | route-7 copy (`r8e`), flow of this commit |
| second timing ECO, on sign-off's parasitics | runs | on a copy of the first ECO's database: electrical and clock slew pass at every corner, hold passes, setup -0.379 ns (5 endpoints), shift recovery -0.036 ns; 176 nets that it added were left unrouted (routing, lvs and parasitics fail); whole run recorded in runs/signoff.csv | route-7 copy (`r8f`), flow 789b6cf |
| third timing ECO | runs | on the second copy's database and sign-off parasitics, with one clock gate delayed and every net routed again after a whole global route: every net routed, antenna, routing, parasitics and clocks pass; setup -0.122 ns (2 endpoints, the delayed gate's enable), hold -0.002 ns and output hold -0.003 ns at the fast corner (1 each), one SRAM input at 0.598 ns of slew against 0.595; lvs, drc and the rest not run | route-7 copy (`r8g`), flow 7bbc338 |
| whole sign-off | SIGNOFF PASS | route-7: SIGNOFF FAIL, 25 pass, 4 open under pending rows (`electrical`, `slack`, `clocks`, `rtl`), `record` fails (runs/signoff.csv has no row for the run); second ECO: SIGNOFF FAIL, 22 pass, fail `routing`, `lvs`, `parasitics` (176 unrouted nets) and `electrical`, `clocks` (nothing fails under their pending rows), open `slack`, `rtl`, recorded | route-7 and its second ECO copy (`r8f`) |

The die outline that brings the routed block to 50% utilization, from the cell area of route-7's second ECO copy
(cells 1.539 mm2 and macros 0.962 mm2, 50.18% of the present core of 1,959.36 x 2,543.94 um), keeps the core's
height and widens it by 7.2 um to 1,966.56 um (4,097 sites): core from (5.28, 7.56) to (1,971.84, 2,551.5) um in a
die of 1,977.2 x 2,560 um, for 49.995%. The register-pairing netlist and the new clock tree will move it again.

### Closed

- Specification, interface and review documents; the two Murphi models and their findings as tests.
- The whole RTL at full size (128 tags), with the review's fixes and the second review's six cases settled and
  covered by bench runs.
- The bench: 12 self-checking runs from the specification, passing from zero, all-ones and random power-up states,
  and on the synthesized and the final netlist.
- CI: `make ci` with the function checks, the flow through global placement, the early sign-off and the
  floorplan check.
- One level of clock gates: synthesis folds the RTL's unit gates into the flops' enables, so the tree is no
  longer padded to match nested gates (insertion 4.82 to 3.16 ns, skew 1.60 to 0.69 ns).
- Routing: with Metal4 closed over the macros and the middle of each macro channel kept free of cells, route-7
  routes globally without overflow and in detail with no router or antenna violation, and sign-off's
  `routing`, `antenna`, `grid`, `placement`, `macros`, `drc` and `lvs` pass on it.
- Clock tree fanout: every tree buffer and gate drives at most 8 inputs, and no gate drives a long wire to its
  branch.
- Electrical limits and clock slew: the second ECO round, which sizes drivers on sign-off's own parasitics,
  passes `electrical` and `clocks` at every corner on route-7's second copy (route-7: one SRAM output over, 14
  clock pins over 150 ps); the third copy passes `clocks` and all but one SRAM input's slew.
- Sign-off configuration: the ports that the interface leaves unread or constant are listed with their reasons,
  so `structure` and `crossings` pass.

### Open

- Timing. Route-7's third ECO copy leaves functional setup at -0.122 ns on 2 endpoints, a clock-gate enable whose
  gate is clocked about 1.3 ns before the flops that launch it (a delay cell ahead of the gate's clock pin took
  it from -0.379 ns), and hold at -0.002 ns and output hold at -0.003 ns at the fast corner. Each round's repair
  read 0.15 to 0.26 ns better than sign-off after every net was routed again.
- Electrical. One SRAM data input of the third ECO copy has 0.598 ns of slew against 0.595 ns at the slow corner.
- Clock insertion and skew. Route-7's tree has 3.75 ns of insertion and 0.90 ns of skew against 3.0 and 0.6. The
  new tree (run cts-1: gates over spread loads split, SRAMs clocked early, span moves limited) meets both at the
  tree stage with 34 ps of insertion to spare, but has not been routed.
- `rtl`. Route-7 and its ECO copies keep the old netlist, whose merged, widened and re-encoded registers the check
  cannot pair. The register-pairing RTL and synthesis (run synth-1) pair every point on their first placement,
  and wait for a routed run.
- Utilization. The ECOs' sizing took route-7's copies to 50.18% and 50.27% of the core, over the 50% target.
- The idle power ratio: the always-running part of the clock tree dominates the idle power, and the receive
  input registers load every word, valid or not.
- DRC runs the kit's main rules only: sign-off leaves out the extra rules at a release of over 10,000 cells,
  and with them the deck ran for over five hours on route-3's GDS without a verdict. Density is not checked.
- The block is about 1.5 times its planned cell count even at the smallest tag count.
- Weaknesses listed in the review table (open findings), and mutants that survive the bench (a link counter's
  saturation value, an inverted clock at one mask group's gate and the payload FIFO's empty check, each judged
  unobservable at the ports). The fourth, a stuck cancel term in the scheduler port that survived once the RTL
  changed the link's timing, is caught by a longer ABORT sweep in `response_abort`. That sweep catches the
  ABORT part of the cancel alone: whether a connection end or a mode change alone is visible at the ports was
  not analysed, and a DATA frame's one-cycle exposure is still hit only by chance of the receive pattern.

## Running

The test command is `make ci` (what `.ci/run` calls on a clean checkout). It runs the bench, coverage and mutants
through the sign-off command beside the flow through global placement, then the early sign-off on the placed
database and the floorplan check, and prints how many of its two parts passed.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration run: 16 to 20 minutes on a clean checkout (commits 64c2032, 2143e22) |
| `make function` | `signoff run` on lock, design, bench, coverage and mutants |
| `make place` | the flow to detailed placement with setup repair (`build/flow`) |
| `make cts grt route eco1 eco2 final` | the later flow stages, each from the one before and each kept while its result is newer than its input; `eco1` and `eco2` are rounds of timing repair on the routed database, each on the parasitics of sign-off's `parasitics` check of the round before, rerouting only the nets that they touch (`make eco` runs both) |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks (hours, outside CI) |
| `make checks` | the project's own checks on the built databases (scan shift, four-state, gated share, utilization, clock tree, idle power with its activity runs) |
| `make model` | the two Murphi models (rumur), outside CI |

`build/` holds every generated result and is never committed.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur from Debian's packages and a C compiler.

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

The picture shows the routed database of run route-5 (RTL 166f061, synthesis e9a7511, flow 35ad8c8), drawn by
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
was first declared at commit 166f061, and every routed database below comes from that RTL. Two RTL changes
followed with reasons from route-4's and route-5's timing reports: registered ready pins (review finding W4) and
a later CRC dword in the link transmitter (commits 5ec99a6 and 9c5f79a). **RTL freeze is now declared at commit
4114618**, and later RTL changes need a reason from a report, a review or a failing test. The new RTL has
reached global routing only (route-6).

The design is **not signed off**. Route-5 (variant `r5`) is the best database: routed with no router or antenna
violation, and the sign-off command passes on it in every check but `electrical`, `slack`, `clocks` and `rtl`
(`drc` was not run on it). The figures below come from the runs and commits named in each row, runs are
described in `runs/`, and CI is `make ci` on a clean checkout.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench, 12 runs | every run ends in BENCH PASS | pass, all 12 | sign-off `bench` on route-5, 35ad8c8 |
| frame cycles (workload) | at most 256 | 252 (251 with the new RTL) | sign-off `bench`, 35ad8c8 (4114618) |
| RRDY to header latency | at most 9 cycles | 6 (7 with the new RTL) | sign-off `bench`, 35ad8c8 (4114618) |
| line and branch coverage | at least 90% | pass | sign-off `coverage` on route-5, 35ad8c8 |
| mutants, all and control | 85% and 70% | pass, 27 of 30 and 20 of 20 (survivors 5, 20 and 25) | sign-off `mutants` on RTL 4114618 with the bench of this commit |
| bench on both netlists | every run passes | 24 of 24 | sign-off `gatesim` on route-5 |
| cells (planned 32,000) | at most 1.5 times | `size` passes | sign-off `size` on route-5 |
| flops and scan chains | chains of at most 800 | 11,950 flops, 15 x 782 and 1 x 207; new RTL 797 and 798 | route-5; route-6 |
| scan shift through every chain | no wrong bit | 16 chains, none wrong | `check-scan` on route-3 and route-5 |
| control outputs after reset | never unknown | 13 known in all 400 cycles | `check-xprop` |
| flops behind clock gates | at least 90% | 91.7% (clk_core 92.5%, clk_ring 43.0%) | `check-gating` on route-3 and route-5 |
| clock insertion and skew, slow corner | at most 3.0 ns and 0.6 ns | 3.53 ns (mean 3.24) and 0.61 ns | `check-clock` on route-5 (route-3: 3.16 and 0.69) |
| clock tree fanout | at most 8 | none over 8 (route-3: 25 buffers at 16 or 32) | route-5 |
| global routing | no overflow | 111 edges at the port 0 transmit channel's mouths | route-5 (route-6: 1,808) |
| detailed routing and antennas | no violation | none, after six rounds and three antenna rounds | route-5, sign-off `routing` and `antenna` pass |
| utilization | 50% (routed) | 49.44% (cells 1.502 mm2, macros 0.962 mm2, core 4.984 mm2) | `check-utilization` on route-5 (route-3: 49.57%) |
| setup, functional mode, slow corner | no violation | WNS -2.086 ns, 1,097 endpoints, 421.5 ns in all | sign-off `slack` on route-5 |
| hold, every corner | no violation | -0.357 ns (slow), 216 to 436 endpoints | sign-off `slack` on route-5 |
| recovery, shift mode | no violation | -0.474 ns, 36 endpoints | sign-off `slack` on route-5 |
| clock slew at the typical corner | at most 150 ps | 773 ps, 147 register clock pins over | sign-off `clocks` on route-5 |
| SRAM output load | at most 64 fF | 45 pins over, worst 105.6 fF; one SRAM input at 0.84 ns of slew | sign-off `electrical` on route-5 |
| static IR drop | at most 3% | 0.23% on VDD, 0.19% on VSS | sign-off `ir` on route-5 |
| LVS | match | match, 12 of 12 items | sign-off `lvs` on route-5 |
| DRC | no violation | not finished: the deck ran for over five hours on the GDS | sign-off `drc` on route-3 |
| final netlist against the RTL | proved equal | 6 outputs, 2,624 registers and 2 SRAM inputs not proved, from register pairing | sign-off `rtl` on route-5 |
| idle power ratio | at most 15% | 52.7% (idle 27.8 mW, workload 52.9 mW) | `check-idle-power` on route-5 (route-3: 59.8%) |
| timing ECO on the routed database | runs | repair on the copy's extracted routes: setup -1.580 to -0.863 ns, hold -0.367 to +0.030 ns (merged constraints); every net routed again to no violation, then the antenna round stopped with DRT-0352 and no database was written | route-5 copy, 35ad8c8 and later |
| whole sign-off | SIGNOFF PASS | route-3 (every check): 19 pass, 8 fail, `drc` unfinished; route-5: every check but `drc`, 4 fail | route-3, route-5 |

The die outline that brings the routed block to 50% utilization is given in the route-5 record, section
"Floorplan target".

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
- Routing: with Metal4 closed over the macros from global routing on, route-5 routes with no router or antenna
  violation, and sign-off's `routing`, `antenna`, `grid`, `placement` and `macros` pass on it.
- Clock tree fanout: every tree buffer and gate drives at most 8 inputs, and no gate drives a long wire to its
  branch.
- Sign-off configuration: the ports that the interface leaves unread or constant are listed with their reasons,
  so `structure` and `crossings` pass.

### Open

- Timing. On route-5, setup misses by 2.09 ns in the functional mode, worst in the link transmitter's dword
  assembly, and hold by 0.36 ns, worst at an SRAM address input. The RTL changes above take the functional TNS
  after the tree from -99.2 to -8.1 ns (route-6), and the ECO's repair reached +0.030 ns of hold before it routed
  again; neither has reached a routed database that sign-off has read.
- Routability of the macro column. Nets from a channel to logic north or south of the column can only leave
  through the channel's mouths, since Metal4 is closed over the SRAMs. Route-5 kept that to 111 edges, but
  route-6's placement of the new RTL overflowed 1,808 edges in the port 1 receive channel. The channels need
  more room, or fewer cells in them.
- Clock slew. The last level of some gated branches drives registers up to 850 um apart (147 pins over 150 ps
  at the typical corner), and the tree misses the plan's 3.0 ns insertion by 0.53 ns (route-5).
- SRAM outputs. 45 SRAM data outputs drive more than their 64 fF limit; design repair on the routed database
  buffers them, but only the ECO runs it there.
- `rtl`. The check cannot pair registers that synthesis merged, widened or re-encoded. A co-simulation of the
  RTL and the synthesized netlist under the whole bench showed no difference (route-3 record, section "Whole
  sign-off"). Mapping memories to flops after flattening, keeping every flop and leaving state machines alone in
  synthesis should let it pair them; with the new RTL's scan chains at 798 of 800 flops, kept flops may not fit
  in 15 chains.
- The idle power ratio: the always-running part of the clock tree dominates the idle power, and the receive
  input registers load every word, valid or not.
- DRC on route-5 was not run: the deck took over five hours on route-3's GDS.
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
| `make cts grt route eco final` | the later flow stages, each from the one before and each kept while its result is newer than its input; `eco` is timing repair on the routed database |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks (hours, outside CI) |
| `make checks` | the project's own checks on the built databases (scan shift, four-state, gated share, utilization, clock tree, idle power with its activity runs) |
| `make model` | the two Murphi models (rumur), outside CI |

`build/` holds every generated result and is never committed.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur from Debian's packages and a C compiler.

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

The picture shows the routed database of run route-3 (RTL 166f061, synthesis a88fcb3, flow e9a7511), drawn by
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
is declared at commit 166f061: later RTL changes need a reason from a report, a review or a failing test. The
design is **not signed off**. Route-3 gives the first routed database and GDS (with 358 router violations). The
figures below come from the runs and commits named in each row, runs are described in `runs/`, and CI is
`make ci` on a clean checkout.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench, 12 runs | every run ends in BENCH PASS | pass, all 12 | sign-off `bench`, e9a7511 |
| frame cycles (workload) | at most 256 | 252 | sign-off `bench`, e9a7511 |
| RRDY to header latency | at most 9 cycles | 6 | sign-off `bench`, e9a7511 |
| line and branch coverage | at least 90% | pass | sign-off `coverage`, e9a7511 |
| mutants, all and control | 85% and 70% | pass (survivors 5, 20 and 25) | sign-off `mutants`, e9a7511 |
| bench on the synthesized netlist | every run passes | 12 of 12 | sign-off `gatesim`, a88fcb3 |
| cells (planned 32,000) | at most 1.5 times | 102,106 with synthesis buffers, `size` passes | sign-off `size`, a88fcb3 |
| flops and scan chains | chains of at most 800 | 11,950 flops, 15 x 782 and 1 x 207 | route-3, a88fcb3 |
| flops behind clock gates | at least 90% | 91.7% (clk_core 92.5%, clk_ring 43.0%), 267 to 277 gates, none behind another | route-3, route-4 |
| clock insertion and skew, slow corner | at most 3.0 ns and 0.6 ns | 3.16 ns (mean 2.79) and 0.69 ns | route-3, a88fcb3 |
| setup after the tree, functional mode | no violation | WNS -0.308 ns, TNS -7.2 ns (estimated parasitics) | route-3, a88fcb3 |
| setup on global routes, functional mode | no violation | WNS -1.356 ns, TNS -341 ns | route-4, e9a7511 |
| hold after repair | no violation | +0.024 ns after the tree; -0.524 ns on route-4's global routes | route-3, route-4 |
| global routing | no overflow | 493 edges (route-3), 102 edges (route-4) | route-3, route-4 |
| utilization | 50% (routed) | 49.57% routed (route-3); 49.85% at global routing (route-4) | route-3, route-4 |
| idle power ratio | at most 15% | 59.8% on route-3's tree (estimated parasitics) | route-3, 601c416 |
| detailed routing | no violation | 358 router violations, all but four Metal4 shorts over the port 0 transmit SRAMs; antennas repaired | route-3, e9a7511 flow |
| static IR drop (flow's own estimate) | at most 3% | 1.26% worst on VDD | route-3, e9a7511 flow |
| sign-off layout checks on the routed database | pass | `placement`, `macros`, `grid` and `antenna` pass; `routing` was stopped unfinished at hand-in | route-3, `signoff run --only` |
| whole sign-off | SIGNOFF PASS | not run on a routed database yet | none |
### Closed

- Specification, interface and review documents; the two Murphi models and their findings as tests.
- The whole RTL at full size (128 tags), with the review's fixes and the second review's six cases settled and
  covered by bench runs. RTL freeze at 166f061.
- The bench: 12 self-checking runs from the specification, passing from zero, all-ones and random power-up states,
  and on the synthesized netlist.
- CI: `make ci` with the function checks, the flow through global placement, the early sign-off and the
  floorplan check.
- One level of clock gates: synthesis folds the RTL's unit gates into the flops' enables, so the tree is no
  longer padded to match nested gates (insertion 4.82 to 3.16 ns, skew 1.60 to 0.69 ns).

### Open

- Timing. Setup misses in the functional mode, worst in the link transmitter's dword assembly (19 to 24 logic
  levels into `entry_data` and `phyN_tx_data`) and at the ready inputs (`stsq_ready`, `axis_rx_tready`), which
  select the next word for hundreds of registers in their own cycle (review finding W4). Both want RTL changes,
  a pipeline stage in the transmitter and a registered ready. The timing ECO on the routed database
  (`flow/eco.tcl`, `make eco`) is written but has not been run yet.
- Routing. Global routing still sends a few nets across the port 0 transmit SRAMs at the crowded mouths of
  their channel, and detailed routing leaves Metal4 shorts there, against the SRAMs' supply pins and the Metal4
  obstructions. The channel holds about 270 port 0 link flops that the plan puts in the west strip.
- The clock tree misses the plan's 3.0 ns insertion and 0.6 ns skew by 0.16 ns and 0.09 ns (route-3).
- The idle power ratio is 59.8% against 15%: the always-running part of the clock tree is 72% of the idle
  power (every clock buffer is `sg13g2_buf_16`), and the receive input registers load every word, valid or not.
- The block is about 1.5 times its planned cell count even at the smallest tag count.
- Weaknesses listed in the review table (open findings W1 to W5), and mutants that survive the bench (a link
  counter's saturation value, an inverted clock at one mask group's gate and the payload FIFO's empty check,
  each judged unobservable at the ports).
## Running

The test command is `make ci` (what `.ci/run` calls on a clean checkout). It runs the bench, coverage and mutants
through the sign-off command beside the flow through global placement, then the early sign-off on the placed
database and the floorplan check, and prints how many of its two parts passed.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration run: 16 to 20 minutes on a clean checkout (commits 64c2032, 2143e22) |
| `make function` | `signoff run` on lock, design, bench, coverage and mutants |
| `make place` | the flow to detailed placement with setup repair (`build/flow`) |
| `make cts grt route eco final` | the later flow stages, each from the one before; `eco` (timing repair on the routed database) has not been run yet |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks (hours, outside CI) |
| `make checks` | the project's own checks on the built databases (scan shift, four-state, gated share, utilization, clock tree, idle power with its activity runs) |
| `make model` | the two Murphi models (rumur), outside CI |

`build/` holds every generated result and is never committed.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur from Debian's packages and a C compiler.

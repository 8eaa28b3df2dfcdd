=======================
Bleak-SSP specification
=======================

Bleak-SSP is the SAS-2 target side of an enterprise disk controller. It has two independent SAS ports, each with
its own link layer, frame buffers and SSP frame parser, and one transport engine that both ports share. The engine
keeps the tag contexts and runs the transfer scheduler, which decides which tag sends the next XFER_RDY, DATA or
RESPONSE frame on each port. Received payload leaves on a 64-bit AXI4-Stream to the buffer manager and transmit
payload arrives on another one. Firmware posts commands and takes events on two 64-bit valid/ready queues and
configures the block over a register ring.

Each port exchanges two dwords per cycle in each direction with a PHY wrapper outside the block. The wrapper owns
8b/10b, rate matching and the clock crossing, so at 6 Gb/s it offers a word in about 15 of every 28 cycles. All
logic except the ring node runs on the 140 MHz core clock.

The block is built flat as one level, ``bleak_ssp``, in IHP SG13G2 with OpenROAD-flow-scripts and our own floorplan,
power grid, clock and repair hooks. It was planned at about 32,000 standard cells and synthesizes to about 47,500,
with 11 SRAM macros. Everything seen at the pins and registers is defined in *Bleak-SSP interface*. This document
covers the structure, the timing and the physical plan.

Design
======

Units
-----

=================== ========= ============================================================== ===============
unit                instances job                                                            cells (plan)
=================== ========= ============================================================== ===============
``ssp_link``        2         primitives, scrambler, CRC-32 at two dwords a cycle, OPEN and  7,000 each
                              CLOSE, RRDY credit, ACK/NAK balance, header staging, transmit
                              frame register
``ssp_parser``      2         SSP header decode, COMMAND, TASK and DATA dispatch, checks     1,200 each
``ssp_sched``       1         ready vectors, rotating pick, credit, interlock, header build, 7,500
                              connection requests, payload requests, outstanding frames
``ssp_ctx_store``   1         tag contexts of 96 bits, arbitration, read-modify-write with   1,500
                              bypass
``ssp_rxbuf``       2         receive buffer control around two 256x32 two-port macros       600 each
``ssp_txbuf``       2         transmit buffer control around two 256x32 two-port macros      600 each
``ssp_addr_table``  1         64 initiator SAS addresses, lookup and learning at OPEN        300
``ssp_bufif``       1         both AXI4-Streams, both queues, status FIFO, pin register      3,000
                              slices
``ssp_ring_node``   1         ring node, register file, handshake into the core domain,      1,500
                              interrupt
=================== ========= ============================================================== ===============

The estimate adds up to about 33,000 cells, of which about 8,600 are flops. The measured figures are given under
"Tag count" below. SRAMs, clock gates and synchronizers
are only used through the wrappers ``ssp_sram_2p256x32``, ``ssp_sram_1p256x48``, ``ssp_sram_1p64x64``,
``ssp_clock_gate``, ``ssp_sync`` and ``ssp_reset_sync``.

Receive path
------------

A dword pair is registered at the PHY pins with no logic in front. The link decodes primitives lane by lane,
finds frame boundaries in either lane, skips primitives that sit between data dwords, descrambles the data dwords
and runs the CRC over two dwords a cycle. Header dwords go to the parser and payload goes into the receive buffer.

The receive buffer keeps payload only, in two 1 KB slots per port, so it holds two maximum DATA payloads. The link
grants one RRDY for each free slot. At EOF the link answers ACK for a good frame and NAK for a bad one. A kept
frame is drained to ``axis_rx`` once its ACK has entered the link's output queue, or once its connection has ended
before that. In that second case the initiator saw no ACK and may send the frame again. We still forward it, because
the parser has already committed its offset to the context and the receive path cannot undo that. The resent
copy then fails the DATA check on the offset, is ACKed and dropped, and raises a protocol error, so the buffer
manager gets the payload exactly once. A COMMAND or TASK frame in the same place has no such check and reaches
firmware twice if the initiator sends it again with the same TAG, so firmware must take a second command whose
initiator and TAG are already in flight as the same command. The protocol error on the resent DATA copy is
likewise expected after a lost connection. Slots are freed in the order of their
frames, so a NAKed frame's slot is freed, and its RRDY sent, only after the frame before it has left its slot.

The parser sorts frames by type. COMMAND and TASK frames go out whole, led by a descriptor beat that names the
initiator, its TAG and the port. For a DATA frame the parser asks the scheduler at the header whether the context
is a WRITE on this port expecting this offset and length, then commits the frame at a good EOF or drops it at a bad
one. A frame that fails the check is still ACKed when its CRC is good, but its payload is dropped and a protocol
error is flagged.

For example, a 1,024-byte DATA frame for context 17 at offset 4,096 arrives on port 1. The check passes, the CRC is
good, the link sends ACK and one RRDY once the slot drains, and the buffer manager receives 128 beats of kind
WRITE_DATA with port 1 and tag 17 in ``tuser``. When the context's whole length has arrived, the scheduler posts
WRITE_DONE.

``ssp_bufif`` merges both ports' frames and the payload requests onto ``axis_rx``. Frames are not interleaved with
each other, but a single-beat payload request can sit between two beats of a frame.

Transmit path
-------------

Firmware posts READ, WRITE, RESPONSE or ABORT on the command queue. The scheduler writes the context and marks the
tag ready on its port. Its engine does one context operation at a time and takes a command out of its command queue
only when no report, retire or flush operation waits (a payload operation waits behind the command), so that status
and acknowledgements are never held up by firmware. The time from a command's handshake on ``cmdq`` to its
tag being ready therefore has no fixed bound under load (68 cycles for a WRITE under the release sweep of the latency
bench run); the requirements bound no command intake, and the RRDY loop below counts from a staged frame.
XFER_RDY frames and RESPONSE frames without data carry only inline dwords that the scheduler
builds from the context. DATA payload and RESPONSE data come from the buffer manager one frame at a time. When a
transmit slot is free the scheduler reserves it, and the transmit buffer sends a payload request (port, context,
offset, length) as a single beat on ``axis_rx``. The buffer manager answers on ``axis_tx`` with exactly that
payload, which the transmit buffer writes into the reserved slot. Once the slot is loaded, the tag is ready for its
frame. Because a request is only issued for a reserved slot, ``axis_tx`` never waits for room and a port whose
initiator withholds credit cannot hold up the other port.

Each port has one staged frame at its link. The scheduler builds it from the context and loads it into the link's
staging register as plain fields: frame type, the initiator's TAG, the context, a transmit slot and payload
length, and two variable dwords. The first is a DATA frame's offset, an XFER_RDY's requested offset or a
RESPONSE's status dword, and the second is an XFER_RDY's write data length or a RESPONSE's data length. Every other
inline dword is constant. The staged frame's initiator index stays in the scheduler, which releases the frame when
all of the following hold:

* a connection is open to the frame's initiator and the port has RRDY credit,
* the previous frame's EOF has been sent,
* the staged frame was loaded at least 5 cycles earlier,
* fewer than 8 frames are unacknowledged on the port,
* every frame sent before it has been acknowledged, if it is an XFER_RDY, a RESPONSE, or a DATA frame whose tag
  differs from the previous frame's (the SSP interlock).

At release the link copies the staged frame into its transmit frame register, so staging is free at once. In the
cycle after the release it builds SOF and header dword 0 from the staged fields, scrambles the dword with the
first key after SOF, which is a constant, and starts the CRC over it. When the output queue has no room in that
cycle, the start waits and is then built from the frame register, because staging may already hold the next
frame. The frame register sends the rest of the header and builds the inline dwords a pair at a time from the
number of dwords left. For DATA the payload reads from the slot start on the release pulse itself, so the first
payload dword is ready before the header ends.

In the release cycle the scheduler decrements the credit, commits the context update, clears the ready bit, and
picks the next frame among the port's ready tags of the connected initiator. The pick rotates, and the pointer
moves past the picked tag. While the last tag sent still has DATA ready, the pick stays on it, so a long read
streams without waiting for ACKs. The picked tag's context is read, and the staged fields are built and loaded
into staging within 5 cycles.
The shortest frame we send (an XFER_RDY of 12 dwords) takes at least 6 cycles, so frames of different tags can go
back to back whenever the interlock allows.

Because the context and the ready bit are only committed at release, a staged frame can be withdrawn without
losing anything. It is cancelled when its connection closes, when an OPEN is rejected, and when another
initiator's OPEN is accepted. Its tag stays ready and the scheduler picks again.

Connections
-----------

When a port has ready tags for an initiator and no connection, the scheduler asks the link to open one. The link
reads the initiator's address from the address table and sends the OPEN address frame. After an OPEN_REJECT, an
open timeout or a BREAK that arrives while our OPEN waits for initiator X, the port frees the transmit slots loaded
for X (those tags go back to needing payload) and serves other initiators' tags first, until a connection to X
succeeds. Without this, an unreachable initiator would keep both slots and stall the port. The link tells the
scheduler whether a failed request was rejected in one of these ways or only dropped (a lost collision, an incoming
OPEN handled first). A dropped request frees nothing and is repeated after the back-off. When the payload given back
sends a READ back to an earlier offset, the context's slot holding a later frame is given back too, and no DATA frame
of a tag is built while one of its slots waits for this.

The scheduler also decides when the port sends DONE. It does so when nothing is staged or ready for the connected
initiator, no payload request of it is outstanding and all frames are acknowledged, either for ``IDLE_TIMEOUT``
cycles or at once after the initiator's DONE, and when credit is blocked with a frame waiting and all frames
acknowledged. A tag whose payload has not been requested yet is not waited for, because both transmit slots may hold
another initiator's payload, and waiting could then deadlock. The DONE request travels the same registered path as a
release, and no release follows it in that connection, so a frame can never leave after our DONE. The link never
starts DONE on its own. Both ports may hold connections to the same initiator at the same time, while a context
always belongs to one port.

Errors
------

The block never retransmits. The scheduler keeps every released and unacknowledged frame in a FIFO of 8 entries per
port (context, frame type, offset, slot). An ACK retires the oldest entry. A NAK fails the oldest entry, and an
ACK/NAK timeout or a lost connection fails all of them. A failed frame frees its slot, clears the context's ready
state and stops the context's transfer, and FRAME_FAILED is posted. Frames of that context released after the failed
one are failed too, and a payload error also fails the context's lower frames that are loaded and not released, so
the failed part of a transfer is always one run from the lowest failed offset on, also when the failures are
reported out of offset order. The context
is kept, and firmware either re-posts the command or aborts it.

RRDY loop
---------

An RRDY at a port's receive pins must put the next staged frame's first header dword on that port's transmit pins
within 9 cycles. The limit counts from the later of the RRDY and the ACK or NAK that balances the last outstanding
frame, because the interlock may hold the frame until then.

===== ==================================================================================================
cycle RRDY, or the balancing ACK, to the first header dword
===== ==================================================================================================
0     the primitive is on ``phyN_rx_data`` and is sampled at the end of the cycle
1     input register
2     primitive decode register
3     event registered at the scheduler (first crossing of the macro column)
4     release, credit decrement and next pick registered
5     release registered at the link (second crossing)
6     SOF and header dword 0, already scrambled, in the link's built word register
7     SOF and header dword 0 in the output register and on ``phyN_tx_data``
===== ==================================================================================================

SOF and header dword 0 replace a word in the output register that the wrapper has not taken yet if it is an idle
pair or a word of our own RRDY, ACK and NAK. The link lets only one such word of its own into the queue at a time,
so SOF never waits behind two of them, and a replaced word is sent again after the frame's EOF, ahead of any other
primitive, except that an RRDY in it is dropped once the initiator's DONE has arrived. The count therefore holds for
any ``phyN_tx_ready`` pattern. A frame whose predecessor's EOF the wrapper still holds waits for that EOF, and the
limit does not apply then, because the frame is held by its predecessor and not by credit or the interlock. Two
cycles remain against the limit, and each crossing of the column gets a full cycle. The built word register holds
every word for one cycle, so that a frame's CRC dword is added from the CRC register instead of being computed in
the same cycle as the word. The latency bench run reports the worst case as the figure ``rrdy_latency``.

Throughput
----------

At 6 Gb/s a port carries 150 M dwords/s, and a port's lane pair can carry 280 M dwords/s at 140 MHz, so the
wrapper fills 15 of every 28 cycles (54%). A 1,024-byte DATA frame is 256 payload dwords, 6 header dwords, the CRC,
SOF and EOF, which is 265 dwords or 132.5 words, and takes 132.5 x 28 / 15 = 247 cycles at that rate.

=============================== ================ ===============================================
case, 1,024-byte DATA frames    cycles a frame   stream use
=============================== ================ ===============================================
one port transmitting (read)    247              128 beats on ``axis_tx`` (52%), one request
                                                 beat on ``axis_rx``
one port receiving (write)      247              128 beats on ``axis_rx`` (52%)
both ports receiving            about 256        ``axis_rx`` asked for 104%, each port gets half
=============================== ================ ===============================================

Two ports receiving at 6 Gb/s deliver 2 x 1,024 / 247 = 8.3 bytes of payload a cycle against the stream's 8, which
is about 104%. In that case the stream sets the pace, the receive slots drain a little slower than they fill and
the links hold back RRDY, so each port gets about half of the stream and nothing is lost. One port receiving while
the other transmits, which is the drive's normal busy case, fits with room to spare. The sustained workload run
measures the mean cycles per DATA frame of the worse port against a limit of 256.

Tag count
---------

The block supports 128 contexts, which the requirements accept, so ``NUM_TAGS`` is 128 and elaboration stops
with an error for any other value. The context macros keep 256 words, and the upper 128 hold each context's other
next offset (the read or the write one), so a larger count would leave no room for it.

``NUM_TAGS`` is also the parameter that moves size most. It sets the ready vectors, the per-tag initiator index and
port that the scheduler keeps in flops for its connection mask, and the width of the pick. At 256 tags the first
synthesis gave about 52,200 cells and 13,826 flops. At 128 tags the RTL of the transmit link fix (commit 1d3873c,
flow synthesis of run route-14) gives 50,462 cells, 12,192 flops and 292 clock gates, besides the 11 SRAMs. Both
cell counts leave out the buffers that synthesis inserts (104,844 cells with them at 128 tags), because the flow
removes those before placement. The block is still about 1.5 times the planned cell count, so the outline under
"Floorplan" is sized from the measured area, not from the plan.

Logic depth
-----------

At the slow corner a loaded IHP gate takes about 0.3 ns, and a scan flop's clock-to-output and setup take about
0.75 ns together. The cycle of 7.142 ns less 0.21 ns of setup uncertainty and the flop overhead leaves about
6.2 ns, or 18 to 22 gate levels between flops. Every unit is pipelined to that. The one budgeted exception is the
scheduler's rotating pick over ``NUM_TAGS`` ready bits with its pointer update and credit decrement, which must
complete in one cycle. It runs deeper, so the scheduler is placed as one compact group with its ready-vector flops
around the pick. The links' transmit CRC paths also run deeper than the budget, which is an open finding in
*Bleak-SSP design review*.

Protocol models
---------------

The link protocol and the scheduler pipeline are model-checked in Murphi before their RTL is written, at the
smallest size at which requests collide. Both check ownership of contexts and slots, data, frame order and
deadlock. They run with ``make model``, outside CI, and every counterexample becomes a bench test.

The link message model holds one port, two initiators behind it and three tags (one of them an XFER_RDY), with
credit up to 2 and two outstanding frames. It covers OPEN in both directions with collision, reject and timeout,
RRDY credit, frames answered by ACK and NAK, the cancel of a staged frame, DONE, CLOSE and BREAK. A message that a
state does not expect is an error. It leaves out the second port and the payload. The plain rules failed in five
places, and the model keeps a switch for each to reproduce the counterexample:

* A BREAK can cross our CLOSE or our OPEN on the wire, so the link answers a BREAK with BREAK in every state.
* After the link sends BREAK it waits for the BREAK in reply before it opens or accepts again. Otherwise the reply
  to the old connection lands in the next one.
* An open timeout sends BREAK, so that a late OPEN_ACCEPT cannot open a connection the port has given up.
* Frames failed behind a NAKed frame of the same tag keep their place in the outstanding FIFO until their own ACK
  or NAK arrives, so later acknowledgements still match their frames.
* A staged frame is cancelled when another initiator's OPEN is accepted.

The scheduler pipeline model follows the pick, staging, release, commit and ACK/NAK balance cycle by cycle, with
their tables and only the stalls and bypasses stated here. It leaves out DONE, which the link message model
covers.

Memories
========

============================================== ===================================== ===== =======================
instance                                       macro                                 count use
============================================== ===================================== ===== =======================
``u_port{0,1}.u_rxbuf.u_{even,odd}.u_macro``   ``RM_IHPSG13_2P_256x32_c2_bm_bist``   4     receive payload
``u_port{0,1}.u_txbuf.u_{even,odd}.u_macro``   ``RM_IHPSG13_2P_256x32_c2_bm_bist``   4     transmit payload
``u_sched.u_ctx_store.u_ram_low.u_macro``      ``RM_IHPSG13_1P_256x48_c2_bm_bist``   1     tag context [47:0]
``u_sched.u_ctx_store.u_ram_high.u_macro``     ``RM_IHPSG13_1P_256x48_c2_bm_bist``   1     tag context [95:48]
``u_addr.u_ram.u_macro``                       ``RM_IHPSG13_1P_64x64_c2_bm_bist``    1     initiator SAS addresses
============================================== ===================================== ===== =======================

Each buffer macro pair holds a port's two 1 KB slots, with even dwords in one macro and odd dwords in the other, so
a 64-bit beat is one write and a lane pair one read. The two-port macros write on port A and read on port B. The
wrappers tie the BIST pins low, tie ``A_DLY`` and ``B_DLY`` high and set every bit-mask bit.

Read and hold budgets
---------------------

The figures below are from the macros' own Liberty files, slow (1.08 V, 125 C) and fast (1.32 V, -55 C). Ranges
span the tables' clock and input slews (8 to 595 ps) and output loads. The value in parentheses is at 107 ps on both
slews.

========================= ========================= ========================= =========================
figure (ns)               2P 256x32                 1P 256x48                 1P 64x64
========================= ========================= ========================= =========================
clock to DOUT, slow       5.15 to 5.57              5.15 to 5.57              5.04 to 5.46
clock to DOUT, fast       1.87 to 2.03              1.89 to 2.05              1.85 to 2.01
ADDR setup, slow          -1.27 to -0.07            -1.27 to -0.07            -1.27 to -0.07
ADDR hold, slow           0.17 to 1.38 (0.85)       0.17 to 1.38 (0.85)       0.17 to 1.38 (0.85)
ADDR hold, fast           -0.01 to 0.64 (0.34)      -0.01 to 0.64 (0.34)      -0.01 to 0.64 (0.34)
DIN setup, slow           -1.09 to -0.34            -1.13 to -0.39            -1.10 to -0.31
DIN hold, slow            0.45 to 1.20 (0.98)       0.50 to 1.25 (1.02)       0.41 to 1.22 (0.99)
DIN hold, fast            0.08 to 0.46 (0.36)       0.10 to 0.49 (0.38)       0.08 to 0.48 (0.37)
MEN and WEN setup, slow   up to 0.97                up to 0.97                up to 0.97
MEN and WEN hold, slow    up to 0.91                up to 0.91                up to 0.91
========================= ========================= ========================= =========================

Read. The slowest clock-to-DOUT at the slow corner is 5.57 ns, and 5% OCV makes it 5.85 ns. With 0.21 ns of setup
uncertainty and about 0.2 ns of setup at the capturing scan flop (``sg13g2_sdfrbpq_1``), 7.142 - 0.21 - 5.85 - 0.2
leaves about 0.9 ns for wire and for a macro clock that arrives late against the flop's. There is no room for
logic, so every ``DOUT`` bit goes straight into a flop placed in the channel next to the macro's pins, and the macro
clock pins are balanced with those flops.

Hold. Unusually, the slow corner sets the hold repair here. A channel flop's clock-to-output is about 0.44 ns at
slow and 0.2 ns at fast, against address holds of 0.85 ns and 0.34 ns at ordinary slews. Each driven macro input
therefore needs about one ``sg13g2_dlygate4sd3_1`` (0.58 to 0.71 ns at slow, 0.27 to 0.32 ns at fast), and two
where slews are poor. The macros have about 590 driven inputs (50 per two-port macro, 58 per context macro, 72 on
the address macro), so we budget about 600 to 1,200 delay cells. Setup on these inputs is easy because address and
data setup is negative.

All macro inputs come from flops and all outputs go into flops. Timing sign-off uses the macros' slow and fast
Liberty files. A figure that rests on the typical file alone, such as the macros' share of power, is marked as an
estimate.

Clocks, resets and modes
========================

============== ==================== ===================================================================
clock          frequency            reaches
============== ==================== ===================================================================
``clk_core``   140 MHz (7.142 ns)   all logic except the ring side of the ring node
``clk_ring``   25 MHz (40 ns)       the ring side of the ring node
============== ==================== ===================================================================

The two clocks are asynchronous. Only the ring node crosses between them. A register access from the ring uses a
four-phase handshake into the core domain, with request and acknowledge passed through ``ssp_sync`` and the address
and data held stable while the request is up. The interrupt is ORed in the core domain and synchronized into
``clk_ring``. The register file sits on the core side.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low, asserted asynchronously and released through ``ssp_reset_sync``
(two flops) in their own domain, two cycles of that clock after the pin rises. Every core flop uses the
synchronized core reset or none.

A reset of ``clk_core``'s domain alone resets every core flop that has a reset. The configuration registers go back to their reset
values, so both ports are disabled, every context is free and the address table's valid bits are clear. While the
domain is in reset, the PHY transmit lanes send IDLE and ``axis_rx_tvalid``, ``axis_tx_tready``, ``cmdq_ready`` and
``stsq_valid`` are low. The ring node keeps running, forwards other nodes' messages and answers every request
addressed to it with the status *core in reset*. A request already in flight when the core reset came gets the
same answer. After the release the first beat on ``axis_rx`` is the reset marker, and every ``axis_tx`` beat is
dropped until the buffer manager echoes it. The rest of a payload answer that was in flight at the reset is
therefore never taken as the answer to a new request.

A reset of ``clk_ring``'s domain alone resets the ring node and its side of the crossing. The ring input is dropped
during the reset and for two ``clk_ring`` cycles after it. Configuration, contexts and traffic carry on. A register
access whose core side was in flight either completes or is abandoned, without effect on later accesses.

No port accepts a transfer while the logic behind it is in reset. The exact pin behaviour is in *Bleak-SSP
interface*, section "Reset behaviour at the ports".

Modes
-----

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are held high and both clocks run
at 25 MHz. ``test_mode`` opens every clock gate through its test enable, and each ``ssp_reset_sync`` passes its
reset pin straight through, so shifting through a synchronizer's flops cannot reset its domain.

Scan
====

Every flop is a scan flop. Twenty chains are stitched after the first global placement and run from
``scan_in[i]`` to ``scan_out[i]``, with the scan ports on the south edge west of x = 1,180 um. On the base the
flops below one clock gate follow each other, the gates' groups in serpentine order over the die, because a
shift link between two branches of the tree needs hold cells, and ordered by place alone route-19 carried them
on 1,441 scan-data pins. The shrunk block keeps the order by place, since its strip was derived from route-19's
area. Chains 0 to 18 share the ``clk_core``
flops, about 640 each, and chain 19 holds the ring node's ``clk_ring`` flops, so no chain mixes the two clocks. No
chain may exceed 800 flops, and no chain ends on a synchronizer's first stage. The first full pass had sixteen
chains, and its 15 core chains held up to 795 flops, which left no room for the coarse clock enables, the link
front ends' registers or a later change. The lengths are checked in CI together with the other floorplan
rules. The scan shift simulation shifts a pattern of zeros and ones through every chain.

Clock tree and gating
=====================

Clock gating has two levels. ``clk_core`` enters at the middle of the west edge and drives a short ungated trunk
to the head of each region: the south half of the west strip for port 0, the north half for port 1, the east
region for the engine and the south band for the register file. A coarse gate stands at each head and drives the
whole subtree of its group through a strong buffer of its own. Fine gates stay below the coarse ones, one for each
enable group, as synthesis infers them. All gates are ``sg13g2_slgcp_1`` through ``ssp_clock_gate``, with the test
enable on ``test_mode``.

================= ===============================================================================================
coarse gate       units behind it
================= ===============================================================================================
``u_gate_port0``  port 0's link beyond its front end, parser, receive and transmit buffer control, the clocks
                  of port 0's four SRAMs
``u_gate_port1``  the same for port 1
``u_gate_engine`` scheduler with the context store and its SRAMs, address table with its SRAM, buffer
                  interface beyond its pin registers
``u_gate_regs``   the core register file
================= ===============================================================================================

The always-on branch carries each link's front end, the input registers of ``cmdq_valid`` and ``axis_tx_tvalid``
with their data, the output registers of ``cmdq_ready`` and ``axis_tx_tready``, the four coarse enables, the
reset synchronizers and the core side of the ring handshake.

The first version put every gate at its unit, on the reasoning that a gate near the root would put its own delay
and a second buffer tree on every path. Run route-9 showed the cost of that choice. The tree from the root out to
about 640 gate clones spans the die and runs in the idle state too, so the idle run drew 60.7% of the workload
run's standard-cell power (clock power was 32.7 of 70.4 mW in the workload run). The same tree reached 3.126 ns of
insertion and 0.768 ns of skew, about 1 ns of it in delay buffers that balanced the ungated register branch
against the gated ones. With every flop behind the same sequence of stages that balancing goes away, and its time
pays for the coarse gate (see "Insertion delay budget" below).

At least 90% of the flops sit behind a gate. The idle bench run (ports up, no connection) must show standard-cell
power of at most 15% of the sustained workload's, measured with both runs' activity on the shrunk database. It is
judged first on the clock-tree database with estimated parasitics, before routing.

Clock groups in the RTL
-----------------------

The top level ``bleak_ssp`` splits ``clk_core`` into four gated group clocks and an ungated branch. Each group
clock comes from an ``ssp_clock_gate`` instance whose enable is the ``on`` flop of an ``ssp_group_enable``
instance. Both sit at the top and run on the ungated ``clk_core``.

================= =================== ======================== ===================================================
group             gate                enable                   contents
================= =================== ======================== ===================================================
port 0            ``u_gate_port0``    ``u_enable_port0``       ``u_port0`` beyond its front end, with its four
                                                               SRAM clocks
port 1            ``u_gate_port1``    ``u_enable_port1``       the same for ``u_port1``
engine            ``u_gate_engine``   ``u_enable_engine``      ``u_sched`` with the context store and its SRAMs,
                                                               ``u_addr`` with its SRAM, ``u_bufif`` beyond its
                                                               ungated pin registers
registers         ``u_gate_regs``     ``u_enable_regs``        ``u_ring.u_regfile`` and the address hash that the
                                                               ports compare
================= =================== ======================== ===================================================

The unit gates inside each group stay in the RTL and take the group clock as their input. Synthesis folds them
into the enables of their flops and infers one fine gate per enable group from the group clock, so every flop
sits behind at most one coarse and one fine gate.

Enables
~~~~~~~

An enable rises at the clock edge after any cycle in which its wake input is high, and falls after the wake has
been low for 16 cycles in a row. The hold keeps a group running across the short gaps between the frames of a
connection. A group whose enable is high in cycle t takes the clock edge at the end of cycle t, so a signal that
an ungated flop raises in cycle t reaches the group only if the enable is already high in that cycle. Every wake
term therefore comes from flops, and a unit that will issue a command to another group raises its wake term at
least one cycle before the command.

The wake inputs are formed at the top.

============ ==========================================================================================================
wake         terms
============ ==========================================================================================================
port i       the port's own ``wake`` (front end saw an address frame start, a primitive that needs the link or a
             link-up change, or the port group is still busy), the scheduler's busy for port i (frame staged or
             being staged, payload request coming or out, slot being filled or returned, frame not yet acknowledged,
             OPEN asked for, connection open, a write-data check waiting), a lookup or read of the address table
             for port i, and a beat in the buffer interface for or from port i
engine       the terms of both port wakes that come from outside the port groups (front end, engine
             commands and answers), both port enables, the port terms of the scheduler, address table and buffer
             interface, the scheduler's busy (engine operation, pending tag, timer, context
             store access, status entry waiting), the address table's busy, the buffer interface's busy (the
             ``cmdq_valid`` and ``axis_tx_tvalid`` input registers, queued commands, any stream or queue output
             valid and not yet taken, the reset marker), and an address table command from the register file (a level from
             the decode of the ring request until the table answers)
registers    the engine wake, the engine enable, the ring request after its synchronizer, and the register file's
             own busy (settling after reset, an access or table command in progress)
============ ==========================================================================================================

A port group's own busy terms (link, parser, receive and transmit buffers) can be high only in a cycle in which
the port's enable is high. Those flops change only on an edge that the enable let through, and the last edge
before a stop follows a cycle in which the whole wake was low, so it leaves the group idle. The port enable therefore stands for them in the engine wake, which
keeps the path from a port's flops across the die out of the engine enable (route-10 missed setup there by
0.215 ns, through 16 levels).

Because the engine wake holds the port enables and the register wake holds the engine enable, the groups nest:
the registers run whenever the engine does, and the engine whenever either port does. A pulse from a port
therefore always reaches a running engine and register file.

Signals from the engine to a port group are single-cycle commands (stage load, release, cancel, OPEN request,
DONE, payload request, slot free, write-data answers, address table answers, payload beats). Each is produced
from engine state that is part of that port's wake one cycle earlier, so the port's enable is high when the
command arrives. Handshakes in the other direction (receive buffer beats, payload requests and link status
entries toward the buffer interface) count only in a cycle where the port's enable is high.

Pin registers and ready
~~~~~~~~~~~~~~~~~~~~~~~

The input registers of ``cmdq_valid`` and ``axis_tx_tvalid`` and the ready registers ``cmdq_ready`` and
``axis_tx_tready`` are on the ungated branch. The data registers of both inputs load in every cycle where their
ready is high. A ready register is loaded with "engine running and room", where running means that the engine
enable is high in the next cycle and in the one after it even without a new wake. A beat taken at the pins in
cycle t is therefore stored by a running engine at the end of cycle t+1, and ready is low in every cycle where
the engine is stopped. ``axis_rx_tvalid`` and ``stsq_valid`` come from engine flops, and any valid not yet taken
keeps the engine running.

Example: a command wakes the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine has been stopped for some time and firmware raises ``cmdq_valid`` in cycle 0.

===== =================================================================================================
cycle what happens
===== =================================================================================================
0     ``cmdq_valid`` is high at the pin, ``cmdq_ready`` is low, the engine enable is low
1     the input register holds the valid, so the engine wake is high; the ready register loads 1
2     the engine enable is high and ``cmdq_ready`` is high, so the command moves at the end of the cycle
3     the input register holds the command, and the running engine pushes it into the command queue
4     the command is at the head of the queue and the scheduler takes it up
===== =================================================================================================

The wake latency from valid to ready is 2 cycles for both ``cmdq`` and ``axis_tx``. After the command has been
answered and nothing else is pending, the engine enable falls after 16 cycles without a wake term, and ready
falls one cycle before it.

Reset and test mode
~~~~~~~~~~~~~~~~~~~

The enable flops are set asynchronously by the synchronized core reset, so every group clock runs while the core
reset is held and for at least 16 cycles after its release. The engine then stays on for about 130 more cycles
while the context store writes every context free. The register file serves nothing for its first 32 cycles
after reset and stays on meanwhile. While ``test_mode`` is 1 the coarse gates are open through their test enable,
as the fine gates are, so scan shifts through every flop.

Always-on flops
~~~~~~~~~~~~~~~

The ungated branch carries:

* each link's front end (input registers, primitive and address-frame detection, handling outside a connection,
  idle dword generator, transmit output register)
* the ``cmdq_valid`` and ``axis_tx_tvalid`` input registers with their data, and the ``cmdq_ready`` and
  ``axis_tx_tready`` registers
* the four enable flops with their hold counters
* the reset synchronizers
* the core side of the ring handshake (the request synchronizer)
* the interrupt status bits, the copy of the link-up state they compare against and the interrupt output
  register of the register file

The interrupt flops run ungated so that a link-up change, which only the front end may see, is never missed
while the register file is stopped. Every other bit that hardware sets (frame counters, address table valid bits,
status queue level) either lives in the unit that sets it or is set by a pulse from a port or the engine, which
by the nesting above always finds the register file running.

Link front end
--------------

Each port keeps a small front end (``u_portN.u_front``, module ``ssp_link_front``) on the always-on branch of
``clk_core``. Everything else in the port runs on the port group's clock behind ``u_gate_portN``. The front end
holds the registers that must see the PHY in every cycle, and the decode that tells the port group to wake.

====================== ===== ===================================================================================
registers              flops loaded
====================== ===== ===================================================================================
link state             4     every cycle: ``phyN_link_up`` at the pin, then three copies for the transmit
                             section, the receive section and the connection control
port enable copy       1     every cycle, from CONTROL
receive valid          1     every cycle
receive input          68    data, ``rx_prim`` and ``rx_err``, only in cycles with ``phyN_rx_valid`` high
decode kinds           8     every cycle, the kind of each lane (idle dwords decode to none)
decode data            64    only when the input register holds a data dword
output register        67    data, ``tx_prim`` and an idle flag, on a new word, or after a take to fall back to
                             idle
take flags             2     every cycle
====================== ===== ===================================================================================

That is 215 flops a port and 430 for both. In the idle run the receive input register reloads the same idle pair
and the other data registers hold, so apart from clock pins only the receive valid flop toggles.

The output register loads a word from the link when the wrapper takes the current word (``phyN_tx_ready``) or when
it holds an idle pair, which a released frame word replaces at once. With no word from the link it falls back to
an idle pair after a take. While the group sleeps the link offers no word, so the PHY sees idle dwords exactly as
from an idle running port.

Wake
~~~~

The port's ``wake`` output is the OR of three sets of conditions, all formed from flops:

* the front end: a primitive of any kind other than IDLE in either lane of the input register's decode, a change of
  the PHY link state between the pin register and its copies, or a change of the port enable;
* a request or answer from the engine in this cycle (stage load, release, cancel, OPEN request, DONE request,
  payload request, slot free, write-data answer, address table answers, payload beat);
* the port group busy: a connection open, opening or closing, a BREAK sent or awaited, a frame in receive or
  transmit, a receive or transmit slot in use, a payload request or answer due, an ACK or NAK outstanding or owed,
  a timer running, a status event waiting, or a pulse to the scheduler or the register file still high.

Outside frames and connections only a frame start or a BREAK changes the link, and a data dword changes nothing.
We wake for every primitive anyway, which keeps the rule simple and costs nothing in the idle state. The busy set
lists every flop that would still change on the next edge, so a port group that stops is in a state that its
clock would not change, and a port that sleeps behaves exactly as one that runs. An engine request wakes the
group for the following cycle too, because the state that the request leaves shows up in busy one cycle later.

Holding the first dwords
~~~~~~~~~~~~~~~~~~~~~~~~

Wake is decoded from the input register, one stage before the link reads the pair in the decode register. The
enable rises at the end of that cycle, so the group takes its first edge while the pair sits in the decode
register, which is where a running group would take it too. The decode register is therefore the hold, and no
extra receive stage is needed. The receive latency and the RRDY loop are unchanged (7 cycles, see "RRDY loop").

For example, an OPEN address frame reaches port 1 while its group has been stopped for a long time:

===== =================================================================================================
cycle what happens
===== =================================================================================================
0     SOAF in lane 0 and address dword 0 in lane 1 on ``phy1_rx_data``, ``phy1_rx_valid`` high
1     the pair is in the input register, the decode finds SOAF and ``wake`` is high
2     the pair is in the decode register and ``u_enable_port1.on`` is high, so the group's first edge at
      the end of this cycle starts the frame
3     descrambled dword register, and the frame keeps the group busy from here on
===== =================================================================================================

The rest of the frame, its CRC check, the address lookup and the OPEN_ACCEPT follow with the same timing as in a
running port. The group stops 16 cycles after the last of its conditions is gone.

The link state and the port enable take one more register in the front end than before, so the link acts on a
change one cycle later in every state. The front end wakes the group on the difference between the pin register
and the copy, and the copy changes in a cycle in which the group already runs, so even a link drop of one cycle is
seen by a sleeping port.

Insertion delay budget
----------------------

The clock tree must reach every register of ``clk_core`` within 3.0 ns of the clock pin, with at most
0.6 ns between the earliest and the latest, at the slow corner on sign-off's extracted parasitics with the
5% late derate of the constraints. Both figures are late arrivals: the skew is the latest register's late
arrival less the earliest register's late arrival, so the derate scales both ends alike. The early derate of
the constraints acts on timing (hold and setup slack at every corner), which sign-off judges on the same tree,
and is not part of the skew figure. We build it to 2.8 ns and 0.5 ns at clock tree synthesis, on the
parasitics that the flow estimates from placement, so that routing has 0.2 ns and 0.1 ns left and the timing
ECO rounds on the routed database have no clock structure to mend. Both limits are checked by our clock
tree check (``scripts/clock_tree.tcl``, stage ``cts`` and stage ``routed``). SRAM clock pins are reported
apart from the flops and are not held to the skew limit.

Every register sits behind the same sequence of stages:

1. the clock pin's own buffer,
2. the shared trunk from that buffer to the head of the register's region,
3. the coarse gate of the region and the head buffer beside it,
4. the region tree, two levels of sg13g2_buf_16 with repeaters on connections longer than 450 um,
5. the fine gate that synthesis inferred, or a sg13g2_buf_1 in its place for a flop without one,
6. the two levels that the tree builder puts below each fine gate, down to the register.

A fine gate whose registers spread over more than 400 um (x plus y) or number more than 48 is copied, up to
sixteen times, and each copy takes one group of nearby registers and stands at their centroid. A register that
is left alone joins the nearest group only where that group then still spreads over less than 400 um.
Otherwise it gets a copy of its own, and two sg13g2_buf_2 beside it stand in for the builder's levels, which
the builder does not make for a single sink. Before this rule (route-14), a group could hold registers 480 um
apart, and the ECO rounds' clock-pin buffers at the end of such leaf wires made those registers the latest of
the tree.

The always-on branch has a sg13g2_buf_2 in place of the coarse gate and a head buffer like the others, so it
is balanced against the gated regions by one cell and needs no delay chain of its own. A region's head
stands at the point of its sinks' bounding box nearest to the clock pin, so that the clock runs away from
the pin all the way to the register, and the latest register's path is as short as the placement allows.

Budget of the latest path
~~~~~~~~~~~~~~~~~~~~~~~~~

Each share is the late, derated delay of the stage at the slow corner, cell and the wire it drives, on the
latest register's path of the tree trial before padding (run cts-trial-1, estimated parasitics). The
second column of figures comes from route-9's routed database on sign-off's slow parasitics (variant e3).

.. list-table::
   :header-rows: 1

   * - stage
     - cells on the path
     - share (ns)
     - route-9, routed
   * - port driver and pin buffer
     - 1 sg13g2_buf_16
     - 0.21
     - 0.027 to the buffer, 0.139 in it, 0.088 over the 989 um to the next buffer (0.181 estimated)
   * - shared trunk to the region head
     - 1 sg13g2_buf_16 (one per 450 um)
     - 0.14
     - 0.225 for a 430 um stage (0.52 ns/mm)
   * - coarse gate
     - 1 sg13g2_slgcp_1
     - 0.22
     - 0.21 to 0.32, median 0.225, for the 577 gates that drive one buffer beside them
   * - head buffer
     - 1 sg13g2_buf_16
     - 0.31
     - (new stage)
   * - region tree, 2.5 mm from the head
     - 2 sg13g2_buf_16 and 4 repeaters
     - 1.34
     - 0.18 to 0.20 a branching sg13g2_buf_16 or sg13g2_buf_8
   * - fine gate
     - 1 sg13g2_slgcp_1
     - 0.23
     - 0.22
   * - two levels below the fine gate, and the leaf wire
     - 2 sg13g2_buf_8 (subtree root, leaf)
     - 0.37
     - 0.185 and 0.135
   * - total
     -
     - 2.82
     - 3.126 with 0.88 of balancing and ECO buffers

The fixed stages (pin buffer, coarse gate, head buffer, fine gate and the two levels below it) take 1.34 ns,
which leaves 1.46 ns of the tree stage's 2.8 ns for the trunk and the region tree. At 0.52 to 0.6 ns/mm with
their buffers that is 2.4 to 2.8 mm of clock path from the pin, while the far corners of the base core lie up to
3.2 mm away (Manhattan, from the pin at mid-height of the west edge). The budget therefore holds only for
registers within about 2.5 mm of clock path, and the farthest register of each region decides its latest path.
The trial on route-9's placement, where every group spreads over the die, reached 2.806 ns before padding and
2.764 ns once padded and repaired, so it had no margin.

The 0.2 ns between the tree stage and the routed limit covers the difference between estimated and
extracted parasitics. On route-9 the extracted wire of the clock trunk was faster than its estimate
(0.088 against 0.181 ns over 989 um) and some leaf nets slower, so that difference has no fixed sign.

Where the coarse gate's time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route-9's latest register (3.126 ns on sign-off's parasitics) was clocked through three of the tree
builder's delay buffers (0.40 ns), two early-clock buffers of the ECO rounds (0.29 ns) and one ECO buffer
for slew (0.19 ns): 0.88 ns that only balanced its ungated register branch, whose registers sat two
levels higher than the gated ones, against the gated branches. With a coarse gate ahead of every region and
a stand-in for every missing fine gate, every register has the same stages, so that balancing goes away.
The coarse gate and its head buffer take 0.53 ns of the 0.88 ns, and the rest shortens the path.

What stays is the difference in distance. A region's registers lie from next to its head to the far side of
the die, and at about 0.6 ns per millimetre those near the head are clocked up to a nanosecond early. The
flow pads them after the tree is built: starting at the heads, every branch whose latest register lies one
or more pad delays (sg13g2_buf_8, 0.10 ns) ahead of the clock's latest gets that many buffers in front of it,
at the highest level of the region tree where that serves. Pads only bring early branches up to the latest
register, so they take nothing from the insertion budget, and the ones below a coarse gate stop with it in
the idle state. The trial needed 432 pads (0.010 mm2) on route-9's placement, where every group's registers
spread over most of the die.

Skew
~~~~

.. list-table::
   :header-rows: 1

   * - source
     - share (ns)
     - measured
   * - pad granularity (one sg13g2_buf_8)
     - 0.10
     - 0.098 to 0.102 ns a pad in the trial
   * - spread below one last-level region buffer (up to eight fine gates and their trees)
     - 0.25
     - fine gates 0.21 to 0.36 ns, leaf levels 0.10 to 0.30 ns in the trial
   * - regions against each other, after padding at the heads
     - 0.10
     - within one pad delay by construction
   * - margin
     - 0.05
     -
   * - total at the tree stage
     - 0.50
     - 0.433 ns in the trial

Because the heads stand at their regions' entries, next to the clock pin when a region spreads across the
die, registers of different regions share little more than the pin buffer, and the derate applies to the
whole of both paths. The figures above include it.

Power grid
==========

The standard-cell rails on Metal1 join TopMetal1 straps that run north to south over the whole core through via
stacks. Over every macro, Metal5 straps run east to west, tie the macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``, with both supplies on the block's ``VDD``) and join TopMetal1. Metal5 is also the only
signal layer that crosses a macro, so the straps over a macro take at most a fifth of its height and leave at least
250 of the 326 Metal5 tracks over a 137 um macro to signals. TopMetal2 belongs to the chip.

The block's supply pins are its TopMetal1 straps. We assume the chip's TopMetal2 straps cross the block at a 150 um
pitch and feed each rail at those crossings, and sign-off ir is told to feed the grid there. The block is one
level, so the static IR-drop limit of 3% per rail is its own. The integration notes give the measured drop so that
the chip can add its share.

Floorplan
=========

Outline
-------

The base core is 1,954.08 by 2,543.94 um, from (5.28, 7.56) to (1,959.36, 2,551.5) um in a die of 1,964.72 by
2,560 um (5.03 mm2), and is sized for 50% utilization. Utilization is standard cells (tie, clock, repair and hold
cells included, fill and decap excluded) plus macros, over the core area, measured on the routed database by our
own script. It is a target and not a ceiling, so the check fails when the figure lies more than half a point from
50% in either direction: a lower figure means a larger outline than planned.

The first outline (core 1,960 by 2,550 um) was sized from the first placements with 12% added for the tree and
repair. It was corrected at RTL freeze from the first routed database (run route-9, third ECO round), which
measured 1.523 mm2 of standard cells and 0.962 mm2 of macros, 49.86% of that core.

============================================ ================= =============================================
item                                          area (mm2)        derivation
============================================ ================= =============================================
standard cells, routed                        1.523             route-9, third ECO round
8 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``       0.770             702.83 x 136.97 um each
2 x ``RM_IHPSG13_1P_256x48_c2_bm_bist``       0.142             596.48 x 118.78 um each
1 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``        0.050             784.48 x 64.36 um
cells and macros                              2.485
core at 50%                                   4.971             2.485 / 0.5
core kept 2,543.94 um tall                    1,954.08 wide     4,071 sites of 0.48 um, 4.971 mm2, 49.996%
============================================ ================= =============================================

The core keeps its height (673 rows of 3.78 um) and loses 11 sites of width at the east edge, so the macro column,
the west strip and every west, north and south pin keep their places.

Macro column
------------

All eleven macros stand in one column of 784 um (the width of the address macro), between a west strip of 300 um
and an east region of 1,954 - 300 - 784 = 870 um. The macros are aligned to the column's west edge, 300 um from
the core's west edge. Every macro has its pins on its south edge. The two macros of a pair face their pins into a
shared channel of 150 um, the lower one mirrored, and the channel holds the buffer controller and the read-data
registers. The middle 60 um of each channel is blocked for cells, which leaves a band of about 45 um of cells
beside each macro's pins and keeps the middle for the wires between the two macros and for the channel's mouths.
Pairs stand with 40 um between them, blocked for cells. The script finds each unit's macros by instance path and
puts the even half of a buffer and the high half of the contexts below, mirrored.

The first layout had 70 um channels and 30 um gaps. About 440 macro pins share a channel, and global routing of
that layout overflowed on 6,736 edges, most of them over the macros (run route-1), so the channels were widened
to 120 um. On route-6 those channels held cells at 55 to 62% of their area, and global routing overflowed 1,808
edges in and over the port 1 receive pair, so the channels grew to 150 um with their blocked middle.

The table gives the column as placed on the 50% outline (route-11 and later runs).

==================== =========== ======== ======================================
from south to north  height (um) y (um)   note
==================== =========== ======== ======================================
south band           98.3        7.6      ring node, address table control
address table        64.36       105.84   pins face south into the band
gap                  41.5        170.2
port 0 transmit pair 424.25      211.68   two macros and a 150 um channel
gap                  40.7        635.9
port 0 receive pair  424.25      676.62
gap                  40.7        1,100.9
context pair         390.94      1,141.56 channel at 1,260 to 1,414, clock trunk
gap                  43.8        1,532.5
port 1 receive pair  424.25      1,576.26
gap                  40.7        2,000.5
port 1 transmit pair 424.25      2,041.2
north band           86.1        2,465.45 stream interface
==================== =========== ======== ======================================

The script starts the column on a row and rounds every channel and gap up to whole rows of 3.78 um, so the
heights above are slightly larger than the nominal 150 um and 40 um.

Regions
-------

The macros block Metal1 to Metal4, so the column is a wall for north-south routing. North-south traffic uses the
west strip and the east region, and east-west traffic crosses the column in the channels on Metal3 and Metal5 and
over the macros on Metal5.

The link layers sit in the west strip beside their port's PHY pins, port 0 in the south half and port 1 in the north
half. The scheduler and the context store sit in the east region at the height of the context channel, the
parsers beside the receive channels, the stream interface in the north band, the queues along the east edge and
the ring node with the address table control in the south band. The expected cell areas below take the share of
each region in the first 128-tag placement and scale it to the expected 1.52 mm2, so they are estimates.

=========================== ================ ================== ===========================================
region                      area (mm2)       cells (mm2)        expected density
=========================== ================ ================== ===========================================
west strip                  0.765            0.39               about 51%, each link about 0.2 mm2
column outside the macros   0.92             0.32               about 35% (bands, channels, beside the
                                                                narrower macros)
east region, base           2.233            0.81               about 36%
east region, shrunk         1.732            0.81               about 47%
=========================== ================ ================== ===========================================

The link and the scheduler exchange about 160 wires per port (the staged frame's fields, load, release and cancel
one way, credit and connection events the other), and with the parser, buffers, address table, status and register
traffic about 840 wires leave each port. A port's half of the column offers two channels with about 570 tracks each
on Metal3 and Metal5, plus at least 1,000 Metal5 tracks over its four macros. North-south traffic has no layer
over the macros, so a net from a channel to logic north or south of its pair must leave the channel sideways
first; global routing needs the lower layers derated lightly for that (0.3 on Metal2 and Metal3, 0.1 above). Because the transmit buffers are at the west edge and the scheduler and contexts inward, the RRDY
loop crosses the column twice per port, and each crossing has a register at each end and a full cycle.

Pins
----

================== ============================================================= ======
edge               pins                                                          count
================== ============================================================= ======
west               ``phy0_*`` in the south half, ``phy1_*`` in the north half,   276
                   ``clk_core`` and ``rst_core_n`` at mid-height
north              ``axis_rx_*``, ``axis_tx_*``                                  176
east               ``cmdq_*``, ``stsq_*``, 800 um centred on mid-height          132
south              ``ring_*``, ``clk_ring``, ``rst_ring_n``, ``scan_en``,        111
                   ``test_mode``, ``scan_in``, ``scan_out``
================== ============================================================= ======

The east fifth of the north and south edges stays free of pins, and the rule must hold on the shrunk outline as
well. North and south pins are therefore placed only west of x = 1,190 um from the first floorplan on. That keeps
them out of the east fifth of any outline wider than 1,190 / 0.8 = 1,488 um, and the shrunk core of about
1,750 um has its east fifth from about x = 1,400 um. The 176 north pins run from x = 20 to 1,028 um at a pitch of
5.76 um. On the south edge the 42 test pins share x = 20 to 400 um and the 69 ring pins x = 440 to 1,093 um, so
the scan ports end at x = 366 um and the last south pin at x = 1,093 um. Signals use Metal1 to Metal5, the grid uses Metal5 and TopMetal1,
and TopMetal2 stays free.

Outline change
--------------

After the base outline signs off, the east neighbor takes a full-height strip off the east edge, wide enough to
bring utilization to 56%. The netlist is frozen: the shrink starts from the base's synthesis result and is
placed, given its clock tree, repaired at both corners and routed again with the base's scripts, on a narrower
outline. ``make <stage> FLOW_VARIANT=shrink`` runs it with the settings in ``flow/config_shrink.mk``, which
change only the outline and add the spare cells, so the base is still built exactly as before.

The strip is taken in whole sites of 0.48 um from the base's measured cell and macro area, keeping the core
height of 2,543.94 um, and ``scripts/shrink_outline.tcl`` (``make shrink-outline``) derives it from a routed
base database. The shrink also carries cells of its own that the base does not have: the spare cells, and
the extra repair that a narrower outline needs. Shrink-7 carried 15,297 um2 of them over its base, route-19,
on the final database (shrink-trial-1 had measured 24,063 um2 at global routing), so the derivation adds that
figure to the base's area. Route-19's final database gives:

============================================ ===================== ==========================================
item                                         figure                derivation
============================================ ===================== ==========================================
standard cells, routed                       1.549 mm2             route-19, final database
macros                                       0.962 mm2             as in the base outline
shrink's own cells                           0.015 mm2             shrink-7 against route-19, final databases
cells and macros                             2.527 mm2
core at 56%                                  4.512 mm2             2.527 / 0.56
core width                                   1,773.60 um           4.512 mm2 / 2,543.94 um, rounded up to
                                                                   3,695 sites
strip                                        180.48 um             1,954.08 - 1,773.60
core                                         (5.28, 7.56) to       56.00% with the shrink's own cells
                                             (1,778.88, 2,551.5)
die                                          1,784.24 x 2,560 um   4,567,654 um2, the shrink's die-area goal
============================================ ===================== ==========================================

The plan's figure of about 210 um came from route-9's smaller cell area (1.523 mm2) without the shrink's own
cells. Up to shrink-7 the shrunk block was built with a strip of 196.80 um, derived from route-12's area and
shrink-trial-1's figure; on the RTL of b2028dc, whose cells are larger, shrink-7 ended at 56.52%. The shrunk core
is 1.43 times taller than wide, the east region beside the macro column narrows from 870 to 690 um, and the east
fifth of the north and south edges begins at x = 1,427 um.

The macros, the west strip and every west, north and south pin keep their exact places and layers, because
``flow/pins.tcl`` places those pins at fixed coordinates that do not follow the die width. The east pins are
placed on the die's east edge at fixed heights, so they keep their order and spacing and move 180.48 um west
with the edge. North and south pins end at x = 1,093 um, well west of the east fifth. ``make check-pins``
compares a shrunk database with the base pin by pin.

Placement
~~~~~~~~~

The strip removes the room in the east region that the base placed and routed with. The units keep their
places: the scheduler and the context store at the height of the context channel, the parsers beside the
receive channels, the stream interface in the north band, the ring node in the south band and the queues along
the new east edge, which the east pins pull 180.48 um west. No unit is fenced, so global placement finds the
same arrangement in less room. Route-10's detailed placement put 0.759 mm2 of cells into the east region's
2.213 mm2 of free rows (34.3%). Over the 1.753 mm2 that remain after the 180.48 um strip, the same cells place at 43.3%,
still below the placement density of 0.55, while the west strip (32.4%) and the column (48.4%) do not change.
The loss that matters is north-south routing next to the queues and the scheduler, because the column blocks
Metal1 to Metal4 and the east region is the only north-south path east of it. The plan is judged at placement
and global routing, before detailed routing, on the density by region, the congestion map and the worst paths.

Spare cells
~~~~~~~~~~~

The shrink carries spare cells for later metal-only changes, and they are the only cells that it adds besides
the tree and the repairs. ``flow/spare_cells.tcl`` places a group on every point of a 250 um lattice over the
core where a row has room outside the macros and the blocked gaps and channel cores, after global placement and
before the placement repair. Each group holds the cells that a small logic fix needs, with every input tied to
the group's own ``sg13g2_tielo`` and no output connected:

========================= ====== ================================================
cell                      count  use
========================= ====== ================================================
``sg13g2_inv_2``          2      inversion, polarity fix
``sg13g2_buf_4``          1      a long or heavily loaded net
``sg13g2_nand2_2``        2      AND and OR terms with an inverter
``sg13g2_nor2_2``         2
``sg13g2_mux2_2``         1      a select or a hold path
``sg13g2_sdfrbpq_1``      1      one more register stage
``sg13g2_tielo``          1      ties the inputs
========================= ====== ================================================

The shrunk floorplan has room for 46 groups, 460 cells and about 7,500 um2, which is 0.17% of the core. Two
NAND and two NOR gates let a fix build a two-level term at one group, and the lattice keeps cells outside
the column within about 180 um of a group, so a fix rewires short nets and keeps its timing. The spare flops stay outside the scan
chains, because the chains are stitched before the spares exist, and their clock pins are tied low, so the tree
builder never sees them. The cells and their tie nets are dont_touch, so repair, ``remove_buffers`` and the
clock tree keep them, and the detailed placement only legalizes them near their lattice points. Their names
begin with ``spare_``. Because the spare flops carry no clock, our clock and gated-share checks must leave
them out.

Sign-off configuration
======================

The level ``bleak_ssp`` has one configuration with two variants, ``base`` and ``shrink``, the modes ``func`` and
``shift`` and the clocks ``clk_core`` and ``clk_ring``. The shrink has its own configuration with a ``[frozen]``
table and the same limits. Our own scripts measure utilization, skew, insertion delay, the idle power ratio, the
gated-flop share, pin positions against the base, and the floorplan and scan rules in CI. The plan reviews and
their fixes are kept in *Bleak-SSP design review*.

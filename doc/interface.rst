===================
Bleak-SSP interface
===================

This document defines what Bleak-SSP shows at its pins and registers: the PHY words, the frames and link behaviour
seen on the wire, the command and status queues, the buffer streams and the register ring. The structure behind
it is in *Bleak-SSP specification*.

Conventions
===========

Every pin except the ring pins is sampled and driven on the rising edge of ``clk_core``. The ring pins use
``clk_ring``. Every input is registered at the pin with no logic in front, and every output comes straight from a
flop, so no path runs from an input pin to an output pin within a cycle.

The ready inputs of the three outgoing interfaces are the exception. ``phyN_tx_ready``, ``axis_rx_tready`` and
``stsq_ready`` each drive the hold multiplexer in front of their own output registers, which keep the word or take
the next one in the cycle the ready is seen, and the few flops that count the words waiting behind them. Everything
else behind an output register decides as if ready were low, and skid entries take the words that arrive
meanwhile. These inputs therefore reach 70 to 91 flops through at most a few gates, and they are timed against the
same input budgets as the others. The data registers behind ``axis_tx_tvalid`` and ``cmdq_valid`` load
in the cycles where their own ready register is high, so neither valid pin reaches a clock gate.

A dword is 32 bits. A 64-bit PHY word carries dword 0, the first in time, in bits [31:0] and dword 1 in [63:32]. We
call these lanes 0 and 1. The same order holds on the streams, where ``tkeep`` bit i covers byte
``tdata[8i+7:8i]``. Inside a frame dword, byte 0 of a SAS field is bits [31:24], as SCSI fields are written.

The streams and queues follow the AXI4-Stream handshake. A beat moves on a rising edge where valid and ready are
both high, and once valid is high it stays high with its data stable until the beat moves.

Ports
=====

====================== ==== ===== ============ ===== ===============================================================
name                   dir  width clock        edge  meaning
====================== ==== ===== ============ ===== ===============================================================
``clk_core``           in   1                  west  core clock, 140 MHz
``rst_core_n``         in   1     async        west  core reset, active low
``phyN_link_up``       in   1     ``clk_core`` west  PHY N link is up (N = 0, 1)
``phyN_rx_valid``      in   1     ``clk_core`` west  ``phyN_rx_data`` holds two received dwords
``phyN_rx_data``       in   64    ``clk_core`` west  received dwords, lane 0 in [31:0]
``phyN_rx_prim``       in   2     ``clk_core`` west  bit i: dword i is a primitive (its first character was K28.5)
``phyN_rx_err``        in   2     ``clk_core`` west  bit i: dword i had a code or disparity error
``phyN_tx_ready``      in   1     ``clk_core`` west  the wrapper takes ``phyN_tx_data`` at the end of this cycle
``phyN_tx_data``       out  64    ``clk_core`` west  dwords to send, lane 0 in [31:0]
``phyN_tx_prim``       out  2     ``clk_core`` west  bit i: dword i is a primitive
``axis_rx_tvalid``     out  1     ``clk_core`` north receive stream to the buffer manager
``axis_rx_tready``     in   1     ``clk_core`` north
``axis_rx_tdata``      out  64    ``clk_core`` north
``axis_rx_tkeep``      out  8     ``clk_core`` north
``axis_rx_tlast``      out  1     ``clk_core`` north
``axis_rx_tuser``      out  13    ``clk_core`` north port, tag, kind and error, see "Buffer streams"
``axis_tx_tvalid``     in   1     ``clk_core`` north transmit stream from the buffer manager
``axis_tx_tready``     out  1     ``clk_core`` north
``axis_tx_tdata``      in   64    ``clk_core`` north
``axis_tx_tkeep``      in   8     ``clk_core`` north
``axis_tx_tlast``      in   1     ``clk_core`` north
``axis_tx_tuser``      in   13    ``clk_core`` north
``cmdq_valid``         in   1     ``clk_core`` east  command queue, firmware to block
``cmdq_ready``         out  1     ``clk_core`` east
``cmdq_data``          in   64    ``clk_core`` east
``stsq_valid``         out  1     ``clk_core`` east  status queue, block to firmware
``stsq_ready``         in   1     ``clk_core`` east
``stsq_data``          out  64    ``clk_core`` east
``clk_ring``           in   1                  south ring clock, 25 MHz, asynchronous to ``clk_core``
``rst_ring_n``         in   1     async        south ring reset, active low
``ring_in_valid``      in   1     ``clk_ring`` south ring message beat in
``ring_in_data``       in   32    ``clk_ring`` south
``ring_out_valid``     out  1     ``clk_ring`` south ring message beat out
``ring_out_data``      out  32    ``clk_ring`` south
``ring_irq``           out  1     ``clk_ring`` south interrupt, level
``scan_en``            in   1     static       south scan shift enable, 0 in function
``test_mode``          in   1     static       south test mode, 0 in function
``scan_in``            in   20    in shift     south scan chain inputs
``scan_out``           out  20    in shift     south scan chain outputs (low until scan insertion connects them)
====================== ==== ===== ============ ===== ===============================================================

The port budgets count from the mean clock arrival at the port registers.

======================================== ================ =================
ports                                    input delay      output delay
======================================== ================ =================
``phy0_*``, ``phy1_*``                   2.9 ns           2.9 ns
``axis_rx_*``, ``axis_tx_*``             3.6 ns           3.6 ns
``cmdq_*``, ``stsq_*``                   3.6 ns           3.6 ns
``ring_*``                               18 ns            18 ns
======================================== ================ =================

PHY words
=========

Receive. Every cycle with ``phyN_rx_valid`` high carries two dwords. Cycles with it low carry none. A dword with
``rx_err`` set is taken as an unknown primitive outside a frame and as a data dword that breaks the CRC inside one.
Primitives may appear between frames and between any two data dwords of a frame. The receiver skips them, and they
advance neither the scrambler nor the CRC. A received frame may start in either lane. ALIGN is ignored.

Transmit. The block drives ``phyN_tx_data`` and ``phyN_tx_prim`` in every cycle, and the wrapper takes them at the
end of each cycle in which ``phyN_tx_ready`` is high. A word is held until it is taken, except that an IDLE pair may
be replaced by another word before it is taken, that SOF may replace a word that holds only RRDY, ACK and NAK,
which is then sent after that frame's EOF, and that a link drop replaces any word not yet taken with IDLE
(see "Sleeping ports at the PHY pins" for the cycle). No lane is ever empty: with nothing to send the block drives IDLE in
both lanes (``tx_prim`` = 2'b11). The block's own SSP frames start with SOF in lane 0 and header dword 0 in lane 1,
and its address frames start with SOAF in lane 0. It sends primitives only between its frames, never inside one,
and when EOF falls in lane 0 the other lane carries IDLE.

Primitives
----------

Every primitive has 8'hBC in bits [7:0]. The block decodes a primitive from its whole dword, except OPEN_REJECT,
whose bits [23:16] carry the reason. Any other primitive dword is unknown and is ignored.

================== ================ ===============================================================
primitive          dword            use
================== ================ ===============================================================
IDLE               32'h0000_01BC    filler
ALIGN              32'h7B4A_4ABC    ignored on receive, never sent (the wrapper does rate matching)
SOF                32'h0000_10BC    start of an SSP frame
EOF                32'h0000_11BC    end of an SSP frame
SOAF               32'h0000_12BC    start of an address frame
EOAF               32'h0000_13BC    end of an address frame
RRDY               32'h0000_20BC    one frame of receive credit
ACK                32'h0000_21BC    frame received with good CRC
NAK                32'h0000_22BC    frame received with bad CRC
CREDIT_BLOCKED     32'h0000_23BC    no more RRDY in this connection
DONE               32'h0000_30BC    sender has finished in this connection
CLOSE              32'h0000_31BC    closing the connection
BREAK              32'h0000_32BC    connection torn down
OPEN_ACCEPT        32'h0000_40BC    OPEN accepted
OPEN_REJECT        32'h00RR_41BC    OPEN rejected, RR = 01 WRONG_DESTINATION, 02 PROTOCOL_NOT_SUPPORTED,
                                    03 RETRY
================== ================ ===============================================================

Scrambler
---------

Data dwords of SSP frames and address frames are scrambled in both directions, the CRC dword included. The
scrambler is a 16-bit LFSR with the polynomial x^16 + x^15 + x^13 + x^4 + 1. It is set at every SOF and SOAF and
makes 32 key bits for each data dword, starting with bit 0::

    at SOF or SOAF:     s = 16'hFFFF
    for each data dword d (primitives skipped):
        for i = 0 to 31:
            key[i] = s[15]
            fb     = s[15] ^ s[14] ^ s[12] ^ s[3]
            s      = {s[14:0], fb}
        wire dword = d ^ key

The first three keys after SOF are 32'h90F0_FFFF, 32'h29E3_6C6F and 32'h79EA_D6EC.

CRC
---

The CRC covers the plain, unscrambled data dwords from the first dword after SOF or SOAF up to the last one before
the CRC dword::

    c = 32'hFFFF_FFFF
    for each data dword d:
        for i = 31 downto 0:
            f = c[31] ^ d[i]
            c = {c[30:0], 1'b0} ^ (f ? 32'h04C1_1DB7 : 32'h0)
    CRC dword = ~c

This is CRC-32/BZIP2 over the frame's bytes taken byte 0 (bits [31:24]) first. For example, the CRC of the single
dword 32'h0000_0000 is 32'h38FB_2284 and that of 32'h1234_5678 is 32'h2075_75D4. The CRC dword follows the last
data dword and is followed by EOF or EOAF. A received frame is good when the recomputed CRC equals the received CRC
dword and no dword of the frame had ``rx_err``.

Frames
======

Address frame
-------------

An address frame is SOAF, 7 data dwords, the CRC dword and EOAF.

====== ======== ================================ ================================================================
dword  bits     field                            block
====== ======== ================================ ================================================================
0      [31:28]  frame type, 1 = OPEN             other types are ignored on receive
0      [27]     initiator port                   sends 0, rejects 0
0      [26:24]  protocol, 1 = SSP                rejects others
0      [23:20]  connection rate                  sends 4'hA (6 Gb/s), ignores on receive
0      [15:0]   initiator connection tag         sends 0, ignores on receive
1, 2   [31:0]   destination SAS address          63:32 in dword 1, 31:0 in dword 2
3, 4   [31:0]   source SAS address               63:32 in dword 3, 31:0 in dword 4
5      [31:16]  arbitration wait time (AWT)      sends 0, used for collisions
5      [15:0]   pathway blocked count            sends 0, ignores on receive
6      [31:0]   0
====== ======== ================================ ================================================================

SSP frames
----------

An SSP frame is SOF, 6 header dwords, the payload dwords, the CRC dword and EOF.

====== ======== =================================================================================================
dword  bits     field
====== ======== =================================================================================================
0      [31:24]  frame type: 8'h01 DATA, 8'h05 XFER_RDY, 8'h06 COMMAND, 8'h07 RESPONSE, 8'h16 TASK
0      [23:0]   hashed destination address
1      [31:24]  0
1      [23:0]   hashed source address
2      [15:8]   flags: [0] retransmit, [1] retry data frames, [2] changing data pointer, 0 in every frame sent
2      [7:0]    fill bytes, always 0 because payloads are whole dwords
3      [31:0]   0
4      [31:16]  initiator's TAG
4      [15:0]   target port transfer tag, sent as {8'h00, context}, the context read back from [7:0]
5      [31:0]   data offset in bytes in DATA frames, 0 in XFER_RDY and RESPONSE frames
====== ======== =================================================================================================

The hashed address is a fold of the 64-bit SAS address a::

    H(a) = a[23:0] ^ a[47:24] ^ {8'h00, a[63:48]}

The block sends H(initiator) as destination and H(our address) as source. A received SSP frame whose hashed
destination is not H(our address) is still ACKed when its CRC is good, but it is dropped and flagged as a protocol
error (IRQ_STATUS bit 3). The hashed source is not checked.

================ ================ ======================================================================================
frame            payload dwords   content
================ ================ ======================================================================================
DATA             1 to 256         data, offset in header dword 5
XFER_RDY         3                requested offset, write data length in bytes, 0
RESPONSE         6 + data         0, 0, {16'h0, datapres [15:8], status [7:0]}, 0, sense data length,
                                  response data length, then the data dwords
COMMAND          7 to 64          LUN (2 dwords), task attribute and additional CDB length (1), CDB (4), more CDB
TASK             7                task management information unit
================ ================ ======================================================================================

In a RESPONSE, datapres is 0 for no data, 1 for response data and 2 for sense data. The block puts the command's
data length into the sense data length for datapres 2 and into the response data length for datapres 1, and the
other length is 0. A received frame with more than 256 payload dwords is NAKed and dropped like a frame with a bad
CRC, and is counted in PORTn_CRC_ERRORS (IRQ_STATUS bit 1, as for every NAK).

Example
-------

With our address 64'h5000_C500_ABCD_EF00 and the initiator's 64'h5000_C500_1234_5678 the hashed source is
24'h08_BFAB and the hashed destination 24'hF1_066A. An XFER_RDY for context 8'h11, initiator TAG 16'h0042, asking
for 4,096 bytes at offset 0, goes out as below.

===== ===== ====================== =============== ===============
word  lane  content                plain           on the wire
===== ===== ====================== =============== ===============
0     0     SOF                    32'h0000_10BC   32'h0000_10BC
0     1     header 0               32'h05F1_066A   32'h9501_F995
1     0     header 1               32'h0008_BFAB   32'h29EB_D3C4
1     1     header 2               32'h0000_0000   32'h79EA_D6EC
2     0     header 3               32'h0000_0000   32'h38CA_BD75
2     1     header 4               32'h0042_0011   32'h2484_DDF4
3     0     header 5               32'h0000_0000   32'h0BDA_BECF
3     1     requested offset       32'h0000_0000   32'hCDF4_F78C
4     0     write data length      32'h0000_1000   32'hD6DB_757C
4     1     0                      32'h0000_0000   32'hE787_B160
5     0     CRC                    32'h5A49_A3F5   32'hCEE8_FAEF
5     1     EOF                    32'h0000_11BC   32'h0000_11BC
===== ===== ====================== =============== ===============

Link behaviour
==============

Everything below is per port. A port is *up* while ``phyN_link_up`` is high and its enable bit in CONTROL is set.
A port that is not up has no connection and sends IDLE, except that a port whose PHY link is up but which is
disabled answers every OPEN with OPEN_REJECT (RETRY) and every BREAK with BREAK. A port going down ends its
connection as a lost connection and cancels its staged frame and any OPEN in progress. An address-table lookup or
read in flight is finished first (up to 80 cycles), and an OPEN that arrives meanwhile is not answered.

A change of a port's up state posts LINK_CHANGE. While that event waits to enter the status queue, further changes
of the port are merged into it, and once it is posted another LINK_CHANGE follows with the current state if that
differs. A port's events therefore alternate, and its first change and its final state are always posted.

OPEN from an initiator
----------------------

An OPEN address frame with a bad CRC is ignored. A good one is checked in this order:

#. A destination other than our SAS address gets OPEN_REJECT (WRONG_DESTINATION).
#. A protocol other than SSP, or an initiator port bit of 0, gets OPEN_REJECT (PROTOCOL_NOT_SUPPORTED).
#. The source address is looked up in the address table. A miss learns the lowest free entry and posts
   NEW_INITIATOR. With no free entry the answer is OPEN_REJECT (RETRY).
#. Otherwise the block sends OPEN_ACCEPT, and the connection is open to that initiator index.

An OPEN that arrives while a connection is open is ignored.

OPEN to an initiator
--------------------

When the port has frames ready for an initiator and no connection, the block sends an OPEN with the initiator's
address from the table as destination, our address as source, the initiator port bit 0 and AWT 0. It then waits for
OPEN_ACCEPT, which opens the connection, or for OPEN_REJECT with any reason. No answer within ``OPEN_TIMEOUT``
cycles counts as a reject, and the block then sends BREAK. An OPEN_ACCEPT that arrives by the cycle in which
``OPEN_TIMEOUT`` expires still opens the connection. The order among initiators with frames ready is free.
After a reject the port tries the next initiator that has frames ready and serves other initiators' payload first,
until a connection to the rejecting initiator succeeds. A new OPEN to that initiator waits at least ``IDLE_TIMEOUT``
cycles after the reject. A request of ours that is only dropped, because it lost a collision, an incoming OPEN was
handled first or a connection opened meanwhile, is no reject. Its frames stay loaded, and the OPEN is sent again
after ``IDLE_TIMEOUT`` cycles unless a connection to that initiator opens first.

If an OPEN arrives while ours waits, the incoming one wins when its AWT is above 0, or when its AWT is 0 and its
source address, as an unsigned number, is above ours. Our request is then dropped and the incoming OPEN is handled
as above. Otherwise the incoming OPEN is ignored. The block acts on address frames and primitives in their order on
the wire, so an OPEN_ACCEPT, OPEN_REJECT, BREAK, DONE or CLOSE that follows an address frame takes effect up to four
cycles later than it would alone.

Credit, frames and acknowledgements
-----------------------------------

Each port has two receive slots of 1 KB. The block sends one RRDY for each free slot when a connection opens and
another one each time a slot frees while the connection is open. Each frame received is answered with ACK (good CRC)
or NAK (bad CRC), in order. The slots are freed in the order of their frames. A frame that is dropped (NAKed,
failing the DATA check, or not taken) frees its slot once it has been answered and checked and the frame before it
has left its slot. A kept frame frees its slot when its last beat has left the slot, and up to four of its beats can
then still wait for ``axis_rx_tready``. Each freed slot gives one RRDY while the connection is open, so the RRDY for
a NAKed frame can come well after the NAK when the frame before it is still draining. No RRDY is sent after the
initiator's DONE. A frame that arrives without credit is dropped without ACK or NAK and counted as a protocol error.
A good frame of a type the block does not take (XFER_RDY or RESPONSE) is ACKed, dropped and counted as a protocol
error.

A received DATA frame belongs to the context in its target port transfer tag. It is accepted when that context is
a WRITE on this port, the frame's initiator TAG equals the TAG of the context's command, the frame's offset equals
the next offset the context expects and the payload fits in the remaining length. A DATA frame that fails this check is still ACKed when its CRC is good, but its payload is
dropped and a protocol error is flagged.

Every RRDY received adds one credit, and every frame the block sends uses one. CREDIT_BLOCKED means no more RRDY will
come in this connection. Every frame sent must be answered with ACK or NAK in order. The block sends a frame only
when:

* the connection is open to the frame's initiator and there is credit,
* fewer than 8 of its frames on the port are unacknowledged,
* every earlier frame is acknowledged, if the frame is an XFER_RDY, a RESPONSE, or a DATA frame of another tag
  than the previous frame. DATA frames of one tag follow each other without waiting for ACK.

Among the ready tags of the connected initiator the block picks in rotating order, and stays on the last tag sent
while it has DATA ready.

When a frame is staged and only credit holds it, an RRDY at the receive pins puts the frame's SOF and header dword 0
on ``phyN_tx_data`` within 9 cycles. Counting starts at the cycle in which the RRDY is on ``phyN_rx_data`` with
``phyN_rx_valid`` high (cycle 0), or at the cycle of the ACK or NAK that balances the last outstanding frame when
that comes later, and ends at the first cycle in which SOF is in lane 0 of ``phyN_tx_data``. The limit holds for any
``phyN_tx_ready`` pattern.

ACK/NAK timeout. When the oldest unacknowledged frame has waited ``ACK_TIMEOUT`` cycles since its release, the
block sends BREAK and the connection is closed. Every outstanding frame fails.

BREAK. A BREAK received in any state is answered with BREAK. It closes an open connection at once, fails every
outstanding frame as a lost connection and cancels the staged frame. A frame released as a connection ends is not
sent, and it fails with that connection's cause although it never reached the pins. The reply to a BREAK that arrives while a frame
is being sent waits for that frame's end. A BREAK that arrives while our OPEN waits ends the OPEN, which then counts
as a reject. The block sends a BREAK of its own after an ACK/NAK timeout or an open timeout. It then drops
everything it receives until the initiator's BREAK arrives, and only then opens or accepts again. If no BREAK
arrives within ``OPEN_TIMEOUT`` cycles, the port gives up waiting and goes idle. Frames that were unacknowledged
when the connection ended fail with cause 2 after an ACK/NAK timeout and with cause 3 when the connection was lost
(a BREAK received or the port going down).

Ending a connection
-------------------

The block sends DONE when nothing is staged or ready for the connected initiator, no payload request of it is
outstanding and every frame is acknowledged, either for ``IDLE_TIMEOUT`` cycles or at once after the initiator's
DONE. A tag whose payload has not been requested yet does not hold the connection. It also sends DONE when credit is
blocked with a frame waiting and every frame acknowledged. It sends no frame after its DONE in that connection. It
accepts frames until it receives the initiator's DONE. Once it has both sent and received DONE it sends CLOSE, and
the connection is closed when CLOSE has been both sent and received. A connection that ends while the block's frames
are unacknowledged fails those frames as a lost connection.

Simplifications of the SAS standard
-----------------------------------

The block makes these simplifications, and an initiator or testbench must follow them:

* The hashed address in SSP headers is the fold H(a) above, not the standard's BCH hash.
* Primitives use the codes in the table above, not the standard's character sequences.
* The scrambler and CRC follow the standard's polynomials in the bit order defined above. Agreement with a standard
  initiator's bit order has not been checked.
* The block never retransmits a frame. A NAKed or unanswered frame is reported to firmware, which decides.
* OPEN_REJECT uses only the three reasons listed.
* The connection rate is sent as 6 Gb/s and not checked, and the initiator connection tag is not used.

Command queue
=============

Firmware posts 64-bit commands on ``cmdq_data``. ``cmdq_ready`` is low while the core is in reset and while the
command intake is busy.

========== ==========================================================================================
bits       field
========== ==========================================================================================
[63:60]    opcode: 4'h1 READ, 4'h2 WRITE, 4'h3 RESPONSE, 4'h4 ABORT
[59:52]    context (tag)
[51]       port
[50:45]    initiator index
[44:29]    initiator's TAG
[23:0]     READ and WRITE: length in bytes, a multiple of 4 and above 0
[19:10]    RESPONSE: data length in bytes, a multiple of 4, 0 to 1,020
[9:8]      RESPONSE: datapres
[7:0]      RESPONSE: SCSI status
========== ==========================================================================================

Bits not used by an opcode are 0.

READ sends DATA frames of 1,024 bytes, the last one shorter, starting at the context's next read offset and
advancing by 1,024 bytes a frame. The next read offset is 0 for the first READ after the context was free and then
advances by each completed READ's length, so firmware can split a long transfer into several READ commands. After a
DATA frame fails, the next read offset is the lowest offset among the READ's failed frames, also when a failure is
reported after the first one, and a READ posted for the remaining length resumes there. When a payload error fails a
DATA frame, each frame of the READ at a lower offset that is loaded but not yet released fails too, with its own
FRAME_FAILED (cause 4), and frames at higher offsets are dropped without an event. A frame released before the
failure is outstanding and can reach the pins after the event. For example, a first READ of 1,024 bytes on a free context sends offset 0, and a second READ of 2,048 bytes on
the same context then sends offsets 1,024 and 2,048. Each frame's payload is fetched by a payload request. When every
DATA frame has been ACKed the block posts READ_DONE.

WRITE sends one XFER_RDY for the command's length at the context's next write offset, which is 0 for the first WRITE
after the context was free and then advances by each completed WRITE's length. The next read offset and the next
write offset are kept apart, so READ and WRITE commands can alternate on one context (a bidirectional command). Received DATA frames must carry the
expected offsets, and their payload goes to ``axis_rx`` as WRITE_DATA. When the whole length has arrived the block
posts WRITE_DONE.

RESPONSE sends a RESPONSE frame. A non-zero data length is fetched by a payload request (what = 1), and the frame is
ready once that data is in a transmit slot. When the frame is ACKed the block posts RESPONSE_DONE and the context
is free.

ABORT clears the context's ready state, cancels a staged frame of it, frees a transmit slot holding its payload,
drops a payload request of it that has not been sent, and discards payload that still arrives for it on
``axis_tx``. Frames already sent are not recalled, and their ACK, NAK, timeout or loss posts nothing. The block then
posts ABORT_DONE and the context is free.

A context is *in flight* from the acceptance of a READ, WRITE or RESPONSE until its READ_DONE, WRITE_DONE,
RESPONSE_DONE or FRAME_FAILED. A READ, WRITE or RESPONSE for a context in flight is refused with CMD_ERROR and
changes nothing. So is a command with an unknown opcode, a READ or WRITE of length 0, or a context at or above
``NUM_TAGS``, ABORT included. ``NUM_TAGS`` is 128, so the context field can name 0 to 255 but only contexts 0 to 127
are taken. ABORT of a context below ``NUM_TAGS`` is taken in every state. After READ_DONE, WRITE_DONE or a failure
the context stays taken, and firmware can post the next command for it. Each command carries the port, initiator and
TAG again, and firmware gives the same values for one context until the context is free.

Status queue
============

The block posts 64-bit events on ``stsq_data``. A FIFO of 8 entries, the output register included, sits inside the
block, and behind a full FIFO one more event waits in the scheduler's output register. Events wait for room, and
none is dropped (LINK_CHANGE events of one port merge as described in "Link behaviour"). A WRITE_DONE that finds the
scheduler's output register taken holds the checks of received DATA frames on both ports. Each port then forwards at
most one more DATA frame, and the frames after it keep their receive slots and get no RRDY until the event moves on.

========== ===========================================================================================
bits       field
========== ===========================================================================================
[63:60]    event
[59:52]    context (0 for NEW_INITIATOR and LINK_CHANGE)
[51]       port
[50:0]     by event, unused bits 0
========== ===========================================================================================

============== ====== ==============================================================================================
event          code   content
============== ====== ==============================================================================================
READ_DONE      4'h1   every DATA frame of the READ ACKed
WRITE_DONE     4'h2   every byte of the WRITE received
RESPONSE_DONE  4'h3   RESPONSE ACKed, context free
FRAME_FAILED   4'h4   [47:40] frame type, [39:32] cause, [31:0] data offset
ABORT_DONE     4'h5   abort complete, context free
CMD_ERROR      4'h6   command refused, context and port from the command
NEW_INITIATOR  4'h7   [50:45] initiator index learned from an OPEN, address readable through registers
LINK_CHANGE    4'h8   [0] the port's new up state
============== ====== ==============================================================================================

FRAME_FAILED causes are 1 NAK, 2 ACK/NAK timeout, 3 connection lost and 4 payload error on ``axis_tx``. The data
offset is the DATA frame's offset, the XFER_RDY's requested offset, or 0 for a RESPONSE. A NAK fails the oldest
unacknowledged frame, and a timeout or a lost connection fails all of them. A frame that failed behind a NAKed
frame of its context keeps its place among the unacknowledged frames until its own ACK or NAK arrives, which then
changes nothing. Its FRAME_FAILED only reports. It can come after a command that firmware posted once it saw the
first event of that failure, and it changes nothing then either. The events of an ACK/NAK timeout or a lost
connection all come before such a command is taken. A failed frame frees its slot, clears its context's ready state
and stops the context's transfer, and frames of the same context sent after it fail too. A payload error also fails
the lower DATA frames of its READ that are loaded and not released, each with its own event.

Buffer streams
==============

``axis_rx`` carries received frames and payload requests to the buffer manager. ``axis_tx`` carries the requested
payload back.

======== ===============================================================================================
tuser    field
======== ===============================================================================================
[0]      port
[8:1]    context, or the initiator index (zero-extended) for COMMAND and TASK
[11:9]   kind
[12]     error
======== ===============================================================================================

============ ==== =========================================================================================
kind         code content
============ ==== =========================================================================================
WRITE_DATA   0    payload of one accepted DATA frame, all dwords
COMMAND      1    a descriptor beat, then the frame's payload
TASK         2    a descriptor beat, then the frame's payload
PAYLOAD_REQ  3    one beat, a request for transmit payload
RESET_MARKER 4    one beat of 0, ``tuser`` 0 but the kind, first after every core reset
============ ==== =========================================================================================

Every frame ends with ``tlast``. ``tkeep`` is 8'hFF except on a last beat that holds one dword, where it is 8'h0F.
Only frames with a good CRC are forwarded, so ``tuser[12]`` is 0 on ``axis_rx``. A good frame is forwarded once its
ACK has entered the link's output queue, where the ACK can still wait for ``phyN_tx_ready``, and also when its
connection ended before that, although the initiator then never saw the ACK. The COMMAND and TASK descriptor beat is
{[63:48] initiator's TAG, [47:42] initiator index, [41] port, [40:0] 0}.

A payload request is one beat with ``tlast`` high, port and context also in ``tuser``:

========== ===============================================================================================
bits       field
========== ===============================================================================================
[58:57]    what: 0 DATA payload, 1 RESPONSE data
[56]       port
[55:48]    context
[42:32]    length in bytes, 4 to 1,024
[31:0]     offset in bytes (0 for RESPONSE data)
others     0
========== ===============================================================================================

The buffer manager answers every payload request on ``axis_tx`` with exactly the requested bytes, ``tlast`` on the
last beat, ``tuser[0]`` the port, ``tuser[8:1]`` the context and kind 0. ``axis_tx_tvalid`` may fall between the
beats of an answer, but answers are not interleaved. Answers for one port come in the order of that port's requests.
Answers for different ports may come in any order. When the payload cannot be supplied, the buffer manager still
sends the full length with ``tuser[12]`` set on at least one beat, and the block fails the frame (cause 4) instead
of sending it.

``axis_tx_tready`` is low during a core reset and while the engine is stopped (see "Wake latency"), but never for
lack of room, because a request is only issued for a reserved slot. After every core reset the block drops every
``axis_tx`` beat, with ``tready`` high, until it receives the echo of the reset marker (one beat with kind 4 and
``tlast`` high). The buffer manager must echo the marker before it answers any request that came after it.

Register ring
=============

A ring message is two consecutive ``clk_ring`` beats with ``ring_in_valid`` high: a header and a data beat.

========== ======================================================================================================
header     field
========== ======================================================================================================
[31:30]    op: 2'b01 read, 2'b10 write, 2'b11 response, 2'b00 invalid (the message is dropped)
[29:24]    hop count
[23:16]    sequence tag
[15:14]    status in responses: 0 ok, 1 core in reset, 2 no such register, 3 busy
[13:0]     byte address
========== ======================================================================================================

A request with hop count 0 is for this node. Any other request is forwarded with its hop count less one, and
responses are forwarded unchanged. ``ring_out`` is a register, and forwarded messages keep their order. The node
answers its own requests with a response {op 2'b11, hop 0, the same tag, status, the same address} followed by the
read data or the echoed write data, and it sends that response between two messages, never inside one.

A request that arrives while the node still waits for the core's answer to an earlier one, or while its response to
an earlier one waits to be sent, gets status 3. While the core is in reset, and for up to four ``clk_ring`` cycles
after its release until the ring side has seen it, every request for this node gets status 1 at once, because the
registers live in the core domain. A request taken after that waits until the register file serves, 32 ``clk_core``
cycles after the core reset's release. A write to an address that is not a register, or to a read-only register, and
a read of an address that is not a register get status 2. Addresses with bits [1:0] not 0 are not registers. A write
of ADDR_CMD is answered once the table has carried it out, so a following read of ADDR_HI sees the entry.

Registers
---------

All registers are 32 bits and live in the core domain. RO registers read as shown, W1C bits clear when written
with 1, and WO registers read as 0.

============= =================== ====== ============ ===================================================================
address       name                access reset        bits
============= =================== ====== ============ ===================================================================
0x000         ID                  RO     0x55D5_0100  block identity
0x004         CONTROL             RW     0            [0] port 0 enable, [1] port 1 enable
0x008         SAS_ADDR_HI         RW     0            our SAS address [63:32]
0x00C         SAS_ADDR_LO         RW     0            our SAS address [31:0]
0x010         IRQ_STATUS          W1C    0            [0] status queue not empty (level, cannot be cleared), [1] receive
                                                      error, [2] link change, [3] protocol error
0x014         IRQ_ENABLE          RW     0            enables for the IRQ_STATUS bits
0x018         IDLE_TIMEOUT        RW     64           cycles without work before DONE
0x01C         ACK_TIMEOUT         RW     140,000      cycles before an unanswered frame breaks the connection
0x020         OPEN_TIMEOUT        RW     140,000      cycles before an unanswered OPEN counts as rejected
0x024         ADDR_INDEX          RW     0            [5:0] address table entry
0x028         ADDR_HI             RW     0            entry data [63:32]
0x02C         ADDR_LO             RW     0            entry data [31:0]
0x030         ADDR_CMD            WO     -            [0] write {ADDR_HI, ADDR_LO} to the entry and mark it valid,
                                                      [1] read the entry into ADDR_HI and ADDR_LO, [2] invalidate the
                                                      entry, one bit per write
0x034         ADDR_VALID_LO       RO     0            valid bits of entries 31 to 0
0x038         ADDR_VALID_HI       RO     0            valid bits of entries 63 to 32
0x040, 0x060  PORTn_FRAMES_TX     RO     0            SSP frames sent, each counted when its EOF enters the output
                                                      queue (so a frame cut by a link drop in its last words counts),
                                                      wraps
0x044, 0x064  PORTn_FRAMES_RX     RO     0            good frames received, wraps
0x048, 0x068  PORTn_CRC_ERRORS    RO     0            frames received with a bad CRC, a code error or over 256
                                                      payload dwords, address frames included, wraps
0x04C, 0x06C  PORTn_NAKS_RX       RO     0            NAKs received, wraps; a NAK that answers no frame is
                                                      counted too, though the link otherwise ignores it
0x050, 0x070  PORTn_STATE         RO     0            [0] port up, [1] connection open, [7:2] initiator index of the
                                                      connection, [15:8] credit
============= =================== ====== ============ ===================================================================

The first address of a pair is port 0's and the second port 1's. IRQ_STATUS bits 1 to 3 are set by the event and
stay set until cleared: bit 1 when a port counts a frame in PORTn_CRC_ERRORS (every NAKed frame, and an address
frame with a bad CRC or a code error, although no NAK is sent for it), bit 2 when a port's up state changes (so the
bit can be set while its LINK_CHANGE still waits for room in the status queue), bit 3 on any protocol error named in
this document. ``ring_irq`` is the OR over the bits of IRQ_STATUS AND IRQ_ENABLE, synchronized into ``clk_ring`` and
registered, so it follows a change within about three ``clk_ring`` cycles.

Configuration registers are static in traffic. A write takes effect as follows:

* CONTROL acts at once: a port whose enable is cleared goes down as described in "Link behaviour".
* SAS_ADDR_HI and SAS_ADDR_LO act from the next address frame sent or received and the next frame header built.
  Firmware changes them only with both ports disabled.
* The timeouts act from the next time their timer starts (the next frame sent, the next OPEN sent, the next idle
  period).
* An address table entry written or invalidated is used from the next OPEN that reads or looks it up. An open
  connection keeps its initiator index.

Wake latency
============

The engine, which serves the streams and queues, stops its clock when it has had nothing to do for 16 cycles
(*Bleak-SSP specification*, section "Clock tree and gating"). While it is stopped, ``cmdq_ready`` and
``axis_tx_tready`` are low, so a sender sees a stopped engine as a ready that stays low for a short time. No
handshake on ``cmdq``, ``stsq``, ``axis_rx`` or ``axis_tx`` completes in a cycle in which the engine is stopped.

A valid raised at a stopped engine wakes it through the valid's own input register, and the ready follows a fixed
number of cycles later. Once the engine runs, the ready follows the room in the queue as described in the
sections of each interface. The sender keeps valid and data stable until the beat moves, as the handshake rules
require, so nothing is lost while the engine starts.

============== ================= ================================================================================
port           direction         latency with the engine stopped
============== ================= ================================================================================
``cmdq``       into the block    ``cmdq_ready`` is high 2 cycles after the first cycle with ``cmdq_valid`` high
``axis_tx``    into the block    ``axis_tx_tready`` is high 2 cycles after the first cycle with ``axis_tx_tvalid``
                                 high
``stsq``       out of the block  none: ``stsq_valid`` is raised only by a running engine, and the engine keeps
                                 running while a status entry waits, whatever ``stsq_ready`` does
``axis_rx``    out of the block  none: as for ``stsq``, the engine keeps running while ``axis_rx_tvalid`` is high
``ring_*``     both              a request that finds the register file stopped is served one ``clk_core`` cycle
                                 later than one that finds it running, which adds at most one ``clk_ring`` cycle
                                 to the response
============== ================= ================================================================================

For example, with the engine stopped, firmware raises ``cmdq_valid`` in cycle 0. ``cmdq_ready`` is low in
cycles 0 and 1 and high in cycle 2, so the command moves at the end of cycle 2. A sender that sees ready high in
a later cycle while its valid was low loses nothing either, because ready stays high only while the engine runs.

The ``axis_tx`` answers to the block's own payload requests always find the engine running, since the engine
and the requesting port stay on while a payload request is outstanding, so ``axis_tx_tready`` stays high for
them. The 2-cycle latency applies to a beat that arrives with nothing outstanding (the reset marker's echo, for
example).

Sleeping ports at the PHY pins
------------------------------

A port whose group clock is stopped looks the same at its PHY pins as a port that runs. Its front end samples
``phyN_rx_data``, ``phyN_rx_prim`` and ``phyN_rx_err`` in every cycle with ``phyN_rx_valid`` high, and it drives
``phyN_tx_data`` and ``phyN_tx_prim`` in every cycle. While the group sleeps the port has nothing to send, so both
lanes carry IDLE (``tx_prim`` = 2'b11), exactly as in any idle cycle of a running port.

No received dword is lost. Every primitive of the table in "Primitives" other than IDLE, a frame start among
them, raises the port's wake in the cycle after it is sampled at the pins, and the group's clock runs from
the cycle after that. The group's first clock edge thus comes while that dword pair waits in the front end's decode
register, which is where a running port reads it. The wake therefore adds no cycle to the answer to an OPEN, to the
BREAK that answers a BREAK, or to any other figure of "Link behaviour". Data dwords and unknown primitives outside
a frame wake nothing, as they change nothing.

When ``phyN_link_up`` falls in cycle 0, ``phyN_tx_data`` carries IDLE from cycle 3 on. The front end registers
the link state twice before the link acts on it, so that a change reaches the link in a cycle in which its group
clock runs. The same two registers apply to a rise and to a write of a port's enable bit in CONTROL. A drop of a
single cycle posts two LINK_CHANGE events, also in a sleeping port.

================================================ ===============
figure                                           cycles
================================================ ===============
RRDY or balancing ACK to SOF on ``phyN_tx_data`` 7
wake of a sleeping port, added at the PHY pins   0
``phyN_link_up`` falls to IDLE on the pins       3
================================================ ===============

The RRDY figure holds for every ``phyN_tx_ready`` pattern against the limit of 9 cycles.

Reset behaviour at the ports
============================

Each reset pin is released into its domain two cycles of that domain's clock after it rises. No port accepts a
transfer while the logic behind it is in reset.

=========================== ========================================== ============================================
port                        ``rst_core_n`` low (core reset)            ``rst_ring_n`` low (ring reset)
=========================== ========================================== ============================================
``phyN_tx_data``, ``_prim`` IDLE in both lanes, prim 2'b11             unaffected
``phyN_rx_*``               ignored                                    unaffected
``axis_rx_tvalid``          low                                        unaffected
``axis_tx_tready``          low                                        unaffected
``cmdq_ready``              low                                        unaffected
``stsq_valid``              low                                        unaffected
``ring_in_*``               handled, core registers answer status 1    dropped, and 2 cycles after the pin rises
``ring_out_valid``          unaffected                                 low
``ring_irq``                low once the reset reaches the ring side    low
=========================== ========================================== ============================================

After a core reset every core register has its reset value, so both ports are disabled, all contexts are free,
the address table has no valid entry and the status FIFO is empty. The receive side starts outside any frame, so
dwords before the first SOF or SOAF after the release are skipped. The first ``axis_rx`` beat is the reset marker.
A valid on ``cmdq`` or ``axis_tx`` held across the release is taken only once ready rises. A ring request in flight
when the core reset came gets status 1.

After a ring reset the ring node starts with no message in progress. Core registers, contexts and traffic are not
touched. A register write whose core side was in flight either takes effect completely or not at all, and has no
effect on later accesses.

Requests that meet
==================

Wherever two requests can meet on one address or resource, the outcome is as follows.

Context store. In one cycle the requesters are served in this order: the scheduler's staging read, then the release
commits, then the parsers' write-data checks and commits, then the command intake. A read after a write of the same
context sees the new data. Between the two parsers the order is free, because a context belongs to one port. So an
ABORT in the cycle of its context's release finds the frame already released, and a DATA frame committed in the cycle
of an ABORT is still forwarded on ``axis_rx``.

Two-port buffer macros. A read and a write of one address in one cycle never happen. A slot is written only while it
is reserved for a payload or a received frame, and read only once it is loaded.

Address table. Lookups from both ports, reads for outgoing OPENs and register commands are served one at a time, in
a free order. When an unknown initiator opens both ports at once, it is learned once: both ports get the same index
and one NEW_INITIATOR is posted.

Ring write during traffic. Configuration registers are static in traffic, and a write takes effect as listed under
"Registers".

Command for a context in flight. Refused with CMD_ERROR, and nothing changes.

Both ports opening to one initiator. Allowed. Each port has its own connection, and a context belongs to the one
port named in its command.

``axis_rx``. The order between the two ports' frames and payload requests is free, and a payload request may sit
between two beats of another frame. Frames of one port leave in the order they were received, whole. WRITE_DATA
frames of one context come in offset order, and payload requests of one port in the order they were issued.

Status events. The order between sources (the scheduler, the address table and each port's link) is free, and the
order of each source's own events is kept. No order is kept between the status queue and ``axis_rx``, so a
WRITE_DONE can be read before the last WRITE_DATA beat of that WRITE has left.

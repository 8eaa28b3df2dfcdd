=======================
Bleak-SSP design review
=======================

The plan was reviewed before any design work, against the requirements alone. Every finding below comes with a case
worked through the plan step by step, and the plan was fixed before the RTL was started. The architecture changes
that followed went through the same review, and its cases are S1 to S6. The fixes are part of *Bleak-SSP
specification* and *Bleak-SSP interface*. Findings W1 to W5 are weaknesses of the RTL. W4 is fixed, and the others
are open, each with the reason it has no fix yet. Bench runs are named as run with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 18 8 30 27 12

   * - #
     - finding
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - Release ignored the SSP interlock
     - high
     - Tags 3 and 7 of one initiator both have DATA ready. Tag 3's last frame ends with credit left, and tag 7's first
       frame leaves before tag 3's ACK. An XFER_RDY could likewise leave with frames unacknowledged.
     - XFER_RDY, RESPONSE and DATA of another tag wait until every earlier frame is acknowledged. The pick stays on
       the last tag while it has DATA ready. The 9-cycle limit counts from the later of RRDY and the balancing ACK.
     - workload, latency, the scheduler pipeline model
   * - R2
     - Staging rewritten while its frame was on the wire
     - high
     - ``tx_ready`` is low in cycles 7 and 8 after a release, so only SOF to header 2 have left by cycle 9 when the
       next tag's header lands in staging. Headers 4 and 5 of the other tag go out under a good CRC and the initiator
       files data under the wrong tag.
     - At release the staged frame is copied into a transmit frame register in the link, and staging is free at once.
     - workload, latency
   * - R3
     - Staged frame outlived its connection
     - high
     - Initiator A's tag 5 is staged. A's connection closes after CREDIT_BLOCKED, B opens port 0 and sends RRDY, and
       A's frame goes out to B. Also, while A keeps rejecting our OPEN, no other initiator's tag on that port is ever
       sent.
     - The staged frame carries its initiator and is cancelled on close, on a rejected OPEN and when another
       initiator's OPEN is accepted. Context and ready bit are committed at release, so the tag stays ready. After a
       reject the port moves on to the next initiator.
     - connection, the link message model
   * - R4
     - RRDY loop held only with ``tx_ready`` high
     - high
     - At 6 Gb/s ``tx_ready`` is high in 15 of 28 cycles. Low in cycles 6 and 8, it puts the first header dword on the
       pins in cycle 10.
     - SOF and header 0 are built from the staged fields in the cycle after the release, with the constant first
       scrambler key, and replace an idle pair not yet taken. The loop is 7 cycles for any ``tx_ready`` pattern.
     - latency (figure ``rrdy_latency``)
   * - R5
     - One transmit stream coupled the two ports
     - high
     - Port 0's buffer holds two frames for an initiator that withholds credit. The next ``axis_tx`` beat is for port
       0, ``tready`` stays low, and port 1 runs dry for up to 1 ms.
     - Payload is requested one frame at a time, only for a reserved slot, so ``tready`` never falls for lack of
       room. A port that drops its link or aborts a tag still takes and discards a frame it asked for.
     - credit_hold
   * - R6
     - Reset synchronizers in the scan chains reset the domain
     - high
     - In shift with ``rst_core_n`` high, a 0 shifted into a synchronizer's second stage resets every core flop.
     - Each reset synchronizer passes its pin straight through while ``test_mode`` is 1, and no chain ends on a
       synchronizer's first stage.
     - the scan shift simulation
   * - R7
     - Pin keep-out taken on the base outline
     - high
     - A north pin at x = 1,300 um is legal on the 1,690 um base, keeps its place through the shrink, and then lies
       93 um inside the east fifth of the 1,509 um outline.
     - North and south pins stay west of x = 1,190 um from the first floorplan on.
     - the floorplan check in CI, the shrink's pin comparison against the base
   * - R8
     - West strip of 190 um too narrow for the links
     - high
     - A link of 6,500 cells needs 0.16 to 0.18 mm2 with scan flops and repair, 77 to 87% of half the strip.
     - The west strip is 300 um, putting each link near 50%. With the outline corrected to 1,960 x 2,550 um the
       east region is 876 um wide in the base and about 666 um after the shrink.
     - the placement density record, zero global-route overflow at first placement
   * - R9
     - Both ports receiving exceed the receive stream
     - medium
     - Two ports at 6 Gb/s deliver about 8.3 bytes of payload a cycle against the stream's 8.
     - None needed beyond stating it. The links hold back RRDY and the ports share the stream.
     - dual_rx (no loss, each port about half the stream)
   * - R10
     - Stream and queue outputs would miss 3.6 ns at 2.9 ns insertion delay
     - not a fault
     - The case counted the whole clock latency into the output path.
     - Port budgets count from the mean clock arrival at the registers, so the latency cancels. Port registers sit on
       branches of ordinary depth.
     - sign-off timing and skew at the port registers
   * - R11
     - The block takes the whole 3% IR-drop limit
     - not a fault
     - The case shared the limit with the chip above.
     - The block is one level, so the 3% is its own. It is fed at the assumed TopMetal2 crossings, and the
       integration notes give the measured drop for the chip to add.
     - sign-off ir
   * - S1
     - Payload requests went to firmware
     - high
     - Requests rode on the status queue. With firmware slow to drain ``stsq``, no request reaches the buffer manager
       and both ports' DATA stops behind ordinary events.
     - Payload requests are single beats of kind PAYLOAD_REQ (3) on ``axis_rx``, which may sit between two beats of
       another frame. The status queue carries firmware events only.
     - workload, credit_hold
   * - S2
     - A NAKed frame was lost
     - high
     - DATA at offset 2,048 of tag 5 is NAKed. The context had already moved on at release and the slot was freed, so
       nothing says which frame failed, and READ_DONE is posted over a hole.
     - An outstanding-frame FIFO of 8 per port keeps context, type, offset and slot. NAK fails the oldest entry,
       timeout or loss fails all, later frames of the context fail too, and FRAME_FAILED stops the transfer. Firmware
       re-posts or aborts, and the block never retransmits.
     - errors
   * - S3
     - RESPONSE could not carry sense data
     - medium
     - A command ends in CHECK CONDITION, but RESPONSE has only inline dwords, so the sense data never reaches the
       initiator.
     - RESPONSE carries up to 1,020 bytes of sense or response data, fetched by a payload request into a transmit
       slot. The tag is ready for its RESPONSE once the data is loaded.
     - response_abort
   * - S4
     - An unreachable initiator held both transmit slots
     - high
     - Port 0 loads a frame for initiator X into each slot, and X keeps rejecting OPEN. The port moves on to Y, but
       no slot is free for Y's payload, so the port stalls until X answers.
     - After a reject or open timeout for X the port frees the slots loaded for X, those tags go back to needing
       payload, and other initiators' tags are served first until a connection to X succeeds. Firmware can also
       ABORT any context, which frees its slot.
     - connection, response_abort, fairness
   * - S5
     - A frame could follow DONE
     - high
     - The link started DONE on its own after the idle timeout in the cycle in which a release was on its way, and a
       DATA frame went out after DONE.
     - The scheduler decides DONE and sends it through the same registered path as a release. No release follows it
       in that connection, and the link never starts DONE itself.
     - connection and response_abort, in which the bench fails any frame after our DONE, and the link message
       model. The scheduler pipeline model leaves DONE out.
   * - S6
     - Core reset in the middle of a payload answer
     - high
     - The core is reset while the buffer manager is halfway through a payload answer. After the reset the rest of
       that answer is taken as the answer to the first new request and leaves under a good CRC.
     - After every core reset the block sends RESET_MARKER on ``axis_rx`` before anything else and drops every
       ``axis_tx`` beat until the marker's echo arrives.
     - core_reset
   * - W1
     - A frame is forwarded although its ACK never left
     - medium
     - A good DATA frame ends just as the connection is lost, before its ACK is sent. The link drops the ACK, but the
       receive buffer counts the frame as answered and forwards it as WRITE_DATA. The initiator, which saw no ACK,
       treats the frame as failed, while the context has already moved to the next offset. A COMMAND frame in the
       same place reaches firmware although the initiator may send it again.
     - Open. Withholding the frame would also mean undoing the parser's commit of its offset, which the write-data
       unit cannot do. The context's offset stays consistent with what was forwarded, so a resent copy of the frame
       fails the DATA check and is flagged as a protocol error.
     - not covered by a run
   * - W2
     - Write-data acknowledgement is unbounded
     - low
     - Firmware stops taking the status queue while a WRITE completes. The WRITE_DONE waits for room, and no DATA
       check of either port is answered until it is posted.
     - Open, and safe. The frames' receive slots stay taken, so credit is withheld and nothing is lost. Firmware must
       drain the status queue to keep writes moving.
     - fairness and ring hold the status queue back, but no run measures the delay
   * - W3
     - Interface said a NAKed frame's slot is freed at once
     - low
     - A frame is NAKed while the good frame before it is still draining to ``axis_rx``. Its slot, and its RRDY, come
       only after that frame has left, because slots are freed in frame order.
     - Open in the RTL, and the interface now states what the RTL does. The cost is one frame's drain time after a
       NAK, which is rare, so the in-order freeing is kept.
     - errors (the write with receive errors)
   * - W4
     - Ready inputs drive logic in front of the output registers
     - low
     - ``phyN_tx_ready``, ``axis_rx_tready`` and ``stsq_ready`` select between holding and loading their output
       registers, against the rule that no input has logic in front of its first flop. ``axis_rx_tready`` and
       ``stsq_ready`` also steered the second slice entry, the status FIFO's write and the source grants, and after
       the clock tree they missed setup by up to 0.48 ns into about 400 flops.
     - Fixed, with the hold select kept as the documented exception. Each ready input reaches only its output
       register's hold select and the occupancy flops behind it. The ``axis_rx`` and status grants are decided as
       if ready were low, and every granted beat is written into a skid entry (two behind ``axis_rx``, the FIFO's
       seven behind ``stsq``), where it only counts when the output register could not take it. The PHY transmit
       queue already had this form.
     - dual_rx (fixed ready patterns), sign-off port budgets
   * - W5
     - Transmit CRC paths exceed the logic-depth budget
     - high
     - In synthesis the links' transmit CRC paths are 23 to 30 logic levels deep, against a budget of 18 to 22.
     - Open. The CRC dword now enters the output word a cycle after the CRC is computed, from the CRC register,
       and the CRC inputs are gated by registers alone. The two-dword CRC and its input gating still share one
       cycle, and the depth after synthesis has not been measured again.
     - sign-off setup timing

Each reset is also tested alone, in mid-traffic and with an access in the first cycle after it ends, by the
core_reset and ring_reset runs. The idle run measures the idle power ratio and the ring run the register protocol,
which answer requirements rather than findings.

Surviving mutants
=================

The bench catches 27 of 30 drawn mutants and all 20 control mutants. A stuck cancel term in the scheduler port
(``read_cancel``) survived once the RTL after freeze shifted the link's timing: the ABORT sweep hit the single cycle
in which a DATA frame is exposed by none of its offsets. The sweep now also aborts a WRITE behind a lead read, whose
XFER_RDY is exposed for the whole context read, and an XFER_RDY of the aborted context fails the run. The three
survivors change nothing that the
ports can show, as far as we can tell from the RTL:

* The saturation value of the receive link's frame length counter (``old_next``) is 0x1FE instead of 0x1FF. Every
  comparison against it gives the same result for both values, and a frame that long is NAKed either way.
* An inverted clock at the gate of one group of the owner masks makes that group's flops take their values half a
  cycle early. A mask change for tags 112 to 127 then reaches the pick one cycle sooner, which the specification
  does not pin down, and a stale pick is dropped at header build.
* The transmit generator ignores the payload FIFO's empty flag. The first payload read starts on the release, and
  its data is in the FIFO exactly when the first payload word is built; one read a cycle keeps it ahead. A count
  over all 12 runs found no cycle with a payload word due and the FIFO empty, with exactly one entry in hand in
  many cycles, so the timing has no slack but is never short.

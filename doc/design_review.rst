=======================
Bleak-SSP design review
=======================

The plan was reviewed before any design work, against the requirements alone. Every finding below comes with a case
worked through the plan step by step, and the plan was fixed before the RTL was started. The architecture changes
that followed went through the same review, and its cases are S1 to S6. The revised clock gating after the first
full pass was reviewed in the same way (G1 to G6), and the specification's changed sections once more against
the requirements alone (V1 to V8). The fixes are part of *Bleak-SSP
specification* and *Bleak-SSP interface*. Findings W1 to W16 are weaknesses of the RTL or its bench. W4, W5, W6, W7, W9, W11, W12, W13, W14, W15 and W16 are
fixed, W1 and W8 are settled in the specification, and W2, W3 and W10 are open, each with its reason. Bench runs are named as run with ``+test=NAME``.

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
   * - G1
     - A command could not wake the engine, or was lost
     - high
     - With the engine asleep, firmware raises ``cmdq_valid``. Its only flop is the gated input slice, so no wake
       condition is seen, while ``cmdq_ready`` holds its last value (high for an empty slice), and the command is
       taken at the pins and dropped. ``axis_tx`` is built the same way.
     - The input registers of ``cmdq_valid`` and ``axis_tx_tvalid`` and the output registers of their readies are
       always on. The engine wakes from the valid's register, and ready is "engine running and room", 2 cycles
       after the valid at a sleeping engine.
     - wake (a READ posted in each cycle from 3 before to 3 after the engine stops, late payload answers around
       the stop), core_reset (a command and an ``axis_tx`` beat waiting across the release), and in every run the
       checks that no handshake completes while the engine sleeps and that ready follows within 4 cycles
   * - G2
     - The output register's load rule broke the 9-cycle RRDY loop
     - high
     - A rule that loads the PHY output register only on a take puts SOF on the pins in cycle 11 at 1.5 Gb/s with
       takes in cycles 3 and 10, and in cycle 10 at 6 Gb/s after four cycles without a take.
     - The output register, now in the always-on front end, loads on a take or when it holds an idle pair that a
       released frame word can replace.
     - latency (``tx_ready`` low for 4 to 7 cycles starting 2 to 6 cycles after each RRDY, at 6, 3 and 1.5 Gb/s;
       rrdy_latency 7)
   * - G3
     - The insertion budget added a stage without taking time from another, and carried no derate
     - high
     - Route-9's tree measured 3.126 ns with pin buffer, trunk, fine gates and leaves. A coarse gate and its buffer
       on top give about 3.5 ns, and the tree builder's targets of 2.8 and 0.5 ns were nominal, so with the 5% late
       derate 2.8 ns reads 2.94 ns.
     - The coarse gates stand at the region heads after a short shared trunk. The budget in *Bleak-SSP
       specification*, section "Clock tree and gating", is built from route-9's measured stage delays with the
       derate applied, and the balancing delay buffers that route-9 needed pay for the coarse gate. The tree is
       tried on the corrected outline before it is adopted.
     - the clock tree trial run and ``check-clock`` after the tree (2.8 and 0.5 ns derated) and after routing on
       sign-off's parasitics (3.0 and 0.6 ns), recorded in *runs*
   * - G4
     - Scan chains over 800 flops
     - high
     - 12,124 flops with the ring node's on a chain of its own leave about 11,920 core flops for 15 chains, 795
       each, and the coarse enables and front-end registers push them to about 817.
     - Twenty chains, nineteen of about 640 core flops, with ``scan_in[19:0]`` and ``scan_out[19:0]`` on the south
       edge west of x = 1,180 um, fixed before the base signs off so that the shrink keeps them.
     - the CI floorplan check, which counts flops per chain, and the scan shift simulation through all twenty
       chains
   * - G5
     - The west strip might be too small for the links on the corrected outline
     - not a fault
     - Scaling the links' planned 7,000 cells by the block's growth of 1.5 times fills the west strip to 85%.
     - No change. Placement measured the west strip at 29.2% density, so the links did not grow with the rest.
     - density by region at each placement, recorded in *runs*
   * - G6
     - Events outside a connection, and register bits set by hardware while their group sleeps
     - medium
     - A BREAK or a link-up change arrives while the port group sleeps, or a status bit or counter in the register
       file is set by hardware while the register file only clocks for ring requests.
     - The front end wakes its port group for every primitive other than IDLE and for a link-up or port-enable
       change, which it registers once more so that the change reaches the link in a running cycle. The
       interrupt status bits and their link-up copy run on the always-on branch. Counters and other bits are set
       by pulses from a port or the engine, whose groups nest inside the register group's.
     - wake (a BREAK and a link drop and return around the port's stop; IRQ_STATUS bit 2, PORT1_STATE bit 0 and
       ADDR_VALID_LO set while the register file sleeps and read back over the ring)
   * - V1
     - The insertion budget did not close against its own limits
     - high
     - The shares added up to 2.82 ns against a total of 2.81 and the 2.8 ns tree-stage limit, the head buffer was
       left out of the fixed 1.03 ns (it is 1.34 ns), and the far corner, 3.2 mm of clock path from the pin, gives
       3.14 ns with the text's own 0.6 ns/mm.
     - The budget now states the fixed 1.34 ns and that it holds only for registers within about 2.5 mm of clock
       path. The routed tree is checked on sign-off's parasitics after the last ECO round.
     - ``check-clock`` at the tree stage and after routing, recorded in *runs*; open while the tree stage misses
   * - V2
     - The skew figure's derate was not defined
     - medium
     - With early and late derating at both ends a tree with 0.5 ns of nominal spread reads 0.72 ns, with the late
       derate alone 0.5 ns, so two checks could disagree on one database.
     - The specification defines skew on late arrivals at both ends. The early derate acts on hold and setup,
       which sign-off judges.
     - ``check-clock`` (late arrivals, as written)
   * - V3
     - A COMMAND frame whose ACK never left reaches firmware twice
     - medium
     - A good COMMAND frame ends as the connection is lost, the link drops the ACK, the frame is forwarded, and
       the initiator sends it again with the same TAG.
     - Stated in *Bleak-SSP specification*, section "Receive path": firmware takes a second command whose
       initiator and TAG are in flight as the same command. The block cannot tell a resent command from a new one.
     - not covered by a run (the errors run covers the DATA case)
   * - V4
     - The register file's address table command could be lost while every group sleeps
     - medium
     - A write to ADDR_CMD while the register file and the engine sleep: a one-cycle command would reach a stopped
       engine, get no answer and stall the ring node.
     - No fault in the RTL: the command is a level from the decode of the ring request until the table answers,
       and it is part of the engine's wake. The specification now says so. The interface's "Buffer streams" no
       longer says that ``axis_tx_tready`` falls only for single cycles.
     - wake (ADDR_CMD write, read, invalidate and write again while every group sleeps, one core cycle later
       than with the engine running)
   * - V5
     - The shrunk outline's width was not in whole sites
     - medium
     - A 210 um strip and a 1,750 um core are not whole numbers of 0.48 um sites, and the figures used an area of
       2.499 mm2 against the corrected 2.485 mm2.
     - The strip is derived in whole sites from the signed-off base's area (209.28 um from route-9's area).
     - ``scripts/shrink_outline.tcl`` on the signed-off base
   * - V6
     - IRQ_STATUS bit 2 against the posting of LINK_CHANGE
     - medium
     - A disabled port's PHY toggling, and a port enabled with its link already up, might set the bit wrongly.
     - No fault in those two cases: the bit follows the port's up state (link up and enabled). With the status
       queue full the bit is set before the event is queued, so the interface now says it follows the change.
     - wake (a disabled port's link drop and return, and a port enabled with its link up, with every group asleep)
   * - V7
     - A link drop against a word held for the wrapper
     - low
     - With a frame word on ``phyN_tx_data`` and ``tx_ready`` low across a link drop, the pins could show IDLE from
       cycle 3 or the word until it is taken.
     - The drop wins, and the interface says so in "PHY words".
     - wake (link drop with ``tx_ready`` low in cycles 2 to 5)
   * - V8
     - The south pin count still counted sixteen scan chains
     - low
     - 103 south pins are 71 plus 2 x 16; with twenty chains there are 111, and the row's end was not given.
     - The pin table gives 111 south pins, the scan ports ending at x = 366 um and the last south pin at 1,093 um.
     - the CI floorplan check (pins west of x = 1,180 um)
   * - W1
     - A frame is forwarded although its ACK never left
     - medium
     - A good DATA frame ends just as the connection is lost, before its ACK is sent. The link drops the ACK, but the
       receive buffer counts the frame as answered and forwards it as WRITE_DATA. The initiator, which saw no ACK,
       treats the frame as failed, while the context has already moved to the next offset. A COMMAND frame in the
       same place reaches firmware although the initiator may send it again.
     - Kept, and stated in *Bleak-SSP specification*, section "Receive path". Withholding the frame would also mean
       undoing the parser's commit of its offset, which lies outside the receive path. The context's offset stays
       consistent with what was forwarded, so a resent copy of the frame fails the DATA check, is ACKed and
       dropped, and is flagged as a protocol error. The run found a real fault next to it: an OPEN accepted while
       the frame waited to drain wrote its last two dwords into that frame's slot, so the first beat forwarded was
       wrong. The link now keeps an address frame's dwords out of the receive buffer.
     - errors (``ack_never_left``: frames whose ACK is lost to the initiator's BREAK, with the next OPEN sent at
       once and after the reply)
   * - W2
     - Write-data acknowledgement is unbounded
     - low
     - Firmware stops taking the status queue while a WRITE completes. A WRITE_DONE that finds the scheduler's
       output register taken holds the DATA checks of both ports. Each port forwards at most one more DATA frame,
       and the frames after it wait until the event is posted.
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
     - In synthesis the links' transmit CRC paths were 23 to 30 logic levels deep, against a budget of 18 to 22.
     - Closed. The CRC dword enters the output word a cycle after the CRC is computed, from the CRC register, and
       the CRC inputs are gated by registers alone. Measured again on route-9's signed-off database at the slow
       corner with sign-off's parasitics: the paths into the CRC registers are 13 (port 0) and 19 (port 1) levels
       with +0.18 ns of slack, and the deepest path seen near the CRC has 22 levels with +1.47 ns. The search kept
       the four worst paths per endpoint, so the deepest figure is not exhaustive.
     - sign-off setup timing, route-9
   * - W6
     - An OPEN that crosses our reply BREAK was dropped
     - medium
     - The initiator sends BREAK and, one cycle later, a new OPEN. While our reply BREAK waits to leave, the link
       refuses every address frame, so the OPEN is lost and the block later opens its own connection instead of
       answering.
     - Fixed in the link. An address frame that starts after the initiator's BREAK is accepted while the reply is
       pending, held if it ends before the reply leaves, and answered once the reply is out. An OPEN that started
       before the BREAK is still dropped.
     - response_abort and errors (OPEN one cycle after BREAK); the branch that holds an OPEN which ends before the
       reply leaves is not reached by any run
   * - W7
     - A held frame went out with the next staged frame's fields
     - high
     - The release sweep (tests/cases/release_hold_restage.txt) holds ``phyN_tx_ready`` low for 4 to 8 cycles around
       a release while the scheduler stages the next frame. The link built the frame from its staging register at
       frame start, not at the release, so the held frame left with the next frame's type, tag and dwords: a DATA
       frame lost, RESPONSE and XFER_RDY repeated, the interlock broken. SOF also came 10 cycles after the RRDY when
       our own RRDY sat in the output register through the hold.
     - Fixed in the link. The release copies every staged field into the transmit frame register, and the held
       start reads from it. SOF may replace a word in the output register that holds only our own RRDY, ACK or NAK
       and that the wrapper has not taken; that word is sent again after EOF (an RRDY is dropped once the
       initiator's DONE has arrived), and only one such word is queued at a time. 20 flops a port.
     - latency (the sweep runs first), release_hold
   * - W8
     - The engine took a WRITE 68 cycles after its handshake on ``cmdq``
     - low
     - Under the release sweep, an XFER_RDY counted against the RRDY loop left 12 cycles after its balancing ACK,
       because its WRITE had waited in the command queue behind report, retire and flush operations. The bench took a
       tag as staged 40 cycles after it became ready at the pins.
     - None in the RTL: the requirements bound no command intake, and the RRDY loop counts from a staged frame. The
       specification states the engine's order (Transmit path). Inside the release sweep, which keeps every pool context busy
       on both ports, the bench now counts XFER_RDY and RESPONSE frames against the limit from 200 cycles after
       their command; elsewhere, and for DATA, it still counts from 40 cycles after the tag became ready. The frame
       of this case then falls outside the measurement: a change of the bench's presumption, made after the miss,
       not of the design.
     - latency, release_hold (the release counts of the sweep stay above their minimums)
   * - W9
     - A lost connection with eight frames unacknowledged retired them as ACKed
     - low
     - When the connection was lost with eight entries of the outstanding FIFO unacknowledged, the scheduler
       compared each entry's distance from the oldest one with ``3'(fifo_unacked)``, which is 0 for eight, so no
       entry got the connection's cause. Eight cannot be reached: only DATA frames of the tag sent last may
       follow an unacknowledged frame, and each holds one of the port's two transmit slots until its ACK or NAK,
       so a port has at most two frames unacknowledged (a probe in all twelve bench runs saw two at most).
     - Fixed by reading. The distance is compared at four bits. The bench scenario breaks a connection with both
       slots unanswered and passes before and after the change; it fails on a scratch copy that withholds the
       end cause at two entries.
     - errors (eight_unacked_lost)
   * - W10
     - An incoming OPEN during our address-table read leaves the read in flight
     - medium
     - The link reads the initiator's address for our OPEN, and an initiator's OPEN ends in that wait. The link
       turns to the incoming OPEN while our read's answer is still to come, and nothing drains that answer, so it
       could be taken as the answer to our next read.
     - Open. Found by reading the link (``ssp_link``, state ``ST_OUT_READ``); not reproduced in a run, and it
       depends on how the address table orders its requests, which was not analysed.
     - none
   * - W11
     - The winning-OPEN sweep measured its delay once, and the first OPEN after a random start comes later
     - medium
     - Sign-off's gate-level runs of the connection test start every register from a random value or from ones.
       On the RTL of 18a9855 they failed in the sweep of a winning OPEN around the block's SOAF, and so did the RTL
       run from the same random start (seed 1). The scenario measured the delay from the WRITE's handshake to the
       block's SOAF in its first step only, and from a random or all-ones start that first delay is 36 cycles
       against 28 in every later step, so the sweep's first EOAF landed after the SOAF instead of before it.
     - The bench measures until two steps in a row agree and fails after six steps without agreement. The
       interface sets no delay from a command to the block's OPEN, so a later first OPEN is legal. The late
       OPEN comes from the scheduler's owner store (``ssp_sched_mask``, ``store``), which has no reset. Each
       connection sweep loads the group masks from it, and with no connection open a tag's mask bit is set when
       its stored port is 0. From a zero start the WRITE's tag reads port 0, so its frame is picked in the
       cycle its ready bit is set. From ones, or a random value with the port bit set (seed 1, but not seeds 2
       and 3), the pick waits until the store has rotated the tag's group to its head and merged the owner
       write, which is 8 cycles here and at most 8 with 128 tags. The stored owner then stays right, so later
       steps take 28 cycles. The owner store changes only when a frame is picked, never what is sent, because
       the header build checks the port and initiator again. This was traced in RTL runs of the connection
       test with probes in a scratch copy, and confirmed there by setting the store to zeros or ones at power-up
       (36 cycles became 28 from seed 1 and from ones, and 28 became 36 from zeros). From the code the same wait
       of up to 8 cycles should also come for a tag last owned by the other port, but no run was made of that
       case.
     - connection, from zeros, seeds 1 to 3 and ones
   * - W12
     - A signal of the link was used before its declaration
     - low
     - ``ssp_link`` connected ``connected_tx`` to the transmit link's instance before the line that declared it.
       Verilator and the synthesis front end accept the forward reference. Icarus refuses it, so the four-state
       check could not compile the RTL of 18a9855.
     - Fixed. The declaration comes first, and the four-state check compiles and passes.
     - the four-state check (``check-xprop``)
   * - W13
     - A READ's failure after a WRITE was taken on its context did not move the READ's resume point
     - high
     - READ of 4,096 bytes; the payload answer for 3,072 carries a payload error and firmware takes a WRITE on the
       context at once; then the frame at 2,048 times out. The READ of the remaining 2,048 bytes started at 3,072
       and asked for payload at 4,096. With the WRITE taken, the READ's next offset is parked in the context macro's
       upper half, and only the context's own next offset was lowered.
     - Fixed. A failed or flushed DATA frame reads the parked offset as a READ or WRITE does at intake, and
       lowers it when the WRITE side holds the context.
     - errors (failure_after_write; flush_after_write checks the flush path and was never seen to fail)
   * - W14
     - A count of contexts above 128 put the parked offsets over the contexts
     - medium
     - With ``NUM_TAGS`` at 256 the parked offset's row is the context's own row, so a WRITE after a READ on one
       context freed it and its XFER_RDY never came. From 129 to 255 tags the row belonged to another context.
     - Fixed. Elaboration stops with an error for any ``NUM_TAGS`` other than 128 (*Bleak-SSP specification*,
       Tag count).
     - ``make check-tags`` (the bench built at 256 tags)
   * - W15
     - The initiator's DONE that arrived with its OPEN_ACCEPT was lost
     - high
     - The link cleared its DONE and CLOSE flags in every cycle while ``connected`` was low, and ``connected`` rises
       one cycle after OPEN_ACCEPT moves the state to ``ST_CONN``. A DONE in the OPEN_ACCEPT word, or released with
       it after an address frame, was cleared instead of recorded. The block then granted RRDY after the
       initiator's DONE, sent its own DONE only after ``IDLE_TIMEOUT`` and never sent CLOSE, so the connection
       stayed open until the initiator's BREAK.
     - Fixed. DONE and CLOSE that arrive in the cycle the connection opens are recorded (RRDY and CREDIT_BLOCKED
       in that cycle already were). Seen to fail on the RTL of b2028dc, both cases, and to pass now. With
       OPEN_ACCEPT alone and DONE one word later, the block's two opening RRDYs still leave about five cycles
       after the DONE reaches the pins, because they are chosen before the receive pipeline decodes it; the
       interface gives no latency for "no RRDY after the initiator's DONE", and no change was made for it.
     - connection (done_with_accept)
   * - W16
     - The bench did not watch ``ring_irq`` through a core reset
     - medium
     - With the interrupt register's reset value taken out of ``ssp_regfile.sv`` (its asynchronous reset then
       holds the register), ``ring_irq`` stayed high through a core reset that came while an enabled interrupt
       was pending, and every bench run passed. The interface has ``ring_irq`` low once a core reset reaches the
       ring side.
     - Fixed in the bench. The core_reset run now raises ``ring_irq`` by a link change with IRQ_ENABLE bit 2 set,
       resets the core in traffic with the ring side running, and requires ``ring_irq`` low within four
       ``clk_ring`` cycles and for the rest of the reset, IRQ_STATUS and IRQ_ENABLE at 0 after it, and traffic
       again (case ``tests/cases/reset_core_ring_irq.txt``). Seen to fail with that line taken out ("ring_irq
       high through 24 clk_ring cycles of core reset") and to pass on the RTL of 9e191e4, where ``ring_irq``
       falls at the second ``clk_ring`` edge. No RTL was changed.
     - core_reset

Each reset is also tested alone, in mid-traffic and with an access in the first cycle after it ends, by the
core_reset and ring runs (the ring run starts with the ring reset). The idle run measures the idle power ratio and the ring run the register protocol,
which answer requirements rather than findings.

Surviving mutants
=================

The RTL of 9e191e4 draws 30 mutants over all modules and 20 in control logic. The bench catches 26 of the 30 and
18 of the 20, against bars of 26 and 14 (``make function`` in CI on commit 3c813dd), with the same six survivors as
the RTL of b2028dc and 18a9855. Without the port-1 scenario ``losing_open_lane1`` it caught 25 of
the 30: mutant 7 inverts ``hold1`` in port 1's link, so that a primitive in lane 1 beside an EOAF is acted on
before the OPEN, and only an answer placed in lane 1 on port 1 shows it. Earlier draws of the two-level gating
left the same survivors 5, 10, 24 and 93, and the payload FIFO flag below was drawn as 29 there. The proofs of 5 and 24 below
were run again on the RTL of 9e191e4 and pass (``prove.sh`` took 20 s and ``holds.sh`` 55 s there).

The errors run also sends DATA frames longer than 256 payload dwords (scenario ``overlong_frames``). The
first has one dword too many, the second 512 payload dwords, which runs the receive link's dword count past 511.
Both must be NAKed and dropped, after which the initiator sends each frame again at its own length and the write
completes. With the saturation value set to 0x0FF, the count wraps to 262 and the second frame is ACKed, which
the run reports. The six survivors are listed below.

===== ================================================ ===============================================================
draw  mutant                                           result
===== ================================================ ===============================================================
5     ``old_next`` in the receive link saturates at    same function at the ports, proved (below)
      0x1FE instead of 0x1FF
10    enable of ``u_gate_port0`` held at 1             power only, not proved (below)
24    ``|bf_port_busy`` dropped from the engine wake   same function, proved (below)
30    transmit generator ignores the payload FIFO's    no difference at the ports found, proof undecided
      empty flag in ``body_ok``
93    payload scan of port 0 takes every tag of its    changes the timing of a payload request, which the
      starting group on its last step                  specification leaves open
107   port 1's dropped-request term ``open_refused``   same function by a Boolean identity (below), not run
      also true on a reject                            through a tool
===== ================================================ ===============================================================

Saturation value of the receive dword count (5). Every later use of the count compares it with 263 or less, or
takes it as a frame length only when the frame is good, and a frame whose count saturates is never good. So
0x1FE and 0x1FF give the same verdict, the same NAK and the same dropped slot. We prove it in two steps.

The first is an equivalence on the wrapper ``rx_count_readers`` (in ``scripts/mutant_proof``), which holds the
receive link, the parser and the receive buffer wired as in ``ssp_link`` and ``ssp_port``. Every reader of the
count is inside it, every other signal is a free input, and its outputs are all the signals that leave these
units for the rest of the port. Both copies get ``proof_rx_count_view.patch``. It adds outputs that show each
stored copy of the count with 0x1FE read as 0x1FF, and the slot lengths and the lengths of good or kept frames
the same way, so that ABC's induction can pair registers whose raw values differ. It also makes the parser drop,
and flag on a new output, a frame end that would overwrite a record still waiting for its verdict. Without that
change the wrapper is not equivalent, because with free inputs a third frame can end while the first still
waits for the engine's write check, and a saturated length then reaches a kept frame. With it, every flop is
paired and the proof takes 8 s::

  scripts/mutant_proof/prove.sh -e tests/cases/proof_rx_count_view.patch rx_count_readers \
      tests/cases/mutant_rx_length_saturates_1fe.patch 900

The second step shows that the flag is never raised in ``ssp_port``. Every admitted frame holds one of the two
receive slots until the buffer frees it after its verdict, and the link grants credit only for free slots.
``proof_rx_records_lemmas.patch`` states this accounting as assertions in ``ssp_port`` and adds the flag as an
assertion in the parser, and ``holds.sh`` proves all of them in 26 s. The front end's outputs are cut, so every
flop left runs on the port group's clock and any pattern of the group's gate is covered::

  scripts/mutant_proof/holds.sh -c "link_up_q link_up_rx link_up_tx enabled decode0 decode1 kind0 kind1 data0 \
      data1 consumed consumed_data out_own displaced front_wake" ssp_port tests/cases/proof_rx_records_lemmas.patch 900

Free inputs over-approximate the rest of the port, so outputs that agree for every input sequence also agree in
the port. The original port never raises the flag, and until it does the patched parser behaves as the
unpatched one. The flag is compared like every other output, so the mutant never raises it either. The ports of
``ssp_port``, and so those of the block, therefore agree.

Port 0 coarse gate held open (10). The port group then clocks in every cycle, and only its clock power grows, as
long as a stopped group is in a state that its clock would not change. ``prove.sh -k`` (below) cuts
``bleak_ssp`` down to ``u_enable_port0``, ``u_gate_port0`` and ``u_port0`` as the top connects them. The engine,
the other groups and the top's own flops become free inputs, which over-approximate the rest of the block, so
equivalence there would carry over to the block's ports. The SRAM ports are compared only on edges on which the
macro's memory enable is high. This does not settle the mutant. ``ssp_port`` relies on the engine to send a
request or answer only in a cycle in which the group runs, and with free engine inputs a request can arrive
while the gate is closed, which the original loses and the mutant takes. A bounded search (``bmc3``) on this
miter, with every input tied low except the clock, the reset and ``sc_stage_load``, finds such a trace: the gate
closes after 16 idle cycles and a stage load in the next cycle reaches only the mutant. The induction also
cannot pair the port's flops, since a stopped group matches a running one only in reachable states. On this
miter ABC merged 117 of 4945 flops and PDR gave no verdict in 1200 s (see the table below). The engine's rule was
not tried as an assumption, and a proof would need the engine, which is the whole block.

Buffer interface's port terms in the engine wake (24). The engine wake holds both the OR of the buffer
interface's ``port_busy`` and its ``busy``, and every term of ``port_busy`` is also a term of ``busy``, so the
mutant leaves the engine wake unchanged. ``scripts/mutant_proof/implies.sh ssp_bufif port_busy busy`` proves with
Yosys's SAT solver that ``port_busy`` is zero whenever ``busy`` is, with every register of the unit free, so in
every state (``CHECK PASS implies``). Run the other way round (``busy port_busy``), the same script finds a
counterexample and fails, as it must.

Payload FIFO empty flag (30). The first payload read starts on the release, and its data reaches the FIFO in the
cycle in which the first payload word is built. After that one read a cycle keeps the FIFO ahead of the
generator. On ``ssp_link_tx`` alone a bounded check with SymbiYosys found a difference after 5 cycles, in a trace
that releases frames in back-to-back cycles while the generator is still busy. The scheduler never does that,
because it releases only once the previous frame's EOF has been sent. A proof would therefore need the scheduler
and the link together, which is the whole block. The equivalence script now also finds a difference
on ``ssp_link_tx`` after 5 cycles.

Dropped request also on a reject (107). ``open_refused`` is read only by the back-off restart, as
``open_rejected | open_refused``. The two terms are ``open_done_q & ~open_ok_q`` with ``open_rejected_q`` and
without it, so their OR is ``open_done_q & ~open_ok_q``, and the mutant's ``open_refused`` is that OR itself.
The restart, and every output, stays the same in every state. This was reasoned from the RTL and not checked by
a tool.

Payload scan wrap (93). The scan over the tags that need payload steps through the 8 groups of 16 tags and ends
on its starting group, where it only looks at the tags up to the last result. The mutant also looks at the tags
above it there. Those were empty at the first step, so it can only find one that became needed during the
scan. The original finds the same tag two cycles later, on its next scan. The payload request then leaves two
cycles later on ``axis_rx``, and neither the timing nor the order of payload requests is fixed by *Bleak-SSP
interface*, section "Buffer streams", so the bench has no rule to test it against.

Equivalence script
------------------

``scripts/mutant_proof/prove.sh [-k INSTANCES] [-e PATCH] UNIT PATCH [SECONDS]`` copies the RTL and the wrappers
in ``scripts/mutant_proof`` twice, applies the patch to one copy and builds a miter of the two copies of the
unit. Every input is free and shared by both copies. Flops with a reset start in their reset state and the others
at zero, and the reset inputs stay free, so every later reset is covered too. The kit's SRAMs are cut: their
outputs become inputs that both copies share and their inputs become outputs that must agree. A macro port's
inputs are compared only on an edge on which its clock runs and its memory enable is high, because the macro
does nothing on other edges. Flops behind clock gates become flops with an enable on the root clock
(``ungate.py``). With ``-k`` the unit keeps only the named instances, and the other instances and the unit's own
flops are cut like the SRAMs. With ``-e`` a second patch goes into both copies, such as the views of mutant 5.
ABC merges what both copies share by induction (scorr), searches the merged model for a difference in its first
24 cycles and then runs PDR on it. The script ends with ``CHECK PASS`` only when ABC proves the miter, and a
time-out is reported as undecided.

``scripts/mutant_proof/holds.sh [-c WIRES] UNIT PATCH [SECONDS]`` proves with PDR that the assertions a patch
adds hold on one copy of a unit, with the same SRAM cut, clock gates and start state. With ``-c`` the named wires
of the unit are cut, and their readers see free inputs.

============================================== ================================= ==============================
patch (in ``tests/cases``)                     unit and options                  result
============================================== ================================= ==============================
``mutant_rx_length_saturates_1fe.patch`` (5)   ``rx_count_readers``, ``-e``      proved, 8 s
                                               ``proof_rx_count_view.patch``
``mutant_port0_gate_open.patch`` (10)          ``bleak_ssp``, ``-k`` the three   undecided after 1200 s of PDR,
                                               instances of port 0               23 min in all
``mutant_tx_body_ignores_fifo.patch`` (30)     ``ssp_link_tx``                   differs after 5 cycles, 15 s
``mutant_proof_header_early.patch``            ``ssp_link_rx``                   differs after 5 cycles, 7 s
``mutant_proof_header_early.patch``            ``rx_count_readers``, ``-e``      differs after 5 cycles, 16 s
                                               ``proof_rx_count_view.patch``
``proof_engine_wake_without_port_on.patch``    ``bleak_ssp``, ``-k`` the three   differs in the first cycle,
                                               instances of port 0               55 s
============================================== ================================= ==============================

``mutant_proof_header_early.patch`` takes the header as complete one dword early and changes the receive link's
outputs, and ``proof_engine_wake_without_port_on.patch`` drops ``port_on`` from the engine wake, which the cut
of ``-k`` compares at the engine's enable. Both show that the script fails when the ports differ, with and
without the options.

================================================ ================================ =========================
patch (in ``tests/cases``)                       unit and options                 result of ``holds.sh``
================================================ ================================ =========================
``proof_rx_records_lemmas.patch``                ``ssp_port``, ``-c`` the front   holds, 26 s
                                                 end's outputs
``proof_rx_records_lemmas.patch``                ``ssp_port``                     holds, 23 s
``proof_record_assert_wrong.patch``              ``ssp_parser``                   fails after 1 cycle, 1 s
``proof_record_assert_wrong.patch``              ``ssp_port``, ``-c`` the front   undecided after 300 s
                                                 end's outputs
``proof_link_never_in_frame.patch``              ``ssp_port``, ``-c`` the front   fails after 1 cycle, 23 s
                                                 end's outputs
================================================ ================================ =========================

``proof_record_assert_wrong.patch`` asserts the record flag on the wrong record, and
``proof_link_never_in_frame.patch`` asserts that the receive link never holds a frame. ``holds.sh`` fails on
both where PDR finds the short trace, as it must. In ``ssp_port`` the trace to the wrong record is longer and PDR
did not find it within 300 s, which the script reports as undecided, not as a pass.

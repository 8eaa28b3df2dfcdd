`timescale 1ns/1ps

// Self-checking top-level testbench of bleak_ssp
module bleak_ssp_tb;
  import ssp_ref_pkg::*;

  localparam logic [63:0] OUR_ADDRESS = 64'h5000_C500_1234_5678;
  localparam int INITIATORS = 8;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int NUM_TAGS = 128;

  // Initiator addresses: 0..3 are written into the address table, 4..7 are learned
  localparam logic [63:0] INITIATOR_ADDRESS [INITIATORS] = '{
    64'h5000_0A00_0000_1100, 64'h5000_0A00_0000_2200, 64'h5000_0A00_0000_3300, 64'h5000_0A00_0000_4400,
    64'h5000_F000_0000_5500, 64'h5000_0B00_0000_6600, 64'h5000_0C00_0000_7700, 64'h5000_0D00_0000_8800};

  // ---------------------------------------------------------------------------------------------
  // Clocks, resets, pins
  // ---------------------------------------------------------------------------------------------

  real  core_period_ns;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  int   cyc = 0;
  int   ring_cyc = 0;
  event tick_done;
  event ring_tick_done;
  string test_name;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.142;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The ring clock starts out of phase and has no rational relation to the core clock
  initial begin
    #3.3;
    forever #20.0 clk_ring = ~clk_ring;
  end

  logic [1:0]  link_up = 2'b00;
  logic        rx_valid [2];
  logic [63:0] rx_data  [2];
  logic [1:0]  rx_prim  [2];
  logic [1:0]  rx_err   [2];
  logic        tx_ready [2];
  logic [63:0] phy0_tx_data;
  logic [63:0] phy1_tx_data;
  logic [1:0]  phy0_tx_prim;
  logic [1:0]  phy1_tx_prim;

  logic        axis_rx_tvalid;
  logic        axis_rx_tready = 1'b0;
  logic [63:0] axis_rx_tdata;
  logic [7:0]  axis_rx_tkeep;
  logic        axis_rx_tlast;
  logic [12:0] axis_rx_tuser;
  logic        axis_tx_tvalid = 1'b0;
  logic        axis_tx_tready;
  logic [63:0] axis_tx_tdata = '0;
  logic [7:0]  axis_tx_tkeep = '0;
  logic        axis_tx_tlast = 1'b0;
  logic [12:0] axis_tx_tuser = '0;
  logic        cmdq_valid = 1'b0;
  logic        cmdq_ready;
  logic [63:0] cmdq_data = '0;
  logic        stsq_valid;
  logic        stsq_ready = 1'b0;
  logic [63:0] stsq_data;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        ring_irq;

  initial begin
    for (int p = 0; p < 2; p++) begin
      rx_valid[p] = 1'b0;
      rx_data[p] = '0;
      rx_prim[p] = '0;
      rx_err[p] = '0;
      tx_ready[p] = 1'b0;
    end
  end

  bleak_ssp dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .phy0_link_up   (link_up[0]),
    .phy0_rx_valid  (rx_valid[0]),
    .phy0_rx_data   (rx_data[0]),
    .phy0_rx_prim   (rx_prim[0]),
    .phy0_rx_err    (rx_err[0]),
    .phy0_tx_ready  (tx_ready[0]),
    .phy0_tx_data   (phy0_tx_data),
    .phy0_tx_prim   (phy0_tx_prim),
    .phy1_link_up   (link_up[1]),
    .phy1_rx_valid  (rx_valid[1]),
    .phy1_rx_data   (rx_data[1]),
    .phy1_rx_prim   (rx_prim[1]),
    .phy1_rx_err    (rx_err[1]),
    .phy1_tx_ready  (tx_ready[1]),
    .phy1_tx_data   (phy1_tx_data),
    .phy1_tx_prim   (phy1_tx_prim),
    .axis_rx_tvalid (axis_rx_tvalid),
    .axis_rx_tready (axis_rx_tready),
    .axis_rx_tdata  (axis_rx_tdata),
    .axis_rx_tkeep  (axis_rx_tkeep),
    .axis_rx_tlast  (axis_rx_tlast),
    .axis_rx_tuser  (axis_rx_tuser),
    .axis_tx_tvalid (axis_tx_tvalid),
    .axis_tx_tready (axis_tx_tready),
    .axis_tx_tdata  (axis_tx_tdata),
    .axis_tx_tkeep  (axis_tx_tkeep),
    .axis_tx_tlast  (axis_tx_tlast),
    .axis_tx_tuser  (axis_tx_tuser),
    .cmdq_valid     (cmdq_valid),
    .cmdq_ready     (cmdq_ready),
    .cmdq_data      (cmdq_data),
    .stsq_valid     (stsq_valid),
    .stsq_ready     (stsq_ready),
    .stsq_data      (stsq_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_irq       (ring_irq)
  );

  // ---------------------------------------------------------------------------------------------
  // Failure reporting and pseudo-random numbers
  // ---------------------------------------------------------------------------------------------

  int failures = 0;
  logic verbose = 1'b0;
  int watchdog_limit = 400000;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic void fail(string message);
    failures++;
    if (failures <= 60) $display("BENCH FAIL: %s (cycle %0d)", message, cyc);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cyc, message);
  endfunction

  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (high <= low) return low;
    return low + int'(random_state % (high - low + 1));
  endfunction

  // 15 of every 28 cycles, spread out (6 Gb/s)
  function automatic logic rate_pattern(int t, int phase);
    return ((t + phase) * 15) % 28 < 15;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Initiator model state (per port)
  // ---------------------------------------------------------------------------------------------

  localparam int MARK_NONE = 0;
  localparam int MARK_SOF  = 1;
  localparam int MARK_EOF  = 2;

  typedef struct packed {
    logic [1:0]  mark;
    logic [7:0]  frame_type;
    logic [7:0]  context_index;
    logic [15:0] bytes;
    logic        good;
    lane_dword_t lane;
  } out_dword_t;

  typedef struct packed {
    logic [7:0]  frame_type;
    logic [7:0]  initiator;
    logic [7:0]  context_index;
    logic [31:0] offset;
    logic [15:0] bytes;
    logic [15:0] tag;
    logic        bad_crc;
    logic [15:0] error_index;
    // payload bytes sent beyond the frame's length, which makes the copy too long
    logic [15:0] overrun;
    // a frame of an earlier command, which must not count as written
    logic        old_command;
  } job_t;

  typedef struct packed {
    int due;
    logic [31:0] word;
  } timed_primitive_t;

  localparam int CONN_CLOSED = 0;
  localparam int CONN_OPENING = 1;
  localparam int CONN_OPEN = 2;
  localparam int CONN_HELD = 3;

  localparam int POLICY_ACCEPT = 0;
  localparam int POLICY_REJECT = 1;
  localparam int POLICY_HOLD = 2;
  localparam int POLICY_COLLIDE_WIN = 3;
  localparam int POLICY_COLLIDE_LOSE = 4;
  localparam int POLICY_LOSE_THEN_REJECT = 5;

  localparam int CREDIT_WINDOW = 0;
  localparam int CREDIT_HOLD = 1;
  localparam int CREDIT_BLOCK = 2;

  // What a release hold is timed from, and what bound a release
  localparam int HOLD_NONE = 0;
  localparam int HOLD_RRDY = 1;
  localparam int HOLD_ACK = 2;
  localparam int HOLD_EOF = 3;
  localparam int HOLD_SWEEP = 88;
  localparam int HOLD_POOL = 8;

  // Expected answer to the model's own OPEN
  localparam int EXPECT_ACCEPT = 0;
  localparam int EXPECT_REJECT = 1;
  localparam int EXPECT_SILENCE = 2;
  localparam int EXPECT_EITHER = 3;

  out_dword_t out_main [2][$];
  out_dword_t out_priority [2][$];
  timed_primitive_t ack_schedule [2][$];
  timed_primitive_t rrdy_schedule [2][$];
  job_t backlog [2][$];
  job_t pending_ack [2][$];
  logic pending_nak [2][$];

  int   rx_phase [2];
  logic rx_always_valid [2];
  logic tx_always_ready [2];
  int   tx_phase [2];
  logic model_in_frame [2];
  logic priority_inside_frames [2];
  int   last_ack_due [2];

  int   open_policy [2][INITIATORS];
  int   reject_reason [2][INITIATORS];
  int   reject_next_open [2];
  int   collide_initiator [2];
  int   collide_wait_time [2];
  int   credit_mode [2];
  int   credit_initial [2];
  int   credit_withheld [2];
  int   ack_delay_min [2];
  int   ack_delay_max [2];
  int   rrdy_delay_min [2];
  int   rrdy_delay_max [2];
  int   nak_keys [2][$];
  int   silent_keys [2][$];
  logic manual_ack [2];
  // IDLE dwords between our OPEN_ACCEPT and the first RRDY. The scenarios that count single credits set it, so
  // that they do not depend on an RRDY in the cycle the connection opens, which the latency run covers.
  int   credit_gap [2];
  // tx_ready low for 4 to 7 cycles, starting 2 to 6 cycles after each RRDY on the receive pins
  logic tx_gap_at_rrdy [2];
  int   tx_gap_count [2];
  int   tx_gap_from [2];
  int   tx_gap_until [2];
  // Release hold sweep, tx_ready low for 1 to 8 cycles from 0 to 10 cycles after a release or an EOF
  int   hold_kind [2];
  int   hold_trial [2];
  logic hold_rrdy_pending [2];
  logic hold_rrdy_arm [2];
  int   hold_wait_since [2];
  int   hold_from_log [2][$];
  int   hold_until_log [2][$];
  int   hold_total;
  logic eof_predicted [2];
  int   header_cycle [2];
  int   last_eof_appear [2];
  int   hold_last_conn [2];
  int   hold_last_release [2];
  logic hold_last_held [2];
  int   hold_last_kind [2];
  int   hold_release_count [4];
  int   hold_window_count [4];
  int   hold_sof_delay_worst;
  logic feeding [2];
  int   feed_mix [2];
  int   feed_count [2];
  int   feed_state [256];
  // The initiator sends BREAK this many cycles after the EOF of its next DATA frame (-1: never)
  int   break_after_eof [2];
  int   conn_closed_cycle [2];
  int   dut_ack_total [2];
  // ACK and NAK primitives the initiator sends beyond the frames it has received
  int   surplus_answers [2];
  logic auto_write_data [2];
  logic write_serial [2];
  logic model_open_blocked [2];
  int   model_open_wait_time [2];
  int   model_open_allowed [2];
  int   reopen_gap [2];
  int   corrupt_crc_context [2];
  int   corrupt_crc_offset [2];
  int   corrupt_dword_context [2];
  int   corrupt_dword_offset [2];

  int   conn_state [2];
  int   conn_initiator [2];
  int   conn_number [2];
  int   conn_open_cycle [2];
  int   open_initiator [2];
  int   open_wait_time [2];
  int   open_expect [2];
  logic [7:0] open_expect_reason [2];
  int   held_initiator [2];
  logic dut_done [2];
  int   dut_done_cycle [2];
  logic dut_close [2];
  logic model_done [2];
  logic model_close [2];
  logic model_close_on_pins [2];
  int   dut_credit [2];
  logic credit_blocked_sent [2];
  int   reject_count [2];
  int   accept_count [2];
  int   collision_count [2];
  int   model_open_count [2];
  int   dut_open_log [2][$];
  int   dut_open_result [2][$];
  int   connection_log_initiator [2][$];

  // Per connection: pin cycles of the model's RRDYs and ACK/NAKs, and the DUT's frames
  int   rrdy_pin [2][$];
  int   ack_pin [2][$];
  int   frame_type_log [2][$];
  int   frame_context_log [2][$];
  int   frame_offset_log [2][$];
  int   frame_bytes_log [2][$];
  int   frame_sof_log [2][$];
  int   frame_eof_log [2][$];
  logic frame_nak_log [2][$];

  // DUT transmit decoding
  logic [65:0] tx_last_word [2];
  logic tx_last_taken [2];
  int   tx_appear [2];
  logic dut_in_frame [2];
  logic dut_address_frame [2];
  logic [15:0] dut_scrambler [2];
  logic [31:0] dut_words [2][$];
  int   dut_sof_cycle [2];
  int   dut_current_context [2];
  int   dut_current_offset [2];
  logic expect_idle_only [2];
  logic link_reset_quiet [2];

  // BREAK bookkeeping
  int   ack_timeout_cfg = 140000;
  int   open_timeout_cfg = 140000;
  int   break_owed [2];
  int   break_owed_since [2];
  logic dut_break_wait [2];
  int   dut_break_cycle [2];
  int   dut_break_total [2];
  int   dut_non_idle_total [2];
  int   dut_break_cause [2];
  int   model_break_pin [2];
  int   dut_open_sof [2];
  int   dut_open_eoaf [2];
  logic timeout_late_flagged [2];
  timed_primitive_t inject_schedule [2][$];
  logic [31:0] on_dut_break [2][$];
  logic [31:0] on_dut_close [2][$];
  int   on_dut_accept_delay [2];
  logic [31:0] on_dut_accept [2][$];
  int   tx_hold_until [2];
  int   tx_hold_at_sof [2];
  logic [31:0] on_dut_sof [2][$];
  int   accept_seen_cycle [2];
  int   close_seen_cycle [2];

  // Dwords and OPENs placed on the receive pins at chosen cycles, and the block's own BREAK
  logic eof_code_error [2];
  // The next answer to our OPEN goes in lane 1 beside the EOAF of an address frame, cleared once it is placed
  logic answer_beside_eoaf [2];
  // The initiator's DONE goes after this many dwords of its answer to our OPEN (0: none), cleared once queued
  int   done_at_accept [2];
  int   model_accept_pin [2];
  int   model_accept_lane [2];
  int   model_done_pin [2];
  int   model_done_lane [2];
  int   model_eoaf_lane [2];
  int   dut_rrdy_total [2];
  int   dut_rrdy_last [2];
  logic close_after_dut [2];
  int   model_close_pin [2];
  int   model_soaf_pin [2];
  int   model_eoaf_pin [2];
  int   open_at_cycle [2];
  int   open_at_initiator [2];
  int   open_at_expect [2];
  logic open_unanswered_flagged [2];
  logic dut_break_sent [2];
  logic accept_at_limit [2];
  logic stray_data_flagged [2];

  // Whole-run logs
  int   data_sof_tx [2][$];
  logic data_adjacent_tx [2][$];
  int   data_sof_rx [2][$];
  logic last_dut_frame_data [2];
  int   dut_frame_total [2];
  int   dut_open_total [2];
  int   served_order [2][$];
  int   latency_worst = -1;
  int   latency_count = 0;
  int   model_command_sent [2];
  int   command_tag_next = 16'h2000;

  // Transmit takes at 6 Gb/s (28 slots), 3 Gb/s (56) or 1.5 Gb/s (112)
  int tx_rate_slots [2] = '{28, 28};

  function automatic logic transmit_pattern(int p, int t);
    return ((t + tx_phase[p]) * 15) % tx_rate_slots[p] < 15;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------------------------

  localparam int CTX_FREE = 0;
  localparam int CTX_READ = 1;
  localparam int CTX_WRITE = 2;
  localparam int CTX_RESPONSE = 3;
  localparam int CTX_ABORT = 4;
  localparam int CTX_DONE = 5;
  localparam int CTX_FAILED = 6;

  int ctx_state [256];
  int ctx_port [256];
  int ctx_initiator [256];
  int ctx_tag [256];
  int ctx_length [256];
  int ctx_read_length [256];
  int ctx_sent [256];
  int ctx_read_base [256];
  int ctx_read_next [256];
  logic ctx_read_failed [256];
  int ctx_acked [256];
  int ctx_write_next [256];
  int ctx_write_base [256];
  int ctx_write_end [256];
  int ctx_xfer_seen [256];
  int ctx_received [256];
  int ctx_model_written [256];
  int ctx_model_eof_cycle [256];
  int ctx_status [256];
  int ctx_datapres [256];
  int ctx_response_length [256];
  int ctx_response_sent [256];
  int ctx_response_acked [256];
  int ctx_fail_offset [256];
  int ctx_fail_cycle [256];
  int ctx_fail_cause [256];
  int ctx_release_limit [256];
  int fail_status_cycle [256][$];
  int fail_status_offset [256][$];
  int fail_status_cause [256][$];
  int ctx_failed_seen [256];
  int ctx_abort_cycle [256];
  int ctx_done_count [256];
  int ctx_cmd_error_expected [256];
  int ctx_payload_requests [256];
  int ctx_command_count [256];
  int payload_error_offsets [256][$];
  // Cycle of each payload request of the context's current command, by what and offset, and the OPENs that ended
  // without a connection
  int payload_request_cycle [256][int];
  int open_abandon_initiator [2][$];
  int open_abandon_cycle [2][$];
  logic auto_response;
  logic response_after_data [256];
  int dut_index [INITIATORS];
  int new_initiator_expected [$];
  int new_initiator_seen [INITIATORS];
  int link_change_count;
  int link_change_cycle;
  logic [63:0] last_link_change;
  int frame_failed_count;

  // Cycle by which a staged frame's content was available (payload loaded or command taken)
  int ready_time [longint];

  localparam int READY_DATA = 0;
  localparam int READY_RESPONSE_DATA = 1;
  localparam int READY_XFER = 2;
  localparam int READY_RESPONSE = 3;

  function automatic longint ready_key(int p, int kind, int context_index, int offset);
    return {21'h0, 1'(p), 2'(kind), 8'(context_index), 32'(offset)};
  endfunction

  // Loads of an earlier transfer of the context must not count for the next one
  function automatic void forget_ready(int p, int kind, int context_index);
    longint stale [$];
    foreach (ready_time[key]) if (key[42:32] == {1'(p), 2'(kind), 8'(context_index)}) stale.push_back(key);
    foreach (stale[i]) ready_time.delete(stale[i]);
    payload_request_cycle[context_index].delete();
  endfunction

  function automatic int request_key(int what, int offset);
    return {what[0], offset[30:0]};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Buffer manager, firmware and ring master state
  // ---------------------------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]  kind;
    logic        port;
    logic [7:0]  context_index;
    logic [1:0]  what;
    logic [15:0] bytes;
    logic [31:0] offset;
    logic        error;
    logic [7:0]  salt;
  } stream_job_t;

  stream_job_t tx_jobs [$];
  logic tx_job_active;
  stream_job_t tx_job;
  int   tx_job_beat;
  int   tx_job_wait;
  int   tx_job_latency = 3;
  int   marker_echo_wait = 1;
  int   slow_request_context = -1;
  int   slow_request_offset = -1;
  int   slow_request_wait = 0;
  // Scripted payload answers: a delay and a beat that carries tuser[12] (-1: none), each used once
  int   answer_rule_context [$];
  int   answer_rule_offset [$];
  int   answer_rule_wait [$];
  int   answer_rule_error_beat [$];
  int   tx_job_error_beat;
  int   answer_start_cycle [256];
  // The initiator sends BREAK this many cycles after the payload of one frame is loaded
  int   break_after_load_context = -1;
  int   break_after_load_offset = -1;
  int   break_after_load_delay = 0;
  logic junk_beat_pending;
  logic expect_marker;
  int   marker_count;
  int   axis_rx_ready_percent = 100;
  int   axis_rx_ready_on = 0;
  int   axis_rx_ready_off = 0;
  logic rx_frame_active [2];
  int   rx_frame_kind [2];
  int   rx_frame_tag [2];
  int   rx_frame_beats [2];
  int   rx_frame_initiator [2];
  int   rx_write_bytes [2];
  int   rx_write_first_cycle [2];
  logic rx_write_mismatch [2];
  int   expected_command_initiator [2][$];
  int   expected_command_tag [2][$];
  int   expected_command_kind [2][$];
  int   commands_received [2];

  typedef struct packed {
    logic [63:0] word;
    logic [7:0]  initiator;
    logic        expect_error;
  } command_entry_t;

  command_entry_t command_queue [$];
  int   stsq_ready_percent = 100;
  int   stsq_ready_on = 0;
  int   stsq_ready_off = 0;
  int   commands_accepted;
  int   last_status_cycle;
  int   first_cmdq_ready_cycle;
  int   first_cmdq_accept_cycle;
  logic reset_command_pending;

  logic core_in_reset;
  logic core_reset_checks;

  // Ring master
  logic [32:0] ring_send [$];
  logic [31:0] ring_message_header [$];
  logic [31:0] ring_message_data [$];
  int   ring_since_release;
  logic ring_out_half;
  logic [31:0] ring_out_first;
  int   ring_tag_next = 1;
  logic ring_irq_seen;

  // ---------------------------------------------------------------------------------------------
  // Small helpers
  // ---------------------------------------------------------------------------------------------

  function automatic int find_initiator(logic [63:0] address);
    for (int b = 0; b < INITIATORS; b++) if (INITIATOR_ADDRESS[b] == address) return b;
    return -1;
  endfunction

  function automatic int initiator_of_index(int index);
    for (int b = 0; b < INITIATORS; b++) if (dut_index[b] == index) return b;
    return -1;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic out_dword_t primitive_out(logic [31:0] word);
    out_dword_t d;
    d = '0;
    d.lane.prim = 1'b1;
    d.lane.data = word;
    return d;
  endfunction

  // An OPEN_REJECT, an open timeout, a BREAK or a port going down ends an OPEN without a connection. Only these
  // free the slots loaded for the initiator (b < 0: any initiator of the port).
  function automatic void note_open_abandoned(int p, int b, int t);
    open_abandon_initiator[p].push_back(b);
    open_abandon_cycle[p].push_back(t);
  endfunction

  function automatic logic open_abandoned_since(int p, int b, int t);
    foreach (open_abandon_cycle[p][i])
      if (open_abandon_cycle[p][i] >= t && (open_abandon_initiator[p][i] < 0 || open_abandon_initiator[p][i] == b))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int count_before(int p, int limit);
    int n;
    n = 0;
    foreach (rrdy_pin[p][i]) if (rrdy_pin[p][i] < limit) n++;
    return n;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Model: frames to the DUT
  // ---------------------------------------------------------------------------------------------

  function automatic void push_frame(int p, logic address_frame, word_queue_t words, logic bad_crc,
                                     int error_index, int frame_type, int context_index, int bytes);
    lane_queue_t lanes;
    out_dword_t d;
    lanes = wire_frame(address_frame, words, bad_crc, error_index);
    foreach (lanes[i]) begin
      d = '0;
      d.lane = lanes[i];
      d.frame_type = frame_type[7:0];
      d.context_index = context_index[7:0];
      d.bytes = bytes[15:0];
      d.good = !bad_crc && error_index < 0;
      if (i == 0) d.mark = MARK_SOF;
      if (i == lanes.size() - 1) d.mark = MARK_EOF;
      out_main[p].push_back(d);
    end
  endfunction

  function automatic void send_model_open(int p, int b, int wait_time, logic bad_crc, logic [63:0] destination,
                                          logic [2:0] protocol, int expect_kind, logic [7:0] reason);
    word_queue_t words;
    words = open_plain(1'b1, protocol, 16'h0100 + 16'(b), destination, INITIATOR_ADDRESS[b], 16'(wait_time));
    push_frame(p, 1'b1, words, bad_crc, -1, 0, 0, 0);
    conn_state[p] = CONN_OPENING;
    open_initiator[p] = b;
    open_wait_time[p] = wait_time;
    open_expect[p] = expect_kind;
    open_expect_reason[p] = reason;
    open_unanswered_flagged[p] = 1'b0;
    model_eoaf_pin[p] = NEVER;
    model_open_count[p]++;
    if (expect_kind == EXPECT_ACCEPT && dut_index[b] < 0 && new_initiator_seen[b] == 0) begin
      new_initiator_expected.push_back(b);
      new_initiator_seen[b] = -1;
    end
  endfunction

  function automatic void grant_initial_credit(int p, logic to_main);
    int n;
    n = (credit_mode[p] == CREDIT_HOLD) ? 0 : credit_initial[p];
    if (credit_mode[p] == CREDIT_HOLD) credit_withheld[p] = credit_initial[p];
    for (int i = 0; i < n; i++) begin
      if (to_main) out_main[p].push_back(primitive_out(PRIM_RRDY));
      else out_priority[p].push_back(primitive_out(PRIM_RRDY));
    end
    if (credit_mode[p] == CREDIT_BLOCK) begin
      if (to_main) out_main[p].push_back(primitive_out(PRIM_CREDIT_BLOCKED));
      else out_priority[p].push_back(primitive_out(PRIM_CREDIT_BLOCKED));
      credit_blocked_sent[p] = 1'b1;
    end
  endfunction

  function automatic void begin_connection(int p, int b);
    conn_state[p] = CONN_OPEN;
    conn_initiator[p] = b;
    conn_open_cycle[p] = NEVER;
    dut_done[p] = 1'b0;
    dut_done_cycle[p] = NEVER;
    dut_close[p] = 1'b0;
    model_done[p] = 1'b0;
    model_close[p] = 1'b0;
    model_close_on_pins[p] = 1'b0;
    dut_credit[p] = 0;
    credit_blocked_sent[p] = 1'b0;
    rrdy_pin[p].delete();
    ack_pin[p].delete();
    frame_type_log[p].delete();
    frame_context_log[p].delete();
    frame_offset_log[p].delete();
    frame_bytes_log[p].delete();
    frame_sof_log[p].delete();
    frame_eof_log[p].delete();
    frame_nak_log[p].delete();
    connection_log_initiator[p].push_back(b);
  endfunction

  function automatic void accept_dut_open(int p, int b);
    int answer_start;
    answer_start = out_main[p].size();
    out_main[p].push_back(primitive_out(PRIM_OPEN_ACCEPT));
    for (int i = 0; i < credit_gap[p]; i++) out_main[p].push_back(primitive_out(PRIM_IDLE));
    begin_connection(p, b);
    grant_initial_credit(p, 1'b1);
    if (done_at_accept[p] > 0) begin
      out_main[p].insert(answer_start + done_at_accept[p], primitive_out(PRIM_DONE));
      model_done[p] = 1'b1;
      done_at_accept[p] = 0;
    end
    accept_count[p]++;
    dut_break_sent[p] = 1'b0;
  endfunction

  function automatic void close_connection(int p);
    conn_state[p] = CONN_CLOSED;
    conn_closed_cycle[p] = cyc;
    conn_number[p]++;
    rrdy_schedule[p].delete();
    if (credit_mode[p] == CREDIT_BLOCK) credit_mode[p] = CREDIT_WINDOW;
    if (model_open_allowed[p] < cyc + reopen_gap[p]) model_open_allowed[p] = cyc + reopen_gap[p];
  endfunction

  // Drops every connection and frame in flight, as after a link or core reset
  function automatic void model_reset(int p);
    out_main[p].delete();
    out_priority[p].delete();
    ack_schedule[p].delete();
    rrdy_schedule[p].delete();
    backlog[p].delete();
    pending_ack[p].delete();
    pending_nak[p].delete();
    model_in_frame[p] = 1'b0;
    conn_state[p] = CONN_CLOSED;
    dut_in_frame[p] = 1'b0;
    dut_words[p].delete();
    last_ack_due[p] = 0;
    last_dut_frame_data[p] = 1'b0;
    inject_schedule[p].delete();
    on_dut_break[p].delete();
    on_dut_close[p].delete();
    on_dut_accept[p].delete();
    on_dut_sof[p].delete();
    break_owed[p] = 0;
    dut_break_wait[p] = 1'b0;
    dut_break_sent[p] = 1'b0;
  endfunction

  function automatic void queue_command_frame(int p, int b, logic [7:0] frame_type = FRAME_COMMAND);
    job_t job;
    job = '0;
    job.frame_type = frame_type;
    job.initiator = 8'(b);
    job.tag = 16'(command_tag_next);
    job.error_index = 16'hFFFF;
    command_tag_next++;
    backlog[p].push_back(job);
  endfunction

  function automatic void queue_write_data(int p, int b, int c, int offset, int length);
    job_t job;
    for (int o = offset; o < offset + length; o += 1024) begin
      job = '0;
      job.frame_type = FRAME_DATA;
      job.initiator = 8'(b);
      job.context_index = 8'(c);
      job.offset = 32'(o);
      job.bytes = 16'(min_int(1024, offset + length - o));
      job.tag = 16'(ctx_tag[c]);
      job.error_index = 16'hFFFF;
      if (corrupt_crc_context[p] == c && corrupt_crc_offset[p] == o) begin
        job.bad_crc = 1'b1;
        corrupt_crc_context[p] = -1;
      end
      if (corrupt_dword_context[p] == c && corrupt_dword_offset[p] == o) begin
        job.error_index = 16'd20;
        corrupt_dword_context[p] = -1;
      end
      backlog[p].push_back(job);
    end
  endfunction

  function automatic void send_job(int p, job_t job);
    word_queue_t payload;
    word_queue_t words;
    int error_index;
    if (job.frame_type == FRAME_COMMAND || job.frame_type == FRAME_TASK) begin
      for (int i = 0; i < 7; i++) payload.push_back(command_payload(job.initiator, job.tag, i));
      words = ssp_plain(job.frame_type, hashed_address(OUR_ADDRESS), hashed_address(INITIATOR_ADDRESS[job.initiator]),
                        8'h00, job.tag, 16'hFFFF, 32'h0, payload);
      expected_command_initiator[p].push_back(job.initiator);
      expected_command_tag[p].push_back(job.tag);
      expected_command_kind[p].push_back((job.frame_type == FRAME_TASK) ? KIND_TASK : KIND_COMMAND);
      model_command_sent[p]++;
    end else begin
      for (int i = 0; i < (job.bytes + job.overrun) / 4; i++)
        payload.push_back(write_payload(job.context_index, job.offset + 4 * i, job.tag));
      words = ssp_plain(FRAME_DATA, hashed_address(OUR_ADDRESS), hashed_address(INITIATOR_ADDRESS[job.initiator]),
                        8'h00, job.tag, {8'h00, job.context_index}, job.offset, payload);
    end
    error_index = (job.error_index == 16'hFFFF) ? -1 : int'(job.error_index);
    // A copy that is too long must not count as written, so it goes out without a frame type
    if (job.overrun != 0 || job.old_command) push_frame(p, 1'b0, words, 1'b0, -1, 0, job.context_index, 0);
    else push_frame(p, 1'b0, words, job.bad_crc, error_index, job.frame_type, job.context_index, job.bytes);
    pending_ack[p].push_back(job);
    pending_nak[p].push_back(job.bad_crc || (error_index >= 0) || (job.overrun != 0));
    dut_credit[p]--;
  endfunction

  function automatic logic job_waiting_for(int p, int b);
    foreach (backlog[p][i]) if (backlog[p][i].initiator == b) return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Model: dwords put on the DUT receive pins
  // ---------------------------------------------------------------------------------------------

  function automatic void note_failure(int c, int offset, int cause, int t);
    if (ctx_fail_offset[c] >= 0 && offset >= ctx_fail_offset[c]) return;
    ctx_fail_offset[c] = offset;
    ctx_fail_cause[c] = cause;
    ctx_fail_cycle[c] = t;
  endfunction

  // Every frame of the connection not yet answered on the pins fails (ACK timeout, BREAK, link down)
  function automatic void fail_outstanding(int p, int cause, int t);
    for (int j = ack_pin[p].size(); j < frame_type_log[p].size(); j++)
      note_failure(frame_context_log[p][j], frame_offset_log[p][j], cause, t);
  endfunction

  // The ACK timeout may fail frames before its BREAK leaves, while the oldest frame is still on the wire
  function automatic void anticipate_ack_timeout(int p, int t);
    int sof;
    logic on_wire;
    if (conn_state[p] != CONN_OPEN) return;
    on_wire = dut_in_frame[p] && !dut_address_frame[p] && dut_words[p].size() >= 6;
    if (ack_pin[p].size() < frame_type_log[p].size()) sof = frame_sof_log[p][ack_pin[p].size()];
    else if (on_wire) sof = dut_sof_cycle[p];
    else return;
    if (t - sof < ack_timeout_cfg - 12) return;
    fail_outstanding(p, 2, t);
    if (on_wire) note_failure(dut_current_context[p], dut_current_offset[p], 2, t);
  endfunction

  function automatic void account_acknowledge(int p, logic nak, int t);
    int j;
    int c;
    if (conn_state[p] != CONN_OPEN) return;
    j = ack_pin[p].size();
    if (j >= frame_type_log[p].size() && surplus_answers[p] > 0) begin
      surplus_answers[p]--;
      return;
    end
    ack_pin[p].push_back(t);
    if (j >= frame_type_log[p].size()) begin
      fail($sformatf("port %0d: ACK/NAK on the pins without a frame to balance", p));
      return;
    end
    c = frame_context_log[p][j];
    if (frame_type_log[p][j] == FRAME_DATA) begin
      if (nak) note_failure(c, frame_offset_log[p][j], 1, t);
      else if (ctx_fail_offset[c] < 0) ctx_acked[c] += frame_bytes_log[p][j];
    end else if (nak) begin
      note_failure(c, frame_offset_log[p][j], 1, t);
    end else if (frame_type_log[p][j] == FRAME_RESPONSE) begin
      ctx_response_acked[c] = 1;
    end
  endfunction

  // Ends the model's side of a connection or pending OPEN without the CLOSE exchange
  function automatic void drop_connection(int p);
    if (conn_state[p] == CONN_OPEN) conn_number[p]++;
    conn_state[p] = CONN_CLOSED;
    ack_schedule[p].delete();
    rrdy_schedule[p].delete();
    pending_ack[p].delete();
    pending_nak[p].delete();
    if (credit_mode[p] == CREDIT_BLOCK) credit_mode[p] = CREDIT_WINDOW;
  endfunction

  function automatic void model_break_arrives(int p, int t);
    if (dut_break_wait[p]) begin
      dut_break_wait[p] = 1'b0;
      return;
    end
    model_break_pin[p] = t;
    note_open_abandoned(p, -1, t);
    if (break_owed[p] == 0) break_owed_since[p] = t;
    break_owed[p]++;
    if (conn_state[p] == CONN_OPEN) fail_outstanding(p, 3, t);
    // A frame on the wire fails too, and its event may come before its EOF
    if (conn_state[p] == CONN_OPEN && dut_in_frame[p] && !dut_address_frame[p] && dut_words[p].size() >= 6)
      note_failure(dut_current_context[p], dut_current_offset[p], 3, t);
    if (conn_state[p] == CONN_OPEN || conn_state[p] == CONN_HELD) drop_connection(p);
  endfunction

  // A DUT primitive sent before our BREAK reached it
  function automatic logic crossing_break(int p, int t);
    return t <= model_break_pin[p] + 8;
  endfunction

  function automatic void note_receive_pin(int p, out_dword_t d, int t);
    if (verbose && d.lane.prim && d.lane.data != PRIM_IDLE)
      $display("[%0d] port %0d model -> DUT %s", t, p, primitive_name(d.lane.data));
    if (d.lane.prim && d.lane.data == PRIM_CLOSE) model_close_pin[p] = t;
    if (d.lane.prim && d.lane.data == PRIM_SOAF) model_soaf_pin[p] = t;
    if (d.lane.prim && d.lane.data == PRIM_EOAF) model_eoaf_pin[p] = t;
    // Primitives are decoded from the whole dword, so a look-alike with upper bits set is unknown
    if (d.lane.prim && d.lane.data[31:16] == 16'h0) begin
      case (d.lane.data[15:8])
        8'h20: begin
          if (conn_state[p] == CONN_OPEN) rrdy_pin[p].push_back(t);
          if (conn_state[p] == CONN_OPEN && tx_gap_at_rrdy[p]) start_tx_gap(p, t);
          if (hold_rrdy_pending[p]) begin
            hold_rrdy_pending[p] = 1'b0;
            if (hold_rrdy_arm[p] && conn_state[p] == CONN_OPEN) arm_hold(p, t + 4);
          end
        end
        8'h21: begin
          account_acknowledge(p, 1'b0, t);
          if (hold_kind[p] == HOLD_ACK) hold_at_ack(p, t);
        end
        8'h22: account_acknowledge(p, 1'b1, t);
        8'h40: if (conn_state[p] == CONN_OPEN && conn_open_cycle[p] == NEVER) conn_open_cycle[p] = t;
        8'h31: begin
          model_close_on_pins[p] = 1'b1;
          if (dut_close[p]) close_connection(p);
        end
        8'h32: model_break_arrives(p, t);
        default: ;
      endcase
      if (d.mark == MARK_SOF && d.frame_type == FRAME_DATA) data_sof_rx[p].push_back(t);
      if (d.mark == MARK_EOF && d.frame_type == FRAME_DATA && d.good) begin
        ctx_model_written[d.context_index] += d.bytes;
        ctx_model_eof_cycle[d.context_index] = t;
      end
      if (d.mark == MARK_EOF && d.frame_type == FRAME_DATA && break_after_eof[p] >= 0) begin
        inject_schedule[p].push_back('{due: t + break_after_eof[p], word: PRIM_BREAK});
        break_after_eof[p] = -1;
      end
    end
  endfunction

  function automatic void note_answer_lane(int p, logic [31:0] data, int lane);
    case (data)
      PRIM_OPEN_ACCEPT: begin
        model_accept_pin[p] = cyc;
        model_accept_lane[p] = lane;
      end
      PRIM_DONE: begin
        model_done_pin[p] = cyc;
        model_done_lane[p] = lane;
      end
      PRIM_EOAF: model_eoaf_lane[p] = lane;
      default: ;
    endcase
  endfunction

  function automatic out_dword_t next_receive_dword(int p);
    out_dword_t d;
    if (out_priority[p].size() > 0 && (priority_inside_frames[p] || !model_in_frame[p])) begin
      return out_priority[p].pop_front();
    end
    if (out_main[p].size() > 0) begin
      d = out_main[p].pop_front();
      if (d.lane.prim && (d.lane.data == PRIM_SOF || d.lane.data == PRIM_SOAF)) model_in_frame[p] = 1'b1;
      if (d.lane.prim && (d.lane.data == PRIM_EOF || d.lane.data == PRIM_EOAF)) model_in_frame[p] = 1'b0;
      return d;
    end
    return primitive_out(PRIM_IDLE);
  endfunction

  // Lane that the EOF of the frame at the head of out_main would take if its SOF (or SOAF) went into this lane
  // now, -1 when something else goes first. It holds only while no primitive is let into the frame.
  function automatic int eof_lane_after(int p, int lane, logic [31:0] start = PRIM_SOF);
    int end_index;
    if (model_in_frame[p] || out_priority[p].size() > 0 || out_main[p].size() == 0) return -1;
    if (out_main[p][0].mark != MARK_SOF || out_main[p][0].lane.data != start) return -1;
    end_index = -1;
    for (int i = out_main[p].size() - 1; i > 0; i--) if (out_main[p][i].mark == MARK_EOF) end_index = i;
    if (end_index < 0) return -1;
    return (lane + end_index) % 2;
  endfunction

  function automatic void drive_receive(int p);
    out_dword_t d [2];
    out_dword_t error_idle;
    if (!rx_always_valid[p] && !rate_pattern(cyc, rx_phase[p])) begin
      rx_valid[p] <= 1'b0;
      rx_data[p] <= {random_state, ~random_state};
      rx_prim[p] <= random_state[1:0];
      rx_err[p] <= random_state[3:2];
      return;
    end
    // The dword is always taken from the queues, and a placed IDLE is queued in front of it
    for (int lane = 0; lane < 2; lane++) begin
      if (eof_code_error[p] && lane == 1 && d[0].mark == MARK_EOF && d[0].lane.data == PRIM_EOF) begin
        error_idle = primitive_out(PRIM_IDLE);
        error_idle.lane.err = 1'b1;
        out_priority[p].push_front(error_idle);
        eof_code_error[p] = 1'b0;
      end
      if (eof_code_error[p] && eof_lane_after(p, lane) == 1) out_main[p].push_front(primitive_out(PRIM_IDLE));
      if (answer_beside_eoaf[p] && eof_lane_after(p, lane, PRIM_SOAF) == 1)
        out_main[p].push_front(primitive_out(PRIM_IDLE));
      d[lane] = next_receive_dword(p);
      note_receive_pin(p, d[lane], cyc);
      if (d[lane].lane.prim) note_answer_lane(p, d[lane].lane.data, lane);
    end
    if (answer_beside_eoaf[p] && d[0].lane.prim && d[0].lane.data == PRIM_EOAF && d[1].lane.prim
        && (d[1].lane.data == PRIM_OPEN_ACCEPT || d[1].lane.data[15:0] == PRIM_OPEN_REJECT[15:0]))
      answer_beside_eoaf[p] = 1'b0;
    rx_valid[p] <= 1'b1;
    rx_data[p] <= {d[1].lane.data, d[0].lane.data};
    rx_prim[p] <= {d[1].lane.prim, d[0].lane.prim};
    rx_err[p] <= {d[1].lane.err, d[0].lane.err};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Model: behaviour per cycle
  // ---------------------------------------------------------------------------------------------

  function automatic void model_step(int p);
    int index;
    if (core_in_reset) return;

    // Scripted primitives
    while (inject_schedule[p].size() > 0 && inject_schedule[p][0].due <= cyc) begin
      out_priority[p].push_back(primitive_out(inject_schedule[p][0].word));
      void'(inject_schedule[p].pop_front());
    end

    // BREAK rules: timeouts must fire, BREAKs must be answered, a BREAK wait ends after OPEN_TIMEOUT
    if (!timeout_late_flagged[p]) begin
      if (conn_state[p] == CONN_OPEN && ack_pin[p].size() < frame_type_log[p].size()
          && cyc > frame_sof_log[p][ack_pin[p].size()] + ack_timeout_cfg + 100) begin
        fail($sformatf("port %0d: no BREAK %0d cycles after an unanswered frame's SOF (ACK_TIMEOUT %0d)", p,
                       cyc - frame_sof_log[p][ack_pin[p].size()], ack_timeout_cfg));
        timeout_late_flagged[p] = 1'b1;
      end
      if (conn_state[p] == CONN_HELD && cyc > dut_open_eoaf[p] + open_timeout_cfg + 100) begin
        fail($sformatf("port %0d: no BREAK %0d cycles after an unanswered OPEN (OPEN_TIMEOUT %0d)", p,
                       cyc - dut_open_eoaf[p], open_timeout_cfg));
        timeout_late_flagged[p] = 1'b1;
      end
      // The reply to a BREAK that arrives while a frame is being sent waits for that frame's end
      if (break_owed[p] > 0 && dut_in_frame[p]) break_owed_since[p] = cyc;
      if (break_owed[p] > 0 && cyc > break_owed_since[p] + 100) begin
        fail($sformatf("port %0d: BREAK from the initiator not answered within 100 cycles", p));
        timeout_late_flagged[p] = 1'b1;
      end
    end
    if (conn_state[p] == CONN_OPENING && open_expect[p] != EXPECT_SILENCE && !open_unanswered_flagged[p]
        && cyc > model_eoaf_pin[p] + 1000) begin
      fail($sformatf("port %0d: initiator %0d's OPEN unanswered %0d cycles after its EOAF", p, open_initiator[p],
                     cyc - model_eoaf_pin[p]));
      open_unanswered_flagged[p] = 1'b1;
    end
    if (dut_break_wait[p] && cyc > dut_break_cycle[p] + open_timeout_cfg - 8) dut_break_wait[p] = 1'b0;

    // Scheduled ACK, NAK and RRDY
    while (ack_schedule[p].size() > 0 && ack_schedule[p][0].due <= cyc) begin
      out_priority[p].push_back(primitive_out(ack_schedule[p][0].word));
      void'(ack_schedule[p].pop_front());
    end
    while (rrdy_schedule[p].size() > 0 && rrdy_schedule[p][0].due <= cyc) begin
      if (conn_state[p] == CONN_OPEN && !credit_blocked_sent[p]) out_priority[p].push_back(primitive_out(PRIM_RRDY));
      void'(rrdy_schedule[p].pop_front());
    end

    // Own OPEN, or one placed at a chosen cycle
    if (cyc == open_at_cycle[p])
      send_model_open(p, open_at_initiator[p], 0, 1'b0, OUR_ADDRESS, 3'd1, open_at_expect[p], REJECT_RETRY);
    if (conn_state[p] == CONN_CLOSED && backlog[p].size() > 0 && !model_open_blocked[p]
        && cyc >= model_open_allowed[p] && out_main[p].size() == 0) begin
      send_model_open(p, backlog[p][0].initiator, model_open_wait_time[p], 1'b0, OUR_ADDRESS, 3'd1, EXPECT_ACCEPT, 8'h00);
    end

    // Own frames, one at a time so that they leave in step with credit
    if (conn_state[p] == CONN_OPEN && !model_done[p] && out_main[p].size() <= 2 && dut_credit[p] > 0) begin
      index = -1;
      foreach (backlog[p][i]) begin
        if (index < 0 && backlog[p][i].initiator == conn_initiator[p]) index = i;
      end
      if (index >= 0 && write_serial[p] && pending_ack[p].size() > 0) index = -1;
      if (index >= 0) begin
        send_job(p, backlog[p][index]);
        backlog[p].delete(index);
      end
    end

    // DONE and CLOSE
    if (conn_state[p] == CONN_OPEN && dut_done[p]) begin
      if (!model_done[p] && !job_waiting_for(p, conn_initiator[p]) && pending_ack[p].size() == 0
          && out_main[p].size() == 0 && ack_schedule[p].size() == 0) begin
        out_main[p].push_back(primitive_out(PRIM_DONE));
        model_done[p] = 1'b1;
      end
      if (model_done[p] && !model_close[p] && (dut_close[p] || !close_after_dut[p]) && out_main[p].size() == 0
          && out_priority[p].size() == 0 && ack_schedule[p].size() == 0) begin
        out_main[p].push_back(primitive_out(PRIM_CLOSE));
        model_close[p] = 1'b1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Model: DUT transmit side
  // ---------------------------------------------------------------------------------------------

  // The DUT's own BREAK: allowed only after ACK_TIMEOUT or OPEN_TIMEOUT
  function automatic void dut_own_break(int p, int t);
    int waited;
    // An OPEN_ACCEPT that met the open timeout may leave the OPEN timed out, as long as the block used nothing of
    // the connection
    if (accept_at_limit[p] && conn_state[p] == CONN_OPEN) begin
      if (dut_credit[p] > 0 || frame_type_log[p].size() > 0) begin
        fail($sformatf("port %0d: BREAK after the OPEN_ACCEPT that met the open timeout had opened the connection (%0d RRDY, %0d frames)",
                       p, dut_credit[p], frame_type_log[p].size()));
        fail_outstanding(p, 2, t);
      end
      conn_state[p] = CONN_HELD;
    end
    if (conn_state[p] == CONN_OPEN && ack_pin[p].size() < frame_type_log[p].size()) begin
      waited = t - frame_sof_log[p][ack_pin[p].size()];
      if (waited < ack_timeout_cfg - 12)
        fail($sformatf("port %0d: BREAK %0d cycles after the oldest unanswered frame's SOF, ACK_TIMEOUT is %0d", p,
                       waited, ack_timeout_cfg));
      fail_outstanding(p, 2, t);
      dut_break_cause[p] = 2;
    end else if (conn_state[p] == CONN_HELD) begin
      note_open_abandoned(p, held_initiator[p], t);
      waited = t - dut_open_sof[p];
      if (waited < open_timeout_cfg - 8)
        fail($sformatf("port %0d: BREAK %0d cycles after its OPEN, OPEN_TIMEOUT is %0d", p, waited, open_timeout_cfg));
      dut_break_cause[p] = 1;
    end else begin
      fail($sformatf("port %0d: unexpected BREAK (connection state %0d, %0d frames unanswered)", p, conn_state[p],
                     frame_type_log[p].size() - ack_pin[p].size()));
      dut_break_cause[p] = 0;
      note_open_abandoned(p, -1, t);
      on_dut_break[p].push_back(PRIM_BREAK);
    end
    drop_connection(p);
    dut_break_wait[p] = 1'b1;
    dut_break_cycle[p] = t;
    while (on_dut_break[p].size() > 0) out_priority[p].push_back(primitive_out(on_dut_break[p].pop_front()));
  endfunction

  function automatic void dut_primitive(int p, logic [31:0] data, int t);
    job_t job;
    logic expected_nak;
    case (data[15:8])
      8'h20: begin
        dut_rrdy_total[p]++;
        dut_rrdy_last[p] = t;
        if (conn_state[p] == CONN_OPEN) dut_credit[p]++;
        else if (!crossing_break(p, t)) fail($sformatf("port %0d: RRDY outside a connection", p));
      end
      8'h21, 8'h22: begin
        if (data[15:8] == 8'h21) dut_ack_total[p]++;
        if (pending_ack[p].size() == 0) begin
          if (!crossing_break(p, t)) fail($sformatf("port %0d: %s with no frame outstanding", p, primitive_name(data)));
        end else begin
          job = pending_ack[p].pop_front();
          expected_nak = pending_nak[p].pop_front();
          if (expected_nak && data[15:8] == 8'h21)
            fail($sformatf("port %0d: corrupted frame (type %02h context %02h offset %0d) was ACKed", p,
                           job.frame_type, job.context_index, job.offset));
          if (!expected_nak && data[15:8] == 8'h22)
            fail($sformatf("port %0d: good frame (type %02h context %02h offset %0d) was NAKed", p,
                           job.frame_type, job.context_index, job.offset));
          if (data[15:8] == 8'h22) begin
            // The block drops a NAKed COMMAND or TASK, so only its copy sent again is due on axis_rx
            if (job.frame_type == FRAME_COMMAND || job.frame_type == FRAME_TASK) begin
              foreach (expected_command_tag[p][i]) begin
                if (expected_command_tag[p][i] == job.tag) begin
                  expected_command_initiator[p].delete(i);
                  expected_command_tag[p].delete(i);
                  expected_command_kind[p].delete(i);
                  break;
                end
              end
            end
            // Retransmit the frame intact
            job.bad_crc = 1'b0;
            job.error_index = 16'hFFFF;
            job.overrun = 0;
            backlog[p].push_front(job);
          end
        end
      end
      8'h23: ;
      8'h30: begin
        if (conn_state[p] != CONN_OPEN) begin
          if (!crossing_break(p, t)) fail($sformatf("port %0d: DONE outside a connection", p));
        end
        else if (dut_done[p]) fail($sformatf("port %0d: second DONE in one connection", p));
        else begin
          dut_done[p] = 1'b1;
          dut_done_cycle[p] = t;
        end
      end
      8'h31: begin
        close_seen_cycle[p] = t;
        while (on_dut_close[p].size() > 0) out_priority[p].push_back(primitive_out(on_dut_close[p].pop_front()));
        if (conn_state[p] != CONN_OPEN) begin
          if (!crossing_break(p, t)) fail($sformatf("port %0d: CLOSE outside a connection", p));
        end
        else if (!dut_done[p] || !model_done[p]) fail($sformatf("port %0d: CLOSE before the DONE exchange", p));
        else begin
          dut_close[p] = 1'b1;
          if (model_close_on_pins[p]) close_connection(p);
        end
      end
      8'h32: begin
        dut_break_total[p]++;
        dut_break_sent[p] = 1'b1;
        if (break_owed[p] > 0) begin
          break_owed[p]--;
          break_owed_since[p] = t;
        end else begin
          dut_own_break(p, t);
        end
      end
      8'h40: begin
        if (conn_state[p] != CONN_OPENING) fail($sformatf("port %0d: OPEN_ACCEPT with no OPEN waiting", p));
        else if (open_expect[p] != EXPECT_ACCEPT && open_expect[p] != EXPECT_EITHER) begin
          fail($sformatf("port %0d: OPEN accepted where a reject or silence was due", p));
          conn_state[p] = CONN_CLOSED;
        end else begin
          begin_connection(p, open_initiator[p]);
          conn_open_cycle[p] = t;
          accept_seen_cycle[p] = t;
          dut_break_sent[p] = 1'b0;
          grant_initial_credit(p, 1'b0);
          while (on_dut_accept[p].size() > 0) begin
            inject_schedule[p].push_back('{due: cyc + on_dut_accept_delay[p], word: on_dut_accept[p].pop_front()});
          end
        end
      end
      8'h41: begin
        if (conn_state[p] != CONN_OPENING) fail($sformatf("port %0d: OPEN_REJECT with no OPEN waiting", p));
        else begin
          if (open_expect[p] != EXPECT_REJECT && open_expect[p] != EXPECT_EITHER)
            fail($sformatf("port %0d: OPEN rejected (reason %02h) where an accept was due", p, data[23:16]));
          else if (data[23:16] != open_expect_reason[p])
            fail($sformatf("port %0d: OPEN_REJECT reason %02h, expected %02h", p, data[23:16], open_expect_reason[p]));
          conn_state[p] = CONN_CLOSED;
          model_open_allowed[p] = cyc + 40;
        end
      end
      8'h01: ;
      default: fail($sformatf("port %0d: DUT sent %s", p, primitive_name(data)));
    endcase
  endfunction

  function automatic void dut_open_frame(int p, word_queue_t words);
    logic [63:0] destination;
    logic [63:0] source;
    int b;
    if (words.size() != 7) begin
      fail($sformatf("port %0d: DUT address frame with %0d dwords", p, words.size()));
      return;
    end
    destination = {words[1], words[2]};
    source = {words[3], words[4]};
    if (words[0][31:28] != 4'h1 || words[0][27] != 1'b0 || words[0][26:24] != 3'd1)
      fail($sformatf("port %0d: DUT OPEN dword 0 %08h (type, initiator bit, protocol)", p, words[0]));
    if (source != OUR_ADDRESS) fail($sformatf("port %0d: DUT OPEN source %016h", p, source));
    if (words[5][31:16] != 16'h0) fail($sformatf("port %0d: DUT OPEN wait time %04h", p, words[5][31:16]));
    if (words[6] != 32'h0) fail($sformatf("port %0d: DUT OPEN dword 6 %08h", p, words[6]));
    b = find_initiator(destination);
    dut_open_total[p]++;
    dut_open_log[p].push_back(b);
    if (destination == 64'h0) begin
      fail($sformatf("port %0d: DUT OPEN with destination address 0", p));
      return;
    end
    if (b < 0) begin
      fail($sformatf("port %0d: DUT OPEN to unknown address %016h", p, destination));
      return;
    end
    if (conn_state[p] == CONN_OPEN || conn_state[p] == CONN_HELD) begin
      fail($sformatf("port %0d: DUT sent OPEN while a connection was open or pending", p));
      return;
    end
    if (conn_state[p] == CONN_OPENING) begin
      // Collision: the DUT must give way when the model's OPEN wins
      collision_count[p]++;
      if (open_wait_time[p] > 0 || INITIATOR_ADDRESS[open_initiator[p]] > OUR_ADDRESS) begin
        dut_open_result[p].push_back(-1);
        return;
      end
      conn_state[p] = CONN_CLOSED;
    end
    if (reject_next_open[p] > 0) begin
      reject_next_open[p]--;
      out_main[p].push_back(primitive_out(PRIM_OPEN_REJECT | {8'h00, 8'(reject_reason[p][b]), 16'h0}));
      reject_count[p]++;
      note_open_abandoned(p, b, cyc);
      dut_open_result[p].push_back(POLICY_REJECT);
      return;
    end
    dut_open_result[p].push_back(open_policy[p][b]);
    case (open_policy[p][b])
      POLICY_ACCEPT: accept_dut_open(p, b);
      POLICY_REJECT: begin
        out_main[p].push_back(primitive_out(PRIM_OPEN_REJECT | {8'h00, 8'(reject_reason[p][b]), 16'h0}));
        reject_count[p]++;
        note_open_abandoned(p, b, cyc);
      end
      POLICY_HOLD: begin
        conn_state[p] = CONN_HELD;
        held_initiator[p] = b;
      end
      POLICY_COLLIDE_WIN: begin
        collision_count[p]++;
        open_policy[p][b] = POLICY_ACCEPT;
        model_open_blocked[p] = 1'b0;
        send_model_open(p, collide_initiator[p], collide_wait_time[p], 1'b0, OUR_ADDRESS, 3'd1, EXPECT_ACCEPT, 8'h00);
      end
      POLICY_COLLIDE_LOSE: begin
        // Our OPEN loses, so the DUT must ignore it; then we accept the DUT's OPEN
        open_policy[p][b] = POLICY_ACCEPT;
        model_open_blocked[p] = 1'b0;
        push_frame(p, 1'b1, open_plain(1'b1, 3'd1, 16'h0100, OUR_ADDRESS, INITIATOR_ADDRESS[collide_initiator[p]], 16'h0),
                   1'b0, -1, 0, 0, 0);
        collision_count[p]++;
        accept_dut_open(p, b);
      end
      POLICY_LOSE_THEN_REJECT: begin
        // Another initiator's OPEN loses against ours and is given up, then the destination rejects ours
        open_policy[p][b] = POLICY_ACCEPT;
        model_open_blocked[p] = 1'b0;
        push_frame(p, 1'b1, open_plain(1'b1, 3'd1, 16'h0100, OUR_ADDRESS, INITIATOR_ADDRESS[collide_initiator[p]], 16'h0),
                   1'b0, -1, 0, 0, 0);
        collision_count[p]++;
        out_main[p].push_back(primitive_out(PRIM_OPEN_REJECT | {8'h00, 8'(reject_reason[p][b]), 16'h0}));
        reject_count[p]++;
        note_open_abandoned(p, b, cyc);
      end
      default: ;
    endcase
  endfunction

  function automatic void release_held(int p, logic accept, logic [7:0] reason);
    if (conn_state[p] != CONN_HELD) begin
      fail($sformatf("port %0d: no DUT OPEN is held", p));
      return;
    end
    if (accept) accept_dut_open(p, held_initiator[p]);
    else begin
      out_main[p].push_back(primitive_out(PRIM_OPEN_REJECT | {8'h00, reason, 16'h0}));
      reject_count[p]++;
      note_open_abandoned(p, held_initiator[p], cyc);
      conn_state[p] = CONN_CLOSED;
    end
  endfunction

  function automatic longint frame_ready_key(int p, int frame_type, int c, int offset);
    case (frame_type)
      FRAME_DATA: return ready_key(p, READY_DATA, c, offset);
      FRAME_XFER_RDY: return ready_key(p, READY_XFER, c, 0);
      default: return (ctx_response_length[c] > 0) ? ready_key(p, READY_RESPONSE_DATA, c, 0) : ready_key(p, READY_RESPONSE, c, 0);
    endcase
  endfunction

  // Pin cycle of the RRDY or balancing ACK that released frame k, or -1 when something else may have held it
  function automatic int release_trigger(int p, int k, logic interlocked, int frame_type, int c, int offset);
    int trigger;
    longint key;
    if (rrdy_pin[p].size() <= k) return -1;
    trigger = rrdy_pin[p][k];
    if (interlocked && k > 0) begin
      if (ack_pin[p].size() < k) return -1;
      trigger = max_int(trigger, ack_pin[p][k - 1]);
    end
    if (k >= 8) begin
      if (ack_pin[p].size() < k - 7) return -1;
      trigger = max_int(trigger, ack_pin[p][k - 8]);
    end
    if (trigger < conn_open_cycle[p] + 16) return -1;
    if (k > 0 && (trigger < frame_eof_log[p][k - 1] + 2 || trigger < frame_sof_log[p][k - 1] + 16)) return -1;
    key = frame_ready_key(p, frame_type, c, offset);
    if (!ready_time.exists(key)) return -1;
    // The limit counts for a staged frame, which the pins do not show: a frame counts once its tag has been ready
    // for 40 cycles, long enough to be staged. DATA is ready when its payload has been loaded, XFER_RDY and RESPONSE
    // when their command was taken on cmdq. The engine takes a command out of its queue only when no report, retire
    // or flush operation waits (Transmit path); under the release sweep, which keeps every pool context busy on both
    // ports, that took 68 cycles, so there XFER_RDY and RESPONSE count from 200 cycles after their command.
    if (trigger < ready_time[key] + ((frame_type != FRAME_DATA && hold_kind[p] != HOLD_NONE) ? 200 : 40)) return -1;
    return trigger;
  endfunction

  function automatic void measure_latency(int p, int k, logic interlocked, int frame_type, int c, int offset, int t_sof);
    int trigger;
    int latency;
    trigger = release_trigger(p, k, interlocked, frame_type, c, offset);
    if (trigger < 0) return;
    latency = t_sof - trigger;
    latency_count++;
    if (latency > latency_worst) latency_worst = latency;
    if (latency > 9)
      fail($sformatf("port %0d: frame type %02h context %02h released %0d cycles after its RRDY/ACK (limit 9)",
                     p, frame_type, c, latency));
  endfunction

  // Release hold sweep

  function automatic void arm_hold(int p, int base);
    if (hold_trial[p] >= HOLD_SWEEP) return;
    tx_gap_from[p] = base + hold_trial[p] % 11;
    tx_gap_until[p] = tx_gap_from[p] + 1 + (hold_trial[p] / 11) % 8;
    hold_from_log[p].push_back(tx_gap_from[p]);
    hold_until_log[p].push_back(tx_gap_until[p]);
    if (hold_from_log[p].size() > 16) begin
      void'(hold_from_log[p].pop_front());
      void'(hold_until_log[p].pop_front());
    end
    hold_trial[p]++;
    hold_total++;
  endfunction

  // The ACK that balances the last frame sent releases a frame that waits on the interlock
  function automatic void hold_at_ack(int p, int t);
    if (conn_state[p] != CONN_OPEN || dut_in_frame[p] || cyc < tx_gap_until[p]) return;
    if (ack_pin[p].size() != frame_type_log[p].size()) return;
    arm_hold(p, t + 4);
  endfunction

  // A DATA frame's EOF is taken at a cycle the bench can tell ahead, since no primitive may sit inside a frame.
  // The hold is placed from 3 cycles before it to 7 after.
  function automatic void hold_at_eof(int p, int t);
    int c;
    int total;
    int left;
    int eof_cycle;
    if (eof_predicted[p] || dut_words[p].size() < 6 || dut_words[p][0][31:24] != FRAME_DATA) return;
    if (cyc < tx_gap_until[p] + 1 || hold_trial[p] >= HOLD_SWEEP) return;
    c = dut_current_context[p];
    total = 7 + min_int(1024, ctx_read_base[c] + ctx_length[c] - ctx_sent[c]) / 4;
    left = (total + 1) / 2 - dut_words[p].size() / 2;
    if (left < 6 || left > 14) return;
    eof_cycle = t;
    while (left > 0) begin
      eof_cycle++;
      if (tx_always_ready[p] || transmit_pattern(p, eof_cycle)) left--;
    end
    eof_predicted[p] = 1'b1;
    arm_hold(p, eof_cycle - 3);
  endfunction

  function automatic logic held_between(int p, int first, int last);
    foreach (hold_from_log[p][i]) if (hold_from_log[p][i] <= last && hold_until_log[p][i] > first) return 1'b1;
    return 1'b0;
  endfunction

  // A release counts when a hold fell between it and the last header dword and the frame that follows on the
  // wire was ready by the release, so that staging was loaded again while the held frame had not left.
  function automatic void note_release_hold(int p, int k, logic interlocked, int frame_type, int c, int offset, int t_sof);
    int trigger;
    int release_cycle;
    int kind;
    longint key;
    if (hold_last_conn[p] == conn_number[p] && hold_last_held[p]) begin
      key = frame_ready_key(p, frame_type, c, offset);
      if (ready_time.exists(key) && ready_time[key] < hold_last_release[p]) hold_window_count[hold_last_kind[p]]++;
    end
    trigger = release_trigger(p, k, interlocked, frame_type, c, offset);
    release_cycle = -1;
    kind = HOLD_NONE;
    if (trigger >= 0) begin
      release_cycle = trigger + 4;
      kind = (interlocked && k > 0 && ack_pin[p][k - 1] > rrdy_pin[p][k]) ? HOLD_ACK : HOLD_RRDY;
      if (t_sof - release_cycle > hold_sof_delay_worst) hold_sof_delay_worst = t_sof - release_cycle;
    end else if (frame_type == FRAME_DATA && !interlocked && k > 0 && frame_type_log[p][k - 1] == FRAME_DATA
                 && t_sof - frame_eof_log[p][k - 1] <= 20) begin
      release_cycle = last_eof_appear[p];
      kind = HOLD_EOF;
    end
    hold_last_conn[p] = conn_number[p];
    hold_last_release[p] = release_cycle;
    hold_last_kind[p] = kind;
    hold_last_held[p] = release_cycle >= 0 && held_between(p, release_cycle, header_cycle[p]);
    if (hold_last_held[p]) hold_release_count[kind]++;
  endfunction

  function automatic void schedule_response(int p, logic nak, int t, logic answer = 1'b1);
    timed_primitive_t entry;
    entry.due = max_int(last_ack_due[p] + 1, t + random_range(ack_delay_min[p], ack_delay_max[p]));
    entry.word = nak ? PRIM_NAK : PRIM_ACK;
    if (!manual_ack[p] && answer) begin
      last_ack_due[p] = entry.due;
      ack_schedule[p].push_back(entry);
    end
    if (credit_mode[p] == CREDIT_WINDOW) begin
      entry.due = t + random_range(rrdy_delay_min[p], rrdy_delay_max[p]);
      if (rrdy_schedule[p].size() > 0 && rrdy_schedule[p][$].due > entry.due) entry.due = rrdy_schedule[p][$].due;
      entry.word = PRIM_RRDY;
      rrdy_schedule[p].push_back(entry);
    end else if (credit_mode[p] == CREDIT_HOLD) begin
      credit_withheld[p]++;
    end
  endfunction

  function automatic void check_payload(int p, string what, word_queue_t words, int first, int c, int count, int kind, int offset);
    logic [31:0] expected;
    int errors;
    errors = 0;
    for (int i = 0; i < count; i++) begin
      case (kind)
        0: expected = read_payload(c, offset + 4 * i, ctx_command_count[c]);
        default: expected = response_payload(c, offset + 4 * i, ctx_command_count[c]);
      endcase
      if (words[first + i] != expected) begin
        errors++;
        if (errors <= 3) fail($sformatf("port %0d: %s context %02h dword %0d is %08h, expected %08h", p, what, c, i,
                                        words[first + i], expected));
      end
    end
  endfunction

  function automatic void dut_ssp_frame(int p, word_queue_t words, int t_sof, int t_eof);
    int frame_type;
    int c;
    int offset;
    int k;
    int bytes;
    int b;
    int expected_bytes;
    logic interlocked;
    logic nak;
    logic silent;
    logic [31:0] dword2;
    if (words.size() < 6) begin
      fail($sformatf("port %0d: DUT frame with %0d dwords", p, words.size()));
      return;
    end
    frame_type = words[0][31:24];
    c = words[4][7:0];
    offset = words[5];
    bytes = (words.size() - 6) * 4;
    k = frame_type_log[p].size();
    dut_frame_total[p]++;

    // Connection rules. A frame already released when our BREAK arrived fails as a lost connection.
    if (conn_state[p] != CONN_OPEN) begin
      if (crossing_break(p, t_sof) && frame_type == FRAME_DATA) begin
        note_failure(c, offset, 3, t_sof);
        ctx_release_limit[c] = max_int(ctx_release_limit[c], offset + 1);
      end else begin
        fail($sformatf("port %0d: frame type %02h outside a connection", p, frame_type));
      end
      return;
    end
    b = conn_initiator[p];
    if (t_sof <= conn_open_cycle[p]) fail($sformatf("port %0d: frame before the OPEN_ACCEPT", p));
    if (dut_done[p] && dut_done_cycle[p] <= t_sof) fail($sformatf("port %0d: frame type %02h after DONE", p, frame_type));
    if (words[0][23:0] != hashed_address(INITIATOR_ADDRESS[b]))
      fail($sformatf("port %0d: frame to hashed destination %06h on a connection to initiator %0d", p, words[0][23:0], b));
    if (words[1] != {8'h00, hashed_address(OUR_ADDRESS)}) fail($sformatf("port %0d: header dword 1 %08h", p, words[1]));
    if (words[2] != 32'h0) fail($sformatf("port %0d: header dword 2 %08h", p, words[2]));
    if (words[3] != 32'h0) fail($sformatf("port %0d: header dword 3 %08h", p, words[3]));
    if (words[4][15:8] != 8'h00) fail($sformatf("port %0d: target port transfer tag %04h", p, words[4][15:0]));
    if (count_before(p, t_sof) < k + 1) fail($sformatf("port %0d: frame %0d of the connection sent without credit", p, k));

    // Interlock
    interlocked = (frame_type != FRAME_DATA) || (k > 0 && c != frame_context_log[p][k - 1]);
    if (interlocked && k > 0 && (ack_pin[p].size() < k || ack_pin[p][k - 1] >= t_sof))
      fail($sformatf("port %0d: interlock breach, frame type %02h context %02h with %0d of %0d frames acknowledged",
                     p, frame_type, c, ack_pin[p].size(), k));
    if (k >= 8 && (ack_pin[p].size() < k - 7 || ack_pin[p][k - 8] >= t_sof))
      fail($sformatf("port %0d: ninth unacknowledged frame released", p));
    measure_latency(p, k, interlocked, frame_type, c, offset, t_sof);
    note_release_hold(p, k, interlocked, frame_type, c, offset, t_sof);

    // Contents
    if (ctx_initiator[c] != b || ctx_port[c] != p)
      fail($sformatf("port %0d: frame for context %02h (port %0d, initiator %0d) on a connection to initiator %0d",
                     p, c, ctx_port[c], ctx_initiator[c], b));
    if (words[4][31:16] != ctx_tag[c]) fail($sformatf("port %0d: context %02h initiator tag %04h, expected %04h",
                                                      p, c, words[4][31:16], ctx_tag[c]));
    nak = 1'b0;
    silent = 1'b0;
    case (frame_type)
      FRAME_DATA: begin
        // A frame released as the ABORT came in may end after ABORT_DONE
        if ((ctx_state[c] == CTX_ABORT || ctx_state[c] == CTX_FREE) && t_sof < ctx_abort_cycle[c] + 16) begin
        end else if (ctx_fail_offset[c] >= 0) begin
          if (t_sof > ctx_fail_cycle[c] + 12 && offset >= ctx_fail_offset[c])
            fail($sformatf("port %0d: DATA of context %02h offset %0d after its failure at offset %0d", p, c, offset,
                           ctx_fail_offset[c]));
        end else if (ctx_state[c] != CTX_READ) begin
          fail($sformatf("port %0d: DATA for context %02h in state %0d", p, c, ctx_state[c]));
        end
        // A frame released before its READ failed can reach the pins after a WRITE was taken on the context
        expected_bytes = min_int(1024, ctx_read_base[c] + ctx_read_length[c] - ctx_sent[c]);
        if (offset != ctx_sent[c] || bytes != expected_bytes)
          fail($sformatf("port %0d: DATA context %02h offset %0d bytes %0d, expected offset %0d bytes %0d",
                         p, c, offset, bytes, ctx_sent[c], expected_bytes));
        check_payload(p, "DATA", words, 6, c, min_int(bytes, expected_bytes) / 4, 0, offset);
        if (!ready_time.exists(ready_key(p, READY_DATA, c, offset)) || ready_time[ready_key(p, READY_DATA, c, offset)] >= t_sof)
          fail($sformatf("port %0d: DATA context %02h offset %0d sent before its payload was loaded", p, c, offset));
        ctx_sent[c] = offset + bytes;
        foreach (nak_keys[p][i]) begin
          if (!nak && nak_keys[p][i] == (c << 24 | offset)) begin
            nak = 1'b1;
            nak_keys[p].delete(i);
          end
        end
        foreach (silent_keys[p][i]) begin
          if (!silent && silent_keys[p][i] == (c << 24 | offset)) begin
            silent = 1'b1;
            silent_keys[p].delete(i);
          end
        end
        data_sof_tx[p].push_back(t_sof);
        data_adjacent_tx[p].push_back(last_dut_frame_data[p]);
      end
      FRAME_XFER_RDY: begin
        served_order[p].push_back(c);
        if (ctx_state[c] != CTX_WRITE) fail($sformatf("port %0d: XFER_RDY for context %02h in state %0d", p, c, ctx_state[c]));
        else if (ctx_xfer_seen[c] != 0) fail($sformatf("port %0d: second XFER_RDY for context %02h", p, c));
        // The header's data offset is 0 in XFER_RDY; the requested offset is its first payload dword
        else if (words.size() != 9 || offset != 0 || words[6] != ctx_write_base[c]
                 || words[7] != ctx_length[c] || words[8] != 32'h0)
          fail($sformatf("port %0d: XFER_RDY context %02h header offset %0d payload %0d dwords %08h %08h, expected 0 and %0d %0d",
                         p, c, offset, words.size() - 6, words[6], words[7], ctx_write_base[c], ctx_length[c]));
        ctx_xfer_seen[c] = 1;
        if (auto_write_data[p] && ctx_state[c] == CTX_WRITE) queue_write_data(p, b, c, ctx_write_base[c], ctx_length[c]);
      end
      FRAME_RESPONSE: begin
        served_order[p].push_back(c);
        dword2 = {16'h0, 8'(ctx_datapres[c]), 8'(ctx_status[c])};
        if (ctx_state[c] != CTX_RESPONSE) fail($sformatf("port %0d: RESPONSE for context %02h in state %0d", p, c, ctx_state[c]));
        else if (ctx_response_sent[c] != 0) fail($sformatf("port %0d: second RESPONSE for context %02h", p, c));
        else if (words.size() != 12 + ctx_response_length[c] / 4 || words[6] != 0 || words[7] != 0 || words[8] != dword2
                 || words[9] != 0 || words[10] != ((ctx_datapres[c] == 2) ? ctx_response_length[c] : 0)
                 || words[11] != ((ctx_datapres[c] == 1) ? ctx_response_length[c] : 0))
          fail($sformatf("port %0d: RESPONSE context %02h has %0d dwords, fields %08h %08h %08h %08h %08h %08h", p, c,
                         words.size(), words[6], words[7], words[8], words[9], words[10], words[11]));
        else check_payload(p, "RESPONSE data", words, 12, c, ctx_response_length[c] / 4, 1, 0);
        if (offset != 0) fail($sformatf("port %0d: RESPONSE offset %0d", p, offset));
        ctx_response_sent[c] = 1;
      end
      default: fail($sformatf("port %0d: DUT sent frame type %02h", p, frame_type));
    endcase
    last_dut_frame_data[p] = (frame_type == FRAME_DATA);

    if (verbose) $display("[%0d] port %0d DUT frame type %02h context %02h offset %0d bytes %0d (SOF at %0d)", t_eof, p,
                          frame_type, c, offset, bytes, t_sof);
    frame_type_log[p].push_back(frame_type);
    frame_context_log[p].push_back(c);
    frame_offset_log[p].push_back(offset);
    frame_bytes_log[p].push_back(bytes);
    frame_sof_log[p].push_back(t_sof);
    frame_eof_log[p].push_back(t_eof);
    frame_nak_log[p].push_back(nak);
    schedule_response(p, nak, t_eof, !silent);
  endfunction

  function automatic void finish_dut_frame(int p, int t_eof);
    word_queue_t words;
    logic [31:0] received_crc;
    words = dut_words[p];
    if (words.size() < 2) begin
      fail($sformatf("port %0d: DUT frame of %0d dwords", p, words.size()));
      return;
    end
    received_crc = words.pop_back();
    if (crc_of(words) != received_crc) begin
      fail($sformatf("port %0d: DUT frame CRC %08h, expected %08h (type %08h)", p, received_crc, crc_of(words), words[0]));
      if (!dut_address_frame[p]) schedule_response(p, 1'b1, t_eof);
      return;
    end
    if (dut_address_frame[p]) begin
      dut_open_sof[p] = dut_sof_cycle[p];
      dut_open_eoaf[p] = t_eof;
      dut_open_frame(p, words);
    end
    else dut_ssp_frame(p, words, dut_sof_cycle[p], t_eof);
  endfunction

  function automatic void transmit_dword(int p, int lane, logic prim, logic [31:0] data, int appear, int t);
    logic [47:0] step;
    if (verbose && prim && data != PRIM_IDLE) $display("[%0d] port %0d DUT -> model %s", t, p, primitive_name(data));
    if (!prim || data != PRIM_IDLE) dut_non_idle_total[p]++;
    if (dut_break_wait[p] && !(prim && data == PRIM_IDLE)) begin
      fail($sformatf("port %0d: DUT sent %s while it waited for the BREAK reply", p,
                     prim ? primitive_name(data) : "a data dword"));
      dut_break_wait[p] = 1'b0;
    end
    if (prim && data == PRIM_SOF && tx_hold_at_sof[p] > 0) begin
      tx_hold_at_sof[p]--;
      if (tx_hold_at_sof[p] == 0) begin
        tx_hold_until[p] = cyc + 20;
        while (on_dut_sof[p].size() > 0) out_priority[p].push_back(primitive_out(on_dut_sof[p].pop_front()));
      end
    end
    if (prim) begin
      if (data[7:0] != 8'hBC) fail($sformatf("port %0d: primitive flag on dword %08h", p, data));
      case (data)
        PRIM_SOF, PRIM_SOAF: begin
          if (data == PRIM_SOF && dut_break_sent[p]) begin
            fail($sformatf("port %0d: SOF after the block's BREAK, with no connection opened since", p));
            dut_break_sent[p] = 1'b0;
          end
          if (dut_in_frame[p]) fail($sformatf("port %0d: %s inside a frame", p, primitive_name(data)));
          if (data == PRIM_SOF && lane != 0) fail($sformatf("port %0d: SOF in lane 1", p));
          dut_in_frame[p] = 1'b1;
          stray_data_flagged[p] = 1'b0;
          dut_address_frame[p] = (data == PRIM_SOAF);
          dut_scrambler[p] = 16'hFFFF;
          dut_words[p].delete();
          dut_sof_cycle[p] = appear;
          eof_predicted[p] = 1'b0;
        end
        PRIM_EOF, PRIM_EOAF: begin
          if (!dut_in_frame[p] || dut_address_frame[p] != (data == PRIM_EOAF))
            fail($sformatf("port %0d: %s without its start", p, primitive_name(data)));
          else begin
            dut_in_frame[p] = 1'b0;
            finish_dut_frame(p, t);
            if (data == PRIM_EOF) last_eof_appear[p] = appear;
          end
        end
        PRIM_IDLE: if (dut_in_frame[p]) fail($sformatf("port %0d: IDLE inside a frame", p));
        default: begin
          if (dut_in_frame[p]) fail($sformatf("port %0d: %s inside a frame", p, primitive_name(data)));
          dut_primitive(p, data, t);
        end
      endcase
    end else begin
      if (!dut_in_frame[p]) begin
        // One report until the next frame starts
        if (!stray_data_flagged[p]) fail($sformatf("port %0d: data dword %08h outside a frame", p, data));
        stray_data_flagged[p] = 1'b1;
      end
      else if (dut_words[p].size() > 300) fail($sformatf("port %0d: DUT frame longer than 300 dwords", p));
      else begin
        step = scramble_step(dut_scrambler[p]);
        dut_scrambler[p] = step[47:32];
        dut_words[p].push_back(data ^ step[31:0]);
        if (!dut_address_frame[p] && dut_words[p].size() == 6) begin
          dut_current_context[p] = dut_words[p][4][7:0];
          dut_current_offset[p] = dut_words[p][5];
          header_cycle[p] = t;
        end
        if (!dut_address_frame[p] && hold_kind[p] == HOLD_EOF) hold_at_eof(p, t);
      end
    end
  endfunction

  function automatic void monitor_transmit(int p);
    logic [63:0] data;
    logic [1:0] prim;
    int t;
    logic taken;
    data = p ? phy1_tx_data : phy0_tx_data;
    prim = p ? phy1_tx_prim : phy0_tx_prim;
    t = cyc - 1;
    if (tx_last_taken[p] || {prim, data} != tx_last_word[p]) tx_appear[p] = t;
    taken = tx_ready[p];
    tx_last_word[p] = {prim, data};
    tx_last_taken[p] = taken;
    if (core_in_reset || link_reset_quiet[p] || expect_idle_only[p]) begin
      if (prim != 2'b11 || data != {PRIM_IDLE, PRIM_IDLE}) begin
        if ((!rst_core_n && cyc > 2) || expect_idle_only[p])
          fail($sformatf("port %0d: transmit %01h %016h where only IDLE is allowed", p, prim, data));
        // One report for each window
        expect_idle_only[p] = 1'b0;
      end
      if (core_in_reset || link_reset_quiet[p]) return;
    end
    if (taken) begin
      transmit_dword(p, 0, prim[0], data[31:0], tx_appear[p], t);
      transmit_dword(p, 1, prim[1], data[63:32], tx_appear[p], t);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Firmware model: command and status queues
  // ---------------------------------------------------------------------------------------------

  function automatic void apply_command(command_entry_t entry, int t);
    logic [63:0] w;
    int c;
    int p;
    w = entry.word;
    c = w[59:52];
    p = w[51];
    if (verbose) $display("[%0d] command %016h", t, w);
    if (entry.expect_error) begin
      ctx_cmd_error_expected[c]++;
      return;
    end
    case (w[63:60])
      CMD_READ: begin
        ctx_state[c] = CTX_READ;
        ctx_length[c] = w[23:0];
        ctx_read_length[c] = w[23:0];
        ctx_read_base[c] = ctx_read_next[c];
        ctx_read_failed[c] = 1'b0;
        ctx_sent[c] = ctx_read_next[c];
        forget_ready(p, READY_DATA, c);
        ctx_command_count[c]++;
        payload_error_offsets[c].delete();
        ctx_acked[c] = 0;
        ctx_fail_offset[c] = -1;
        ctx_failed_seen[c] = 0;
      end
      CMD_WRITE: begin
        ctx_state[c] = CTX_WRITE;
        ctx_length[c] = w[23:0];
        ctx_write_base[c] = ctx_write_next[c];
        ctx_write_end[c] = ctx_write_next[c] + w[23:0];
        ctx_received[c] = ctx_write_next[c];
        ctx_write_next[c] = ctx_write_end[c];
        ctx_model_written[c] = 0;
        ctx_xfer_seen[c] = 0;
        ready_time[ready_key(p, READY_XFER, c, 0)] = t;
      end
      CMD_RESPONSE: begin
        ctx_state[c] = CTX_RESPONSE;
        forget_ready(p, READY_RESPONSE_DATA, c);
        ctx_command_count[c]++;
        payload_error_offsets[c].delete();
        ctx_status[c] = w[7:0];
        ctx_datapres[c] = w[9:8];
        ctx_response_length[c] = w[19:10];
        ctx_response_sent[c] = 0;
        ctx_response_acked[c] = 0;
        if (w[19:10] == 0) ready_time[ready_key(p, READY_RESPONSE, c, 0)] = t;
      end
      CMD_ABORT: begin
        ctx_state[c] = CTX_ABORT;
        ctx_abort_cycle[c] = t;
        return;
      end
      default: ;
    endcase
    ctx_port[c] = p;
    ctx_initiator[c] = entry.initiator;
    ctx_tag[c] = w[44:29];
  endfunction

  task automatic post_command(logic [3:0] opcode, int c, int p, int b, logic [28:0] rest, logic expect_error,
                              int tag = -1);
    command_entry_t entry;
    entry.word = command_word(opcode, c, p, dut_index[b], (tag < 0) ? 16'h1000 + c : tag, rest);
    entry.initiator = 8'(b);
    entry.expect_error = expect_error;
    command_queue.push_back(entry);
  endtask

  task automatic post_read(int c, int p, int b, int length);
    post_command(CMD_READ, c, p, b, 29'(length), 1'b0);
  endtask

  task automatic post_write(int c, int p, int b, int length, int tag = -1);
    post_command(CMD_WRITE, c, p, b, 29'(length), 1'b0, tag);
  endtask

  task automatic post_response(int c, int p, int b, int status, int datapres, int length);
    post_command(CMD_RESPONSE, c, p, b, {9'h0, 10'(length), 2'(datapres), 8'(status)}, 1'b0);
  endtask

  task automatic post_abort(int c, int p);
    post_command(CMD_ABORT, c, p, 0, 29'h0, 1'b0);
  endtask

  function automatic void status_event(logic [63:0] w, int t);
    int c;
    int p;
    int b;
    logic in_flight;
    int expected_type;
    logic payload_error_known;
    int lowest_error;
    logic late_read;
    logic stops_write;
    if (verbose) $display("[%0d] status %016h", t, w);
    c = w[59:52];
    p = w[51];
    case (w[63:60])
      EVENT_READ_DONE: begin
        if (ctx_state[c] != CTX_READ || ctx_port[c] != p || ctx_fail_offset[c] >= 0 || ctx_acked[c] != ctx_length[c])
          fail($sformatf("READ_DONE context %02h port %0d: state %0d, %0d of %0d bytes acknowledged", c, p, ctx_state[c],
                         ctx_acked[c], ctx_length[c]));
        foreach (tx_jobs[i]) begin
          if (tx_jobs[i].kind == KIND_WRITE_DATA && tx_jobs[i].what == 0 && tx_jobs[i].context_index == c
              && tx_jobs[i].port == p[0])
            fail($sformatf("READ_DONE context %02h port %0d with the payload request for offset %0d not yet answered", c,
                           p, tx_jobs[i].offset));
        end
        if (tx_job_active && tx_job.kind == KIND_WRITE_DATA && tx_job.what == 0 && tx_job.context_index == c
            && tx_job.port == p[0])
          fail($sformatf("READ_DONE context %02h port %0d while the payload for offset %0d is being answered", c, p,
                         tx_job.offset));
        ctx_state[c] = CTX_DONE;
        ctx_done_count[c]++;
        ctx_read_next[c] = ctx_read_base[c] + ctx_length[c];
        if (auto_response) post_response_now(c);
      end
      EVENT_WRITE_DONE: begin
        if (ctx_state[c] != CTX_WRITE || ctx_port[c] != p || ctx_model_written[c] != ctx_length[c])
          fail($sformatf("WRITE_DONE context %02h port %0d: state %0d, %0d of %0d bytes sent", c, p, ctx_state[c],
                         ctx_model_written[c], ctx_length[c]));
        ctx_state[c] = CTX_DONE;
        ctx_done_count[c]++;
        // WRITE_DONE may come before the last WRITE_DATA beat, so firmware answers once the data is in
        if (auto_response && ctx_received[c] == ctx_write_end[c]) post_response_now(c);
        else if (auto_response) response_after_data[c] = 1'b1;
      end
      EVENT_RESPONSE_DONE: begin
        if (ctx_state[c] != CTX_RESPONSE || ctx_port[c] != p || ctx_response_acked[c] == 0)
          fail($sformatf("RESPONSE_DONE context %02h port %0d: state %0d, acknowledged %0d", c, p, ctx_state[c],
                         ctx_response_acked[c]));
        ctx_state[c] = CTX_FREE;
        ctx_write_next[c] = 0;
        ctx_read_next[c] = 0;
        ctx_done_count[c]++;
      end
      EVENT_ABORT_DONE: begin
        if (ctx_state[c] != CTX_ABORT) fail($sformatf("ABORT_DONE context %02h in state %0d", c, ctx_state[c]));
        ctx_state[c] = CTX_FREE;
        ctx_write_next[c] = 0;
        ctx_read_next[c] = 0;
        // the rest of an aborted WRITE never arrives
        ctx_write_end[c] = ctx_received[c];
      end
      EVENT_CMD_ERROR: begin
        if (ctx_cmd_error_expected[c] == 0) fail($sformatf("CMD_ERROR for context %02h", c));
        else ctx_cmd_error_expected[c]--;
      end
      EVENT_FRAME_FAILED: begin
        frame_failed_count++;
        if (ctx_state[c] == CTX_FREE)
          fail($sformatf("FRAME_FAILED context %02h type %02h cause %0d offset %0d for a free context (after its ABORT_DONE or RESPONSE_DONE)",
                         c, w[47:40], w[39:32], w[31:0]));
        // A frame still on the wire counts as released, also before its header has been taken
        if (dut_in_frame[p] && !dut_address_frame[p] && dut_words[p].size() < 6) in_flight = (w[31:0] == ctx_sent[c]);
        else in_flight = dut_in_frame[p] && dut_current_context[p] == c && dut_current_offset[p] == w[31:0];
        if (w[39:32] == 8'd2 && (ctx_fail_offset[c] < 0 || w[31:0] < ctx_fail_offset[c])) anticipate_ack_timeout(p, t);
        // A DATA frame released as the initiator's BREAK arrives is not sent, and fails as a lost connection
        if (ctx_fail_offset[c] < 0 && w[39:32] == 8'd3 && w[47:40] == FRAME_DATA && w[31:0] == ctx_sent[c] && !in_flight
            && t >= model_break_pin[p] && t <= model_break_pin[p] + 200) begin
          note_failure(c, w[31:0], 3, t);
          ctx_release_limit[c] = max_int(ctx_release_limit[c], w[31:0] + 1);
        end
        // A frame that started as the initiator's BREAK arrived may fail before its EOF
        if (ctx_fail_offset[c] < 0 && in_flight && conn_state[p] != CONN_OPEN && crossing_break(p, dut_sof_cycle[p]))
          note_failure(c, w[31:0], 3, t);
        // A READ that has failed can report more DATA frames after firmware took a WRITE on the context
        late_read = (ctx_state[c] == CTX_WRITE) && ctx_read_failed[c] && w[47:40] == FRAME_DATA;
        expected_type = late_read ? FRAME_DATA
                      : (ctx_state[c] == CTX_WRITE) ? FRAME_XFER_RDY : (ctx_state[c] == CTX_RESPONSE) ? FRAME_RESPONSE
                                                                                                     : FRAME_DATA;
        if (w[39:32] == 8'd4) begin
          // A payload error fails the frame of the errored answer. A lower DATA frame of the command that was
          // loaded and never sent may fail with it.
          payload_error_known = 1'b0;
          lowest_error = NEVER;
          foreach (payload_error_offsets[c][i]) begin
            if (payload_error_offsets[c][i] == w[31:0]) payload_error_known = 1'b1;
            lowest_error = min_int(lowest_error, payload_error_offsets[c][i]);
          end
          if (!payload_error_known && expected_type == FRAME_DATA && w[31:0] < lowest_error && w[31:0] >= ctx_sent[c]
              && w[31:0] >= ctx_read_base[c] && (w[31:0] - ctx_read_base[c]) % 1024 == 0) begin
            payload_error_known = 1'b1;
            note_failure(c, w[31:0], 4, t);
          end
          if (w[47:40] != expected_type || !payload_error_known)
            fail($sformatf("FRAME_FAILED context %02h type %02h cause 4 offset %0d without a payload error there (state %0d, %0d payload errors, lowest %0d, sent %0d)",
                           c, w[47:40], w[31:0], ctx_state[c], payload_error_offsets[c].size(), lowest_error, ctx_sent[c]));
        end else if (w[47:40] != expected_type || ctx_fail_offset[c] < 0 || w[39:32] == 8'd0 || w[39:32] > 8'd4
            || (w[31:0] == ctx_fail_offset[c] && w[39:32] != ctx_fail_cause[c])
            || (expected_type == FRAME_DATA && (w[31:0] < ctx_fail_offset[c]
                || (w[31:0] >= max_int(ctx_sent[c], ctx_release_limit[c]) && !in_flight)))
            || (expected_type != FRAME_DATA && w[31:0] != ctx_fail_offset[c]))
          fail($sformatf("FRAME_FAILED context %02h type %02h cause %0d offset %0d (first failed offset %0d cause %0d, sent %0d)",
                         c, w[47:40], w[39:32], w[31:0], ctx_fail_offset[c], ctx_fail_cause[c], ctx_sent[c]));
        ctx_failed_seen[c]++;

        // A released frame that fails below the resume point is a new failure and stops the WRITE. A lower
        // loaded frame of a payload error, or a frame failed behind a NAK, only reports.
        stops_write = late_read && w[39:32] != 8'd4 && w[31:0] < ctx_read_next[c];
        if (w[47:40] == FRAME_DATA && (ctx_state[c] == CTX_READ || ctx_state[c] == CTX_FAILED || late_read)) begin
          if (!ctx_read_failed[c] || w[31:0] < ctx_read_next[c]) ctx_read_next[c] = w[31:0];
          ctx_read_failed[c] = 1'b1;
        end
        fail_status_cycle[c].push_back(t);
        fail_status_offset[c].push_back(w[31:0]);
        fail_status_cause[c].push_back(w[39:32]);
        if (stops_write) begin
          ctx_state[c] = CTX_FAILED;
          ctx_write_end[c] = ctx_received[c];
          forget_ready(p, READY_XFER, c);
        end else if (!late_read && (ctx_state[c] == CTX_READ || ctx_state[c] == CTX_WRITE || ctx_state[c] == CTX_RESPONSE))
          ctx_state[c] = CTX_FAILED;
      end
      EVENT_NEW_INITIATOR: begin
        if (new_initiator_expected.size() == 0) fail($sformatf("unexpected NEW_INITIATOR index %0d", w[50:45]));
        else begin
          b = new_initiator_expected.pop_front();
          dut_index[b] = w[50:45];
          new_initiator_seen[b] = 1;
        end
      end
      EVENT_LINK_CHANGE: begin
        link_change_count++;
        link_change_cycle = t;
        last_link_change = w;
      end
      default: fail($sformatf("unknown status word %016h", w));
    endcase
  endfunction

  // Firmware answers a finished transfer with a good status
  function automatic void post_response_now(int c);
    command_entry_t entry;
    entry.word = command_word(CMD_RESPONSE, c, ctx_port[c], dut_index[ctx_initiator[c]], ctx_tag[c], 29'h0);
    entry.initiator = 8'(ctx_initiator[c]);
    entry.expect_error = 1'b0;
    command_queue.push_back(entry);
  endfunction

  function automatic void monitor_queues();
    if (cmdq_valid && cmdq_ready) begin
      if (command_queue.size() == 0) fail("command queue handshake with nothing posted");
      else begin
        if (reset_command_pending) begin
          first_cmdq_accept_cycle = cyc - 1;
          reset_command_pending = 1'b0;
        end
        apply_command(command_queue.pop_front(), cyc - 1);
        commands_accepted++;
      end
    end
    if (cmdq_ready && first_cmdq_ready_cycle < 0) first_cmdq_ready_cycle = cyc - 1;
    if (stsq_valid && stsq_ready) begin
      status_event(stsq_data, cyc - 1);
      last_status_cycle = cyc - 1;
    end
  endfunction

  function automatic void drive_queues();
    if (command_queue.size() > 0) begin
      cmdq_valid <= 1'b1;
      cmdq_data <= command_queue[0].word;
    end else begin
      cmdq_valid <= 1'b0;
    end
    stsq_ready <= (stsq_ready_on > 0) ? ready_pattern(stsq_ready_on, stsq_ready_off)
                                      : (random_range(1, 100) <= stsq_ready_percent);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Buffer manager model: axis_rx sink and axis_tx source
  // ---------------------------------------------------------------------------------------------

  function automatic void receive_write_data(int p, int c, logic [63:0] data, logic [7:0] keep, logic last);
    int n;
    logic [31:0] dword;
    if (rx_frame_active[p] && (rx_frame_kind[p] != KIND_WRITE_DATA || rx_frame_tag[p] != c))
      fail($sformatf("axis_rx: WRITE_DATA beat of context %02h inside another frame of port %0d", c, p));
    if (!(ctx_state[c] == CTX_WRITE || ctx_state[c] == CTX_DONE || ctx_state[c] == CTX_RESPONSE) || ctx_port[c] != p) begin
      fail($sformatf("axis_rx: WRITE_DATA for context %02h (state %0d, port %0d) from port %0d", c, ctx_state[c], ctx_port[c], p));
      return;
    end
    n = (keep == 8'hFF) ? 2 : (keep == 8'h0F) ? 1 : 0;
    if (n == 0) fail($sformatf("axis_rx: WRITE_DATA tkeep %02h", keep));
    if (n == 1 && !last) fail("axis_rx: half beat without tlast");
    // One report a frame: a frame of another command differs in every dword
    if (!rx_frame_active[p]) rx_write_mismatch[p] = 1'b0;
    for (int i = 0; i < n; i++) begin
      dword = i ? data[63:32] : data[31:0];
      if (ctx_received[c] >= ctx_write_end[c]) begin
        fail($sformatf("axis_rx: write data past the end of context %02h", c));
        break;
      end
      if (dword != write_payload(c, ctx_received[c], ctx_tag[c]) && !rx_write_mismatch[p]) begin
        fail($sformatf("axis_rx: write context %02h offset %0d is %08h, expected %08h (TAG %04h)", c, ctx_received[c],
                       dword, write_payload(c, ctx_received[c], ctx_tag[c]), ctx_tag[c]));
        rx_write_mismatch[p] = 1'b1;
      end
      ctx_received[c] += 4;
      rx_write_bytes[p] += 4;
    end
    if (rx_write_first_cycle[p] < 0) rx_write_first_cycle[p] = cyc;
    rx_frame_active[p] = !last;
    rx_frame_kind[p] = KIND_WRITE_DATA;
    rx_frame_tag[p] = c;
    if (last && (ctx_received[c] - ctx_write_base[c]) % 1024 != 0 && ctx_received[c] != ctx_write_end[c])
      fail($sformatf("axis_rx: write frame of context %02h ends at offset %0d", c, ctx_received[c]));
    if (response_after_data[c] && ctx_received[c] == ctx_write_end[c]) begin
      response_after_data[c] = 1'b0;
      post_response_now(c);
    end
  endfunction

  function automatic void receive_command(int p, int kind, int tag, logic [63:0] data, logic [7:0] keep, logic last);
    int index;
    int expected_index;
    int b;
    logic [31:0] dword;
    if (!rx_frame_active[p]) begin
      if (expected_command_initiator[p].size() == 0) begin
        fail($sformatf("axis_rx: unexpected COMMAND or TASK from port %0d", p));
        return;
      end
      b = expected_command_initiator[p][0];
      expected_index = (dut_index[b] >= 0) ? dut_index[b] : tag;
      if (kind != expected_command_kind[p][0] || tag != expected_index || data[63:48] != expected_command_tag[p][0]
          || data[47:42] != expected_index || data[41] != p || data[40:0] != 0)
        fail($sformatf("axis_rx: COMMAND descriptor %016h kind %0d index %0d, expected tag %04h index %0d port %0d", data,
                       kind, tag, expected_command_tag[p][0], expected_index, p));
      rx_frame_active[p] = 1'b1;
      rx_frame_kind[p] = kind;
      rx_frame_tag[p] = tag;
      rx_frame_beats[p] = 0;
      rx_frame_initiator[p] = b;
      if (last) fail("axis_rx: COMMAND without payload");
      return;
    end
    if (rx_frame_kind[p] != kind || rx_frame_tag[p] != tag) fail("axis_rx: COMMAND beat inside another frame");
    for (int i = 0; i < 2; i++) begin
      index = 2 * rx_frame_beats[p] + i;
      dword = i ? data[63:32] : data[31:0];
      if (index < 7 && (keep[4 * i] || index < 6)) begin
        if (dword != command_payload(rx_frame_initiator[p], expected_command_tag[p][0], index))
          fail($sformatf("axis_rx: COMMAND dword %0d is %08h", index, dword));
      end
    end
    rx_frame_beats[p]++;
    if (last) begin
      if (rx_frame_beats[p] != 4 || keep != 8'h0F) fail($sformatf("axis_rx: COMMAND of %0d beats, last tkeep %02h",
                                                                  rx_frame_beats[p], keep));
      rx_frame_active[p] = 1'b0;
      void'(expected_command_initiator[p].pop_front());
      void'(expected_command_tag[p].pop_front());
      void'(expected_command_kind[p].pop_front());
      commands_received[p]++;
    end
  endfunction

  function automatic void receive_payload_request(logic [63:0] data, logic [12:0] user, logic last);
    stream_job_t job;
    longint key;
    int first_request;
    logic loaded;
    int what;
    int p;
    int c;
    int bytes;
    int offset;
    // The answer is routed by tuser, so a wrong port field in the data costs one failure and no more
    what = data[58:57];
    p = user[0];
    c = data[55:48];
    bytes = data[42:32];
    offset = data[31:0];
    if (data[63:59] != 0 || data[47:43] != 0 || !last || data[56] != p || user[8:1] != c)
      fail($sformatf("axis_rx: PAYLOAD_REQUEST %016h user %04h last %0d", data, user, last));
    ctx_payload_requests[c]++;
    if (what == 0) begin
      if (ctx_state[c] == CTX_ABORT) begin
      end else if (ctx_state[c] != CTX_READ || ctx_port[c] != p || offset < ctx_read_base[c]
                   || (offset - ctx_read_base[c]) % 1024 != 0 || offset >= ctx_read_base[c] + ctx_length[c]
                   || bytes != min_int(1024, ctx_read_base[c] + ctx_length[c] - offset))
        fail($sformatf("axis_rx: DATA payload request %016h user %04h: context %02h port %0d offset %0d bytes %0d (state %0d port %0d length %0d)",
                       data, user, c, p, offset, bytes, ctx_state[c], ctx_port[c], ctx_length[c]));
    end else if (what == 1) begin
      if (ctx_state[c] != CTX_RESPONSE || ctx_port[c] != p || offset != 0 || bytes != ctx_response_length[c])
        fail($sformatf("axis_rx: RESPONSE payload request %016h user %04h: context %02h port %0d offset %0d bytes %0d", data, user, c, p, offset, bytes));
    end else begin
      fail($sformatf("axis_rx: payload request what %0d", what));
    end
    if (bytes == 0 || bytes > 1024 || bytes % 4 != 0) begin
      fail($sformatf("axis_rx: payload request of %0d bytes", bytes));
      return;
    end
    // A payload is fetched once per command unless a reject or timeout gave back the slot it went to. The reject
    // acts some cycles after it is on the pins, so a request seen up to 40 cycles before it may still be flushed.
    key = ready_key(p, (what == 1) ? READY_RESPONSE_DATA : READY_DATA, c, offset);
    if (payload_request_cycle[c].exists(request_key(what, offset))) begin
      first_request = payload_request_cycle[c][request_key(what, offset)];
      loaded = ready_time.exists(key);
      if (ctx_state[c] != CTX_ABORT && !open_abandoned_since(p, ctx_initiator[c], first_request - 40))
        fail($sformatf("axis_rx: payload of context %02h offset %0d requested again (first at cycle %0d, %s) with no OPEN_REJECT, open timeout or BREAK for initiator %0d since",
                       c, offset, first_request, loaded ? "loaded" : "not loaded", ctx_initiator[c]));
    end
    payload_request_cycle[c][request_key(what, offset)] = cyc - 1;
    job = '0;
    job.kind = KIND_WRITE_DATA;
    job.port = p[0];
    job.context_index = 8'(c);
    job.what = 2'(what);
    job.bytes = 16'(bytes);
    job.offset = 32'(offset);
    job.salt = 8'(ctx_command_count[c]);
    tx_jobs.push_back(job);
  endfunction

  function automatic void receive_beat(logic [63:0] data, logic [7:0] keep, logic last, logic [12:0] user);
    int kind;
    int p;
    int tag;
    stream_job_t job;
    if (verbose && user[11:9] != KIND_WRITE_DATA) $display("[%0d] axis_rx %016h user %04h", cyc - 1, data, user);
    kind = user[11:9];
    p = user[0];
    tag = user[8:1];
    if (user[12]) fail($sformatf("axis_rx: error bit on a beat of kind %0d", kind));
    if (expect_marker && kind != KIND_RESET_MARKER) begin
      fail($sformatf("axis_rx: first beat after reset is kind %0d, not RESET_MARKER", kind));
      expect_marker = 1'b0;
    end
    case (kind)
      KIND_RESET_MARKER: begin
        if (!expect_marker) fail("axis_rx: RESET_MARKER without a reset");
        if (data != 64'h0 || !last) fail($sformatf("axis_rx: RESET_MARKER data %016h last %0d", data, last));
        expect_marker = 1'b0;
        marker_count++;
        job = '0;
        job.kind = KIND_RESET_MARKER;
        job.bytes = 16'd8;
        tx_jobs.push_front(job);
      end
      KIND_PAYLOAD_REQUEST: receive_payload_request(data, user, last);
      KIND_WRITE_DATA: receive_write_data(p, tag, data, keep, last);
      KIND_COMMAND, KIND_TASK: receive_command(p, kind, tag, data, keep, last);
      default: fail($sformatf("axis_rx: beat of kind %0d", kind));
    endcase
  endfunction

  function automatic void present_tx_beat();
    logic [31:0] low;
    logic [31:0] high;
    int dwords;
    int first;
    if (junk_beat_pending) begin
      axis_tx_tvalid <= 1'b1;
      axis_tx_tdata <= 64'hBAD0_BAD1_BAD2_BAD3;
      axis_tx_tkeep <= 8'hFF;
      axis_tx_tlast <= 1'b1;
      axis_tx_tuser <= 13'h0;
      return;
    end
    if (!tx_job_active && tx_jobs.size() > 0) begin
      tx_job = tx_jobs.pop_front();
      tx_job_active = 1'b1;
      tx_job_beat = 0;
      tx_job_wait = (tx_job.kind == KIND_RESET_MARKER) ? marker_echo_wait : tx_job_latency;
      if (tx_job.kind != KIND_RESET_MARKER && tx_job.context_index == slow_request_context
          && tx_job.offset == slow_request_offset) begin
        tx_job_wait = slow_request_wait;
        slow_request_context = -1;
      end
      tx_job_error_beat = -1;
      foreach (answer_rule_context[i]) begin
        if (tx_job.kind != KIND_RESET_MARKER && tx_job.context_index == answer_rule_context[i]
            && tx_job.offset == answer_rule_offset[i]) begin
          tx_job_wait = answer_rule_wait[i];
          tx_job_error_beat = answer_rule_error_beat[i];
          answer_rule_context.delete(i);
          answer_rule_offset.delete(i);
          answer_rule_wait.delete(i);
          answer_rule_error_beat.delete(i);
          break;
        end
      end
    end
    if (!tx_job_active || tx_job_wait > 0) begin
      if (tx_job_active) tx_job_wait--;
      axis_tx_tvalid <= 1'b0;
      return;
    end
    axis_tx_tvalid <= 1'b1;
    if (tx_job.kind == KIND_RESET_MARKER) begin
      axis_tx_tdata <= 64'h0;
      axis_tx_tkeep <= 8'hFF;
      axis_tx_tlast <= 1'b1;
      axis_tx_tuser <= {1'b0, KIND_RESET_MARKER, 8'h00, 1'b0};
      return;
    end
    dwords = tx_job.bytes / 4;
    first = 2 * tx_job_beat;
    low = request_payload(tx_job.what, tx_job.context_index, tx_job.offset + 4 * first, tx_job.salt);
    high = (first + 1 < dwords) ? request_payload(tx_job.what, tx_job.context_index, tx_job.offset + 4 * (first + 1),
                                                  tx_job.salt)
                                : 32'hDEAD_BEEF;
    axis_tx_tdata <= {high, low};
    axis_tx_tkeep <= (first + 1 < dwords) ? 8'hFF : 8'h0F;
    axis_tx_tlast <= (first + 2 >= dwords);
    axis_tx_tuser <= {tx_job_beat == tx_job_error_beat, KIND_WRITE_DATA, tx_job.context_index, tx_job.port};
  endfunction

  logic [85:0] axis_rx_held;
  logic [64:0] stsq_held;
  logic        axis_rx_waiting = 1'b0;
  logic        stsq_waiting = 1'b0;

  // Once valid is high it stays high with stable data until the beat moves
  function automatic void monitor_handshakes();
    if (core_in_reset || !rst_core_n) begin
      axis_rx_waiting = 1'b0;
      stsq_waiting = 1'b0;
      return;
    end
    if (axis_rx_waiting && (!axis_rx_tvalid || {axis_rx_tdata, axis_rx_tkeep, axis_rx_tlast, axis_rx_tuser} != axis_rx_held))
      fail("axis_rx: valid beat dropped or changed before it was taken");
    if (stsq_waiting && (!stsq_valid || stsq_data != stsq_held[63:0]))
      fail("stsq: valid event dropped or changed before it was taken");
    axis_rx_waiting = axis_rx_tvalid && !axis_rx_tready;
    axis_rx_held = {axis_rx_tdata, axis_rx_tkeep, axis_rx_tlast, axis_rx_tuser};
    stsq_waiting = stsq_valid && !stsq_ready;
    stsq_held = {1'b1, stsq_data};
  endfunction

  function automatic void monitor_streams();
    int kind;
    if (axis_rx_tvalid && axis_rx_tready) receive_beat(axis_rx_tdata, axis_rx_tkeep, axis_rx_tlast, axis_rx_tuser);
    if (axis_tx_tvalid && axis_tx_tready) begin
      if (junk_beat_pending) begin
        junk_beat_pending = 1'b0;
      end else if (tx_job_active) begin
        if (tx_job_beat == 0 && tx_job.kind != KIND_RESET_MARKER) answer_start_cycle[tx_job.context_index] = cyc - 1;
        if (axis_tx_tuser[12]) tx_job.error = 1'b1;
        if (axis_tx_tlast) begin
          // An answer marked with an error never loads: the frame fails with cause 4 instead of being sent
          if (tx_job.kind != KIND_RESET_MARKER && tx_job.error) begin
            payload_error_offsets[tx_job.context_index].push_back((tx_job.what == 1) ? 0 : tx_job.offset);
            note_failure(tx_job.context_index, (tx_job.what == 1) ? 0 : tx_job.offset, 4, cyc - 1);
          end else if (tx_job.kind != KIND_RESET_MARKER) begin
            kind = (tx_job.what == 1) ? READY_RESPONSE_DATA : READY_DATA;
            ready_time[ready_key(tx_job.port, kind, tx_job.context_index, tx_job.offset)] = cyc - 1;
            if (tx_job.context_index == break_after_load_context && tx_job.offset == break_after_load_offset) begin
              inject_schedule[tx_job.port].push_back('{due: cyc - 1 + break_after_load_delay, word: PRIM_BREAK});
              break_after_load_context = -1;
            end
          end
          tx_job_active = 1'b0;
        end else begin
          tx_job_beat++;
        end
      end
    end
  endfunction

  // Fixed ready pattern: on cycles high, then off cycles low
  function automatic logic ready_pattern(int on, int off);
    return (cyc % (on + off)) < on;
  endfunction

  function automatic void drive_streams();
    axis_rx_tready <= (axis_rx_ready_on > 0) ? ready_pattern(axis_rx_ready_on, axis_rx_ready_off)
                                             : (random_range(1, 100) <= axis_rx_ready_percent);
    if (!axis_tx_tvalid || axis_tx_tready) present_tx_beat();
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clock gating seen at the pins
  // ---------------------------------------------------------------------------------------------

  // cmdq_ready and axis_tx_tready are "engine running and room", and either may drop alone for a cycle while the
  // engine runs. Both low for ASLEEP cycles outside a reset therefore means that the engine sleeps. The ports
  // sleep whenever the engine does, and the register group 16 cycles after it, so ALL_ASLEEP cycles of a sleeping
  // engine with no ring request put every group to sleep.
  localparam int ASLEEP = 3;
  localparam int ALL_ASLEEP = 24;
  localparam int WAKE_LIMIT = 4;

  int   engine_quiet = 0;
  int   engine_stop_cycle = -1;
  int   engine_stops = 0;
  int   core_release_cycle = 0;
  logic cmdq_valid_before = 1'b0;
  logic axis_tx_valid_before = 1'b0;
  int   cmdq_wake_from = -1;
  int   axis_tx_wake_from = -1;
  int   wake_latency_worst = -1;
  int   wake_latency_count = 0;
  int   stsq_valid_run = 0;
  int   axis_rx_valid_run = 0;
  logic frame_while_asleep [2] = '{1'b0, 1'b0};

  function automatic void start_tx_gap(int p, int t);
    tx_gap_from[p] = t + 2 + tx_gap_count[p] % 5;
    tx_gap_until[p] = tx_gap_from[p] + 4 + (tx_gap_count[p] / 5) % 4;
    tx_gap_count[p]++;
  endfunction

  // A lane of a frame, as opposed to IDLE or another primitive that the front end may send on its own
  function automatic logic frame_lane(logic prim, logic [31:0] data);
    return !prim || data == PRIM_SOF || data == PRIM_EOF || data == PRIM_SOAF || data == PRIM_EOAF;
  endfunction

  function automatic void note_wake(string what, int from, int t, logic ready);
    if (!ready) begin
      fail($sformatf("%s ready still low %0d cycles after valid woke the engine (limit %0d)", what, t - from, WAKE_LIMIT));
      return;
    end
    wake_latency_count++;
    if (t - from > wake_latency_worst) wake_latency_worst = t - from;
  endfunction

  function automatic void monitor_sleep();
    int t;
    logic asleep;
    logic [63:0] data;
    logic [1:0] prim;
    t = cyc - 1;
    if (core_in_reset || !rst_core_n) begin
      engine_quiet = 0;
      core_release_cycle = t + 1;
      cmdq_wake_from = -1;
      axis_tx_wake_from = -1;
      cmdq_valid_before = cmdq_valid;
      axis_tx_valid_before = axis_tx_tvalid;
      return;
    end

    // Wake latency: ready at most WAKE_LIMIT cycles after the first cycle of valid
    asleep = engine_quiet >= ASLEEP;
    if (asleep && cmdq_valid && !cmdq_valid_before && !cmdq_ready) cmdq_wake_from = t;
    if (asleep && axis_tx_tvalid && !axis_tx_valid_before && !axis_tx_tready) axis_tx_wake_from = t;
    if (cmdq_wake_from >= 0 && (cmdq_ready || t - cmdq_wake_from >= WAKE_LIMIT)) begin
      note_wake("cmdq", cmdq_wake_from, t, cmdq_ready);
      cmdq_wake_from = -1;
    end
    if (axis_tx_wake_from >= 0 && (axis_tx_tready || t - axis_tx_wake_from >= WAKE_LIMIT)) begin
      note_wake("axis_tx", axis_tx_wake_from, t, axis_tx_tready);
      axis_tx_wake_from = -1;
    end
    cmdq_valid_before = cmdq_valid;
    axis_tx_valid_before = axis_tx_tvalid;

    // Engine asleep
    if (!cmdq_ready && !axis_tx_tready && t > core_release_cycle + 4) begin
      if (engine_quiet == 0) engine_stop_cycle = t;
      engine_quiet++;
      if (engine_quiet == ASLEEP) engine_stops++;
    end else begin
      engine_quiet = 0;
      frame_while_asleep[0] = 1'b0;
      frame_while_asleep[1] = 1'b0;
    end

    // No output of the engine waits while it sleeps, since an output not yet taken keeps it running
    stsq_valid_run = stsq_valid ? stsq_valid_run + 1 : 0;
    axis_rx_valid_run = axis_rx_tvalid ? axis_rx_valid_run + 1 : 0;
    if (min_int(engine_quiet, stsq_valid_run) == ASLEEP) fail("stsq_valid high while the engine sleeps");
    if (min_int(engine_quiet, axis_rx_valid_run) == ASLEEP) fail("axis_rx_tvalid high while the engine sleeps");

    // No frame dword at the PHY while its port sleeps. A port runs whenever the engine does not sleep, so the
    // check waits one cycle longer to allow for the ready registers.
    for (int p = 0; p < 2; p++) begin
      data = p ? phy1_tx_data : phy0_tx_data;
      prim = p ? phy1_tx_prim : phy0_tx_prim;
      if (engine_quiet > ASLEEP && !frame_while_asleep[p]
          && (frame_lane(prim[0], data[31:0]) || frame_lane(prim[1], data[63:32]))) begin
        fail($sformatf("port %0d: frame dword %01h %016h at the PHY while the engine and ports sleep", p, prim, data));
        frame_while_asleep[p] = 1'b1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Reset checks
  // ---------------------------------------------------------------------------------------------

  function automatic void check_reset_outputs();
    if (rst_core_n || !core_reset_checks || cyc <= 2) return;
    if (axis_rx_tvalid) fail("axis_rx_tvalid high in core reset");
    if (axis_tx_tready) fail("axis_tx_tready high in core reset");
    if (cmdq_ready) fail("cmdq_ready high in core reset");
    if (stsq_valid) fail("stsq_valid high in core reset");
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Core clock process
  // ---------------------------------------------------------------------------------------------

  logic [1:0] link_up_before = 2'b00;

  always @(posedge clk_core) begin
    cyc = cyc + 1;
    for (int p = 0; p < 2; p++) begin
      if (link_up_before[p] && !link_up[p]) note_open_abandoned(p, -1, cyc);
    end
    link_up_before = link_up;
    for (int p = 0; p < 2; p++) monitor_transmit(p);
    monitor_handshakes();
    monitor_streams();
    monitor_queues();
    monitor_sleep();
    check_reset_outputs();
    for (int p = 0; p < 2; p++) begin
      model_step(p);
      drive_receive(p);
      tx_ready[p] <= (tx_always_ready[p] || transmit_pattern(p, cyc)) && cyc >= tx_hold_until[p]
                     && !(cyc >= tx_gap_from[p] && cyc < tx_gap_until[p]);
    end
    drive_streams();
    drive_queues();
    if (cyc > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      finish_run();
    end
    if (failures > 200) finish_run();
    -> tick_done;
  end

  // ---------------------------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------------------------

  always @(posedge clk_ring) begin
    logic [32:0] beat;
    ring_cyc = ring_cyc + 1;
    if (!rst_ring_n) begin
      ring_out_half = 1'b0;
    end else if (ring_out_valid) begin
      if (!ring_out_half) begin
        ring_out_first = ring_out_data;
        ring_out_half = 1'b1;
      end else begin
        ring_message_header.push_back(ring_out_first);
        ring_message_data.push_back(ring_out_data);
        ring_out_half = 1'b0;
      end
    end else if (ring_out_half) begin
      fail("ring_out: message header without its data beat in the next cycle");
      ring_out_half = 1'b0;
    end
    ring_irq_seen = ring_irq;

    // The node ignores its input for two cycles after reset rises, so nothing is sent before
    if (!rst_ring_n) ring_since_release = 0;
    else if (ring_since_release < 1000) ring_since_release++;
    if (ring_send.size() > 0 && ring_since_release >= 2) begin
      beat = ring_send.pop_front();
      ring_in_valid <= beat[32];
      ring_in_data <= beat[31:0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 32'h0;
    end
    -> ring_tick_done;
  end

  function automatic int ring_send_message(logic [1:0] op, int hop, int status, logic [13:0] address, logic [31:0] data,
                                           logic gap);
    int tag;
    tag = ring_tag_next & 8'hFF;
    ring_tag_next++;
    ring_send.push_back({1'b1, op, 6'(hop), 8'(tag), 2'(status), address});
    ring_send.push_back({1'b1, data});
    if (gap) ring_send.push_back(33'h0);
    return tag;
  endfunction

  // Waits for a message whose header matches, and removes it
  task automatic ring_wait_message(logic [31:0] header_value, logic [31:0] header_mask, int timeout_ring_cycles,
                                   output logic [31:0] header, output logic [31:0] data, output logic found);
    int deadline;
    deadline = ring_cyc + timeout_ring_cycles;
    found = 1'b0;
    while (!found && ring_cyc < deadline) begin
      int index;
      index = -1;
      foreach (ring_message_header[i]) begin
        if (index < 0 && (ring_message_header[i] & header_mask) == (header_value & header_mask)) index = i;
      end
      if (index >= 0) begin
        header = ring_message_header[index];
        data = ring_message_data[index];
        ring_message_header.delete(index);
        ring_message_data.delete(index);
        found = 1'b1;
      end else begin
        @(ring_tick_done);
      end
    end
  endtask

  task automatic ring_access(logic [1:0] op, logic [13:0] address, logic [31:0] write_data, output int status,
                             output logic [31:0] read_data);
    int tag;
    logic [31:0] header;
    logic found;
    tag = ring_send_message(op, 0, 0, address, write_data, 1'b1);
    ring_wait_message({RING_RESPONSE, 6'd0, 8'(tag), 2'b00, address}, 32'hFFFF_3FFF, 400, header, read_data, found);
    if (!found) begin
      fail($sformatf("ring: no response to %s of %03h", (op == RING_READ) ? "read" : "write", address));
      status = -1;
      read_data = 32'h0;
    end else begin
      status = header[15:14];
      if (op == RING_WRITE && status == 0 && read_data != write_data)
        fail($sformatf("ring: write of %03h echoed %08h, written %08h", address, read_data, write_data));
    end
  endtask

  task automatic ring_write(logic [13:0] address, logic [31:0] data);
    int status;
    logic [31:0] echo;
    ring_access(RING_WRITE, address, data, status, echo);
    if (status != 0) fail($sformatf("ring: write of %03h status %0d", address, status));
    if (address == REG_ACK_TIMEOUT) ack_timeout_cfg = data;
    if (address == REG_OPEN_TIMEOUT) open_timeout_cfg = data;
    if (address == REG_CONTROL) for (int p = 0; p < 2; p++) if (!data[p]) note_open_abandoned(p, -1, cyc);
  endtask

  task automatic ring_read(logic [13:0] address, output logic [31:0] data);
    int status;
    ring_access(RING_READ, address, 32'h0, status, data);
    if (status != 0) fail($sformatf("ring: read of %03h status %0d", address, status));
  endtask

  task automatic ring_expect(logic [13:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("ring: register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  task automatic ring_expect_status(logic [1:0] op, logic [13:0] address, int expected_status);
    int status;
    logic [31:0] data;
    ring_access(op, address, 32'h1234_5678, status, data);
    if (status != expected_status)
      fail($sformatf("ring: %s of %03h gave status %0d, expected %0d", (op == RING_READ) ? "read" : "write", address,
                     status, expected_status));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test sequencing helpers
  // ---------------------------------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(tick_done);
  endtask

  // Posted commands count as part of every condition, so a state is never judged before its command is taken
  `define WAIT_UNTIL(CONDITION, LIMIT, WHAT) \
    begin \
      int wait_deadline; \
      wait_deadline = cyc + (LIMIT); \
      while (!(command_queue.size() == 0 && (CONDITION))) begin \
        @(tick_done); \
        if (cyc > wait_deadline) begin \
          fail($sformatf("timed out waiting for %s", WHAT)); \
          break; \
        end \
      end \
    end

  function automatic logic context_settled(int c);
    return ctx_state[c] == CTX_FREE || ctx_state[c] == CTX_DONE;
  endfunction

  function automatic logic write_complete(int c);
    return ctx_state[c] != CTX_WRITE && ctx_received[c] == ctx_write_end[c];
  endfunction

  function automatic void clear_bench_state();
    for (int c = 0; c < 256; c++) begin
      ctx_state[c] = CTX_FREE;
      ctx_port[c] = 0;
      ctx_initiator[c] = -1;
      ctx_tag[c] = 0;
      ctx_length[c] = 0;
      ctx_sent[c] = 0;
      ctx_read_base[c] = 0;
      ctx_read_next[c] = 0;
      ctx_read_failed[c] = 1'b0;
      ctx_acked[c] = 0;
      ctx_write_next[c] = 0;
      ctx_write_base[c] = 0;
      ctx_write_end[c] = 0;
      ctx_received[c] = 0;
      ctx_model_written[c] = 0;
      ctx_fail_offset[c] = -1;
      ctx_fail_cycle[c] = NEVER;
      ctx_fail_cause[c] = 0;
      ctx_release_limit[c] = 0;
      fail_status_cycle[c].delete();
      fail_status_offset[c].delete();
      fail_status_cause[c].delete();
      ctx_failed_seen[c] = 0;
      ctx_abort_cycle[c] = 0;
      ctx_cmd_error_expected[c] = 0;
      ctx_payload_requests[c] = 0;
      ctx_response_length[c] = 0;
      ctx_model_eof_cycle[c] = 0;
      response_after_data[c] = 1'b0;
      payload_error_offsets[c].delete();
      answer_start_cycle[c] = -1;
    end
    for (int p = 0; p < 2; p++) begin
      model_reset(p);
      silent_keys[p].delete();
      open_abandon_initiator[p].delete();
      open_abandon_cycle[p].delete();
      rx_frame_active[p] = 1'b0;
      expected_command_initiator[p].delete();
      expected_command_tag[p].delete();
      expected_command_kind[p].delete();
    end
    tx_jobs.delete();
    tx_job_active = 1'b0;
    command_queue.delete();
    ack_timeout_cfg = 140000;
    open_timeout_cfg = 140000;
    ready_time.delete();
    for (int c = 0; c < 256; c++) payload_request_cycle[c].delete();
    answer_rule_context.delete();
    answer_rule_offset.delete();
    answer_rule_wait.delete();
    answer_rule_error_beat.delete();
    new_initiator_expected.delete();
  endfunction

  function automatic void init_bench();
    for (int p = 0; p < 2; p++) begin
      rx_phase[p] = 3 + 11 * p;
      rx_always_valid[p] = 1'b0;
      tx_always_ready[p] = 1'b0;
      tx_phase[p] = 7 + 5 * p;
      tx_rate_slots[p] = 28;
      tx_gap_at_rrdy[p] = 1'b0;
      tx_gap_count[p] = 0;
      tx_gap_from[p] = 0;
      tx_gap_until[p] = 0;
      hold_kind[p] = HOLD_NONE;
      hold_trial[p] = 0;
      hold_rrdy_pending[p] = 1'b0;
      hold_rrdy_arm[p] = 1'b0;
      hold_wait_since[p] = 0;
      hold_from_log[p].delete();
      hold_until_log[p].delete();
      eof_predicted[p] = 1'b0;
      header_cycle[p] = 0;
      last_eof_appear[p] = 0;
      hold_last_conn[p] = -1;
      hold_last_held[p] = 1'b0;
      feeding[p] = 1'b0;
      feed_mix[p] = 0;
      feed_count[p] = 0;
      break_after_eof[p] = -1;
      conn_closed_cycle[p] = 0;
      dut_ack_total[p] = 0;
      priority_inside_frames[p] = 1'b1;
      for (int b = 0; b < INITIATORS; b++) begin
        open_policy[p][b] = POLICY_ACCEPT;
        reject_reason[p][b] = REJECT_RETRY;
      end
      reject_next_open[p] = 0;
      credit_mode[p] = CREDIT_WINDOW;
      credit_initial[p] = 4;
      credit_withheld[p] = 0;
      ack_delay_min[p] = 2;
      ack_delay_max[p] = 6;
      rrdy_delay_min[p] = 2;
      rrdy_delay_max[p] = 8;
      nak_keys[p].delete();
      manual_ack[p] = 1'b0;
      credit_gap[p] = 0;
      surplus_answers[p] = 0;
      break_owed[p] = 0;
      dut_break_wait[p] = 1'b0;
      dut_break_total[p] = 0;
      dut_non_idle_total[p] = 0;
      model_break_pin[p] = -100;
      timeout_late_flagged[p] = 1'b0;
      on_dut_accept_delay[p] = 0;
      tx_hold_until[p] = 0;
      tx_hold_at_sof[p] = 0;
      accept_seen_cycle[p] = -1;
      close_seen_cycle[p] = -1;
      eof_code_error[p] = 1'b0;
      answer_beside_eoaf[p] = 1'b0;
      done_at_accept[p] = 0;
      model_accept_pin[p] = -1;
      model_accept_lane[p] = -1;
      model_done_pin[p] = -1;
      model_done_lane[p] = -1;
      model_eoaf_lane[p] = -1;
      dut_rrdy_total[p] = 0;
      dut_rrdy_last[p] = -1;
      close_after_dut[p] = 1'b0;
      model_close_pin[p] = -1;
      model_soaf_pin[p] = -1;
      model_eoaf_pin[p] = NEVER;
      open_at_cycle[p] = -1;
      open_at_initiator[p] = 0;
      open_at_expect[p] = EXPECT_ACCEPT;
      open_unanswered_flagged[p] = 1'b0;
      dut_break_sent[p] = 1'b0;
      accept_at_limit[p] = 1'b0;
      stray_data_flagged[p] = 1'b0;
      auto_write_data[p] = 1'b1;
      write_serial[p] = 1'b0;
      model_open_blocked[p] = 1'b0;
      model_open_wait_time[p] = 0;
      model_open_allowed[p] = 0;
      reopen_gap[p] = 8;
      corrupt_crc_context[p] = -1;
      corrupt_dword_context[p] = -1;
      conn_number[p] = 0;
      expect_idle_only[p] = 1'b0;
      link_reset_quiet[p] = 1'b0;
      tx_last_taken[p] = 1'b1;
      rx_write_first_cycle[p] = -1;
      rx_write_bytes[p] = 0;
      last_dut_frame_data[p] = 1'b0;
    end
    for (int b = 0; b < INITIATORS; b++) begin
      dut_index[b] = -1;
      new_initiator_seen[b] = 0;
    end
    for (int c = 0; c < 256; c++) feed_state[c] = 0;
    for (int kind = 0; kind < 4; kind++) begin
      hold_release_count[kind] = 0;
      hold_window_count[kind] = 0;
    end
    hold_total = 0;
    hold_sof_delay_worst = -1;
    auto_response = 1'b0;
    junk_beat_pending = 1'b0;
    expect_marker = 1'b1;
    marker_count = 0;
    first_cmdq_ready_cycle = 0;
    first_cmdq_accept_cycle = -1;
    reset_command_pending = 1'b0;
    last_status_cycle = 0;
    core_in_reset = 1'b1;
    core_reset_checks = 1'b1;
    clear_bench_state();
  endfunction

  // Resets from power-up, then programs the address, the initiators and the port enables
  task automatic configure(logic [1:0] enable);
    ring_write(REG_SAS_ADDR_HI, OUR_ADDRESS[63:32]);
    ring_write(REG_SAS_ADDR_LO, OUR_ADDRESS[31:0]);
    for (int b = 0; b < 4; b++) begin
      ring_write(REG_ADDR_INDEX, 32'(b));
      ring_write(REG_ADDR_HI, INITIATOR_ADDRESS[b][63:32]);
      ring_write(REG_ADDR_LO, INITIATOR_ADDRESS[b][31:0]);
      ring_write(REG_ADDR_CMD, 32'h1);
      dut_index[b] = b;
    end
    ring_write(REG_CONTROL, {30'h0, enable});
  endtask

  task automatic power_up(int settle_cycles);
    link_up = 2'b11;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_cycles(20);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    `WAIT_UNTIL(marker_count == 1 && !tx_job_active && tx_jobs.size() == 0, 400, "the RESET_MARKER after power-up")
    wait_cycles(settle_cycles);
    configure(2'b11);
  endtask

  // Final checks common to every run
  task automatic finish_checks();
    for (int p = 0; p < 2; p++) begin
      if (backlog[p].size() > 0) fail($sformatf("port %0d: %0d model frames never sent", p, backlog[p].size()));
      if (pending_ack[p].size() > 0) fail($sformatf("port %0d: %0d model frames never acknowledged", p, pending_ack[p].size()));
      if (expected_command_initiator[p].size() > 0)
        fail($sformatf("port %0d: %0d COMMAND frames never delivered", p, expected_command_initiator[p].size()));
    end
    for (int c = 0; c < 256; c++) begin
      if (ctx_state[c] == CTX_READ || ctx_state[c] == CTX_WRITE || ctx_state[c] == CTX_RESPONSE || ctx_state[c] == CTX_ABORT)
        fail($sformatf("context %02h still in state %0d at the end", c, ctx_state[c]));
      if (ctx_received[c] != ctx_write_end[c])
        fail($sformatf("context %02h: %0d of %0d write bytes delivered", c, ctx_received[c], ctx_write_end[c]));
      if (ctx_cmd_error_expected[c] != 0) fail($sformatf("context %02h: CMD_ERROR missing", c));
    end
    if (command_queue.size() > 0) fail($sformatf("%0d commands never taken", command_queue.size()));
    if (tx_job_active || tx_jobs.size() > 0) fail("payload answers left on axis_tx");
    if (new_initiator_expected.size() > 0) fail("NEW_INITIATOR missing");
    if (ring_message_header.size() > 0)
      fail($sformatf("ring: %0d unexpected messages, first header %08h", ring_message_header.size(), ring_message_header[0]));
  endtask

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d checks failed in test %s", failures, test_name);
      $error("BENCH FAIL: %0d checks failed", failures);
      $finish;
    end
  endfunction

  // Mean SOF to SOF of DATA frames from the third on, counting only frames that follow a DATA frame directly
  function automatic int mean_frame_cycles(int sof [$], logic adjacent [$], int first);
    longint total;
    int count;
    total = 0;
    count = 0;
    for (int i = first + 3; i < sof.size(); i++) begin
      if (adjacent[i]) begin
        total += sof[i] - sof[i - 1];
        count++;
      end
    end
    if (count == 0) return -1;
    return int'((total + count / 2) / count);
  endfunction

  function automatic int mean_receive_cycles(int p, int first);
    int sof [$];
    logic adjacent [$];
    for (int i = first; i < data_sof_rx[p].size(); i++) begin
      sof.push_back(data_sof_rx[p][i]);
      adjacent.push_back(1'b1);
    end
    return mean_frame_cycles(sof, adjacent, 0);
  endfunction

  function automatic int mean_transmit_cycles(int p, int first);
    int sof [$];
    logic adjacent [$];
    for (int i = first; i < data_sof_tx[p].size(); i++) begin
      sof.push_back(data_sof_tx[p][i]);
      adjacent.push_back(data_adjacent_tx[p][i]);
    end
    return mean_frame_cycles(sof, adjacent, 0);
  endfunction

  function automatic real now_ns();
    return $realtime;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Directed scenarios from the protocol model counterexamples and the link error rules
  // ---------------------------------------------------------------------------------------------

  task automatic clear_protocol_error();
    ring_write(REG_IRQ_STATUS, 32'h8);
  endtask

  task automatic expect_protocol_error(logic expected, string what);
    logic [31:0] value;
    ring_read(REG_IRQ_STATUS, value);
    if (value[3] != expected)
      fail($sformatf("%s: protocol error flag is %0d, expected %0d", what, value[3], expected));
  endtask

  task automatic wait_loaded(int c, int requests);
    `WAIT_UNTIL(ctx_payload_requests[c] >= requests && tx_jobs.size() == 0 && !tx_job_active, 6000, "payload loaded")
    wait_cycles(20);
  endtask

  task automatic expect_failures(int c, int count, int cause, string what);
    if (ctx_failed_seen[c] != count)
      fail($sformatf("%s: %0d FRAME_FAILED for context %02h, expected %0d", what, ctx_failed_seen[c], c, count));
    foreach (fail_status_cause[c][i]) begin
      if (fail_status_cause[c][i] != cause || fail_status_offset[c][i] != 1024 * i)
        fail($sformatf("%s: FRAME_FAILED %0d of context %02h has offset %0d cause %0d, expected offset %0d cause %0d",
                       what, i, c, fail_status_offset[c][i], fail_status_cause[c][i], 1024 * i, cause));
    end
  endtask

  // From tests/cases/link_break_wait.txt: the initiator's RRDY and ACK cross the block's BREAK
  task automatic scenario_break_wait();
    logic [31:0] value;
    int breaks_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the ACK timeout")
    ring_write(REG_ACK_TIMEOUT, 32'd200);
    clear_protocol_error();
    credit_gap[0] = 4;
    credit_initial[0] = 1;
    rrdy_delay_min[0] = NEVER / 2;
    rrdy_delay_max[0] = NEVER / 2;
    manual_ack[0] = 1'b1;
    on_dut_break[0].push_back(PRIM_RRDY);
    on_dut_break[0].push_back(PRIM_ACK);
    on_dut_break[0].push_back(PRIM_BREAK);
    breaks_before = dut_break_total[0];
    post_read(8'h04, 0, 0, 2048);
    `WAIT_UNTIL(dut_break_total[0] == breaks_before + 1 && !dut_break_wait[0], 4000, "the ACK timeout BREAK and its reply")
    `WAIT_UNTIL(ctx_failed_seen[8'h04] >= 1, 400, "FRAME_FAILED after the ACK timeout")
    manual_ack[0] = 1'b0;
    wait_cycles(100);
    if (dut_break_cause[0] != 2) fail("break_wait: the BREAK was not taken as an ACK timeout");
    expect_failures(8'h04, 1, 2, "break_wait");
    if (ctx_sent[8'h04] != 1024) fail($sformatf("break_wait: %0d bytes of context 04 sent, expected 1024", ctx_sent[8'h04]));
    ring_read(REG_PORT_BASE + 14'h10, value);
    if (value[1] != 1'b0 || value[15:8] != 8'h0)
      fail($sformatf("break_wait: PORT0_STATE %08h after the BREAK reply, expected no connection and no credit", value));
    expect_protocol_error(1'b0, "break_wait");
    rrdy_delay_min[0] = 2;
    rrdy_delay_max[0] = 8;
    credit_initial[0] = 4;
    queue_command_frame(0, 0);
    `WAIT_UNTIL(backlog[0].size() == 0 && expected_command_initiator[0].size() == 0 && conn_state[0] == CONN_CLOSED, 6000,
                "an OPEN accepted after the BREAK reply")
    post_abort(8'h04, 0);
    `WAIT_UNTIL(ctx_state[8'h04] == CTX_FREE, 2000, "ABORT_DONE of the failed read")

    // No reply at all: the block gives up after OPEN_TIMEOUT and ignores an OPEN until then
    ring_write(REG_OPEN_TIMEOUT, 32'd300);
    manual_ack[0] = 1'b1;
    breaks_before = dut_break_total[0];
    post_read(8'h05, 0, 0, 1024);
    `WAIT_UNTIL(dut_break_total[0] == breaks_before + 1, 4000, "the ACK timeout BREAK without a reply")
    manual_ack[0] = 1'b0;
    wait_cycles(40);
    send_model_open(0, 0, 0, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_SILENCE, 8'h00);
    `WAIT_UNTIL(cyc > dut_break_cycle[0] + 320, 1000, "the end of the BREAK wait")
    if (conn_state[0] != CONN_OPENING) fail("break_wait: an OPEN was answered while the block waited for the BREAK reply");
    conn_state[0] = CONN_CLOSED;
    expect_failures(8'h05, 1, 2, "break_wait without reply");
    queue_command_frame(0, 0);
    `WAIT_UNTIL(backlog[0].size() == 0 && expected_command_initiator[0].size() == 0 && conn_state[0] == CONN_CLOSED, 6000,
                "an OPEN accepted after the BREAK wait gave up")
    ring_write(REG_OPEN_TIMEOUT, 32'd140000);
    ring_write(REG_ACK_TIMEOUT, 32'd140000);
    post_abort(8'h05, 0);
    `WAIT_UNTIL(ctx_state[8'h05] == CTX_FREE, 2000, "ABORT_DONE of the second failed read")
    credit_gap[0] = 0;
  endtask

  // From tests/cases/link_nak_keeps_entries.txt: entries failed behind a NAK stay until their own answer
  task automatic scenario_nak_keeps_entries(int c, int c_next, logic nak_both);
    int conn_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the NAK")
    clear_protocol_error();
    open_policy[0][0] = POLICY_HOLD;
    credit_initial[0] = 2;
    credit_gap[0] = 4;
    post_read(c, 0, 0, 2048);
    `WAIT_UNTIL(conn_state[0] == CONN_HELD, 4000, "the OPEN for the NAKed read")
    wait_loaded(c, 2);
    ack_delay_min[0] = 300;
    ack_delay_max[0] = 300;
    nak_keys[0].push_back(c << 24 | 0);
    if (nak_both) nak_keys[0].push_back(c << 24 | 1024);
    open_policy[0][0] = POLICY_ACCEPT;
    release_held(0, 1'b1, 8'h00);
    `WAIT_UNTIL(ctx_sent[c] == 2048, 2000, "both DATA frames of the NAKed read")
    conn_before = conn_number[0];
    if (!nak_both) post_read(c_next, 0, 0, 1024);
    `WAIT_UNTIL(ack_pin[0].size() >= 2, 2000, "the answer to the second frame")
    if (ctx_failed_seen[c] != 2 || fail_status_cycle[c][1] >= ack_pin[0][1])
      fail($sformatf("nak_keeps_entries: %0d FRAME_FAILED before the second answer, expected 2", ctx_failed_seen[c]));
    ack_delay_min[0] = 2;
    ack_delay_max[0] = 6;
    if (!nak_both) begin
      `WAIT_UNTIL(ctx_state[c_next] == CTX_DONE, 4000, "the next read in the same connection")
      if (conn_number[0] != conn_before) fail("nak_keeps_entries: the next read did not go out in the same connection");
    end
    wait_cycles(100);
    expect_failures(c, 2, 1, "nak_keeps_entries");
    if (ctx_done_count[c] != 0) fail("nak_keeps_entries: READ_DONE after a NAK");
    expect_protocol_error(1'b0, "nak_keeps_entries");
  endtask

  // From tests/cases/sched_failed_slot_free.txt: a NAK arrives while the next frame of its tag is on the wire.
  // Context 9 reads 2048 bytes, not 1024, so that a reload of the busy slot would show as a second request.
  task automatic scenario_failed_slot_free();
    int requests;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the slot test")
    open_policy[0][0] = POLICY_HOLD;
    credit_initial[0] = 2;
    credit_gap[0] = 4;
    post_read(8'h08, 0, 0, 2048);
    post_read(8'h09, 0, 0, 2048);
    `WAIT_UNTIL(conn_state[0] == CONN_HELD, 4000, "the OPEN for the slot test")
    wait_loaded(8'h08, 2);
    manual_ack[0] = 1'b1;
    tx_hold_at_sof[0] = 2;
    on_dut_sof[0].push_back(PRIM_NAK);
    open_policy[0][0] = POLICY_ACCEPT;
    release_held(0, 1'b1, 8'h00);
    `WAIT_UNTIL(ctx_sent[8'h08] == 2048, 2000, "the second frame of context 08")
    wait_cycles(40);
    requests = ctx_payload_requests[8'h09];
    if (requests > 1)
      fail($sformatf("failed_slot_free: %0d payload requests for context 09 before the second frame was answered", requests));
    manual_ack[0] = 1'b0;
    out_priority[0].push_back(primitive_out(PRIM_ACK));
    `WAIT_UNTIL(ctx_state[8'h09] == CTX_DONE, 6000, "context 09 after the NAK")
    expect_failures(8'h08, 2, 1, "failed_slot_free");
  endtask

  // DATA frames with more than 256 payload dwords are NAKed and dropped. The second one has 519 dwords after
  // SOF, so the receive link's dword count must stay at its saturation value of 511 for the last eight
  // instead of wrapping to a length that looks valid. The initiator then sends each frame again at its own
  // length, and the write completes.
  task automatic scenario_overlong_frames();
    job_t job;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the overlong frames")
    auto_write_data[0] = 1'b0;
    post_write(8'h1D, 0, 0, 2048);
    `WAIT_UNTIL(ctx_xfer_seen[8'h1D] != 0, 4000, "the XFER_RDY of the write with overlong frames")
    job = '0;
    job.frame_type = FRAME_DATA;
    job.initiator = 8'd0;
    job.context_index = 8'h1D;
    job.tag = 16'(ctx_tag[8'h1D]);
    job.error_index = 16'hFFFF;
    job.bytes = 16'd1024;
    job.overrun = 16'd4;
    backlog[0].push_back(job);
    job.offset = 32'd1024;
    job.overrun = 16'd1024;
    backlog[0].push_back(job);
    `WAIT_UNTIL(write_complete(8'h1D) && ctx_state[8'h1D] == CTX_DONE, 8000, "the write after the overlong frames")
    auto_write_data[0] = 1'b1;
  endtask

  // A frame received without credit is dropped without ACK or NAK and flagged as a protocol error
  task automatic scenario_frame_without_credit();
    word_queue_t payload;
    word_queue_t words;
    int sent_before;
    int received_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the frame without credit")
    clear_protocol_error();
    axis_rx_ready_percent = 0;
    credit_initial[0] = 4;
    sent_before = model_command_sent[0];
    received_before = commands_received[0];
    queue_command_frame(0, 0);
    queue_command_frame(0, 0);
    `WAIT_UNTIL(model_command_sent[0] == sent_before + 2, 4000, "two COMMAND frames on credit")
    if (dut_credit[0] != 0) fail($sformatf("frame_without_credit: %0d credit left with both receive slots taken", dut_credit[0]));
    for (int i = 0; i < 7; i++) payload.push_back(command_payload(0, 16'h7777, i));
    words = ssp_plain(FRAME_COMMAND, hashed_address(OUR_ADDRESS), hashed_address(INITIATOR_ADDRESS[0]), 8'h00, 16'h7777,
                      16'hFFFF, 32'h0, payload);
    push_frame(0, 1'b0, words, 1'b0, -1, FRAME_COMMAND, 0, 0);
    wait_cycles(400);
    if (pending_ack[0].size() != 0) fail("frame_without_credit: the frames on credit were not acknowledged");
    expect_protocol_error(1'b1, "frame_without_credit");
    clear_protocol_error();
    axis_rx_ready_percent = 70;
    `WAIT_UNTIL(commands_received[0] == received_before + 2 && conn_state[0] == CONN_CLOSED, 6000,
                "the two COMMAND frames on credit")
  endtask

  // Link down in the middle of a connection with frames unanswered
  task automatic scenario_link_down();
    int changes_before;
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 idle before the link drop")
    credit_initial[1] = 2;
    manual_ack[1] = 1'b1;
    post_read(8'h26, 1, 1, 4096);
    `WAIT_UNTIL(ctx_sent[8'h26] == 1024 && dut_in_frame[1] && !dut_address_frame[1] && dut_words[1].size() > 40, 4000,
                "the second frame on the wire")
    changes_before = link_change_count;
    link_up[1] = 1'b0;
    link_reset_quiet[1] = 1'b1;
    fail_outstanding(1, 3, cyc);
    ctx_release_limit[8'h26] = 1025;
    model_reset(1);
    conn_number[1]++;
    wait_cycles(12);
    expect_idle_only[1] = 1'b1;
    wait_cycles(200);
    expect_failures(8'h26, 2, 3, "link_down");
    manual_ack[1] = 1'b0;
    credit_initial[1] = 4;
    expect_idle_only[1] = 1'b0;
    link_reset_quiet[1] = 1'b0;
    link_up[1] = 1'b1;
    wait_cycles(100);
    if (link_change_count != changes_before + 2)
      fail($sformatf("link_down: %0d LINK_CHANGE events for a drop and return", link_change_count - changes_before));
    post_abort(8'h26, 1);
    `WAIT_UNTIL(ctx_state[8'h26] == CTX_FREE, 2000, "ABORT_DONE after the link drop")
    post_read(8'h27, 1, 1, 2048);
    `WAIT_UNTIL(ctx_state[8'h27] == CTX_DONE, 6000, "a read after the link returned")
  endtask

  // From tests/cases/link_cancel_other_accept.txt: a frame staged for one initiator when another one's OPEN wins
  task automatic scenario_cancel_other_accept(int c, int winner);
    int conn_before;
    model_open_blocked[0] = 1'b1;
    open_policy[0][0] = POLICY_COLLIDE_WIN;
    collide_initiator[0] = winner;
    collide_wait_time[0] = 1;
    credit_initial[0] = 2;
    conn_before = conn_number[0];
    post_write(c, 0, 0, 512);
    `WAIT_UNTIL(conn_state[0] == CONN_OPEN, 4000, "the winning initiator's connection")
    if (conn_initiator[0] != winner) fail($sformatf("cancel_other_accept: connection to initiator %0d", conn_initiator[0]));
    if (winner != 0) begin
      out_main[0].push_back(primitive_out(PRIM_DONE));
      model_done[0] = 1'b1;
      `WAIT_UNTIL(conn_number[0] > conn_before, 4000, "the other initiator's connection to close")
      if (ctx_xfer_seen[c] != 0) fail("cancel_other_accept: XFER_RDY went out on the other initiator's connection");
    end
    `WAIT_UNTIL(ctx_state[c] == CTX_DONE, 8000, "the WRITE after the collision")
    credit_initial[0] = 4;
  endtask

  // From tests/cases/link_break_after_close.txt: the initiator's BREAK crosses our CLOSE, then one ends our OPEN
  task automatic scenario_break_after_close();
    int breaks_before;
    int opens_before;
    int conn_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the BREAK after CLOSE")
    clear_protocol_error();
    on_dut_close[0].push_back(PRIM_BREAK);
    breaks_before = dut_break_total[0];
    conn_before = conn_number[0];
    send_model_open(0, 0, 0, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_ACCEPT, 8'h00);
    `WAIT_UNTIL(conn_number[0] > conn_before && dut_break_total[0] == breaks_before + 1 && break_owed[0] == 0, 4000,
                "the BREAK answered after CLOSE")
    expect_protocol_error(1'b0, "break_after_close");
    queue_command_frame(0, 0);
    `WAIT_UNTIL(backlog[0].size() == 0 && expected_command_initiator[0].size() == 0 && conn_state[0] == CONN_CLOSED, 6000,
                "an OPEN accepted after the crossed BREAK")

    // BREAK while our OPEN waits counts as a reject
    open_policy[0][1] = POLICY_HOLD;
    opens_before = dut_open_log[0].size();
    post_read(8'h0D, 0, 1, 1024);
    `WAIT_UNTIL(conn_state[0] == CONN_HELD, 4000, "the OPEN to initiator 1")
    open_policy[0][1] = POLICY_ACCEPT;
    breaks_before = dut_break_total[0];
    out_priority[0].push_back(primitive_out(PRIM_BREAK));
    `WAIT_UNTIL(dut_break_total[0] == breaks_before + 1 && break_owed[0] == 0, 400, "the BREAK answered while our OPEN waited")
    `WAIT_UNTIL(ctx_state[8'h0D] == CTX_DONE, 6000, "the read after the BREAK ended the OPEN")
    if (dut_open_log[0].size() < opens_before + 2 || dut_open_log[0][opens_before + 1] != 1)
      fail("break_after_close: no second OPEN to initiator 1 after the BREAK");
  endtask

  // CREDIT_BLOCKED in the OPEN_ACCEPT word (no credit), then in the word right after OPEN_ACCEPT and RRDY.
  // Receive words come in every cycle here, so in the second case CREDIT_BLOCKED is on the pins in the cycle
  // right after OPEN_ACCEPT.
  task automatic scenario_credit_blocked_at_accept();
    int conn_before;
    int frames_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && backlog[0].size() == 0, 4000,
                "port 0 idle before CREDIT_BLOCKED at the accept")
    rx_always_valid[0] = 1'b1;
    for (int credit = 0; credit < 2; credit++) begin
      credit_mode[0] = CREDIT_BLOCK;
      credit_initial[0] = credit;
      conn_before = conn_number[0];
      frames_before = dut_frame_total[0];
      post_read(8'h65 + credit, 0, 0, 2048);
      `WAIT_UNTIL(conn_number[0] > conn_before, 4000, "DONE after CREDIT_BLOCKED at the accept")
      credit_initial[0] = 4;
      if (dut_frame_total[0] - frames_before != credit)
        fail($sformatf("credit_blocked_at_accept: %0d frames sent on %0d credit before DONE",
                       dut_frame_total[0] - frames_before, credit));
      `WAIT_UNTIL(ctx_state[8'h65 + credit] == CTX_DONE && conn_state[0] == CONN_CLOSED, 20000,
                  "the read after CREDIT_BLOCKED at the accept")
    end
    rx_always_valid[0] = 1'b0;
  endtask

  // From tests/cases/link_open_timeout_break.txt: a late answer to an OPEN the block gave up
  task automatic scenario_open_timeout(int c, logic [31:0] late_answer);
    int breaks_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the open timeout")
    clear_protocol_error();
    ring_write(REG_OPEN_TIMEOUT, 32'd100);
    open_policy[0][1] = POLICY_HOLD;
    on_dut_break[0].push_back(PRIM_IDLE);
    on_dut_break[0].push_back(PRIM_IDLE);
    on_dut_break[0].push_back(late_answer);
    on_dut_break[0].push_back(PRIM_BREAK);
    breaks_before = dut_break_total[0];
    post_write(c, 0, 1, 512);
    `WAIT_UNTIL(conn_state[0] == CONN_HELD, 4000, "the OPEN to initiator 1")
    open_policy[0][1] = POLICY_ACCEPT;
    `WAIT_UNTIL(dut_break_total[0] == breaks_before + 1 && !dut_break_wait[0], 1000, "the open timeout BREAK and its reply")
    if (dut_break_cause[0] != 1) fail("open_timeout: the BREAK was not taken as an open timeout");
    if (ctx_xfer_seen[c] != 0) fail("open_timeout: XFER_RDY sent on the late OPEN_ACCEPT");
    `WAIT_UNTIL(ctx_state[c] == CTX_DONE, 8000, "the WRITE after the open timeout")
    expect_protocol_error(1'b0, "open_timeout");
    ring_write(REG_OPEN_TIMEOUT, 32'd140000);
  endtask

  // From tests/cases/sched_squash_on_cancel.txt: the connection ends while a pick is in flight
  task automatic scenario_squash_on_cancel();
    int accept_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the squash test")
    open_policy[0][0] = POLICY_HOLD;
    open_policy[0][1] = POLICY_HOLD;
    credit_mode[0] = CREDIT_HOLD;
    credit_initial[0] = 2;
    post_read(8'h05, 0, 0, 1024);
    post_read(8'h07, 0, 1, 1024);
    `WAIT_UNTIL(conn_state[0] == CONN_HELD, 4000, "a held OPEN")
    wait_loaded(8'h07, 1);
    open_policy[0][0] = POLICY_ACCEPT;
    open_policy[0][1] = POLICY_ACCEPT;

    // Initiator 0 wins over the held OPEN and sends BREAK two cycles after the OPEN_ACCEPT
    on_dut_accept_delay[0] = 2;
    on_dut_accept[0].push_back(PRIM_BREAK);
    send_model_open(0, 0, 1, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_ACCEPT, 8'h00);
    `WAIT_UNTIL(break_owed[0] > 0, 2000, "the BREAK after the OPEN_ACCEPT")
    credit_mode[0] = CREDIT_WINDOW;
    send_model_open(0, 1, 1, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_ACCEPT, 8'h00);
    `WAIT_UNTIL(ctx_state[8'h07] == CTX_DONE && conn_state[0] != CONN_OPEN, 6000, "initiator 1's connection")
    if (ctx_sent[8'h05] != 0) fail("squash_on_cancel: context 05 was sent before initiator 0 opened again");
    if (conn_state[0] == CONN_CLOSED) send_model_open(0, 0, 1, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_ACCEPT, 8'h00);
    `WAIT_UNTIL(ctx_state[8'h05] == CTX_DONE, 6000, "context 05 on initiator 0's next connection")

    // ABORT in place of the BREAK
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the abort")
    open_policy[0][0] = POLICY_HOLD;
    credit_mode[0] = CREDIT_HOLD;
    post_read(8'h05, 0, 0, 1024);
    `WAIT_UNTIL(conn_state[0] == CONN_HELD, 4000, "the OPEN for the aborted read")
    wait_loaded(8'h05, 1);
    open_policy[0][0] = POLICY_ACCEPT;
    accept_before = accept_seen_cycle[0];
    send_model_open(0, 0, 1, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_ACCEPT, 8'h00);
    `WAIT_UNTIL(accept_seen_cycle[0] != accept_before, 2000, "the OPEN_ACCEPT before the abort")
    post_abort(8'h05, 0);
    `WAIT_UNTIL(ctx_state[8'h05] == CTX_FREE, 2000, "ABORT_DONE of the picked context")
    post_read(8'h0E, 0, 0, 2048);
    wait_cycles(300);
    if (ctx_payload_requests[8'h0E] != 2)
      fail($sformatf("squash_on_cancel: %0d payload requests after the abort, the aborted slot was not freed",
                     ctx_payload_requests[8'h0E]));
    credit_mode[0] = CREDIT_WINDOW;
    for (int i = 0; i < credit_withheld[0]; i++) out_priority[0].push_back(primitive_out(PRIM_RRDY));
    `WAIT_UNTIL(ctx_state[8'h0E] == CTX_DONE, 6000, "the read after the abort")
    if (ctx_sent[8'h05] != ctx_read_base[8'h05]) fail("squash_on_cancel: the aborted context sent DATA");
    credit_initial[0] = 4;
  endtask

  // From tests/cases/sched_context_bypass.txt: streamed DATA frames of one tag carry consecutive offsets
  task automatic scenario_context_bypass();
    int frames_before;
    credit_initial[0] = 2;
    credit_gap[0] = 4;
    ack_delay_min[0] = 40;
    ack_delay_max[0] = 40;
    frames_before = data_sof_tx[0].size();
    post_read(8'h00, 0, 0, 3072);
    `WAIT_UNTIL(ctx_state[8'h00] == CTX_DONE, 6000, "the streamed read")
    if (data_sof_tx[0].size() != frames_before + 3)
      fail($sformatf("context_bypass: %0d DATA frames for 3072 bytes", data_sof_tx[0].size() - frames_before));
    ack_delay_min[0] = 2;
    ack_delay_max[0] = 6;
  endtask

  // From tests/cases/sched_pick_masks_released.txt: the next frame of a tag waits for its own payload
  task automatic scenario_pick_masks_released();
    slow_request_context = 8'h03;
    slow_request_offset = 1024;
    slow_request_wait = 300;
    credit_initial[0] = 2;
    credit_gap[0] = 4;
    post_read(8'h03, 0, 0, 2048);
    wait_cycles(20);
    post_read(8'h0F, 0, 0, 1024);
    `WAIT_UNTIL(ctx_state[8'h03] == CTX_DONE && ctx_state[8'h0F] == CTX_DONE, 8000, "the reads with a late payload")
    credit_initial[0] = 4;
  endtask

  // Both answers of a streamed read in one word, so the link takes one of them from its queue. The transmit slots
  // are held until the answer, so two DATA frames are all that can wait for one.
  task automatic scenario_answer_pair(int c, int nak_position);
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 idle before the answer pair")
    manual_ack[1] = 1'b1;
    post_read(c, 1, 1, 2048);
    `WAIT_UNTIL(ctx_sent[c] == 2048 && !dut_in_frame[1], 6000, "two DATA frames without an answer")
    `WAIT_UNTIL(out_priority[1].size() == 0 && rrdy_schedule[1].size() == 0, 200, "the RRDYs ahead of the answers")
    `WAIT_UNTIL(rate_pattern(cyc + 1, rx_phase[1]), 100, "a valid word")
    for (int i = 0; i < 2; i++) out_priority[1].push_back(primitive_out((i == nak_position) ? PRIM_NAK : PRIM_ACK));
    manual_ack[1] = 1'b0;
    `WAIT_UNTIL(ctx_failed_seen[c] == 2 - nak_position, 2000, "FRAME_FAILED after the NAK in the pair")
    wait_cycles(50);
    if (ctx_failed_seen[c] != 2 - nak_position || fail_status_offset[c][0] != 1024 * nak_position)
      fail($sformatf("answer_pair: %0d FRAME_FAILED for context %02h, expected %0d from offset %0d", ctx_failed_seen[c],
                     c, 2 - nak_position, 1024 * nak_position));
    post_abort(c, 1);
    `WAIT_UNTIL(ctx_state[c] == CTX_FREE, 2000, "ABORT_DONE after the answer pair")
  endtask

  // Both ports answer a DATA frame in the same cycle, and the engine retires one port's frame while the other port's
  // waits. Only one of the two answered frames ends its read. A retire decided on the other port's entry therefore
  // shows as a missing or an early READ_DONE, whichever port goes first.
  task automatic scenario_retire_both_ports(int c0, int c1, int long_port);
    int c [2];
    int done_before;
    c[0] = c0;
    c[1] = c1;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && conn_state[1] == CONN_CLOSED, 4000, "both ports idle before the paired retire")
    for (int p = 0; p < 2; p++) begin
      manual_ack[p] = 1'b1;
      post_read(c[p], p, p, (p == long_port) ? 2048 : 1024);
    end
    `WAIT_UNTIL(ctx_sent[c[long_port]] == 2048 && ctx_sent[c[1 - long_port]] == 1024 && !dut_in_frame[0] && !dut_in_frame[1],
                6000, "the DATA frames of both reads")
    `WAIT_UNTIL(out_priority[0].size() == 0 && out_priority[1].size() == 0 && rrdy_schedule[0].size() == 0
                && rrdy_schedule[1].size() == 0, 200, "the RRDYs ahead of the paired answers")
    done_before = ctx_done_count[c[long_port]];
    for (int p = 0; p < 2; p++) begin
      rx_always_valid[p] = 1'b1;
      out_priority[p].push_back(primitive_out(PRIM_ACK));
    end
    manual_ack[1 - long_port] = 1'b0;
    wait_cycles(4);
    for (int p = 0; p < 2; p++) rx_always_valid[p] = 1'b0;
    `WAIT_UNTIL(ctx_state[c[1 - long_port]] == CTX_DONE, 600, "READ_DONE of the read answered in the paired word")
    wait_cycles(100);
    if (ctx_done_count[c[long_port]] != done_before)
      fail($sformatf("retire_both_ports: READ_DONE for context %02h with its second frame unanswered", c[long_port]));
    manual_ack[long_port] = 1'b0;
    out_priority[long_port].push_back(primitive_out(PRIM_ACK));
    `WAIT_UNTIL(ctx_state[c[long_port]] == CTX_DONE, 600, "READ_DONE of the read with two frames")
  endtask

  // A port has at most two unanswered frames, because both transmit slots stay taken until the answers. The
  // initiator adds two answers beyond its frames to leave two queued in the link behind the one it reports. The
  // block ignores them for its frames but counts the NAK among them in PORT1_NAKS_RX.
  task automatic scenario_surplus_answers(int c, int nak_position);
    logic [31:0] naks_before;
    logic [31:0] naks_after;
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 idle before the surplus answers")
    ring_read(REG_PORT_BASE + 14'h2C, naks_before);
    manual_ack[1] = 1'b1;
    post_read(c, 1, 1, 2048);
    `WAIT_UNTIL(ctx_sent[c] == 2048 && !dut_in_frame[1], 6000, "two DATA frames before the surplus answers")
    `WAIT_UNTIL(out_priority[1].size() == 0 && rrdy_schedule[1].size() == 0, 200, "the RRDYs ahead of the surplus answers")
    rx_always_valid[1] = 1'b1;
    surplus_answers[1] = 2;
    for (int i = 0; i < 4; i++) out_priority[1].push_back(primitive_out((i == 2 + nak_position) ? PRIM_NAK : PRIM_ACK));
    manual_ack[1] = 1'b0;
    wait_cycles(4);
    rx_always_valid[1] = 1'b0;
    `WAIT_UNTIL(ctx_state[c] == CTX_DONE && conn_state[1] == CONN_CLOSED, 4000, "READ_DONE before the surplus NAK is counted")
    if (surplus_answers[1] != 0) fail($sformatf("surplus_answers: %0d surplus answers never reached the pins", surplus_answers[1]));
    ring_read(REG_PORT_BASE + 14'h2C, naks_after);
    if (naks_after != naks_before + 1)
      fail($sformatf("surplus_answers: PORT1_NAKS_RX went from %0d to %0d for one NAK", naks_before, naks_after));
    post_abort(c, 1);
    `WAIT_UNTIL(ctx_state[c] == CTX_FREE, 2000, "ABORT_DONE after the surplus answers")
  endtask

  // ACK timeout on port 1: the frame is never answered, so BREAK must follow after ACK_TIMEOUT
  task automatic scenario_ack_timeout_port1(int c);
    int breaks_before;
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 idle before the ACK timeout")
    ring_write(REG_ACK_TIMEOUT, 32'd200);
    manual_ack[1] = 1'b1;
    on_dut_break[1].push_back(PRIM_BREAK);
    breaks_before = dut_break_total[1];
    post_read(c, 1, 1, 1024);
    `WAIT_UNTIL(dut_break_total[1] == breaks_before + 1 && !dut_break_wait[1], 4000, "the ACK timeout BREAK on port 1")
    `WAIT_UNTIL(ctx_failed_seen[c] >= 1, 400, "FRAME_FAILED after the ACK timeout on port 1")
    manual_ack[1] = 1'b0;
    ring_write(REG_ACK_TIMEOUT, 32'd140000);
    if (dut_break_cause[1] != 2) fail("ack_timeout_port1: the BREAK was not taken as an ACK timeout");
    expect_failures(c, 1, 2, "ack_timeout_port1");
    post_abort(c, 1);
    `WAIT_UNTIL(ctx_state[c] == CTX_FREE, 2000, "ABORT_DONE after the ACK timeout on port 1")
  endtask

  // The PHY takes nothing for 60 cycles from the OPEN_ACCEPT, so the first frame's header waits while the frame of
  // the other tag is staged behind it
  task automatic scenario_stall_at_open();
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the stall at open")
    open_policy[0][0] = POLICY_HOLD;
    post_read(8'h3E, 0, 0, 1024);
    post_write(8'h3F, 0, 0, 512);
    `WAIT_UNTIL(conn_state[0] == CONN_HELD, 4000, "the OPEN before the stall")
    wait_loaded(8'h3E, 1);
    open_policy[0][0] = POLICY_ACCEPT;
    tx_hold_until[0] = cyc + 60;
    release_held(0, 1'b1, 8'h00);
    `WAIT_UNTIL(ctx_state[8'h3E] == CTX_DONE && ctx_state[8'h3F] == CTX_DONE, 8000, "both frames after the stall at open")
  endtask

  // Short reads on port 1 with the buffer manager's answer delay swept, so that payload requests meet the end of
  // an answer at every offset
  task automatic scenario_answer_delay_sweep();
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 idle before the answer delay sweep")
    for (int latency = 0; latency < 14; latency++) begin
      tx_job_latency = latency;
      post_read(8'h50, 1, 1, 8);
      post_read(8'h51, 1, 1, 40 + 8 * latency);
      post_read(8'h52, 1, 1, 16);
      post_response(8'h53, 1, 1, 8'h02, 2, 4 * (latency + 1));
      `WAIT_UNTIL(ctx_state[8'h50] == CTX_DONE && ctx_state[8'h51] == CTX_DONE && ctx_state[8'h52] == CTX_DONE
                  && ctx_state[8'h53] == CTX_FREE, 6000, "the short reads of the answer delay sweep")
      for (int c = 8'h50; c < 8'h53; c++) post_abort(c, 1);
      `WAIT_UNTIL(ctx_state[8'h50] == CTX_FREE && ctx_state[8'h51] == CTX_FREE && ctx_state[8'h52] == CTX_FREE, 2000,
                  "the contexts of the answer delay sweep freed")
    end
    tx_job_latency = 3;
  endtask

  // A payload request that leaves in the cycle the answer to the other slot ends, with that answer the only one due.
  // Two reads take both slots while their OPEN is held, a third waits for a slot, and the ABORT of the first frees
  // one. The ABORT is posted as the first answer ends. The second answer starts a swept delay after that, and the
  // third read's request leaves about 24 cycles after the ABORT, so the two meet at the transmit buffer near the
  // middle of the sweep. The third read must then load into its own slot.
  task automatic scenario_request_meets_answer(int p, int aborted, int late, int waiting);
    `WAIT_UNTIL(conn_state[p] == CONN_CLOSED, 4000, "the port idle before the request meets an answer")
    tx_job_latency = 20;
    for (int delay = 12; delay <= 36; delay++) begin
      open_policy[p][p] = POLICY_HOLD;
      slow_request_context = late;
      slow_request_offset = 0;
      slow_request_wait = delay;
      post_read(aborted, p, p, 8);
      post_read(late, p, p, 8);
      post_read(waiting, p, p, 8);
      `WAIT_UNTIL(ready_time.exists(ready_key(p, READY_DATA, aborted, 0)), 2000, "the answer to the first read")
      post_abort(aborted, p);
      `WAIT_UNTIL(ctx_state[aborted] == CTX_FREE && ready_time.exists(ready_key(p, READY_DATA, waiting, 0))
                  && conn_state[p] == CONN_HELD, 2000, "the payload of the read that waited for a slot")
      open_policy[p][p] = POLICY_ACCEPT;
      wait_cycles(20);
      release_held(p, 1'b1, 8'h00);
      `WAIT_UNTIL(ctx_state[late] == CTX_DONE && ctx_state[waiting] == CTX_DONE, 2000,
                  "both reads after the request met an answer")
      post_abort(late, p);
      post_abort(waiting, p);
      `WAIT_UNTIL(ctx_state[late] == CTX_FREE && ctx_state[waiting] == CTX_FREE && conn_state[p] == CONN_CLOSED, 2000,
                  "the reads of the request sweep freed")
    end
    tx_job_latency = 3;
  endtask

  // ABORT of a streaming read at every offset around the release of its first frame, so that it meets the pick of
  // the second frame in flight. The RRDY that follows would carry a wrongly staged second frame out. The ABORT
  // takes longer to act than the RRDY, so the sweep starts with the ABORT posted ahead of the RRDY, which puts it
  // on the context read of that pick.
  // With a lead context the aborted command is a WRITE instead, whose XFER_RDY is picked in the release of the lead
  // read's only DATA frame. A DATA pick also drops out when the ABORT frees its slot, so it is exposed for one cycle
  // only, whereas an XFER_RDY built from the context as read before the ABORT is exposed for the whole read.
  task automatic scenario_abort_sweep(int p, int first_context, int lead = -1);
    int c;
    int requests_before;
    for (int offset = -8; offset < 14; offset++) begin
      c = first_context + 8 + offset;
      `WAIT_UNTIL(conn_state[p] == CONN_CLOSED, 4000, "the port idle before the abort sweep")
      credit_mode[p] = CREDIT_HOLD;
      credit_initial[p] = 0;
      if (lead < 0) begin
        post_read(c, p, p, 3072);
        `WAIT_UNTIL(conn_state[p] == CONN_OPEN, 4000, "the connection of the abort sweep")
        wait_loaded(c, 2);
      end else begin
        requests_before = ctx_payload_requests[lead];
        post_read(lead, p, p, 1024);
        `WAIT_UNTIL(conn_state[p] == CONN_OPEN, 4000, "the connection of the abort sweep")
        wait_loaded(lead, requests_before + 1);
        post_write(c, p, p, 512);
        `WAIT_UNTIL(ready_time.exists(ready_key(p, READY_XFER, c, 0)), 100, "the WRITE behind the lead read")
        wait_cycles(20);
      end
      wait_cycles(10);
      for (int t = min_int(offset, 0); t <= max_int(offset, 0); t++) begin
        if (t == 0) out_priority[p].push_back(primitive_out(PRIM_RRDY));
        if (t == offset) post_abort(c, p);
        if (t < max_int(offset, 0)) wait_cycles(1);
      end
      `WAIT_UNTIL(ctx_state[c] == CTX_FREE, 2000, "ABORT_DONE of the swept read")
      wait_cycles(30);
      out_priority[p].push_back(primitive_out(PRIM_RRDY));
      out_priority[p].push_back(primitive_out(PRIM_RRDY));
      `WAIT_UNTIL(conn_state[p] == CONN_CLOSED && (lead < 0 || ctx_state[lead] == CTX_DONE), 4000,
                  "the port idle after the swept abort")
      if (ctx_sent[c] > 1024)
        fail($sformatf("abort_sweep: port %0d sent %0d bytes of context %02h, ABORT %0d cycles after the RRDY", p,
                       ctx_sent[c], c, offset));
      if (lead >= 0 && ctx_xfer_seen[c] != 0)
        fail($sformatf("abort_sweep: port %0d sent XFER_RDY of context %02h, ABORT %0d cycles after the RRDY", p, c,
                       offset));
      credit_mode[p] = CREDIT_WINDOW;
      credit_withheld[p] = 0;
    end
    credit_initial[p] = 4;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Clock gating scenarios
  // ---------------------------------------------------------------------------------------------

  task automatic wait_asleep(string what);
    `WAIT_UNTIL(engine_quiet >= ALL_ASLEEP && ring_send.size() == 0 && !tx_job_active && tx_jobs.size() == 0
                && !junk_beat_pending, 2000, $sformatf("every group to sleep %s", what))
  endtask

  task automatic wait_until_cycle(int target);
    while (cyc < target) @(tick_done);
  endtask

  // An ABORT of a free context wakes the engine, and its ABORT_DONE is the last thing the engine does. The cycle
  // of that handshake is the anchor for the sweeps around the engine's and the register group's stop.
  task automatic abort_anchor(int c, output int anchor);
    post_abort(c, 0);
    `WAIT_UNTIL(ctx_state[c] == CTX_FREE, 400, "ABORT_DONE of the anchor context")
    anchor = last_status_cycle;
  endtask

  // Cycles from the anchor to the engine's stop, -1 if it does not stop
  task automatic measure_stop(int anchor, output int delay);
    int deadline;
    deadline = cyc + 200;
    while (engine_quiet < ASLEEP && cyc < deadline) @(tick_done);
    delay = (engine_quiet >= ASLEEP && engine_stop_cycle > anchor) ? engine_stop_cycle - anchor : -1;
  endtask

  // A command whose valid first rises from 3 cycles before to 3 cycles after the engine's ready falls. Each one
  // must wake the engine, be taken once and run to READ_DONE.
  task automatic wake_command_at_stop();
    int anchor;
    int delay;
    int c;
    wait_asleep("before the command sweep");
    abort_anchor(8'h7F, anchor);
    measure_stop(anchor, delay);
    if (delay < 0) begin
      fail("wake: the engine did not stop after ABORT_DONE");
      delay = 20;
    end else begin
      note($sformatf("wake: the engine stops %0d cycles after ABORT_DONE", delay));
    end
    for (int k = -3; k <= 3; k++) begin
      c = 8'h60 + k + 3;
      wait_asleep("before a command at the engine's stop");
      abort_anchor(8'h7F, anchor);
      wait_until_cycle(anchor + delay + k - 1);
      post_read(c, 0, 0, 64);
      `WAIT_UNTIL(ctx_state[c] == CTX_DONE && conn_state[0] == CONN_CLOSED, 4000, "the read posted at the engine's stop")
    end
  endtask

  // Payload answers that come late: after a read's request, with the delay swept past the engine's idle time,
  // and after an ABORT, swept around the engine's stop in case it sleeps with the answer still due
  task automatic wake_answer_at_stop();
    int anchor;
    int delay;
    int c;
    tx_job_latency = 3;
    for (int wait_time = 8; wait_time <= 26; wait_time += 3) begin
      c = 8'h68 + (wait_time - 8) / 3;
      wait_asleep("before a late answer");
      slow_request_context = c;
      slow_request_offset = 0;
      slow_request_wait = wait_time;
      post_read(c, 1, 1, 64);
      `WAIT_UNTIL(ctx_state[c] == CTX_DONE && conn_state[1] == CONN_CLOSED, 4000, "the read with a late answer")
    end

    // An aborted read's answer is still taken and dropped. If the engine sleeps while it is due, the answer is
    // swept around that stop.
    wait_asleep("before the aborted answer");
    slow_request_context = 8'h70;
    slow_request_offset = 0;
    slow_request_wait = NEVER;
    post_read(8'h70, 1, 1, 64);
    `WAIT_UNTIL(ctx_payload_requests[8'h70] == 1 && tx_job_active, 2000, "the request of the aborted read")
    post_abort(8'h70, 1);
    `WAIT_UNTIL(ctx_state[8'h70] == CTX_FREE, 400, "ABORT_DONE with the answer due")
    anchor = last_status_cycle;
    measure_stop(anchor, delay);
    tx_job_wait = 0;
    `WAIT_UNTIL(!tx_job_active && tx_jobs.size() == 0, 1000, "the aborted read's answer")
    if (delay < 0) begin
      note("wake: the engine stays up while an aborted read's answer is due");
    end else begin
      note($sformatf("wake: the engine stops %0d cycles after ABORT_DONE with an answer due", delay));
      for (int k = -3; k <= 3; k++) begin
        c = 8'h71 + k + 3;
        wait_asleep("before an aborted answer at the engine's stop");
        slow_request_context = c;
        slow_request_offset = 0;
        slow_request_wait = NEVER;
        post_read(c, 1, 1, 64);
        `WAIT_UNTIL(ctx_payload_requests[c] == 1 && tx_job_active, 2000, "the request of an aborted read")
        post_abort(c, 1);
        `WAIT_UNTIL(ctx_state[c] == CTX_FREE, 400, "ABORT_DONE of a read with its answer due")
        anchor = last_status_cycle;
        wait_until_cycle(anchor + delay + k - 1);
        tx_job_wait = 0;
        `WAIT_UNTIL(!tx_job_active && tx_jobs.size() == 0, 400, "the aborted read's answer at the engine's stop")
        if (ctx_sent[c] != 0) fail($sformatf("wake: DATA of aborted context %02h was sent", c));
      end
    end
    slow_request_context = -1;
    wait_asleep("before the read after the aborted answers");
    post_read(8'h78, 1, 1, 2048);
    `WAIT_UNTIL(ctx_state[8'h78] == CTX_DONE, 6000, "the read after the aborted answers")
    if (ctx_sent[8'h70] != 0) fail("wake: DATA of the aborted context 70 was sent");
  endtask

  localparam int EVENT_OPEN = 0;
  localparam int EVENT_BREAK = 1;
  localparam int EVENT_LINK_DROP = 2;

  // A connection that ends with the CLOSE exchange. Its close is the anchor of the port's stop.
  task automatic close_anchor(int p, output int anchor);
    int commands_before;
    commands_before = commands_received[p];
    model_open_blocked[p] = 1'b1;
    queue_command_frame(p, p);
    send_model_open(p, p, 0, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_ACCEPT, 8'h00);
    `WAIT_UNTIL(commands_received[p] == commands_before + 1 && conn_state[p] == CONN_CLOSED, 4000,
                "the COMMAND connection of the anchor")
    anchor = conn_closed_cycle[p];
  endtask

  // An OPEN, a BREAK or a link drop put on the receive pins from 4 cycles before to 4 cycles after the port's stop.
  // The port stop is not seen at the pins: the engine stops 16 cycles after it, and it is placed there with the
  // engine stop after a connection measured once.
  task automatic port_event_at_stop(int p, int kind);
    int anchor;
    int delay;
    int changes_before;
    int breaks_before;
    int commands_before;
    rx_always_valid[p] = 1'b1;
    wait_asleep("before the port sweep");
    close_anchor(p, anchor);
    measure_stop(anchor, delay);
    if (delay < 0) begin
      fail($sformatf("wake: the engine did not stop after port %0d closed", p));
      delay = 40;
    end else begin
      note($sformatf("wake: the engine stops %0d cycles after port %0d closed", delay, p));
    end
    for (int k = -4; k <= 4; k++) begin
      wait_asleep("before an event at the port's stop");
      close_anchor(p, anchor);
      wait_until_cycle(anchor + delay - 16 + k - 1);
      case (kind)
        EVENT_OPEN: begin
          commands_before = commands_received[p];
          queue_command_frame(p, p);
          send_model_open(p, p, 0, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_ACCEPT, 8'h00);
          `WAIT_UNTIL(commands_received[p] == commands_before + 1 && conn_state[p] == CONN_CLOSED, 4000,
                      "the OPEN at the port's stop")
        end
        EVENT_BREAK: begin
          breaks_before = dut_break_total[p];
          out_priority[p].push_back(primitive_out(PRIM_BREAK));
          `WAIT_UNTIL(dut_break_total[p] == breaks_before + 1 && break_owed[p] == 0, 400, "the BREAK answered at the port's stop")
        end
        default: begin
          changes_before = link_change_count;
          link_reset_quiet[p] = 1'b1;
          link_up[p] = 1'b0;
          wait_cycles(40);
          link_up[p] = 1'b1;
          wait_cycles(10);
          link_reset_quiet[p] = 1'b0;
          `WAIT_UNTIL(link_change_count == changes_before + 2, 400, "LINK_CHANGE for the drop and return at the port's stop")
          wait_cycles(20);
          if (link_change_count != changes_before + 2)
            fail($sformatf("wake: %0d LINK_CHANGE events for a link drop and return", link_change_count - changes_before));
        end
      endcase
    end
    model_open_blocked[p] = 1'b0;
    rx_always_valid[p] = 1'b0;
  endtask

  // Ring accesses around the register group's stop, 16 cycles after the engine's. A request takes about two ring
  // cycles and the synchronizer to reach the core, so the sweep starts it from 8 cycles before to 16 cycles after
  // the engine's stop. Writes and reads of ADDR_INDEX alternate, and every read must return the last write.
  task automatic ring_at_stop();
    int anchor;
    int delay;
    int status;
    logic [31:0] data;
    logic [31:0] written;
    wait_asleep("before the ring sweep");
    abort_anchor(8'h7F, anchor);
    measure_stop(anchor, delay);
    if (delay < 0) delay = 20;
    written = 32'h0;
    for (int k = -8; k <= 16; k++) begin
      wait_asleep("before a ring access at the register group's stop");
      abort_anchor(8'h7F, anchor);
      wait_until_cycle(anchor + delay + k);
      if (k % 2 == 0) begin
        written = 32'(k + 40);
        ring_access(RING_WRITE, REG_ADDR_INDEX, written, status, data);
        if (status != 0) fail($sformatf("wake: ring write at the register group's stop gave status %0d", status));
      end else begin
        ring_access(RING_READ, REG_ADDR_INDEX, 32'h0, status, data);
        if (status != 0 || data != written)
          fail($sformatf("wake: ring read at the register group's stop gave status %0d data %08h, expected %08h", status,
                         data, written));
      end
    end
    ring_write(REG_ADDR_INDEX, 32'h0);
  endtask

  // Events that set register bits while the register group sleeps, read back once every group sleeps again
  task automatic register_events_asleep();
    logic [31:0] value;
    int changes_before;
    wait_asleep("before the link change");
    ring_write(REG_IRQ_STATUS, 32'h4);
    for (int up = 0; up < 2; up++) begin
      wait_asleep("before a link change");
      changes_before = link_change_count;
      link_reset_quiet[1] = 1'b1;
      link_up[1] = 1'(up);
      `WAIT_UNTIL(link_change_count == changes_before + 1, 400, "LINK_CHANGE with the groups asleep")
      link_reset_quiet[1] = 1'b0;
      wait_asleep("after a link change");
      ring_read(REG_IRQ_STATUS, value);
      if (value[2] != 1'b1) fail($sformatf("sleep events: IRQ_STATUS %08h after a link change, bit 2 clear", value));
      ring_read(REG_PORT_BASE + 14'h30, value);
      if (value[0] != 1'(up)) fail($sformatf("sleep events: PORT1_STATE %08h after the link went %s", value, up ? "up" : "down"));
      ring_write(REG_IRQ_STATUS, 32'h4);
    end

    // An initiator learned from an OPEN while everything sleeps sets its entry's valid bit
    wait_asleep("before the learned initiator");
    send_model_open(0, 6, 0, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_ACCEPT, 8'h00);
    `WAIT_UNTIL(new_initiator_seen[6] == 1 && conn_state[0] == CONN_CLOSED, 4000, "initiator 6 learned")
    wait_asleep("after the learned initiator");
    ring_read(REG_ADDR_VALID_LO, value);
    if (dut_index[6] < 0 || dut_index[6] > 31 || value != (32'hF | (32'h1 << dut_index[6])))
      fail($sformatf("sleep events: ADDR_VALID_LO %08h after initiator 6 was learned at index %0d", value, dut_index[6]));
  endtask

  // Every group asleep with no ring message for 40 cycles, so the register group is past its 16-cycle hold too
  task automatic wait_quiet_asleep(string what);
    wait_asleep(what);
    wait_cycles(40);
    if (engine_quiet < ALL_ASLEEP + 40) fail($sformatf("the engine woke during the quiet time %s", what));
  endtask

  // A register access timed in ring cycles, from queueing its header to its whole response
  task automatic ring_timed_access(logic [1:0] op, logic [13:0] address, logic [31:0] write_data, output int status,
                                   output logic [31:0] read_data, output int ring_cycles);
    int tag;
    int start;
    logic [31:0] header;
    logic found;
    start = ring_cyc;
    tag = ring_send_message(op, 0, 0, address, write_data, 1'b1);
    ring_wait_message({RING_RESPONSE, 6'd0, 8'(tag), 2'b00, address}, 32'hFFFF_3FFF, 400, header, read_data, found);
    ring_cycles = ring_cyc - start;
    status = found ? int'(header[15:14]) : -1;
  endtask

  // ADDR_CMD writes that find every group asleep. The table command has to wake the engine, and each write must
  // be answered with status 0 once the table has carried it out, at most one ring cycle later than the same write
  // to a running block. The references run with the engine held up by an ABORT_DONE that firmware leaves waiting.
  task automatic table_command_asleep();
    int status;
    int cycles;
    int awake_best;
    int asleep_worst;
    logic [31:0] data;
    logic [31:0] command [4];
    awake_best = NEVER;
    asleep_worst = 0;
    command = '{32'h1, 32'h2, 32'h4, 32'h1};

    // References with the engine running
    ring_write(REG_ADDR_INDEX, 32'd40);
    ring_write(REG_ADDR_HI, 32'h5000_0E00);
    ring_write(REG_ADDR_LO, 32'h0000_9900);
    stsq_ready_percent = 0;
    post_abort(8'h5B, 0);
    `WAIT_UNTIL(stsq_valid, 400, "ABORT_DONE waiting in the status queue")
    for (int i = 0; i < 4; i++) begin
      ring_timed_access(RING_WRITE, REG_ADDR_CMD, 32'h1, status, data, cycles);
      if (status != 0) fail($sformatf("table command: ADDR_CMD write with the engine running gave status %0d", status));
      if (engine_quiet != 0) fail("table command: the engine slept while a status event waited");
      if (cycles < awake_best) awake_best = cycles;
    end
    stsq_ready_percent = 100;
    `WAIT_UNTIL(ctx_state[8'h5B] == CTX_FREE, 400, "ABORT_DONE of the reference")

    // Write, read back, invalidate and write again, each with every group asleep
    for (int i = 0; i < 4; i++) begin
      if (i == 1) begin
        ring_write(REG_ADDR_HI, 32'h0);
        ring_write(REG_ADDR_LO, 32'h0);
      end
      if (i == 3) ring_write(REG_ADDR_LO, 32'h0000_9A00);
      wait_quiet_asleep("before an ADDR_CMD write");
      ring_timed_access(RING_WRITE, REG_ADDR_CMD, command[i], status, data, cycles);
      note($sformatf("table command: ADDR_CMD %0h with every group asleep answered with status %0d after %0d ring cycles (running: %0d)",
                     command[i], status, cycles, awake_best));
      if (status != 0) fail($sformatf("table command: ADDR_CMD %0h with every group asleep gave status %0d", command[i], status));
      if (cycles > asleep_worst) asleep_worst = cycles;
      case (i)
        0: ring_expect(REG_ADDR_VALID_HI, 32'h100, 32'h100);
        1: begin
          ring_expect(REG_ADDR_HI, 32'h5000_0E00, 32'hFFFF_FFFF);
          ring_expect(REG_ADDR_LO, 32'h0000_9900, 32'hFFFF_FFFF);
        end
        2: ring_expect(REG_ADDR_VALID_HI, 32'h0, 32'h100);
        default: begin
          ring_expect(REG_ADDR_VALID_HI, 32'h100, 32'h100);
          ring_write(REG_ADDR_CMD, 32'h2);
          ring_expect(REG_ADDR_LO, 32'h0000_9A00, 32'hFFFF_FFFF);
        end
      endcase
    end
    if (asleep_worst > awake_best + 1)
      fail($sformatf("table command: %0d ring cycles with every group asleep, %0d with the engine running (limit one more)",
                     asleep_worst, awake_best));
    ring_write(REG_ADDR_CMD, 32'h4);
    ring_write(REG_ADDR_INDEX, 32'h0);
  endtask

  // Watches ring_irq for a number of cycles and tells whether it was high in any of them
  task automatic watch_irq(int cycles, output logic seen);
    seen = 1'b0;
    repeat (cycles) begin
      @(tick_done);
      if (ring_irq_seen) seen = 1'b1;
    end
  endtask

  // IRQ_STATUS bit 2 sets when LINK_CHANGE is posted, and LINK_CHANGE follows the up state, which is the PHY link
  // and the CONTROL enable together. Port 1 is disabled with its link up, its PHY link then drops and returns while
  // it is disabled, and it is enabled again, each step with every group asleep.
  task automatic link_change_interrupt();
    logic [31:0] value;
    logic irq_seen;
    int changes_before;
    ring_write(REG_IRQ_STATUS, 32'hE);
    ring_write(REG_IRQ_ENABLE, 32'h4);

    // Disabled with the link up
    wait_quiet_asleep("before port 1 is disabled");
    changes_before = link_change_count;
    ring_write(REG_CONTROL, 32'h1);
    `WAIT_UNTIL(link_change_count == changes_before + 1, 400, "LINK_CHANGE for disabling port 1")
    watch_irq(100, irq_seen);
    if (last_link_change[51] != 1'b1 || last_link_change[0] != 1'b0)
      fail($sformatf("link change: disabling port 1 posted %016h", last_link_change));
    if (!ring_irq_seen) fail("link change: ring_irq low after disabling port 1 posted LINK_CHANGE");
    ring_read(REG_IRQ_STATUS, value);
    note($sformatf("link change: port 1 disabled with its link up, LINK_CHANGE %016h, IRQ_STATUS %08h, ring_irq %0d",
                   last_link_change, value, ring_irq_seen));
    if (value[2] != 1'b1) fail($sformatf("link change: IRQ_STATUS %08h after disabling port 1, bit 2 clear", value));
    ring_write(REG_IRQ_STATUS, 32'h4);
    watch_irq(60, irq_seen);
    if (ring_irq_seen) fail("link change: ring_irq high after bit 2 was cleared");

    // The PHY link of the disabled port drops and returns: the up state stays 0, so nothing is posted
    wait_quiet_asleep("before the disabled port's link drops");
    changes_before = link_change_count;
    link_reset_quiet[1] = 1'b1;
    link_up[1] = 1'b0;
    watch_irq(40, irq_seen);
    link_up[1] = 1'b1;
    begin
      logic later;
      watch_irq(100, later);
      irq_seen |= later;
    end
    link_reset_quiet[1] = 1'b0;
    if (link_change_count != changes_before)
      fail($sformatf("link change: %0d LINK_CHANGE events for the PHY link of the disabled port 1",
                     link_change_count - changes_before));
    ring_read(REG_IRQ_STATUS, value);
    note($sformatf("link change: PHY link of the disabled port 1 dropped and returned, %0d LINK_CHANGE, IRQ_STATUS %08h, ring_irq %0s",
                   link_change_count - changes_before, value, irq_seen ? "rose" : "stayed low"));
    if (irq_seen) fail("link change: ring_irq rose for the PHY link of the disabled port 1");
    if (value[2] != 1'b0) fail($sformatf("link change: IRQ_STATUS %08h after the PHY link of the disabled port 1 changed", value));

    // Enabled with the link already up
    wait_quiet_asleep("before port 1 is enabled");
    changes_before = link_change_count;
    ring_write(REG_CONTROL, 32'h3);
    `WAIT_UNTIL(link_change_count == changes_before + 1, 400, "LINK_CHANGE for enabling port 1")
    watch_irq(100, irq_seen);
    if (last_link_change[51] != 1'b1 || last_link_change[0] != 1'b1)
      fail($sformatf("link change: enabling port 1 posted %016h", last_link_change));
    if (!ring_irq_seen) fail("link change: ring_irq low after enabling port 1 posted LINK_CHANGE");
    ring_read(REG_IRQ_STATUS, value);
    note($sformatf("link change: port 1 enabled with its link up, LINK_CHANGE %016h, IRQ_STATUS %08h, ring_irq %0d",
                   last_link_change, value, ring_irq_seen));
    if (value[2] != 1'b1) fail($sformatf("link change: IRQ_STATUS %08h after enabling port 1, bit 2 clear", value));
    ring_expect(REG_PORT_BASE + 14'h30, 32'h1, 32'h3);
    ring_write(REG_IRQ_STATUS, 32'h4);
    ring_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // A link drop while a DATA frame's word waits on phy0_tx_data: phy0_link_up falls in cycle 0, and tx_ready is
  // high in cycles 0 and 1 and low in cycles 2 to 5. The drop overrides the hold, so the word that was not taken
  // in cycle 2 gives way to IDLE from cycle 3 on.
  task automatic link_drop_held_word();
    logic [65:0] word [9];
    logic ready [9];
    int changes_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the drop with a held word")
    credit_initial[0] = 2;
    manual_ack[0] = 1'b1;
    post_read(8'h5A, 0, 0, 4096);
    `WAIT_UNTIL(ctx_sent[8'h5A] == 1024 && dut_in_frame[0] && !dut_address_frame[0] && dut_words[0].size() > 40, 4000,
                "the second frame on port 0")
    @(negedge clk_core);
    tx_always_ready[0] = 1'b1;
    tx_gap_from[0] = cyc + 3;
    tx_gap_until[0] = cyc + 7;
    changes_before = link_change_count;
    @(negedge clk_core);
    link_up[0] = 1'b0;
    link_reset_quiet[0] = 1'b1;
    fail_outstanding(0, 3, cyc);
    ctx_release_limit[8'h5A] = 1025;
    model_reset(0);
    conn_number[0]++;
    for (int k = 0; k < 9; k++) begin
      if (k > 0) @(negedge clk_core);
      word[k] = {phy0_tx_prim, phy0_tx_data};
      ready[k] = tx_ready[0];
      note($sformatf("held word: cycle %0d tx_ready %0d tx_prim %02b tx_data %016h", k, ready[k], word[k][65:64],
                     word[k][63:0]));
    end
    tx_always_ready[0] = 1'b0;
    if (word[2][65:64] != 2'b00 || ready[2] || !ready[1] || ready[5] || !ready[6])
      fail("held word: no untaken frame word on phy0_tx_data in cycle 2 with tx_ready low in cycles 2 to 5");
    for (int k = 3; k < 9; k++) begin
      if (word[k] != {2'b11, PRIM_IDLE, PRIM_IDLE})
        fail($sformatf("held word: phy0_tx_data %02b %016h in cycle %0d after the link drop, IDLE expected from cycle 3",
                       word[k][65:64], word[k][63:0], k));
    end

    wait_cycles(12);
    expect_idle_only[0] = 1'b1;
    wait_cycles(200);
    expect_failures(8'h5A, 2, 3, "held word");
    manual_ack[0] = 1'b0;
    credit_initial[0] = 4;
    expect_idle_only[0] = 1'b0;
    link_reset_quiet[0] = 1'b0;
    link_up[0] = 1'b1;
    `WAIT_UNTIL(link_change_count == changes_before + 2, 400, "LINK_CHANGE for the drop and return of port 0")
    post_abort(8'h5A, 0);
    `WAIT_UNTIL(ctx_state[8'h5A] == CTX_FREE, 2000, "ABORT_DONE after the drop with a held word")
  endtask

  task automatic test_wake();
    wake_command_at_stop();
    wake_answer_at_stop();
    port_event_at_stop(0, EVENT_OPEN);
    port_event_at_stop(1, EVENT_OPEN);
    port_event_at_stop(1, EVENT_BREAK);
    port_event_at_stop(0, EVENT_LINK_DROP);
    ring_at_stop();
    register_events_asleep();
    table_command_asleep();
    link_change_interrupt();
    link_drop_held_word();
    $display("wake: %0d wake-ups from a valid, worst %0d cycles to ready (limit %0d), %0d engine stops",
             wake_latency_count, wake_latency_worst, WAKE_LIMIT, engine_stops);
    if (wake_latency_count < 10) fail($sformatf("wake: only %0d wake-ups from a valid measured", wake_latency_count));
  endtask

  // A core reset while every group sleeps, with a command and an axis_tx beat waiting across the release. The
  // echo of the reset marker then comes late, and if the engine sleeps while it waits, a beat that the block must
  // drop wakes it.
  task automatic core_reset_asleep();
    int status;
    int deadline;
    logic [31:0] data;
    status = -1;
    wait_asleep("before the core reset");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    clear_bench_state();
    expect_marker = 1'b1;
    junk_beat_pending = 1'b1;
    marker_echo_wait = 150;
    post_abort(8'h7E, 0);
    reset_command_pending = 1'b1;
    first_cmdq_ready_cycle = -1;
    wait_cycles(20);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    `WAIT_UNTIL(marker_count == 3 && !junk_beat_pending && ctx_state[8'h7E] == CTX_FREE, 400,
                "RESET_MARKER and ABORT_DONE after the core reset of the sleeping block")
    if (first_cmdq_accept_cycle != first_cmdq_ready_cycle)
      fail($sformatf("core_reset: command taken in cycle %0d, cmdq_ready first high in cycle %0d", first_cmdq_accept_cycle,
                     first_cmdq_ready_cycle));
    deadline = cyc + 100;
    while (engine_quiet < ASLEEP && tx_job_active && cyc < deadline) @(tick_done);
    if (engine_quiet >= ASLEEP && tx_job_active) begin
      junk_beat_pending = 1'b1;
      `WAIT_UNTIL(!junk_beat_pending, 100, "a beat dropped while the echo is due")
    end else begin
      note("core_reset: the engine stays up while the echo of the reset marker is due");
    end
    `WAIT_UNTIL(!tx_job_active && tx_jobs.size() == 0, 400, "the late echo of the reset marker")
    marker_echo_wait = 1;
    for (int i = 0; i < 8 && status != 0; i++) ring_access(RING_READ, REG_ID, 32'h0, status, data);
    if (status != 0) fail($sformatf("core_reset: ring read of ID gave status %0d after the release", status));
    configure(2'b11);
    wait_asleep("after the core reset of the sleeping block");
    post_read(8'h24, 0, 0, 2048);
    post_write(8'h25, 1, 1, 2048);
    `WAIT_UNTIL(ctx_state[8'h24] == CTX_DONE && write_complete(8'h25) && ctx_state[8'h25] == CTX_DONE, 20000,
                "traffic after the core reset of the sleeping block")
  endtask

  // A good DATA frame whose connection is lost to the initiator's BREAK before its ACK leaves. The interface
  // forwards it all the same. The initiator, which saw no ACK, sends it again, and that copy must fail the DATA
  // check: ACKed, dropped, and flagged as a protocol error. The BREAK follows the EOF at a swept distance, and
  // at least one frame must lose its ACK. The initiator opens again at once, crossing the BREAK reply, as soon as
  // the reply arrives, or 100 cycles after it.
  task automatic scenario_ack_never_left();
    job_t resend;
    int acks_before;
    int breaks_before;
    int lost;
    int c;
    int distance;
    logic ack_lost;
    logic [31:0] value;
    lost = 0;
    write_serial[0] = 1'b1;
    for (int round = 0; round < 12; round++) begin
      distance = round % 4;
      c = 8'h2A + round;
      `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the lost ACK")
      clear_protocol_error();
      break_after_eof[0] = distance;
      breaks_before = dut_break_total[0];
      acks_before = dut_ack_total[0];
      post_write(c, 0, 0, 2048);
      `WAIT_UNTIL(ctx_xfer_seen[c] != 0, 2000, "the XFER_RDY of the lost ACK")
      acks_before = dut_ack_total[0];
      model_open_blocked[0] = (round >= 4);
      if (round >= 4 && round < 8)
        `WAIT_UNTIL(dut_break_total[0] == breaks_before + 1, 4000, "the BREAK reply before the OPEN")
      if (round >= 4 && round < 8) model_open_blocked[0] = 1'b0;
      `WAIT_UNTIL(dut_break_total[0] == breaks_before + 1 && break_owed[0] == 0, 4000, "the BREAK after the first frame")
      wait_cycles(20);
      ack_lost = (dut_ack_total[0] == acks_before);
      if (ack_lost) begin
        lost++;
        resend = '0;
        resend.frame_type = FRAME_DATA;
        resend.initiator = 8'h0;
        resend.context_index = 8'(c);
        resend.offset = 32'h0;
        resend.bytes = 16'd1024;
        resend.tag = 16'(ctx_tag[c]);
        resend.error_index = 16'hFFFF;
        backlog[0].push_front(resend);
        ctx_model_written[c] -= 1024;
      end
      wait_cycles(80);
      model_open_blocked[0] = 1'b0;
      if (ack_lost) note($sformatf("ack_never_left: context %02h, BREAK %0d cycles after EOF, no ACK", c, distance));
      else note($sformatf("ack_never_left: context %02h, BREAK %0d cycles after EOF, ACK sent", c, distance));
      `WAIT_UNTIL(write_complete(c) && ctx_state[c] == CTX_DONE && conn_state[0] == CONN_CLOSED, 10000,
                  "the write after the lost ACK")
      ring_read(REG_IRQ_STATUS, value);
      if (value[3] != ack_lost)
        fail($sformatf("ack_never_left: protocol error flag %0d for context %02h, expected %0d", value[3], c, ack_lost));
    end
    write_serial[0] = 1'b0;
    $display("ack_never_left: %0d of 12 frames lost their ACK to the BREAK", lost);
    if (lost == 0) fail("ack_never_left: no frame lost its ACK, so the case was not reached");
    clear_protocol_error();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------------------------

  task automatic test_workload();
    int port0_cycles;
    int port1_cycles;
    int rx_first;
    int tx_first;
    credit_initial[1] = 4;
    ack_delay_min[1] = 3;
    ack_delay_max[1] = 6;
    rx_first = data_sof_rx[0].size();
    tx_first = data_sof_tx[1].size();
    $display("FIGURE window_start_ns %0d", longint'(now_ns()));
    post_write(8'h40, 0, 0, 10 * 1024);
    post_read(8'h50, 1, 1, 4096);
    post_read(8'h51, 1, 1, 4096);
    post_read(8'h52, 1, 1, 4096);
    `WAIT_UNTIL(write_complete(8'h40) && ctx_state[8'h40] == CTX_DONE && ctx_state[8'h50] == CTX_DONE
                && ctx_state[8'h51] == CTX_DONE && ctx_state[8'h52] == CTX_DONE, 20000, "the workload transfers")
    $display("FIGURE window_end_ns %0d", longint'(now_ns()));
    post_response(8'h40, 0, 0, 0, 0, 0);
    for (int c = 8'h50; c <= 8'h52; c++) post_response(c, 1, 1, 0, 0, 0);
    `WAIT_UNTIL(ctx_state[8'h40] == CTX_FREE && ctx_state[8'h50] == CTX_FREE && ctx_state[8'h51] == CTX_FREE
                && ctx_state[8'h52] == CTX_FREE, 4000, "the workload responses")

    port0_cycles = mean_receive_cycles(0, rx_first);
    port1_cycles = mean_transmit_cycles(1, tx_first);
    $display("port 0 receive: %0d DATA frames, mean %0d cycles; port 1 transmit: %0d DATA frames, mean %0d cycles",
             data_sof_rx[0].size() - rx_first, port0_cycles, data_sof_tx[1].size() - tx_first, port1_cycles);
    if (data_sof_rx[0].size() - rx_first < 8 || data_sof_tx[1].size() - tx_first < 8 || port0_cycles < 0 || port1_cycles < 0)
      fail("workload: fewer than 8 DATA frames a port");
    $display("FIGURE frame_cycles %0d", max_int(port0_cycles, port1_cycles));
    if (max_int(port0_cycles, port1_cycles) > 256)
      fail($sformatf("workload: %0d cycles a DATA frame, limit 256", max_int(port0_cycles, port1_cycles)));
    if (latency_worst > 9) fail($sformatf("workload: RRDY to SOF took %0d cycles, limit 9", latency_worst));
    check_frame_counters("workload");
    expect_protocol_error(1'b0, "workload");
  endtask

  // Every group sleeps through the window, and the engine's readies stay low
  task automatic test_idle();
    int stop_cycle;
    int stops_before;
    wait_asleep("before the idle window");
    stop_cycle = engine_stop_cycle;
    stops_before = engine_stops;
    expect_idle_only[0] = 1'b1;
    expect_idle_only[1] = 1'b1;
    $display("FIGURE idle_start_ns %0d", longint'(now_ns()));
    wait_cycles(4000);
    $display("FIGURE idle_end_ns %0d", longint'(now_ns()));
    if (engine_quiet < 4000 + ALL_ASLEEP || engine_stop_cycle != stop_cycle || engine_stops != stops_before)
      fail($sformatf("idle: the engine woke in the idle window (asleep since cycle %0d, now for %0d cycles)",
                     engine_stop_cycle, engine_quiet));
    expect_idle_only[0] = 1'b0;
    expect_idle_only[1] = 1'b0;
    if (dut_frame_total[0] + dut_frame_total[1] + dut_open_total[0] + dut_open_total[1] != 0) fail("idle: DUT sent frames");
  endtask

  task automatic test_latency();
    int measured_before;
    // Credit-bound releases: one RRDY per frame, late
    for (int p = 0; p < 2; p++) begin
      credit_initial[p] = 1;
      rrdy_delay_min[p] = 30;
      rrdy_delay_max[p] = 90;
      ack_delay_min[p] = 1;
      ack_delay_max[p] = 4;
    end
    tx_phase[1] = 20;
    post_read(8'h10, 0, 0, 3072);
    post_read(8'h11, 0, 0, 3072);
    post_read(8'h12, 1, 1, 4096);
    `WAIT_UNTIL(ctx_state[8'h10] == CTX_DONE && ctx_state[8'h11] == CTX_DONE && ctx_state[8'h12] == CTX_DONE, 20000,
                "the credit-bound reads")
    measured_before = latency_count;
    if (measured_before < 4) fail($sformatf("latency: only %0d releases measured after RRDY", measured_before));

    // ACK-bound releases: tag changes, XFER_RDY and RESPONSE wait for the balancing ACK
    for (int p = 0; p < 2; p++) begin
      credit_initial[p] = 6;
      rrdy_delay_min[p] = 1;
      rrdy_delay_max[p] = 3;
      ack_delay_min[p] = 30;
      ack_delay_max[p] = 90;
    end
    post_read(8'h13, 0, 0, 2048);
    post_read(8'h14, 0, 0, 2048);
    post_write(8'h15, 0, 0, 512);
    post_response(8'h10, 0, 0, 0, 0, 0);
    post_response(8'h11, 0, 0, 8'h02, 2, 64);
    post_read(8'h16, 1, 1, 2048);
    post_read(8'h17, 1, 1, 2048);
    post_response(8'h12, 1, 1, 0, 1, 8);
    `WAIT_UNTIL(ctx_state[8'h13] == CTX_DONE && ctx_state[8'h14] == CTX_DONE && ctx_state[8'h15] == CTX_DONE
                && ctx_state[8'h10] == CTX_FREE && ctx_state[8'h11] == CTX_FREE && ctx_state[8'h16] == CTX_DONE
                && ctx_state[8'h17] == CTX_DONE && ctx_state[8'h12] == CTX_FREE, 30000, "the ACK-bound frames")
    if (latency_count - measured_before < 4) fail($sformatf("latency: only %0d releases measured after an ACK", latency_count - measured_before));

    // Both late, in either order
    for (int p = 0; p < 2; p++) begin
      credit_initial[p] = 1;
      rrdy_delay_min[p] = 10;
      rrdy_delay_max[p] = 60;
      ack_delay_min[p] = 10;
      ack_delay_max[p] = 60;
    end
    tx_phase[0] = 17;
    post_read(8'h18, 0, 0, 2048);
    post_read(8'h19, 0, 0, 2048);
    post_response(8'h13, 0, 0, 0, 0, 0);
    post_read(8'h1A, 1, 1, 3072);
    post_response(8'h16, 1, 1, 0, 0, 0);
    `WAIT_UNTIL(ctx_state[8'h18] == CTX_DONE && ctx_state[8'h19] == CTX_DONE && ctx_state[8'h13] == CTX_FREE
                && ctx_state[8'h1A] == CTX_DONE && ctx_state[8'h16] == CTX_FREE, 20000, "the mixed frames")

    // tx_ready low for 4 to 7 cycles around each credit-bound release, at 6, 3 and 1.5 Gb/s
    for (int rate = 0; rate < 3; rate++) begin
      for (int p = 0; p < 2; p++) begin
        credit_initial[p] = 1;
        rrdy_delay_min[p] = 30;
        rrdy_delay_max[p] = 90;
        ack_delay_min[p] = 1;
        ack_delay_max[p] = 4;
        tx_rate_slots[p] = 28 << rate;
        tx_gap_at_rrdy[p] = 1'b1;
      end
      `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && conn_state[1] == CONN_CLOSED, 6000, "both ports idle before the rate change")
      measured_before = latency_count;
      post_read(8'h20 + 2 * rate, 0, 0, 4096 - 1024 * rate);
      post_read(8'h21 + 2 * rate, 1, 1, 4096 - 1024 * rate);
      `WAIT_UNTIL(ctx_state[8'h20 + 2 * rate] == CTX_DONE && ctx_state[8'h21 + 2 * rate] == CTX_DONE, 40000,
                  $sformatf("the reads with tx_ready gaps at %0d slots", 28 << rate))
      if (latency_count - measured_before < 2)
        fail($sformatf("latency: only %0d releases measured with tx_ready gaps at %0d slots", latency_count - measured_before,
                       28 << rate));
    end
    $display("latency: %0d tx_ready gaps around releases, worst RRDY to SOF %0d cycles", tx_gap_count[0] + tx_gap_count[1],
             latency_worst);
    for (int p = 0; p < 2; p++) begin
      tx_gap_at_rrdy[p] = 1'b0;
      tx_rate_slots[p] = 28;
    end
  endtask

  // Release hold: frames of the context pool of each port, with tx_ready held low around every release

  function automatic int pool_context(int p, int i);
    return 8'h08 + 8'h40 * p + i;
  endfunction

  // Frames of the port whose content was in the block before cycle limit
  function automatic int hold_ready_frames(int p, int limit);
    int c;
    int n;
    longint key;
    n = 0;
    for (int i = 0; i < HOLD_POOL; i++) begin
      c = pool_context(p, i);
      case (ctx_state[c])
        CTX_READ: begin
          for (int o = ctx_sent[c]; o < min_int(ctx_sent[c] + 2048, ctx_read_base[c] + ctx_length[c]); o += 1024) begin
            key = ready_key(p, READY_DATA, c, o);
            if (ctx_fail_offset[c] < 0 && ready_time.exists(key) && ready_time[key] < limit) n++;
          end
        end
        CTX_WRITE: begin
          key = ready_key(p, READY_XFER, c, 0);
          if (ctx_xfer_seen[c] == 0 && ready_time.exists(key) && ready_time[key] < limit) n++;
        end
        CTX_RESPONSE: begin
          key = frame_ready_key(p, FRAME_RESPONSE, c, 0);
          if (ctx_response_sent[c] == 0 && ready_time.exists(key) && ready_time[key] < limit) n++;
        end
        default: ;
      endcase
    end
    return n;
  endfunction

  task automatic post_mix(int c, int p, int n);
    // Two contexts stream long reads through both slots, the others send frames that need no slot
    if (feed_mix[p] == 2) begin
      if (c - pool_context(p, 0) < 2) post_read(c, p, p, (n % 2) ? 4096 : 3072);
      else if (n % 3 == 0) post_write(c, p, p, 16);
      else post_response(c, p, p, 0, 0, 0);
    end else if (feed_mix[p] == 0) begin
      case (n % 8)
        0: post_read(c, p, p, 2048);
        1: post_response(c, p, p, 0, 0, 0);
        2: post_read(c, p, p, 4);
        3: post_response(c, p, p, 8'h02, 2, 24);
        4: post_read(c, p, p, 1028);
        5: post_response(c, p, p, 0, 1, 8);
        6: post_read(c, p, p, 3072);
        default: post_read(c, p, p, 260);
      endcase
    end else begin
      case (n % 8)
        0: post_read(c, p, p, 4096);
        1: post_write(c, p, p, 16);
        2: post_response(c, p, p, 0, 0, 0);
        3: post_read(c, p, p, 2048);
        4: post_write(c, p, p, 1024);
        5: post_response(c, p, p, 8'h02, 2, 24);
        6: post_read(c, p, p, 3072);
        default: post_write(c, p, p, 4);
      endcase
    end
  endtask

  // Every free context of the pool gets its next command. READ and WRITE end in a RESPONSE (auto_response).
  task automatic feed_port(int p);
    int c;
    for (int i = 0; i < HOLD_POOL; i++) begin
      c = pool_context(p, i);
      if (feed_state[c] == 1 && ctx_state[c] != CTX_FREE) feed_state[c] = 2;
      if (feed_state[c] == 2 && ctx_state[c] == CTX_FREE) feed_state[c] = 0;
      if (feeding[p] && feed_state[c] == 0 && ctx_state[c] == CTX_FREE) begin
        for (int kind = READY_DATA; kind <= READY_RESPONSE; kind++) forget_ready(p, kind, c);
        post_mix(c, p, feed_count[p]);
        feed_count[p]++;
        feed_state[c] = 1;
      end
    end
  endtask

  // One RRDY at a time, once the port is quiet and two frames are ready, so that the RRDY alone releases the
  // staged frame 4 cycles after it is on the pins and the next pick loads staging right behind it. Every other
  // RRDY is sent right after an ALIGN.
  function automatic void hold_credit_step(int p);
    int quiet;
    if (hold_rrdy_pending[p] || hold_trial[p] >= HOLD_SWEEP) return;
    if (conn_state[p] != CONN_OPEN || dut_in_frame[p] || out_priority[p].size() > 0 || ack_schedule[p].size() > 0) return;
    if (ack_pin[p].size() != frame_type_log[p].size()) return;
    quiet = max_int(conn_open_cycle[p] + 20, tx_gap_until[p] + 4);
    if (frame_eof_log[p].size() > 0) quiet = max_int(quiet, frame_eof_log[p][$] + 30);
    if (ack_pin[p].size() > 0) quiet = max_int(quiet, ack_pin[p][$] + 30);
    if (cyc < quiet) return;
    if (hold_ready_frames(p, cyc - 40) < ((cyc - hold_wait_since[p] > 400) ? 1 : 2)) return;
    if (hold_trial[p] % 2) out_priority[p].push_back(primitive_out(PRIM_ALIGN));
    out_priority[p].push_back(primitive_out(PRIM_RRDY));
    hold_rrdy_pending[p] = 1'b1;
    hold_rrdy_arm[p] = 1'b1;
    hold_wait_since[p] = cyc;
  endfunction

  task automatic hold_pass(int kind, logic always_ready);
    int deadline;
    for (int p = 0; p < 2; p++) begin
      tx_always_ready[p] = always_ready;
      hold_kind[p] = kind;
      hold_trial[p] = 0;
      hold_wait_since[p] = cyc;
    end
    deadline = cyc + 60000;
    while (hold_trial[0] < HOLD_SWEEP || hold_trial[1] < HOLD_SWEEP) begin
      for (int p = 0; p < 2; p++) begin
        feed_port(p);
        if (kind == HOLD_RRDY) hold_credit_step(p);
      end
      @(tick_done);
      if (cyc > deadline) begin
        fail($sformatf("release_hold: pass %0d reached %0d and %0d of %0d holds", kind, hold_trial[0], hold_trial[1],
                       HOLD_SWEEP));
        break;
      end
    end
    deadline = max_int(tx_gap_until[0], tx_gap_until[1]) + 300;
    while (cyc < deadline) begin
      for (int p = 0; p < 2; p++) feed_port(p);
      @(tick_done);
    end
    for (int p = 0; p < 2; p++) hold_kind[p] = HOLD_NONE;
  endtask

  task automatic test_release_hold();
    int deadline;
    logic busy;
    int windows;
    watchdog_limit = 400000;
    auto_response = 1'b1;
    for (int p = 0; p < 2; p++) begin
      credit_mode[p] = CREDIT_HOLD;
      credit_initial[p] = 8;
      ack_delay_min[p] = 2;
      ack_delay_max[p] = 6;
      feeding[p] = 1'b1;
    end

    // Credit-bound releases, at full rate and at 6 Gb/s
    hold_pass(HOLD_RRDY, 1'b1);
    hold_pass(HOLD_RRDY, 1'b0);

    // Interlock-bound releases, with credit to spare
    for (int p = 0; p < 2; p++) begin
      credit_mode[p] = CREDIT_WINDOW;
      if (conn_state[p] == CONN_OPEN) for (int i = 0; i < credit_initial[p]; i++) out_priority[p].push_back(primitive_out(PRIM_RRDY));
      ack_delay_min[p] = 8;
      ack_delay_max[p] = 16;
    end
    hold_pass(HOLD_ACK, 1'b1);
    hold_pass(HOLD_ACK, 1'b0);

    // Streams of one tag with WRITE data coming in, so that ACK and RRDY also take the transmit lanes
    for (int p = 0; p < 2; p++) begin
      ack_delay_min[p] = 2;
      ack_delay_max[p] = 5;
      feed_mix[p] = 1;
    end
    hold_pass(HOLD_EOF, 1'b0);
    for (int p = 0; p < 2; p++) feed_mix[p] = 2;
    hold_pass(HOLD_EOF, 1'b0);

    // Drain
    for (int p = 0; p < 2; p++) feeding[p] = 1'b0;
    deadline = cyc + 40000;
    do begin
      busy = 1'b0;
      for (int p = 0; p < 2; p++) begin
        feed_port(p);
        for (int i = 0; i < HOLD_POOL; i++) if (feed_state[pool_context(p, i)] != 0) busy = 1'b1;
      end
      @(tick_done);
      if (cyc > deadline) begin
        fail("release_hold: the pool contexts did not all end");
        busy = 1'b0;
      end
    end while (busy);

    windows = hold_window_count[HOLD_RRDY] + hold_window_count[HOLD_ACK] + hold_window_count[HOLD_EOF];
    $display("release_hold: %0d holds; held releases after RRDY %0d, ACK %0d, EOF %0d; with the next frame ready at the release %0d, %0d, %0d; SOF at most %0d cycles after a known release",
             hold_total, hold_release_count[HOLD_RRDY], hold_release_count[HOLD_ACK], hold_release_count[HOLD_EOF],
             hold_window_count[HOLD_RRDY], hold_window_count[HOLD_ACK], hold_window_count[HOLD_EOF], hold_sof_delay_worst);
    $display("FIGURE release_hold_windows %0d", windows);
    if (hold_window_count[HOLD_RRDY] < 40 || hold_window_count[HOLD_ACK] < 40 || hold_window_count[HOLD_EOF] < 10)
      fail("release_hold: too few releases fell inside a hold with the next frame ready");
    check_frame_counters("release_hold");
    expect_protocol_error(1'b0, "release_hold");
  endtask

  // The sweep leaves its own settings behind: the run that follows it starts from the bench's defaults
  // (no automatic RESPONSE, credit window of 4, ACK after 2 to 6 cycles, tx_ready paced, no feeding).
  function automatic void end_release_sweep();
    auto_response = 1'b0;
    for (int p = 0; p < 2; p++) begin
      feeding[p] = 1'b0;
      feed_mix[p] = 0;
      tx_always_ready[p] = 1'b0;
      hold_kind[p] = HOLD_NONE;
      credit_mode[p] = CREDIT_WINDOW;
      credit_initial[p] = 4;
      credit_withheld[p] = 0;
      ack_delay_min[p] = 2;
      ack_delay_max[p] = 6;
    end
  endfunction

  task automatic test_connection();
    int opens_before;
    int conn_before;
    int frames_before;
    int commands_before;
    int collisions_before;
    scenario_cancel_other_accept(8'h01, 1);
    scenario_cancel_other_accept(8'h0C, 0);
    scenario_break_after_close();
    scenario_open_timeout(8'h09, PRIM_OPEN_ACCEPT);
    scenario_open_timeout(8'h0B, PRIM_OPEN_REJECT | {8'h00, REJECT_RETRY, 16'h0});
    scenario_credit_blocked_at_accept();
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle after the directed scenarios")
    commands_before = commands_received[0];
    collisions_before = collision_count[0];

    // Collision lost by the DUT: its OPEN to initiator 0 meets an OPEN from initiator 4 with a wait time
    model_open_blocked[0] = 1'b1;
    queue_command_frame(0, 4);
    open_policy[0][0] = POLICY_COLLIDE_WIN;
    collide_initiator[0] = 4;
    collide_wait_time[0] = 16'h0010;
    post_read(8'h60, 0, 0, 2048);
    `WAIT_UNTIL(ctx_state[8'h60] == CTX_DONE && commands_received[0] == commands_before + 1, 20000,
                "the read after the lost collision")
    if (collision_count[0] != collisions_before + 1)
      fail($sformatf("connection: %0d collisions seen, expected 1", collision_count[0] - collisions_before));
    if (new_initiator_seen[4] != 1) fail("connection: no NEW_INITIATOR for the learned initiator");

    // Collision won by the DUT: our OPEN from initiator 2 has no wait time and a lower address
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 to close")
    model_open_blocked[0] = 1'b1;
    queue_command_frame(0, 2);
    open_policy[0][1] = POLICY_COLLIDE_LOSE;
    collide_initiator[0] = 2;
    post_read(8'h61, 0, 1, 1024);
    `WAIT_UNTIL(ctx_state[8'h61] == CTX_DONE && commands_received[0] == commands_before + 2, 20000,
                "the read after the won collision")

    // OPEN_REJECT: the port must turn to the other initiator next
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && backlog[0].size() == 0, 6000, "port 0 to close")
    open_policy[0][0] = POLICY_HOLD;
    open_policy[0][1] = POLICY_HOLD;
    opens_before = dut_open_log[0].size();
    post_read(8'h62, 0, 0, 2048);
    post_read(8'h63, 0, 1, 2048);
    `WAIT_UNTIL(conn_state[0] == CONN_HELD, 4000, "the DUT OPEN to hold")
    wait_cycles(400);
    open_policy[0][0] = POLICY_ACCEPT;
    open_policy[0][1] = POLICY_ACCEPT;
    release_held(0, 1'b0, REJECT_RETRY);
    `WAIT_UNTIL(dut_open_log[0].size() >= opens_before + 2, 4000, "the OPEN after the reject")
    if (dut_open_log[0].size() >= opens_before + 2 && dut_open_log[0][opens_before + 1] == dut_open_log[0][opens_before])
      fail($sformatf("connection: after OPEN_REJECT from initiator %0d the port opened to it again",
                     dut_open_log[0][opens_before]));
    `WAIT_UNTIL(ctx_state[8'h62] == CTX_DONE && ctx_state[8'h63] == CTX_DONE, 20000, "the reads after the reject")

    // CREDIT_BLOCKED then DONE, then another initiator opens before the DUT reopens
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 to close")
    credit_mode[0] = CREDIT_BLOCK;
    credit_initial[0] = 1;
    conn_before = conn_number[0];
    frames_before = dut_frame_total[0];
    post_read(8'h64, 0, 0, 3072);
    `WAIT_UNTIL(conn_state[0] == CONN_OPEN, 4000, "the connection for the blocked read")
    reopen_gap[0] = 0;
    model_open_wait_time[0] = 16'h0020;
    queue_command_frame(0, 1);
    `WAIT_UNTIL(conn_number[0] > conn_before, 6000, "DONE after CREDIT_BLOCKED")
    if (dut_frame_total[0] - frames_before != 1)
      fail($sformatf("connection: %0d frames sent on one credit before DONE", dut_frame_total[0] - frames_before));
    `WAIT_UNTIL(conn_state[0] == CONN_OPEN, 400, "initiator 1 opening after the close")
    if (conn_initiator[0] != 1) fail("connection: initiator 1 did not get the port after the blocked connection");
    reopen_gap[0] = 8;
    `WAIT_UNTIL(ctx_state[8'h64] == CTX_DONE && commands_received[0] == commands_before + 3, 20000,
                "the read after CREDIT_BLOCKED")
    model_open_wait_time[0] = 0;

    scenario_open_after_close();
    scenario_losing_open_crossed(8'h47, 0);
    scenario_losing_open_crossed(8'h4A, 1);
    scenario_winning_open_at_send(8'h48);
    scenario_accept_at_open_timeout(8'h49);
    scenario_done_with_accept(8'h01);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Link corner cases at the wire
  // ---------------------------------------------------------------------------------------------

  // From tests/cases/link_break_unanswered.txt: a received BREAK fails the unanswered frame as a lost connection
  task automatic scenario_break_unanswered(int c);
    int breaks_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the BREAK with a frame unanswered")
    credit_initial[0] = 1;
    credit_gap[0] = 4;
    rrdy_delay_min[0] = NEVER / 2;
    rrdy_delay_max[0] = NEVER / 2;
    manual_ack[0] = 1'b1;
    post_read(c, 0, 0, 2048);
    `WAIT_UNTIL(ctx_sent[c] == 1024 && !dut_in_frame[0], 4000, "the first DATA frame before the BREAK")
    wait_cycles(10);
    breaks_before = dut_break_total[0];
    out_priority[0].push_back(primitive_out(PRIM_BREAK));
    `WAIT_UNTIL(dut_break_total[0] == breaks_before + 1 && break_owed[0] == 0, 400, "the BREAK reply")
    `WAIT_UNTIL(ctx_failed_seen[c] >= 1, 400, "FRAME_FAILED after the BREAK")
    wait_cycles(50);
    expect_failures(c, 1, 3, "break_unanswered");
    manual_ack[0] = 1'b0;
    rrdy_delay_min[0] = 2;
    rrdy_delay_max[0] = 8;
    credit_initial[0] = 4;
    credit_gap[0] = 0;
    post_abort(c, 0);
    `WAIT_UNTIL(ctx_state[c] == CTX_FREE, 2000, "ABORT_DONE after the BREAK")
  endtask

  // From tests/cases/sched_eight_unacked_lost.txt: a received BREAK with both transmit slots in unanswered frames
  task automatic scenario_eight_unacked_lost(int c);
    logic [31:0] value;
    int breaks_before;
    int frames_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the unanswered READ")
    ring_write(REG_ACK_TIMEOUT, 32'd4000);
    credit_initial[0] = 8;
    credit_gap[0] = 4;
    rrdy_delay_min[0] = NEVER / 2;
    rrdy_delay_max[0] = NEVER / 2;
    manual_ack[0] = 1'b1;
    frames_before = dut_frame_total[0];
    post_read(c, 0, 0, 8192);
    `WAIT_UNTIL(ctx_sent[c] == 2048 && !dut_in_frame[0], 4000, "the second DATA frame of the unanswered READ")

    // Room for a third frame's payload request, answer and release
    wait_cycles(600);
    if (dut_frame_total[0] - frames_before != 2 || ctx_sent[c] != 2048)
      fail($sformatf("eight_unacked_lost: %0d frames up to offset %0d sent unanswered, expected 2 up to 2048",
                     dut_frame_total[0] - frames_before, ctx_sent[c]));
    ring_read(REG_PORT_BASE + 14'h10, value);
    if (value[1] != 1'b1 || value[15:8] != 8'd6)
      fail($sformatf("eight_unacked_lost: PORT0_STATE %08h, expected the connection open with 6 credits", value));

    // BREAK from the initiator
    breaks_before = dut_break_total[0];
    out_priority[0].push_back(primitive_out(PRIM_BREAK));
    `WAIT_UNTIL(dut_break_total[0] == breaks_before + 1 && break_owed[0] == 0, 400, "the BREAK reply")
    `WAIT_UNTIL(ctx_failed_seen[c] >= 2, 400, "FRAME_FAILED for both unanswered frames")
    wait_cycles(100);
    expect_failures(c, 2, 3, "eight_unacked_lost");
    if (ctx_done_count[c] != 0) fail("eight_unacked_lost: READ_DONE for frames never acknowledged");

    // Credit and answers as before
    manual_ack[0] = 1'b0;
    rrdy_delay_min[0] = 2;
    rrdy_delay_max[0] = 8;
    credit_initial[0] = 4;
    credit_gap[0] = 0;
    ring_write(REG_ACK_TIMEOUT, 32'd140000);

    // The rest resumes at the first failed offset
    post_read(c, 0, 0, 8192);
    `WAIT_UNTIL(ctx_state[c] == CTX_DONE, 20000, "the READ of the rest after the BREAK")
    if (ctx_read_base[c] != 0 || ctx_sent[c] != 8192 || ctx_done_count[c] != 1)
      fail($sformatf("eight_unacked_lost: the READ of the rest covered %0d to %0d with %0d READ_DONE, expected 0 to 8192 with 1",
                     ctx_read_base[c], ctx_sent[c], ctx_done_count[c]));
    post_abort(c, 0);
    `WAIT_UNTIL(ctx_state[c] == CTX_FREE, 2000, "ABORT_DONE after the READ of the rest")
  endtask

  // From tests/cases/link_open_after_close.txt: the initiator's SOAF one cycle after its CLOSE, which follows ours
  task automatic scenario_open_after_close();
    int received_before;
    int breaks_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && backlog[0].size() == 0, 4000, "port 0 idle before the OPEN after CLOSE")
    rx_always_valid[0] = 1'b1;
    close_after_dut[0] = 1'b1;
    reopen_gap[0] = 0;
    received_before = commands_received[0];
    queue_command_frame(0, 0);
    `WAIT_UNTIL(conn_state[0] == CONN_OPEN && model_done[0], 4000, "the initiator's DONE")
    queue_command_frame(0, 0);
    `WAIT_UNTIL(conn_state[0] == CONN_OPENING && model_soaf_pin[0] > model_close_pin[0], 400, "the OPEN after CLOSE")
    if (close_seen_cycle[0] >= model_close_pin[0] || model_soaf_pin[0] != model_close_pin[0] + 1)
      fail($sformatf("open_after_close: block's CLOSE at %0d, initiator's CLOSE at %0d and SOAF at %0d", close_seen_cycle[0],
                     model_close_pin[0], model_soaf_pin[0]));
    close_after_dut[0] = 1'b0;
    reopen_gap[0] = 8;
    rx_always_valid[0] = 1'b0;
    `WAIT_UNTIL(conn_state[0] != CONN_OPENING, 300, "the answer to the OPEN after CLOSE")
    if (conn_state[0] == CONN_OPENING) begin
      fail("open_after_close: no answer to the OPEN whose SOAF followed the CLOSE exchange by one cycle");
      breaks_before = dut_break_total[0];
      conn_state[0] = CONN_CLOSED;
      out_priority[0].push_back(primitive_out(PRIM_BREAK));
      `WAIT_UNTIL(dut_break_total[0] == breaks_before + 1 && break_owed[0] == 0, 400, "the BREAK reply after the lost OPEN")
    end
    `WAIT_UNTIL(commands_received[0] == received_before + 2 && backlog[0].size() == 0 && conn_state[0] == CONN_CLOSED,
                6000, "both COMMAND frames around the CLOSE")
  endtask

  // From tests/cases/link_code_error_beside_eof.txt: an IDLE with rx_err in lane 1 of the word whose lane 0 is EOF
  task automatic scenario_code_error_beside_eof();
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int received_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && backlog[0].size() == 0, 4000, "port 0 idle before the code error beside EOF")
    ring_read(REG_PORT_BASE + 14'h08, errors_before);
    received_before = commands_received[0];
    priority_inside_frames[0] = 1'b0;
    eof_code_error[0] = 1'b1;
    queue_command_frame(0, 2);
    `WAIT_UNTIL(commands_received[0] == received_before + 1 && backlog[0].size() == 0 && pending_ack[0].size() == 0
                && conn_state[0] == CONN_CLOSED, 6000, "the COMMAND beside the code error")
    if (eof_code_error[0]) fail("code_error_beside_eof: the code error was never placed beside an EOF in lane 0");
    eof_code_error[0] = 1'b0;
    priority_inside_frames[0] = 1'b1;
    ring_read(REG_PORT_BASE + 14'h08, errors_after);
    if (errors_after != errors_before)
      fail($sformatf("code_error_beside_eof: PORT0_CRC_ERRORS went from %0d to %0d", errors_before, errors_after));
  endtask

  // From tests/cases/link_winning_open_at_send.txt: a winning OPEN whose EOAF is swept around the block's SOAF.
  // The block's SOAF follows the WRITE's handshake on cmdq by a delay that we measure with no OPEN from the
  // initiator, and the trials are started from a sleeping block so that the delay holds.
  // From a random start state the first measurement can come out longer than the delay that holds in the later
  // steps, which puts the sweep's first EOAF after the SOAF. We therefore measure until two steps in a row agree.
  task automatic scenario_winning_open_at_send(int c);
    int delay;
    int measured;
    int measures;
    int trial;
    int command_cycle;
    int opens_before;
    int offset;
    int breaks_before;
    logic covered [int];
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && backlog[0].size() == 0, 4000, "port 0 idle before the winning OPEN")
    tx_always_ready[0] = 1'b1;
    rx_always_valid[0] = 1'b1;
    delay = -1;
    measured = -1;
    measures = 0;
    trial = -9;
    while (trial <= 3) begin
      wait_quiet_asleep("before the winning OPEN");
      opens_before = dut_open_total[0];
      ready_time.delete(ready_key(0, READY_XFER, c, 0));
      post_write(c, 0, 0, 64);
      `WAIT_UNTIL(ready_time.exists(ready_key(0, READY_XFER, c, 0)), 400, "the WRITE before the winning OPEN")
      command_cycle = ready_time[ready_key(0, READY_XFER, c, 0)];
      if (delay >= 0) begin
        open_at_initiator[0] = 4;
        open_at_expect[0] = EXPECT_ACCEPT;
        open_at_cycle[0] = command_cycle + delay + trial - 4;
        if (open_at_cycle[0] <= cyc) fail("winning_open_at_send: the block's OPEN follows its command too soon for the sweep");
        `WAIT_UNTIL(cyc > open_at_cycle[0] + 5, 400, "the winning OPEN")
        `WAIT_UNTIL(conn_state[0] != CONN_OPENING, 150, "the answer to the winning OPEN")
        if (dut_open_total[0] > opens_before) offset = model_eoaf_pin[0] - dut_open_sof[0];
        else offset = -100;
        if (offset > -100) covered[offset] = 1'b1;
        if (conn_state[0] == CONN_OPENING) begin
          fail($sformatf("winning_open_at_send: no answer to initiator 4's winning OPEN, EOAF %0d cycles %s the block's SOAF",
                         (offset < 0) ? -offset : offset, (offset < 0) ? "before" : "after"));
          breaks_before = dut_break_total[0];
          conn_state[0] = CONN_CLOSED;
          out_priority[0].push_back(primitive_out(PRIM_BREAK));
          `WAIT_UNTIL(dut_break_total[0] == breaks_before + 1 && break_owed[0] == 0, 400, "the BREAK reply after the lost OPEN")
        end else if (conn_state[0] != CONN_OPEN || conn_initiator[0] != 4) begin
          fail($sformatf("winning_open_at_send: initiator 4's winning OPEN not accepted, EOAF %0d cycles %s the block's SOAF",
                         (offset < 0) ? -offset : offset, (offset < 0) ? "before" : "after"));
        end
      end
      `WAIT_UNTIL(ctx_state[c] == CTX_DONE && write_complete(c) && conn_state[0] == CONN_CLOSED, 6000,
                  "the WRITE after the winning OPEN")
      open_at_cycle[0] = -1;

      // measurement steps
      if (delay < 0) begin
        if (dut_open_total[0] != opens_before + 1)
          measured = -1;
        else if (dut_open_sof[0] - command_cycle == measured)
          delay = measured;
        else
          measured = dut_open_sof[0] - command_cycle;
        measures++;
        if (verbose) note($sformatf("winning_open_at_send: command to SOAF %0d cycles", dut_open_sof[0] - command_cycle));
      end else begin
        trial++;
      end

      post_abort(c, 0);
      `WAIT_UNTIL(ctx_state[c] == CTX_FREE, 2000, "ABORT_DONE after the winning OPEN")
      if (delay < 0 && measures == 6) begin
        fail("winning_open_at_send: no two measurements in a row of the command to SOAF delay agree");
        break;
      end
    end
    for (int o = -6; o <= 0; o++)
      if (!covered.exists(o)) fail($sformatf("winning_open_at_send: no trial put the EOAF %0d cycles from the block's SOAF", o));
    tx_always_ready[0] = 1'b0;
    rx_always_valid[0] = 1'b0;
  endtask

  // From tests/cases/link_break_at_release.txt: the initiator's BREAK meets the release of a frame whose payload
  // came late. The BREAK is swept over the cycles around that release.
  task automatic scenario_break_at_release(int c);
    int breaks_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && backlog[0].size() == 0, 4000, "port 0 idle before the BREAK at release")
    tx_always_ready[0] = 1'b1;
    rx_always_valid[0] = 1'b1;
    for (int delay = 2; delay <= 22; delay++) begin
      `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the BREAK at release")
      slow_request_context = c;
      slow_request_offset = 2048;
      slow_request_wait = 100;
      break_after_load_context = c;
      break_after_load_offset = 2048;
      break_after_load_delay = delay;
      breaks_before = dut_break_total[0];
      post_read(c, 0, 0, 3072);
      `WAIT_UNTIL(dut_break_total[0] == breaks_before + 1 && break_owed[0] == 0, 4000, "the BREAK reply at release")
      `WAIT_UNTIL((ctx_state[c] == CTX_DONE || ctx_state[c] == CTX_FAILED) && conn_state[0] == CONN_CLOSED, 6000,
                  "the read after the BREAK at release")
      if (verbose) note($sformatf("break_at_release: BREAK %0d cycles after the load, read state %0d", delay, ctx_state[c]));
      post_abort(c, 0);
      `WAIT_UNTIL(ctx_state[c] == CTX_FREE, 2000, "ABORT_DONE after the BREAK at release")
    end

    // The port must open and send again after the sweep
    post_read(c, 0, 0, 1024);
    `WAIT_UNTIL(ctx_state[c] == CTX_DONE && conn_state[0] == CONN_CLOSED, 6000, "a read after the BREAK sweep")
    tx_always_ready[0] = 1'b0;
    rx_always_valid[0] = 1'b0;
  endtask

  // Port 0 disabled through CONTROL and enabled again. The model takes the disable as a link drop once
  // LINK_CHANGE has been read, and a disabled port sends IDLE, or OPEN_REJECT (RETRY) to an OPEN.
  task automatic disable_port0(logic idle_only);
    int changes_before;
    changes_before = link_change_count;
    ring_write(REG_CONTROL, 32'h2);
    `WAIT_UNTIL(link_change_count == changes_before + 1, 400, "LINK_CHANGE for the disable")
    if (last_link_change[0] != 1'b0 || last_link_change[51] != 1'b0) fail("control_disable: LINK_CHANGE not for port 0 down");
    expect_idle_only[0] = idle_only;
  endtask

  // A BREAK that ends whatever connection the block kept, so that the next step starts clean
  task automatic break_port0(string what);
    int breaks_before;
    breaks_before = dut_break_total[0];
    drop_connection(0);
    out_priority[0].push_back(primitive_out(PRIM_BREAK));
    `WAIT_UNTIL(dut_break_total[0] > breaks_before && break_owed[0] == 0, 400, what)
    wait_cycles(20);
  endtask

  task automatic enable_port0();
    int changes_before;
    changes_before = link_change_count;
    expect_idle_only[0] = 1'b0;
    ring_write(REG_CONTROL, 32'h3);
    `WAIT_UNTIL(link_change_count == changes_before + 1, 400, "LINK_CHANGE for the enable")
  endtask

  // From tests/cases/link_control_disable.txt: a CONTROL disable while an OPEN waits, while an incoming OPEN is
  // handled and while a frame is on the wire
  task automatic scenario_control_disable(int c, int c_frames);
    int breaks_before;
    int failures_before;
    int accepted;
    int refused;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && backlog[0].size() == 0, 4000, "port 0 idle before the disable")

    // (a) our OPEN waits for its answer
    ring_write(REG_OPEN_TIMEOUT, 32'd300);
    open_policy[0][0] = POLICY_HOLD;
    post_read(c, 0, 0, 1024);
    `WAIT_UNTIL(conn_state[0] == CONN_HELD, 4000, "the OPEN held before the disable")
    open_policy[0][0] = POLICY_ACCEPT;
    breaks_before = dut_break_total[0];
    disable_port0(1'b1);
    conn_state[0] = CONN_CLOSED;
    wait_cycles(40);
    enable_port0();
    `WAIT_UNTIL(ctx_state[c] == CTX_DONE && conn_state[0] == CONN_CLOSED, 2000, "the read after the disable")
    wait_cycles(400);
    if (dut_break_total[0] != breaks_before)
      fail("control_disable: BREAK for the OPEN that the disable cancelled");
    ring_write(REG_OPEN_TIMEOUT, 32'd140000);

    // (c) a frame on the wire with tx_ready one cycle in three
    failures_before = failures;
    tx_rate_slots[0] = 45;
    manual_ack[0] = 1'b1;
    credit_gap[0] = 4;
    credit_initial[0] = 2;
    post_read(c_frames, 0, 0, 2048);
    `WAIT_UNTIL(ctx_sent[c_frames] == 1024 && dut_in_frame[0] && !dut_address_frame[0] && dut_words[0].size() > 20,
                4000, "the second frame on the wire before the disable")
    link_reset_quiet[0] = 1'b1;
    fail_outstanding(0, 3, cyc);
    ctx_release_limit[c_frames] = 1025;
    model_reset(0);
    conn_number[0]++;
    disable_port0(1'b1);
    wait_cycles(300);
    expect_failures(c_frames, 2, 3, "control_disable");
    link_reset_quiet[0] = 1'b0;
    enable_port0();
    manual_ack[0] = 1'b0;
    credit_gap[0] = 0;
    credit_initial[0] = 4;
    tx_rate_slots[0] = 28;
    if (failures != failures_before) break_port0("the BREAK reply after the disable of a frame on the wire");
    post_abort(c_frames, 0);
    `WAIT_UNTIL(ctx_state[c_frames] == CTX_FREE, 2000, "ABORT_DONE after the disable")
    post_read(c_frames, 0, 0, 2048);
    `WAIT_UNTIL(ctx_state[c_frames] == CTX_DONE && conn_state[0] == CONN_CLOSED, 6000, "a read after the port was enabled again")

    // (b) initiator 1's OPEN swept across the disable. The lookup of a known initiator takes about 80 cycles, so
    // the OPEN starts from about 150 to 20 cycles before the disable acts. The sweep stops at the first failure.
    accepted = 0;
    refused = 0;
    failures_before = failures;
    rx_always_valid[0] = 1'b1;
    for (int lead = 132; lead >= 0 && failures == failures_before; lead -= 3) begin
      `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the OPEN across the disable")
      @(ring_tick_done);
      open_at_initiator[0] = 1;
      open_at_expect[0] = EXPECT_EITHER;
      open_at_cycle[0] = cyc + lead;
      repeat (24) @(ring_tick_done);
      disable_port0(1'b0);
      wait_cycles(2);
      if (open_at_cycle[0] >= cyc) begin
        open_at_cycle[0] = -1;
      end else if (conn_state[0] == CONN_OPEN) begin
        accepted++;
        drop_connection(0);
      end else begin
        refused++;
        open_expect[0] = EXPECT_REJECT;
        open_expect_reason[0] = REJECT_RETRY;
      end
      wait_cycles(30);
      conn_state[0] = CONN_CLOSED;
      enable_port0();
      wait_cycles(100);

      if (failures != failures_before) break_port0("the BREAK reply after the disable step");
    end
    rx_always_valid[0] = 1'b0;
    if (failures == failures_before && (accepted == 0 || refused == 0))
      fail($sformatf("control_disable: %0d OPENs accepted and %0d not before the disable, the sweep missed the disable",
                     accepted, refused));
  endtask

  // From tests/cases/link_disabled_break.txt: a BREAK and an OPEN on port 0 while its PHY link is up and CONTROL
  // disables it
  task automatic scenario_disabled_break(int c);
    int breaks_before;
    int words_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && backlog[0].size() == 0, 4000, "port 0 idle before the disabled BREAK")
    disable_port0(1'b0);
    breaks_before = dut_break_total[0];
    words_before = dut_non_idle_total[0];
    wait_cycles(50);

    // BREAK answered with BREAK alone
    out_priority[0].push_back(primitive_out(PRIM_BREAK));
    `WAIT_UNTIL(break_owed[0] > 0, 50, "the BREAK at the disabled port's receive pins")
    while (break_owed[0] > 0 && cyc <= model_break_pin[0] + 100) @(tick_done);
    if (break_owed[0] > 0) begin
      fail("disabled_break: BREAK on disabled port 0 not answered with BREAK within 100 cycles");
      break_owed[0] = 0;
    end
    wait_cycles(50);
    if (dut_break_total[0] != breaks_before + 1)
      fail($sformatf("disabled_break: %0d BREAKs sent by disabled port 0, expected 1", dut_break_total[0] - breaks_before));
    else if (dut_non_idle_total[0] != words_before + 1)
      fail($sformatf("disabled_break: %0d dwords other than IDLE beside the BREAK reply on disabled port 0",
                     dut_non_idle_total[0] - words_before - 1));

    // OPEN rejected with RETRY
    send_model_open(0, 0, 0, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_REJECT, REJECT_RETRY);
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 400, "OPEN_REJECT (RETRY) from disabled port 0")
    conn_state[0] = CONN_CLOSED;

    enable_port0();
    post_read(c, 0, 0, 1024);
    `WAIT_UNTIL(ctx_state[c] == CTX_DONE && conn_state[0] == CONN_CLOSED, 4000, "the read after the disabled BREAK")
  endtask

  // From tests/cases/link_losing_open_crossed.txt (port 0) and tests/cases/link_losing_open_lane1.txt (port 1):
  // an OPEN that loses against ours, followed by the answer to ours. On port 1 an IDLE ahead of the losing OPEN's
  // SOAF puts its EOAF in lane 0, so the answer follows in lane 1 of the same word.
  task automatic scenario_losing_open_crossed(int c, int p);
    int received_before;
    string name;
    name = (p == 0) ? "losing_open_crossed" : "losing_open_lane1";
    `WAIT_UNTIL(conn_state[p] == CONN_CLOSED && backlog[p].size() == 0, 4000, "the port idle before the losing OPEN")
    priority_inside_frames[p] = (p == 0);

    // (a) initiator 0's OPEN loses against ours to initiator 0, which then accepts ours
    clear_protocol_error();
    answer_beside_eoaf[p] = (p == 1);
    open_policy[p][0] = POLICY_COLLIDE_LOSE;
    collide_initiator[p] = 0;
    post_read(c, p, 0, 1024);
    `WAIT_UNTIL(ctx_state[c] == CTX_DONE && conn_state[p] == CONN_CLOSED, 6000, "the read after the losing OPEN")
    if (answer_beside_eoaf[p]) fail($sformatf("%s: OPEN_ACCEPT was not placed in lane 1 beside the EOAF", name));
    expect_protocol_error(1'b0, {name, ", accepted"});

    // (b) initiator 2's OPEN loses, initiator 0 rejects ours, and initiator 1 opens with a TASK frame
    clear_protocol_error();
    answer_beside_eoaf[p] = (p == 1);
    received_before = commands_received[p];
    model_open_blocked[p] = 1'b1;
    queue_command_frame(p, 1, FRAME_TASK);
    open_policy[p][0] = POLICY_LOSE_THEN_REJECT;
    collide_initiator[p] = 2;
    post_read(c, p, 0, 1024);
    `WAIT_UNTIL(ctx_state[c] == CTX_DONE && commands_received[p] == received_before + 1 && backlog[p].size() == 0
                && conn_state[p] == CONN_CLOSED, 8000, "the TASK and the read after the rejected OPEN")
    if (answer_beside_eoaf[p]) fail($sformatf("%s: OPEN_REJECT was not placed in lane 1 beside the EOAF", name));
    expect_protocol_error(1'b0, {name, ", rejected"});
    answer_beside_eoaf[p] = 1'b0;
    priority_inside_frames[p] = 1'b1;
  endtask

  // From tests/cases/link_accept_at_open_timeout.txt: OPEN_ACCEPT swept over the cycles around the open timeout.
  // With every word taken at once, the timer reaches OPEN_TIMEOUT about OPEN_TIMEOUT cycles after our EOAF.
  task automatic scenario_accept_at_open_timeout(int c);
    int target;
    int breaks_before;
    int timed_out;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && backlog[0].size() == 0, 4000, "port 0 idle before the late OPEN_ACCEPT")
    ring_write(REG_OPEN_TIMEOUT, 32'd200);
    tx_always_ready[0] = 1'b1;
    rx_always_valid[0] = 1'b1;
    timed_out = 0;
    for (int offset = -6; offset <= 3; offset++) begin
      `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the late OPEN_ACCEPT")
      open_policy[0][1] = POLICY_HOLD;
      accept_at_limit[0] = 1'b1;
      on_dut_break[0].delete();
      on_dut_break[0].push_back(PRIM_BREAK);
      breaks_before = dut_break_total[0];
      post_response(c, 0, 1, 0, 0, 0);
      `WAIT_UNTIL(conn_state[0] == CONN_HELD, 4000, "the OPEN for the late OPEN_ACCEPT")
      open_policy[0][1] = POLICY_ACCEPT;
      target = dut_open_eoaf[0] + 200 + offset;
      wait_until_cycle(target - 1);
      if (conn_state[0] == CONN_HELD) release_held(0, 1'b1, 8'h00);
      `WAIT_UNTIL(ctx_state[c] != CTX_RESPONSE && conn_state[0] == CONN_CLOSED, 4000, "the RESPONSE after the late OPEN_ACCEPT")
      if (dut_break_total[0] != breaks_before) timed_out++;
      if (ctx_state[c] == CTX_FAILED) begin
        fail($sformatf("accept_at_open_timeout: the RESPONSE failed (cause %0d) after an OPEN_ACCEPT %0d cycles after our EOAF",
                       (fail_status_cause[c].size() > 0) ? fail_status_cause[c][$] : 0, 200 + offset));
        post_abort(c, 0);
        `WAIT_UNTIL(ctx_state[c] == CTX_FREE, 2000, "ABORT_DONE of the failed RESPONSE")
      end
      accept_at_limit[0] = 1'b0;
      on_dut_break[0].delete();
    end
    if (timed_out == 0) fail("accept_at_open_timeout: no OPEN_ACCEPT came after the open timeout, the sweep is too early");
    ring_write(REG_OPEN_TIMEOUT, 32'd140000);
    tx_always_ready[0] = 1'b0;
    rx_always_valid[0] = 1'b0;
  endtask

  // From tests/cases/link_done_with_accept.txt: the initiator's DONE in the word of its OPEN_ACCEPT, and held with
  // its OPEN_ACCEPT behind a losing OPEN
  task automatic scenario_done_with_accept(int c);
    int conn_before;
    int credit_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && backlog[0].size() == 0, 4000, "port 0 idle before DONE with OPEN_ACCEPT")
    ring_write(REG_IDLE_TIMEOUT, 32'd1000);
    rx_always_valid[0] = 1'b1;
    priority_inside_frames[0] = 1'b0;
    credit_before = credit_initial[0];
    credit_initial[0] = 2;
    done_with_accept_case(c, 1'b0);
    done_with_accept_case(c, 1'b1);
    credit_initial[0] = credit_before;
    ring_write(REG_IDLE_TIMEOUT, 32'd64);
    priority_inside_frames[0] = 1'b1;
    rx_always_valid[0] = 1'b0;

    // Next connection on the port
    conn_before = conn_number[0];
    post_response(c, 0, 0, 0, 0, 0);
    `WAIT_UNTIL(ctx_state[c] == CTX_FREE && conn_state[0] == CONN_CLOSED && conn_number[0] > conn_before, 4000,
                "the RESPONSE after DONE with OPEN_ACCEPT")
  endtask

  task automatic done_with_accept_case(int c, logic held);
    string name;
    int conn_before;
    int rrdy_before;
    int ack_cycle;
    int deadline;
    int breaks_before;
    logic [31:0] state;
    name = held ? "done_with_accept (held behind an OPEN)" : "done_with_accept (one word)";
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before DONE with OPEN_ACCEPT")
    conn_before = conn_number[0];
    rrdy_before = dut_rrdy_total[0];
    model_accept_pin[0] = -1;
    model_done_pin[0] = -1;
    model_close_pin[0] = -1;
    close_seen_cycle[0] = -1;
    if (held) begin
      open_policy[0][0] = POLICY_COLLIDE_LOSE;
      collide_initiator[0] = 0;
      done_at_accept[0] = 3;
    end else begin
      done_at_accept[0] = 1;
    end
    post_response(c, 0, 0, 0, 0, 0);
    `WAIT_UNTIL(ctx_state[c] == CTX_FREE, 4000, {name, ": RESPONSE_DONE"})
    done_at_accept[0] = 0;

    // Answer words on the receive pins
    if (held) begin
      if (model_eoaf_lane[0] != 1 || model_accept_pin[0] != model_eoaf_pin[0] + 1 || model_accept_lane[0] != 0
          || model_done_pin[0] != model_eoaf_pin[0] + 2 || model_done_lane[0] != 1)
        fail($sformatf("%s: EOAF at %0d lane %0d, OPEN_ACCEPT at %0d lane %0d, DONE at %0d lane %0d", name,
                       model_eoaf_pin[0], model_eoaf_lane[0], model_accept_pin[0], model_accept_lane[0],
                       model_done_pin[0], model_done_lane[0]));
    end else if (model_accept_pin[0] < 0 || model_done_pin[0] != model_accept_pin[0] || model_accept_lane[0] != 0
                 || model_done_lane[0] != 1) begin
      fail($sformatf("%s: OPEN_ACCEPT at %0d lane %0d, DONE at %0d lane %0d", name, model_accept_pin[0],
                     model_accept_lane[0], model_done_pin[0], model_done_lane[0]));
    end

    // DONE at once, well inside IDLE_TIMEOUT
    deadline = cyc + 2000;
    while (!(dut_done[0] || conn_number[0] > conn_before) && cyc < deadline) @(tick_done);
    ack_cycle = (ack_pin[0].size() > 0) ? ack_pin[0][0] : -1;
    if (!dut_done[0] || ack_cycle < 0)
      fail($sformatf("%s: no DONE from the block (ACK at %0d)", name, ack_cycle));
    else if (dut_done_cycle[0] <= ack_cycle)
      fail($sformatf("%s: the block's DONE at %0d, before the ACK of its RESPONSE at %0d", name, dut_done_cycle[0],
                     ack_cycle));
    else if (dut_done_cycle[0] - ack_cycle > 100)
      fail($sformatf("%s: the block's DONE %0d cycles after the ACK of its RESPONSE, IDLE_TIMEOUT is 1000", name,
                     dut_done_cycle[0] - ack_cycle));

    // CLOSE, then no connection open
    deadline = dut_done[0] ? dut_done_cycle[0] + 100 : cyc + 100;
    while (conn_number[0] == conn_before && cyc < deadline) @(tick_done);
    if (close_seen_cycle[0] < 0)
      fail($sformatf("%s: no CLOSE from the block within 100 cycles of its DONE (initiator's CLOSE at %0d)", name,
                     model_close_pin[0]));
    ring_read(REG_PORT_BASE + 14'h10, state);
    if (state[1]) fail($sformatf("%s: PORT0_STATE %08h shows the connection open", name, state));
    if (dut_rrdy_total[0] != rrdy_before)
      fail($sformatf("%s: %0d RRDY from the block after the initiator's DONE, the last %0d cycles after it", name,
                     dut_rrdy_total[0] - rrdy_before, dut_rrdy_last[0] - model_done_pin[0]));

    // A connection left open is ended with BREAK, so that the scenarios after this one start from an idle port.
    if (conn_number[0] == conn_before) begin
      breaks_before = dut_break_total[0];
      out_priority[0].push_back(primitive_out(PRIM_BREAK));
      `WAIT_UNTIL(dut_break_total[0] == breaks_before + 1 && break_owed[0] == 0, 400, {name, ": the BREAK reply"})
    end
  endtask

  task automatic test_credit_hold();
    int tx_first;
    int cycles;
    scenario_context_bypass();
    scenario_pick_masks_released();
    credit_gap[0] = 0;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle after the directed scenarios")
    credit_mode[0] = CREDIT_HOLD;
    credit_initial[0] = 4;
    post_read(8'h70, 0, 0, 4096);
    `WAIT_UNTIL(conn_state[0] == CONN_OPEN && ctx_payload_requests[8'h70] >= 2 && tx_jobs.size() == 0 && !tx_job_active,
                6000, "port 0 loaded and waiting for credit")
    wait_cycles(100);
    tx_first = data_sof_tx[1].size();
    post_read(8'h71, 1, 1, 6144);
    post_read(8'h72, 1, 1, 6144);
    `WAIT_UNTIL(ctx_state[8'h71] == CTX_DONE && ctx_state[8'h72] == CTX_DONE, 20000, "port 1 reads")
    if (ctx_sent[8'h70] != 0) fail("credit_hold: port 0 sent DATA without credit");
    cycles = mean_transmit_cycles(1, tx_first);
    $display("credit_hold: port 1 sent %0d DATA frames, mean %0d cycles SOF to SOF while port 0 held its credit",
             data_sof_tx[1].size() - tx_first, cycles);
    if (cycles < 0 || cycles > 270) fail($sformatf("credit_hold: port 1 frame rate fell to %0d cycles a frame", cycles));

    // Release port 0
    credit_mode[0] = CREDIT_WINDOW;
    for (int i = 0; i < credit_initial[0]; i++) out_priority[0].push_back(primitive_out(PRIM_RRDY));
    `WAIT_UNTIL(ctx_state[8'h70] == CTX_DONE, 10000, "port 0 read after credit")
  endtask

  task automatic test_dual_rx();
    int start_cycle;
    int bytes0;
    int bytes1;
    int share0;
    post_write(8'h30, 0, 0, 16 * 1024);
    post_write(8'h31, 1, 1, 16 * 1024);
    `WAIT_UNTIL(rx_write_bytes[0] >= 2048 && rx_write_bytes[1] >= 2048, 6000, "both ports receiving")
    start_cycle = cyc;
    bytes0 = rx_write_bytes[0];
    bytes1 = rx_write_bytes[1];
    `WAIT_UNTIL(ctx_received[8'h30] >= ctx_write_end[8'h30] - 2048 || ctx_received[8'h31] >= ctx_write_end[8'h31] - 2048,
                20000, "the middle of the dual receive")
    bytes0 = rx_write_bytes[0] - bytes0;
    bytes1 = rx_write_bytes[1] - bytes1;
    share0 = (100 * bytes0) / max_int(1, bytes0 + bytes1);
    $display("dual_rx: over %0d cycles port 0 delivered %0d bytes, port 1 %0d bytes (%0d%% / %0d%%), %0d bytes a cycle",
             cyc - start_cycle, bytes0, bytes1, share0, 100 - share0, (bytes0 + bytes1) / max_int(1, cyc - start_cycle));
    if (share0 < 35 || share0 > 65) fail($sformatf("dual_rx: port 0 took %0d%% of the receive stream", share0));
    `WAIT_UNTIL(write_complete(8'h30) && write_complete(8'h31) && ctx_state[8'h30] == CTX_DONE
                && ctx_state[8'h31] == CTX_DONE, 20000, "both writes")

    // A TASK frame goes out whole behind its descriptor
    queue_command_frame(0, 1, FRAME_TASK);
    `WAIT_UNTIL(commands_received[0] == 1 && conn_state[0] == CONN_CLOSED, 6000, "the TASK frame")
    expect_protocol_error(1'b0, "dual_rx");

    // COMMAND frames arrive on port 1 while it streams DATA, so ACK and RRDY queue up behind each frame
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 idle before the full-duplex read")
    post_read(8'h32, 1, 1, 8192);
    `WAIT_UNTIL(ctx_sent[8'h32] >= 1024, 4000, "the first DATA frame of the full-duplex read")
    for (int i = 0; i < 6; i++) queue_command_frame(1, 1);
    `WAIT_UNTIL(ctx_state[8'h32] == CTX_DONE && commands_received[1] == 6, 20000, "the full-duplex read and its COMMAND frames")
    check_frame_counters("dual_rx");

    scenario_answer_pair(8'h3A, 1);
    scenario_answer_pair(8'h3B, 0);
    scenario_surplus_answers(8'h3D, 0);
    scenario_surplus_answers(8'h3E, 1);
    scenario_retire_both_ports(8'h33, 8'h34, 1);
    scenario_retire_both_ports(8'h35, 8'h36, 0);
    scenario_ack_timeout_port1(8'h3C);
    scenario_answer_delay_sweep();
    scenario_request_meets_answer(1, 8'h54, 8'h55, 8'h56);
    scenario_request_meets_answer(0, 8'h57, 8'h58, 8'h59);
    scenario_ready_patterns();
  endtask

  // Both ports receive while tready and stsq_ready follow fixed patterns: toggling every cycle, high one
  // cycle in three and high two cycles in three. The handshake monitor and the write checks see every beat
  // and every WRITE_DONE arrive once and in order.
  task automatic scenario_ready_patterns();
    int high [3] = '{1, 1, 2};
    int low [3] = '{1, 2, 1};
    int c;
    for (int i = 0; i < 3; i++) begin
      c = 8'h70 + 2 * i;
      axis_rx_ready_on = high[i];
      axis_rx_ready_off = low[i];
      stsq_ready_on = high[i];
      stsq_ready_off = low[(i + 1) % 3];
      post_write(c, 0, 0, 4096);
      post_write(c + 1, 1, 1, 4096);
      `WAIT_UNTIL(write_complete(c) && write_complete(c + 1) && ctx_state[c] == CTX_DONE && ctx_state[c + 1] == CTX_DONE,
                  20000, $sformatf("both writes with ready high %0d in %0d cycles", high[i], high[i] + low[i]))
    end
    axis_rx_ready_on = 0;
    stsq_ready_on = 0;
    expect_protocol_error(1'b0, "ready patterns");
  endtask

  task automatic test_errors();
    logic [31:0] value;
    int failed_expected;
    axis_rx_ready_percent = 70;

    // CRC and code errors on received DATA frames
    write_serial[0] = 1'b1;
    corrupt_crc_context[0] = 8'h20;
    corrupt_crc_offset[0] = 1024;
    corrupt_dword_context[0] = 8'h20;
    corrupt_dword_offset[0] = 2048;
    ring_write(REG_IRQ_ENABLE, 32'h2);
    post_write(8'h20, 0, 0, 4096);
    `WAIT_UNTIL(write_complete(8'h20) && ctx_state[8'h20] == CTX_DONE, 20000, "the write with receive errors")
    ring_expect(REG_PORT_BASE + 14'h08, 32'd2, 32'hFFFF_FFFF);
    ring_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
    if (!ring_irq_seen) fail("errors: ring_irq low with the receive error enabled");
    ring_write(REG_IRQ_STATUS, 32'h2);
    ring_expect(REG_IRQ_STATUS, 32'h0, 32'h2);
    wait_cycles(40);
    if (ring_irq_seen) fail("errors: ring_irq still high after the receive error was cleared");
    write_serial[0] = 1'b0;

    // NAK from the initiator
    nak_keys[1].push_back(8'h21 << 24 | 1024);
    post_read(8'h21, 1, 1, 3072);
    `WAIT_UNTIL(ctx_fail_offset[8'h21] >= 0 && conn_state[1] == CONN_CLOSED, 20000, "the NAKed read to stop")
    wait_cycles(200);
    failed_expected = (ctx_sent[8'h21] - 1024 + 1023) / 1024;
    if (ctx_failed_seen[8'h21] != failed_expected)
      fail($sformatf("errors: %0d FRAME_FAILED for the NAKed read, expected %0d", ctx_failed_seen[8'h21], failed_expected));
    if (ctx_done_count[8'h21] != 0) fail("errors: READ_DONE after a NAK");
    ring_expect(REG_PORT_BASE + 14'h20 + 14'h0C, 32'd1, 32'hFFFF_FFFF);

    // The rest resumes at the failed offset, a further READ continues after it, and ABORT starts over at 0
    post_read(8'h21, 1, 1, 2048);
    `WAIT_UNTIL(ctx_state[8'h21] == CTX_DONE, 10000, "the read resumed after the NAK")
    if (ctx_read_base[8'h21] != 1024 || ctx_sent[8'h21] != 3072)
      fail($sformatf("errors: resumed read covered %0d to %0d, expected 1024 to 3072", ctx_read_base[8'h21], ctx_sent[8'h21]));
    post_read(8'h21, 1, 1, 512);
    `WAIT_UNTIL(ctx_state[8'h21] == CTX_DONE, 10000, "the read after the resumed one")
    if (ctx_sent[8'h21] != 3584) fail($sformatf("errors: continued read ended at %0d, expected 3584", ctx_sent[8'h21]));
    post_abort(8'h21, 1);
    `WAIT_UNTIL(ctx_state[8'h21] == CTX_FREE, 4000, "ABORT_DONE")
    post_read(8'h21, 1, 1, 2048);
    `WAIT_UNTIL(ctx_state[8'h21] == CTX_DONE, 10000, "the read posted again after the abort")
    if (ctx_read_base[8'h21] != 0) fail("errors: the read after the abort did not start at offset 0");

    // Bad OPENs, an unknown primitive, then a good OPEN with a COMMAND
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle")
    out_main[0].push_back(primitive_out(32'h0000_7FBC));
    out_main[0].push_back(primitive_out(32'h5A5A_7FBC));
    out_main[0].push_back(primitive_out(32'h0100_32BC));
    send_model_open(0, 2, 0, 1'b1, OUR_ADDRESS, 3'd1, EXPECT_SILENCE, 8'h00);
    wait_cycles(300);
    if (conn_state[0] != CONN_OPENING) fail("errors: the DUT answered an OPEN with a bad CRC");
    conn_state[0] = CONN_CLOSED;
    send_model_open(0, 2, 0, 1'b0, OUR_ADDRESS ^ 64'h1, 3'd1, EXPECT_REJECT, REJECT_WRONG_DESTINATION);
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 2000, "OPEN_REJECT for a wrong destination")
    send_model_open(0, 2, 0, 1'b0, OUR_ADDRESS, 3'd2, EXPECT_REJECT, REJECT_PROTOCOL);
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 2000, "OPEN_REJECT for a wrong protocol")
    queue_command_frame(0, 2);
    `WAIT_UNTIL(commands_received[0] == 1 && conn_state[0] == CONN_CLOSED, 6000, "the COMMAND after the bad OPENs")

    // DATA frames at a wrong offset or for a context that is not a WRITE are ACKed and dropped
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the stray DATA frames")
    clear_protocol_error();
    auto_write_data[0] = 1'b0;
    post_write(8'h3E, 0, 0, 1184);
    `WAIT_UNTIL(ctx_xfer_seen[8'h3E] != 0, 4000, "the XFER_RDY of the checked write")
    queue_write_data(0, 0, 8'h3E, 1024, 160);
    queue_write_data(0, 0, 8'h3F, 0, 64);
    `WAIT_UNTIL(backlog[0].size() == 0 && pending_ack[0].size() == 0, 4000, "the stray DATA frames acknowledged")
    wait_cycles(100);
    expect_protocol_error(1'b1, "stray DATA");
    ctx_model_written[8'h3E] = 0;
    ctx_model_written[8'h3F] = 0;
    queue_write_data(0, 0, 8'h3E, 0, 1184);
    auto_write_data[0] = 1'b1;
    `WAIT_UNTIL(write_complete(8'h3E) && ctx_state[8'h3E] == CTX_DONE, 8000, "the write after the stray DATA frames")

    // A command for a busy context
    post_read(8'h22, 1, 1, 8192);
    wait_cycles(20);
    post_command(CMD_READ, 8'h22, 1, 1, 29'd1024, 1'b1);
    `WAIT_UNTIL(ctx_cmd_error_expected[8'h22] == 0 && ctx_state[8'h22] == CTX_DONE, 20000, "CMD_ERROR and the first read")
    if (ctx_sent[8'h22] != 8192) fail("errors: the refused command changed the busy context");

    scenario_break_wait();
    scenario_nak_keeps_entries(8'h02, 8'h06, 1'b0);
    scenario_nak_keeps_entries(8'h0A, 8'h00, 1'b1);
    scenario_failed_slot_free();
    scenario_frame_without_credit();
    scenario_overlong_frames();
    scenario_link_down();
    credit_gap[0] = 0;
    scenario_ack_never_left();

    scenario_break_unanswered(8'h44);
    scenario_eight_unacked_lost(8'h43);
    scenario_code_error_beside_eof();
    scenario_break_at_release(8'h45);
    scenario_control_disable(8'h46, 8'h4E);
    scenario_disabled_break(8'h4F);

    // Failures of a READ around a WRITE taken on the same context
    post_abort(8'h09, 0);
    `WAIT_UNTIL(ctx_state[8'h09] == CTX_FREE, 2000, "context 09 free")
    scenario_failure_after_write();
    scenario_flush_after_write();
  endtask

  task automatic test_fairness();
    int opens_before;
    // Commands for a context at or above the tag count, and an unknown opcode, are refused and change nothing
    opens_before = dut_open_total[0] + dut_open_total[1];
    post_command(CMD_READ, 200, 0, 0, 29'd1024, 1'b1);
    `WAIT_UNTIL(ctx_cmd_error_expected[200] == 0, 400, "CMD_ERROR for a READ of context 200")
    ctx_cmd_error_expected[200] = 0;
    post_command(CMD_ABORT, 200, 0, 0, 29'h0, 1'b1);
    `WAIT_UNTIL(ctx_cmd_error_expected[200] == 0, 400, "CMD_ERROR for an ABORT of context 200")
    ctx_cmd_error_expected[200] = 0;
    post_command(4'h5, 200 - NUM_TAGS, 0, 0, 29'd1024, 1'b1);
    `WAIT_UNTIL(ctx_cmd_error_expected[200 - NUM_TAGS] == 0, 400, "CMD_ERROR for an unknown opcode")
    post_command(CMD_READ, 8'h21, 0, 0, 29'd0, 1'b1);
    `WAIT_UNTIL(ctx_cmd_error_expected[8'h21] == 0, 400, "CMD_ERROR for a READ of length 0")
    ctx_cmd_error_expected[8'h21] = 0;
    post_command(CMD_WRITE, 8'h22, 1, 1, 29'd0, 1'b1);
    `WAIT_UNTIL(ctx_cmd_error_expected[8'h22] == 0, 400, "CMD_ERROR for a WRITE of length 0")
    ctx_cmd_error_expected[8'h22] = 0;
    wait_cycles(300);
    if (ctx_payload_requests[200] + ctx_payload_requests[200 - NUM_TAGS] + ctx_payload_requests[8'h21] != 0
        || dut_open_total[0] + dut_open_total[1] != opens_before)
      fail("fairness: a refused command started a transfer");

    // Length 0 for a READ whose frame waits for its ACK, and for a WRITE whose data has not come yet
    manual_ack[0] = 1'b1;
    auto_write_data[0] = 1'b0;
    post_read(8'h23, 0, 0, 1024);
    `WAIT_UNTIL(ctx_sent[8'h23] == 1024 && !dut_in_frame[0], 4000, "the frame of context 23")
    post_command(CMD_READ, 8'h23, 0, 0, 29'd0, 1'b1);
    `WAIT_UNTIL(ctx_cmd_error_expected[8'h23] == 0, 400, "CMD_ERROR for a READ of length 0 in flight")
    ctx_cmd_error_expected[8'h23] = 0;
    wait_cycles(100);
    manual_ack[0] = 1'b0;
    out_priority[0].push_back(primitive_out(PRIM_ACK));
    `WAIT_UNTIL(ctx_state[8'h23] == CTX_DONE, 2000, "READ_DONE of context 23")
    post_write(8'h24, 0, 0, 512);
    `WAIT_UNTIL(ctx_xfer_seen[8'h24] != 0, 2000, "the XFER_RDY of context 24")
    post_command(CMD_WRITE, 8'h24, 0, 0, 29'd0, 1'b1);
    `WAIT_UNTIL(ctx_cmd_error_expected[8'h24] == 0, 400, "CMD_ERROR for a WRITE of length 0 in flight")
    ctx_cmd_error_expected[8'h24] = 0;
    wait_cycles(200);
    if (ctx_payload_requests[8'h23] != 1 || ctx_sent[8'h23] != 1024)
      fail($sformatf("fairness: %0d payload requests and %0d bytes for context 23 after a refused READ of length 0",
                     ctx_payload_requests[8'h23], ctx_sent[8'h23]));
    auto_write_data[0] = 1'b1;
    post_abort(8'h23, 0);
    post_abort(8'h24, 0);
    `WAIT_UNTIL(ctx_state[8'h23] == CTX_FREE && ctx_state[8'h24] == CTX_FREE && conn_state[0] == CONN_CLOSED, 4000,
                "contexts 23 and 24 freed")

    // Length 0 after WRITE_DONE and READ_DONE, with the contexts no longer in flight. The refused commands are
    // taken while the connection waits out a long IDLE_TIMEOUT, and must leave nothing ready that would hold off
    // its DONE.
    ring_write(REG_IDLE_TIMEOUT, 32'd300);
    post_write(8'h25, 0, 0, 512);
    post_read(8'h26, 0, 0, 512);
    `WAIT_UNTIL(ctx_state[8'h25] == CTX_DONE && ctx_state[8'h26] == CTX_DONE, 4000, "the write and read before length 0")
    post_command(CMD_WRITE, 8'h25, 0, 0, 29'd0, 1'b1);
    post_command(CMD_READ, 8'h26, 0, 0, 29'd0, 1'b1);
    `WAIT_UNTIL(ctx_cmd_error_expected[8'h25] == 0 && ctx_cmd_error_expected[8'h26] == 0, 400,
                "CMD_ERROR for length 0 after the transfers")
    ctx_cmd_error_expected[8'h25] = 0;
    ctx_cmd_error_expected[8'h26] = 0;
    if (conn_state[0] != CONN_OPEN) fail("fairness: port 0 closed before the refused commands were taken");
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 600, "port 0 to close on IDLE_TIMEOUT after the refused commands")
    ring_write(REG_IDLE_TIMEOUT, 32'd64);
    wait_cycles(300);
    if (ctx_payload_requests[8'h26] != 1 || ctx_sent[8'h26] != 512)
      fail("fairness: a refused READ of length 0 after READ_DONE sent more DATA");
    post_abort(8'h25, 0);
    post_abort(8'h26, 0);
    `WAIT_UNTIL(ctx_state[8'h25] == CTX_FREE && ctx_state[8'h26] == CTX_FREE && conn_state[0] == CONN_CLOSED, 4000,
                "contexts 25 and 26 freed")

    // One short read in every group of 16 tags on each port
    for (int g = 0; g < NUM_TAGS / 16; g++) begin
      post_read(16 * g + 9, 0, 0, 64);
      post_read(16 * g + 13, 1, 1, 64);
    end
    for (int g = 0; g < NUM_TAGS / 16; g++) begin
      `WAIT_UNTIL(ctx_state[16 * g + 9] == CTX_DONE && ctx_state[16 * g + 13] == CTX_DONE, 6000, "the read in every tag group")
      post_abort(16 * g + 9, 0);
      post_abort(16 * g + 13, 1);
    end
    `WAIT_UNTIL(ctx_state_count(CTX_FREE) == NUM_TAGS && conn_state[0] == CONN_CLOSED && conn_state[1] == CONN_CLOSED, 6000,
                "every tag free before the rounds")

    fairness_round(0, 0);
    for (int c = 0; c < NUM_TAGS; c++) if (ctx_state[c] == CTX_DONE) post_response(c, 0, 0, 0, 0, 0);
    `WAIT_UNTIL(ctx_state_count(CTX_FREE) == NUM_TAGS, 20000, "every tag free after the first round")
    fairness_round(1, 1);
  endtask

  // Every tag of one port ready for one initiator at once, served in rotating order
  task automatic fairness_round(int p, int b);
    logic ok;
    int first;
    int accepted_before;
    axis_rx_ready_percent = 60;
    stsq_ready_percent = 50;
    open_policy[p][b] = POLICY_HOLD;
    credit_initial[p] = 8;
    ack_delay_min[p] = 1;
    ack_delay_max[p] = 3;
    served_order[p].delete();
    accepted_before = commands_accepted;
    for (int c = 0; c < NUM_TAGS; c++) begin
      if (c % 2 == p) post_write(c, p, b, 16);
      else post_response(c, p, b, 8'(c), 0, 0);
    end
    `WAIT_UNTIL(commands_accepted >= accepted_before + NUM_TAGS && conn_state[p] == CONN_HELD, 10000, "all tags posted")
    wait_cycles(200);
    open_policy[p][b] = POLICY_ACCEPT;
    release_held(p, 1'b1, 8'h00);
    `WAIT_UNTIL(served_order[p].size() == NUM_TAGS, 40000, "all tags served")
    ok = (served_order[p].size() == NUM_TAGS);
    first = (served_order[p].size() > 0) ? served_order[p][0] : 0;
    for (int k = 0; k < served_order[p].size(); k++) begin
      if (ok && served_order[p][k] != (first + k) % NUM_TAGS) begin
        fail($sformatf("fairness: port %0d frame %0d served tag %02h, expected %02h in rotating order", p, k,
                       served_order[p][k], (first + k) % NUM_TAGS));
        ok = 1'b0;
      end
    end
    `WAIT_UNTIL(ctx_state_count(CTX_FREE) + ctx_state_count(CTX_DONE) == NUM_TAGS, 20000, "every tag finished")
  endtask

  function automatic int ctx_state_count(int state);
    int n;
    n = 0;
    for (int c = 0; c < NUM_TAGS; c++) if (ctx_state[c] == state) n++;
    return n;
  endfunction

  task automatic test_ring();
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] frames_before;
    int opens_before;
    logic found;
    int tag;
    int tag2;
    // Register values after reset (the configuration wrote the address and enables)
    ring_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    ring_expect(REG_IDLE_TIMEOUT, 32'd64, 32'hFFFF_FFFF);
    ring_expect(REG_ACK_TIMEOUT, 32'd140000, 32'hFFFF_FFFF);
    ring_expect(REG_OPEN_TIMEOUT, 32'd140000, 32'hFFFF_FFFF);
    ring_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);
    ring_expect(REG_CONTROL, 32'h3, 32'hFFFF_FFFF);
    ring_expect(REG_SAS_ADDR_HI, OUR_ADDRESS[63:32], 32'hFFFF_FFFF);
    ring_expect(REG_SAS_ADDR_LO, OUR_ADDRESS[31:0], 32'hFFFF_FFFF);
    ring_expect(REG_ADDR_VALID_LO, 32'hF, 32'hFFFF_FFFF);
    ring_expect(REG_ADDR_VALID_HI, 32'h0, 32'hFFFF_FFFF);
    ring_expect(REG_PORT_BASE + 14'h10, 32'h1, 32'h3);
    ring_expect(REG_PORT_BASE + 14'h30, 32'h1, 32'h3);

    // Read and write back
    ring_write(REG_IDLE_TIMEOUT, 32'd200);
    ring_expect(REG_IDLE_TIMEOUT, 32'd200, 32'hFFFF_FFFF);
    ring_write(REG_ACK_TIMEOUT, 32'h0001_2345);
    ring_expect(REG_ACK_TIMEOUT, 32'h0001_2345, 32'hFFFF_FFFF);
    ring_write(REG_OPEN_TIMEOUT, 32'h0002_3456);
    ring_expect(REG_OPEN_TIMEOUT, 32'h0002_3456, 32'hFFFF_FFFF);

    // Address table entry 37: write, read back, invalidate
    ring_write(REG_ADDR_INDEX, 32'd37);
    ring_write(REG_ADDR_HI, 32'hA1B2_C3D4);
    ring_write(REG_ADDR_LO, 32'hE5F6_0718);
    ring_write(REG_ADDR_CMD, 32'h1);
    ring_expect(REG_ADDR_VALID_HI, 32'h20, 32'hFFFF_FFFF);
    ring_write(REG_ADDR_HI, 32'h0);
    ring_write(REG_ADDR_LO, 32'h0);
    ring_write(REG_ADDR_CMD, 32'h2);
    ring_expect(REG_ADDR_HI, 32'hA1B2_C3D4, 32'hFFFF_FFFF);
    ring_expect(REG_ADDR_LO, 32'hE5F6_0718, 32'hFFFF_FFFF);
    ring_write(REG_ADDR_CMD, 32'h4);
    ring_expect(REG_ADDR_VALID_HI, 32'h0, 32'hFFFF_FFFF);
    ring_write(REG_ADDR_INDEX, 32'd1);
    ring_write(REG_ADDR_CMD, 32'h2);
    ring_expect(REG_ADDR_HI, INITIATOR_ADDRESS[1][63:32], 32'hFFFF_FFFF);
    ring_expect(REG_ADDR_LO, INITIATOR_ADDRESS[1][31:0], 32'hFFFF_FFFF);

    // Bad addresses and writes to read-only registers
    ring_expect_status(RING_READ, 14'h03C, 2);
    ring_expect_status(RING_READ, 14'h100, 2);
    ring_expect_status(RING_READ, 14'h3FFC, 2);
    ring_expect_status(RING_WRITE, REG_ID, 2);
    ring_expect_status(RING_WRITE, REG_PORT_BASE + 14'h10, 2);
    ring_expect_status(RING_WRITE, REG_ADDR_VALID_LO, 2);

    // Forwarding: a request with hop 2 leaves with hop 1, a response passes unchanged, op 0 is dropped
    tag = ring_send_message(RING_READ, 2, 0, REG_ID, 32'hCAFE_0001, 1'b1);
    ring_wait_message({RING_READ, 6'd1, 8'(tag), 2'b00, REG_ID}, 32'hFFFF_FFFF, 100, header, data, found);
    if (!found) fail("ring: request with hop 2 not forwarded with hop 1");
    else if (data != 32'hCAFE_0001) fail($sformatf("ring: forwarded data %08h", data));
    tag = ring_send_message(RING_WRITE, 5, 0, 14'h0123, 32'hCAFE_0002, 1'b1);
    ring_wait_message({RING_WRITE, 6'd4, 8'(tag), 2'b00, 14'h0123}, 32'hFFFF_FFFF, 100, header, data, found);
    if (!found || data != 32'hCAFE_0002) fail("ring: write with hop 5 not forwarded with hop 4");
    tag = ring_send_message(RING_RESPONSE, 7, 2, 14'h0456, 32'hCAFE_0003, 1'b1);
    ring_wait_message({RING_RESPONSE, 6'd7, 8'(tag), 2'd2, 14'h0456}, 32'hFFFF_FFFF, 100, header, data, found);
    if (!found || data != 32'hCAFE_0003) fail("ring: response message not forwarded unchanged");
    void'(ring_send_message(2'b00, 0, 0, REG_CONTROL, 32'hCAFE_0004, 1'b1));
    tag = ring_send_message(RING_READ, 3, 0, REG_CONTROL, 32'hCAFE_0005, 1'b0);
    tag2 = ring_send_message(RING_READ, 0, 0, REG_ID, 32'h0, 1'b1);
    ring_wait_message({RING_READ, 6'd2, 8'(tag), 2'b00, REG_CONTROL}, 32'hFFFF_FFFF, 100, header, data, found);
    if (!found || data != 32'hCAFE_0005) fail("ring: back-to-back forward failed");
    ring_wait_message({RING_RESPONSE, 6'd0, 8'(tag2), 2'b00, REG_ID}, 32'hFFFF_FFFF, 200, header, data, found);
    if (!found || data != ID_VALUE) fail("ring: read after a forwarded message failed");
    wait_cycles(200);
    if (ring_message_header.size() != 0)
      fail($sformatf("ring: invalid message produced output %08h", ring_message_header[0]));
    ring_message_header.delete();
    ring_message_data.delete();

    // Busy: a second request while the first waits for the core
    tag = ring_send_message(RING_READ, 0, 0, REG_ID, 32'h0, 1'b0);
    tag2 = ring_send_message(RING_READ, 0, 0, REG_CONTROL, 32'h0, 1'b1);
    ring_wait_message({RING_RESPONSE, 6'd0, 8'(tag), 2'b00, REG_ID}, 32'hFFFF_FFFF, 200, header, data, found);
    if (!found || data != ID_VALUE) fail("ring: first of two back-to-back reads failed");
    ring_wait_message({RING_RESPONSE, 6'd0, 8'(tag2), 2'b00, REG_CONTROL}, 32'hFFFF_3FFF, 200, header, data, found);
    if (!found) fail("ring: no answer to the second back-to-back read");
    else if (header[15:14] != 2'd3) fail($sformatf("ring: second back-to-back read status %0d, expected 3 (busy)", header[15:14]));

    // Interrupt: status queue not empty, then link change
    stsq_ready_percent = 0;
    ring_write(REG_IRQ_ENABLE, 32'h1);
    wait_cycles(20);
    if (ring_irq_seen) fail("ring: ring_irq high with the status queue empty");
    post_abort(8'h05, 0);
    wait_cycles(100);
    if (!ring_irq_seen) fail("ring: ring_irq low with a status event waiting");
    ring_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    stsq_ready_percent = 100;
    `WAIT_UNTIL(ctx_state[8'h05] == CTX_FREE, 400, "ABORT_DONE of a free context")
    wait_cycles(60);
    if (ring_irq_seen) fail("ring: ring_irq high after the status queue drained");
    ring_write(REG_IRQ_ENABLE, 32'h4);
    link_up[1] = 1'b0;
    wait_cycles(60);
    link_up[1] = 1'b1;
    wait_cycles(100);
    if (!ring_irq_seen) fail("ring: ring_irq low after a link change");
    ring_expect(REG_IRQ_STATUS, 32'h4, 32'h4);
    ring_write(REG_IRQ_STATUS, 32'h4);
    ring_expect(REG_IRQ_STATUS, 32'h0, 32'h4);
    wait_cycles(60);
    if (ring_irq_seen) fail("ring: ring_irq high after the link change was cleared");
    if (link_change_count < 2) fail($sformatf("ring: %0d LINK_CHANGE events for a link drop and return", link_change_count));
    ring_expect(REG_PORT_BASE + 14'h30, 32'h1, 32'h3);

    // Counters after traffic on port 0
    ring_read(REG_PORT_BASE + 14'h04, frames_before);
    opens_before = model_open_count[0];
    post_read(8'h06, 0, 0, 2048);
    queue_command_frame(0, 0);
    `WAIT_UNTIL(ctx_state[8'h06] == CTX_DONE && commands_received[0] == 1 && conn_state[0] == CONN_CLOSED, 10000,
                "port 0 traffic")
    check_frame_counters("ring");
    ring_read(REG_PORT_BASE + 14'h04, data);
    if (data - frames_before != 1 && data - frames_before != 1 + model_open_count[0] - opens_before)
      fail($sformatf("ring: PORT0_FRAMES_RX went from %0d to %0d, expected 1 COMMAND frame", frames_before, data));
    ring_expect(REG_PORT_BASE + 14'h08, 32'h0, 32'hFFFF_FFFF);
    ring_expect(REG_PORT_BASE + 14'h0C, 32'h0, 32'hFFFF_FFFF);

    ring_status_backlog();
    ring_disabled_port();
    ring_full_table();
  endtask

  // Status events held back by a full FIFO
  task automatic ring_status_backlog();
    stsq_ready_percent = 0;
    for (int c = 8'h40; c < 8'h4C; c++) post_abort(c, c % 2);
    wait_cycles(400);
    stsq_ready_percent = 100;
    `WAIT_UNTIL(ctx_state_count(CTX_ABORT) == 0, 2000, "the ABORT_DONE events held back by the full status queue")
  endtask

  // A disabled port with its PHY link up answers OPEN with OPEN_REJECT (RETRY)
  task automatic ring_disabled_port();
    int changes_before;
    changes_before = link_change_count;
    send_model_open(1, 1, 0, 1'b0, OUR_ADDRESS ^ 64'h100, 3'd1, EXPECT_REJECT, REJECT_WRONG_DESTINATION);
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 2000, "OPEN_REJECT for a wrong destination on port 1")
    ring_write(REG_CONTROL, 32'h1);
    wait_cycles(50);
    send_model_open(1, 1, 0, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_REJECT, REJECT_RETRY);
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 2000, "OPEN_REJECT from the disabled port")
    ring_expect(REG_PORT_BASE + 14'h30, 32'h0, 32'h3);
    ring_write(REG_CONTROL, 32'h3);
    wait_cycles(50);
    ring_expect(REG_PORT_BASE + 14'h30, 32'h1, 32'h3);
    if (link_change_count != changes_before + 2)
      fail($sformatf("ring: %0d LINK_CHANGE events for disabling and enabling port 1", link_change_count - changes_before));
  endtask

  // Unknown initiator with the address table full, then with two entries free
  task automatic ring_full_table();
    ring_write(REG_ADDR_HI, 32'h5000_EEEE);
    for (int i = 4; i < 64; i++) begin
      ring_write(REG_ADDR_INDEX, 32'(i));
      ring_write(REG_ADDR_LO, 32'(i));
      ring_write(REG_ADDR_CMD, 32'h1);
    end
    ring_expect(REG_ADDR_VALID_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    ring_expect(REG_ADDR_VALID_HI, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    send_model_open(0, 5, 0, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_REJECT, REJECT_RETRY);
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 2000, "OPEN_REJECT with the address table full")
    ring_write(REG_ADDR_INDEX, 32'd50);
    ring_write(REG_ADDR_CMD, 32'h4);
    ring_write(REG_ADDR_INDEX, 32'd45);
    ring_write(REG_ADDR_CMD, 32'h4);
    wait_cycles(60);
    send_model_open(0, 5, 0, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_ACCEPT, 8'h00);
    `WAIT_UNTIL(new_initiator_seen[5] == 1 && conn_state[0] == CONN_CLOSED, 6000, "initiator 5 learned")
    if (dut_index[5] != 45) fail($sformatf("ring: initiator 5 learned at index %0d, expected the lowest free entry 45", dut_index[5]));
    ring_write(REG_ADDR_INDEX, 32'd45);
    ring_write(REG_ADDR_CMD, 32'h2);
    ring_expect(REG_ADDR_HI, INITIATOR_ADDRESS[5][63:32], 32'hFFFF_FFFF);
    ring_expect(REG_ADDR_LO, INITIATOR_ADDRESS[5][31:0], 32'hFFFF_FFFF);
  endtask

  // PORTn_FRAMES_TX counts SSP frames only
  task automatic check_frame_counters(string what);
    logic [31:0] value;
    for (int p = 0; p < 2; p++) begin
      ring_read(REG_PORT_BASE + 14'(32 * p), value);
      if (value != dut_frame_total[p])
        fail($sformatf("%s: PORT%0d_FRAMES_TX %0d, the DUT sent %0d SSP frames", what, p, value, dut_frame_total[p]));
    end
  endtask

  task automatic test_core_reset();
    int status;
    logic [31:0] data;
    int tag;
    logic [31:0] header;
    logic found;
    auto_response = 1'b0;
    axis_rx_ready_percent = 75;
    post_read(8'h20, 1, 1, 8192);
    post_write(8'h21, 0, 0, 8192);
    `WAIT_UNTIL(ctx_sent[8'h20] >= 2048 && ctx_received[8'h21] >= 2048, 8000, "traffic before the core reset")

    // A ring request in flight when the core reset comes
    tag = ring_send_message(RING_READ, 0, 0, REG_CONTROL, 32'h0, 1'b1);
    @(ring_tick_done);
    @(ring_tick_done);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    clear_bench_state();
    expect_marker = 1'b1;
    junk_beat_pending = 1'b1;
    ring_wait_message({RING_RESPONSE, 6'd0, 8'(tag), 2'b00, REG_CONTROL}, 32'hFFFF_3FFF, 200, header, data, found);
    if (!found) fail("core_reset: no answer to the ring request in flight at the reset");
    else if (header[15:14] != 2'd0 && header[15:14] != 2'd1)
      fail($sformatf("core_reset: in-flight ring request status %0d", header[15:14]));
    ring_access(RING_READ, REG_ID, 32'h0, status, data);
    if (status != 1) fail($sformatf("core_reset: ring read in core reset gave status %0d, expected 1", status));
    ring_access(RING_WRITE, REG_IDLE_TIMEOUT, 32'd77, status, data);
    if (status != 1) fail($sformatf("core_reset: ring write in core reset gave status %0d, expected 1", status));

    // A command waits at the queue so it is taken in the first cycle that cmdq_ready is high
    dut_index[1] = 1;
    post_read(8'h22, 1, 1, 2048);
    reset_command_pending = 1'b1;
    first_cmdq_ready_cycle = -1;
    wait_cycles(30);

    // The buffer manager and firmware stall across the release, so the marker must wait with valid held
    axis_rx_ready_percent = 0;
    stsq_ready_percent = 0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    note("core reset released");
    // This request reaches the core while its register file is still coming out of reset
    wait_cycles(10);
    if (!axis_rx_tvalid || axis_rx_tuser[11:9] != KIND_RESET_MARKER)
      fail("core_reset: RESET_MARKER not presented within 10 cycles of the release");
    axis_rx_ready_percent = 75;
    stsq_ready_percent = 100;
    note("ring read of ID sent");
    ring_access(RING_READ, REG_ID, 32'h0, status, data);
    if (status == 0 && data != ID_VALUE) fail($sformatf("core_reset: ID reads %08h right after reset", data));
    else if (status != 0 && status != 1) fail($sformatf("core_reset: ring read right after reset gave status %0d", status));
    `WAIT_UNTIL(marker_count == 2 && !junk_beat_pending, 400, "RESET_MARKER and the first axis_tx beat after reset")
    `WAIT_UNTIL(first_cmdq_accept_cycle >= 0, 400, "the command held over the reset")
    if (first_cmdq_accept_cycle != first_cmdq_ready_cycle)
      fail($sformatf("core_reset: command taken in cycle %0d, cmdq_ready first high in cycle %0d", first_cmdq_accept_cycle,
                     first_cmdq_ready_cycle));

    // Configuration returned to reset values
    ring_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF);
    ring_expect(REG_IDLE_TIMEOUT, 32'd64, 32'hFFFF_FFFF);
    ring_expect(REG_SAS_ADDR_HI, 32'h0, 32'hFFFF_FFFF);
    ring_expect(REG_ADDR_VALID_LO, 32'h0, 32'hFFFF_FFFF);
    configure(2'b11);
    post_write(8'h21, 0, 0, 4096);
    `WAIT_UNTIL(ctx_state[8'h22] == CTX_DONE && write_complete(8'h21) && ctx_state[8'h21] == CTX_DONE, 20000,
                "traffic after the core reset")
    if (marker_count != 2) fail($sformatf("core_reset: %0d RESET_MARKER beats", marker_count));
    core_reset_asleep();
    core_reset_interrupt();
  endtask

  // ring_irq follows a change within about three clk_ring cycles, which is no exact bound. The fall in a core reset
  // is allowed four, as many as the ring side may take to see the release.
  localparam int IRQ_FALL_RING_CYCLES = 4;
  localparam int IRQ_RESET_RING_CYCLES = 24;

  // From tests/cases/reset_core_ring_irq.txt: a core reset in mid-traffic with ring_irq high. The sample at a
  // clk_ring edge holds what the edge before it registered, so a high sample at edge k means ring_irq was still
  // high until edge k.
  task automatic core_reset_interrupt();
    int status;
    int changes_before;
    int markers_before;
    int high_until;
    logic fell;
    logic rose_again;
    logic irq_seen;
    logic [31:0] data;

    // Interrupt from a link change on port 1
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && conn_state[1] == CONN_CLOSED, 6000,
                "both ports idle before the interrupt")
    ring_write(REG_IRQ_STATUS, 32'hE);
    ring_write(REG_IRQ_ENABLE, 32'h4);
    changes_before = link_change_count;
    link_up[1] = 1'b0;
    wait_cycles(60);
    link_up[1] = 1'b1;
    `WAIT_UNTIL(link_change_count == changes_before + 2, 400, "LINK_CHANGE for the drop and return of port 1")
    wait_cycles(100);
    if (!ring_irq_seen) fail("core_reset: ring_irq low after a link change with IRQ_ENABLE bit 2 set");
    ring_expect(REG_IRQ_STATUS, 32'h4, 32'h4);

    // Traffic on both ports
    post_read(8'h26, 0, 0, 8192);
    post_write(8'h27, 1, 1, 8192);
    `WAIT_UNTIL(ctx_sent[8'h26] >= 2048 && ctx_received[8'h27] >= 2048, 8000,
                "traffic before the core reset with ring_irq high")
    if (!ring_irq_seen) fail("core_reset: ring_irq low in traffic before the core reset");

    // Core reset with the ring side running
    markers_before = marker_count;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    clear_bench_state();
    expect_marker = 1'b1;
    junk_beat_pending = 1'b1;
    high_until = 0;
    fell = 1'b0;
    rose_again = 1'b0;
    for (int k = 1; k <= IRQ_RESET_RING_CYCLES; k++) begin
      @(ring_tick_done);
      if (ring_irq_seen) begin
        high_until = k;
        if (fell) rose_again = 1'b1;
      end else begin
        fell = 1'b1;
      end
    end
    note($sformatf("core_reset: ring_irq high until clk_ring edge %0d of %0d in the core reset", high_until,
                   IRQ_RESET_RING_CYCLES));
    if (!fell)
      fail($sformatf("core_reset: ring_irq high through %0d clk_ring cycles of core reset", IRQ_RESET_RING_CYCLES));
    else if (high_until > IRQ_FALL_RING_CYCLES)
      fail($sformatf("core_reset: ring_irq high until clk_ring edge %0d of the core reset, limit %0d", high_until,
                     IRQ_FALL_RING_CYCLES));
    if (rose_again) fail("core_reset: ring_irq rose again in the core reset");

    // Release, then the reset values
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    watch_irq(200, irq_seen);
    if (irq_seen) fail("core_reset: ring_irq high after the release of a core reset");
    `WAIT_UNTIL(marker_count == markers_before + 1 && !junk_beat_pending && !tx_job_active && tx_jobs.size() == 0, 400,
                "RESET_MARKER and its echo after the core reset with ring_irq high")
    status = -1;
    for (int i = 0; i < 8 && status != 0; i++) ring_access(RING_READ, REG_ID, 32'h0, status, data);
    if (status != 0) fail($sformatf("core_reset: ring read of ID gave status %0d after the release", status));
    ring_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF);
    ring_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);
    watch_irq(60, irq_seen);
    if (irq_seen) fail("core_reset: ring_irq high with IRQ_STATUS and IRQ_ENABLE at their reset values");

    // Traffic after the reset
    configure(2'b11);
    post_read(8'h2A, 0, 0, 2048);
    post_write(8'h2B, 1, 1, 2048);
    `WAIT_UNTIL(ctx_state[8'h2A] == CTX_DONE && write_complete(8'h2B) && ctx_state[8'h2B] == CTX_DONE, 20000,
                "traffic after the core reset with ring_irq high")
  endtask

  task automatic test_ring_reset();
    logic [31:0] data;
    logic [31:0] header;
    logic found;
    int tag;
    ring_write(REG_IDLE_TIMEOUT, 32'd100);
    ring_write(REG_IRQ_ENABLE, 32'h5);
    post_read(8'h28, 1, 1, 8192);
    post_write(8'h29, 0, 0, 8192);
    `WAIT_UNTIL(ctx_sent[8'h28] >= 2048 && ctx_received[8'h29] >= 1024, 8000, "traffic before the ring reset")

    // Reset the ring node with a request in flight
    void'(ring_send_message(RING_READ, 0, 0, REG_CONTROL, 32'h0, 1'b1));
    @(ring_tick_done);
    @(ring_tick_done);
    @(ring_tick_done);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_send.delete();
    repeat (6) @(negedge clk_ring);
    ring_message_header.delete();
    ring_message_data.delete();

    // The first message after release is sampled in the first cycle the node is out of reset
    tag = ring_send_message(RING_READ, 0, 0, REG_IDLE_TIMEOUT, 32'h0, 1'b1);
    rst_ring_n = 1'b1;
    ring_wait_message({RING_RESPONSE, 6'd0, 8'(tag), 2'b00, REG_IDLE_TIMEOUT}, 32'hFFFF_3FFF, 200, header, data, found);
    if (!found) fail("ring_reset: no answer to the access in the first cycle after reset");
    else if (header[15:14] != 0 || data != 32'd100)
      fail($sformatf("ring_reset: first access after reset status %0d data %0d", header[15:14], data));

    `WAIT_UNTIL(ctx_state[8'h28] == CTX_DONE && write_complete(8'h29) && ctx_state[8'h29] == CTX_DONE, 20000,
                "traffic across the ring reset")
    ring_expect(REG_CONTROL, 32'h3, 32'hFFFF_FFFF);
    ring_expect(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF);
    ring_expect(REG_SAS_ADDR_LO, OUR_ADDRESS[31:0], 32'hFFFF_FFFF);
    ring_expect(REG_ADDR_VALID_LO, 32'hF, 32'hFFFF_FFFF);
  endtask

  task automatic test_response_abort();
    int requests_before;
    int opens_before;
    scenario_squash_on_cancel();
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle after the squash scenario")
    // RESPONSE with sense data and with response data
    post_response(8'h30, 0, 0, 8'h02, 2, 96);
    post_response(8'h31, 1, 1, 8'h00, 1, 4);
    post_response(8'h32, 1, 1, 8'h02, 2, 1020);
    `WAIT_UNTIL(ctx_state[8'h30] == CTX_FREE && ctx_state[8'h31] == CTX_FREE && ctx_state[8'h32] == CTX_FREE, 10000,
                "the RESPONSE frames with data")

    // ABORT of a context whose payload is loaded while its OPEN is held
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 to close")
    open_policy[1][1] = POLICY_HOLD;
    post_read(8'h33, 1, 1, 2048);
    `WAIT_UNTIL(conn_state[1] == CONN_HELD && ctx_payload_requests[8'h33] >= 2 && tx_jobs.size() == 0 && !tx_job_active,
                6000, "the aborted read loaded")
    wait_cycles(50);
    post_abort(8'h33, 1);
    `WAIT_UNTIL(ctx_state[8'h33] == CTX_FREE, 4000, "ABORT_DONE of the loaded context")
    open_policy[1][1] = POLICY_ACCEPT;
    release_held(1, 1'b1, 8'h00);
    post_read(8'h34, 1, 1, 2048);
    `WAIT_UNTIL(ctx_state[8'h34] == CTX_DONE, 10000, "the read after the abort")
    if (ctx_sent[8'h33] != 0) fail("response_abort: DATA of the aborted context was sent");

    // ABORT while the payload answer is on its way, so the late payload must be discarded
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 idle before the late payload")
    slow_request_context = 8'h37;
    slow_request_offset = 0;
    slow_request_wait = 200;
    post_read(8'h37, 1, 1, 1024);
    `WAIT_UNTIL(ctx_payload_requests[8'h37] >= 1, 2000, "the payload request of the aborted read")
    post_abort(8'h37, 1);
    `WAIT_UNTIL(ctx_state[8'h37] == CTX_FREE, 2000, "ABORT_DONE with the payload in flight")
    post_read(8'h38, 1, 1, 2048);
    `WAIT_UNTIL(ctx_state[8'h38] == CTX_DONE && !tx_job_active && tx_jobs.size() == 0, 10000, "the read after the late payload")
    if (ctx_sent[8'h37] != 0) fail("response_abort: DATA of the context aborted with its payload in flight was sent");

    // After OPEN_REJECT the slots loaded for initiator 2 are freed for initiator 3
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 to close")
    open_policy[0][2] = POLICY_HOLD;
    opens_before = dut_open_log[0].size();
    post_read(8'h35, 0, 2, 2048);
    `WAIT_UNTIL(conn_state[0] == CONN_HELD && ctx_payload_requests[8'h35] >= 2 && tx_jobs.size() == 0 && !tx_job_active,
                6000, "the rejected read loaded")
    requests_before = ctx_payload_requests[8'h35];
    post_read(8'h36, 0, 3, 2048);
    wait_cycles(300);
    if (ctx_payload_requests[8'h36] != 0) fail("response_abort: payload for initiator 3 fetched while both slots were loaded");
    open_policy[0][2] = POLICY_ACCEPT;
    release_held(0, 1'b0, REJECT_RETRY);
    `WAIT_UNTIL(ctx_state[8'h36] == CTX_DONE, 10000, "initiator 3's read after the reject")
    if (dut_open_log[0].size() > opens_before + 1 && dut_open_log[0][opens_before + 1] != 3)
      fail($sformatf("response_abort: the OPEN after the reject went to initiator %0d", dut_open_log[0][opens_before + 1]));
    `WAIT_UNTIL(ctx_state[8'h35] == CTX_DONE, 10000, "initiator 2's read")
    if (ctx_payload_requests[8'h35] < requests_before + 1)
      fail("response_abort: the rejected initiator's payload was not fetched again");

    scenario_abort_sweep(0, 8'h40);
    scenario_abort_sweep(1, 8'h56);
    scenario_abort_sweep(0, 8'h40, 8'h6C);
    scenario_stall_at_open();

    // A read with the PHY taking a word in every cycle, so the payload FIFO runs at its fastest
    tx_always_ready[0] = 1'b1;
    post_read(8'h3A, 0, 0, 4096);
    `WAIT_UNTIL(ctx_state[8'h3A] == CTX_DONE, 6000, "the read at full transmit rate")
    tx_always_ready[0] = 1'b0;

    test_transmit_slots();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Transmit slots, the outstanding FIFO and failure reporting
  // ---------------------------------------------------------------------------------------------

  task automatic add_answer_rule(int c, int offset, int wait_time, int error_beat);
    answer_rule_context.push_back(c);
    answer_rule_offset.push_back(offset);
    answer_rule_wait.push_back(wait_time);
    answer_rule_error_beat.push_back(error_beat);
  endtask

  // From tests/cases/sched_open_crossing.txt: the block's OPEN to initiator 0 meets initiator 0's own OPEN as a
  // connection to initiator 1 closes. The crossing OPEN wins (AWT 1) and follows the CLOSE exchange at a swept
  // distance, so that it meets the block's OPEN while the address is read, while it is sent and while it waits.
  task automatic scenario_open_crossing();
    int conn_before;
    int requests_before;
    int failures_before;
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 idle before the crossing OPENs")
    ring_write(REG_IDLE_TIMEOUT, 32'd2000);
    for (int delay = 0; delay < 32; delay += 2) begin
      failures_before = failures;
      conn_before = conn_number[1];
      queue_command_frame(1, 1);
      `WAIT_UNTIL(conn_state[1] == CONN_OPEN && conn_initiator[1] == 1 && expected_command_initiator[1].size() == 0,
                  2000, "initiator 1's connection on port 1")
      requests_before = ctx_payload_requests[8'h70];
      open_policy[1][0] = POLICY_HOLD;
      post_read(8'h70, 1, 0, 1024);
      wait_loaded(8'h70, requests_before + 1);

      // Initiator 1 ends its connection, and initiator 0 opens after the CLOSE exchange
      out_main[1].push_back(primitive_out(PRIM_DONE));
      model_done[1] = 1'b1;
      `WAIT_UNTIL(conn_number[1] > conn_before, 2000, "initiator 1's connection to close")
      wait_cycles(delay);
      if (conn_state[1] == CONN_CLOSED || conn_state[1] == CONN_HELD)
        send_model_open(1, 0, 1, 1'b0, OUR_ADDRESS, 3'd1, EXPECT_ACCEPT, 8'h00);
      open_policy[1][0] = POLICY_ACCEPT;
      `WAIT_UNTIL(ctx_state[8'h70] == CTX_DONE, 4000, "the read after the crossing OPENs")
      if (ctx_payload_requests[8'h70] != requests_before + 1)
        fail($sformatf("open_crossing: the loaded payload of context 70 was fetched %0d times, initiator 0's OPEN %0d cycles after the CLOSE",
                       ctx_payload_requests[8'h70] - requests_before, delay));
      if (conn_number[1] != conn_before + 1 || conn_initiator[1] != 0)
        fail($sformatf("open_crossing: context 70 did not go out in initiator 0's connection, OPEN %0d cycles after the CLOSE",
                       delay));
      if (conn_state[1] == CONN_OPEN && !model_done[1]) begin
        out_main[1].push_back(primitive_out(PRIM_DONE));
        model_done[1] = 1'b1;
      end
      `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "initiator 0's connection to close")
      if (failures > failures_before) break;
    end
    ring_write(REG_IDLE_TIMEOUT, 32'd64);
  endtask

  // From tests/cases/sched_reject_meets_answer.txt: initiator 0 rejects the block's OPEN, held for a RESPONSE, as a
  // two-frame READ on the port asks for its payload. The reject is swept over the two requests, so that one slot
  // is flushed while the other is reserved after the reject and keeps its frame.
  task automatic scenario_reject_meets_answer();
    int failures_before;
    int taken;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the reject sweep")
    for (int delay = 10; delay < 40; delay++) begin
      failures_before = failures;
      open_policy[0][0] = POLICY_HOLD;
      post_response(8'h72, 0, 0, 8'h00, 0, 0);
      `WAIT_UNTIL(conn_state[0] == CONN_HELD, 4000, "the OPEN held for the reject sweep")
      post_read(8'h71, 0, 0, 1796);
      `WAIT_UNTIL(ctx_state[8'h71] == CTX_READ, 200, "the READ of the reject sweep taken")
      taken = cyc;
      wait_until_cycle(taken + delay);
      open_policy[0][0] = POLICY_ACCEPT;
      release_held(0, 1'b0, REJECT_RETRY);
      `WAIT_UNTIL(context_settled(8'h71) && ctx_state[8'h72] == CTX_FREE && conn_state[0] == CONN_CLOSED
                  && !tx_job_active && tx_jobs.size() == 0, 6000, "the read and the RESPONSE after the reject")
      if (ctx_sent[8'h71] != 1796 || ctx_state[8'h71] != CTX_DONE)
        fail($sformatf("reject_meets_answer: %0d of 1796 bytes of context 71 sent in order (state %0d), reject %0d cycles after the READ",
                       ctx_sent[8'h71], ctx_state[8'h71], delay));
      post_abort(8'h71, 0);
      `WAIT_UNTIL(ctx_state[8'h71] == CTX_FREE, 2000, "ABORT_DONE of the read of the reject sweep")
      if (failures > failures_before) break;
    end
  endtask

  // From tests/cases/sched_flush_two_slots.txt: after a reject both transmit slots of port 1 wait for their
  // answers, slot 1 a READ whose answer ends in a payload error and slot 0 RESPONSE data that lands a swept number
  // of cycles later
  task automatic scenario_flush_two_slots();
    int requests_before;
    int failures_before;
    int deadline;
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 idle before the two flushes")
    for (int delay = 0; delay < 16; delay++) begin
      failures_before = failures;
      // A read of context 73 takes slot 0 and brings up the OPEN, which initiator 0 holds
      open_policy[1][0] = POLICY_HOLD;
      requests_before = ctx_payload_requests[8'h73];
      post_read(8'h73, 1, 0, 1024);
      wait_loaded(8'h73, requests_before + 1);
      `WAIT_UNTIL(conn_state[1] == CONN_HELD, 2000, "the OPEN held for the two flushes")

      // Context 03 asks into slot 1, the ABORT of context 73 frees slot 0 for context 02's RESPONSE data
      add_answer_rule(8'h03, 0, 120, 0);
      post_read(8'h03, 1, 0, 1024);
      `WAIT_UNTIL(payload_request_cycle[8'h03].exists(request_key(0, 0)), 2000, "the request of context 03")
      post_abort(8'h73, 1);
      `WAIT_UNTIL(ctx_state[8'h73] == CTX_FREE, 2000, "ABORT_DONE of context 73")
      add_answer_rule(8'h02, 0, delay, -1);
      post_response(8'h02, 1, 0, 8'h02, 2, 16);
      `WAIT_UNTIL(payload_request_cycle[8'h02].exists(request_key(1, 0)), 2000,
                  "the request of context 02")
      if (tx_job_active && tx_job.context_index == 8'h03 && tx_job_wait == 0)
        fail("flush_two_slots: the answer for context 03 started before the reject");
      open_policy[1][0] = POLICY_ACCEPT;
      release_held(1, 1'b0, REJECT_RETRY);

      deadline = cyc + 4000;
      while (!(ctx_state[8'h03] == CTX_FAILED && ctx_state[8'h02] == CTX_FREE && conn_state[1] == CONN_CLOSED
               && !tx_job_active && tx_jobs.size() == 0) && cyc < deadline)
        @(tick_done);
      if (ctx_failed_seen[8'h03] != 1 || fail_status_cause[8'h03][0] != 4 || fail_status_offset[8'h03][0] != 0)
        fail($sformatf("flush_two_slots: %0d FRAME_FAILED for context 03 after its payload error, expected one (DATA, cause 4, offset 0), RESPONSE data %0d cycles behind its answer",
                       ctx_failed_seen[8'h03], delay));
      if (ctx_state[8'h02] != CTX_FREE)
        fail($sformatf("flush_two_slots: context 02's RESPONSE, flushed after the reject, never completed (%0d RESPONSE data requests, %0d FRAME_FAILED), its data %0d cycles behind context 03's answer",
                       ctx_payload_requests[8'h02], ctx_failed_seen[8'h02], delay));
      post_abort(8'h03, 1);
      if (ctx_state[8'h02] != CTX_FREE) post_abort(8'h02, 1);
      `WAIT_UNTIL(ctx_state[8'h03] == CTX_FREE && ctx_state[8'h02] == CTX_FREE, 2000, "both contexts of the two flushes freed")
      if (failures > failures_before) break;
    end
  endtask

  // From tests/cases/sched_kill_meets_release.txt: the ABORT of context 75 is carried out as the RESPONSE of
  // context 14 is released into the FIFO entry that last held context 75's frame, seven frames later. The ABORT
  // follows the RESPONSE by a swept number of cycles.
  task automatic scenario_kill_meets_release();
    int failures_before;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the kill sweep")
    ring_write(REG_IDLE_TIMEOUT, 32'd2000);
    for (int delay = 0; delay < 24; delay++) begin
      failures_before = failures;
      post_read(8'h75, 0, 0, 4);
      `WAIT_UNTIL(ctx_state[8'h75] == CTX_DONE, 4000, "the frame of context 75")
      for (int c = 8'h76; c < 8'h7D; c++) post_read(c, 0, 0, 4);
      `WAIT_UNTIL(ctx_state[8'h76] == CTX_DONE && ctx_state[8'h77] == CTX_DONE && ctx_state[8'h78] == CTX_DONE
                  && ctx_state[8'h79] == CTX_DONE && ctx_state[8'h7A] == CTX_DONE && ctx_state[8'h7B] == CTX_DONE
                  && ctx_state[8'h7C] == CTX_DONE && ack_pin[0].size() == frame_type_log[0].size(), 4000,
                  "seven frames after context 75's")
      post_response(8'h14, 0, 0, 8'h00, 0, 0);
      wait_cycles(delay);
      post_abort(8'h75, 0);
      `WAIT_UNTIL(ctx_state[8'h75] == CTX_FREE && ctx_response_acked[8'h14] != 0, 2000, "the ABORT and the RESPONSE")
      wait_cycles(60);
      if (ctx_state[8'h14] != CTX_FREE) begin
        fail($sformatf("kill_meets_release: RESPONSE of context 14 ACKed without RESPONSE_DONE, ABORT of context 75 %0d cycles after it",
                       delay));
        post_abort(8'h14, 0);
        `WAIT_UNTIL(ctx_state[8'h14] == CTX_FREE, 2000, "ABORT_DONE of context 14")
      end
      if (failures > failures_before) break;
    end
    ring_write(REG_IDLE_TIMEOUT, 32'd64);
  endtask

  // From tests/cases/sched_abort_after_payload_error.txt: a READ's only payload answer carries tuser[12] on its first
  // beat, and ABORT follows that beat at a swept distance
  task automatic scenario_abort_after_payload_error();
    int events_before;
    int failures_before;
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 idle before the ABORT after a payload error")
    for (int delay = 36; delay < 60; delay++) begin
      failures_before = failures;
      answer_start_cycle[8'h08] = -1;
      add_answer_rule(8'h08, 0, 0, 0);
      post_read(8'h08, 1, 1, 400);
      `WAIT_UNTIL(answer_start_cycle[8'h08] >= 0, 2000, "the answer with the payload error")
      wait_until_cycle(answer_start_cycle[8'h08] + delay);
      post_abort(8'h08, 1);
      `WAIT_UNTIL(ctx_state[8'h08] == CTX_FREE, 2000, "ABORT_DONE after the payload error")
      events_before = ctx_failed_seen[8'h08];
      wait_cycles(80);
      if (ctx_failed_seen[8'h08] != events_before)
        fail($sformatf("abort_after_payload_error: FRAME_FAILED after ABORT_DONE, ABORT %0d cycles after the first beat",
                       delay));
      if (failures > failures_before) break;
    end
  endtask

  // From tests/cases/sched_resume_lowest_offset.txt: the payload error at 3072 is reported before the ACK timeout of
  // the frame at 2048, and the READ posted again must resume at 2048
  task automatic scenario_resume_lowest_offset();
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 idle before the two failures")
    ring_write(REG_ACK_TIMEOUT, 32'd600);
    silent_keys[1].push_back(8'h09 << 24 | 2048);
    add_answer_rule(8'h09, 3072, 40, 0);
    on_dut_break[1].push_back(PRIM_BREAK);
    post_read(8'h09, 1, 1, 4096);
    `WAIT_UNTIL(ctx_failed_seen[8'h09] >= 2 && !dut_break_wait[1] && conn_state[1] == CONN_CLOSED, 4000,
                "the payload error and the ACK timeout")
    ring_write(REG_ACK_TIMEOUT, 32'd140000);
    if (ctx_read_next[8'h09] != 2048)
      fail($sformatf("resume_lowest_offset: failures at %0d, expected 3072 and 2048",
                     (fail_status_offset[8'h09].size() > 0) ? fail_status_offset[8'h09][0] : -1));
    post_read(8'h09, 1, 1, 4096 - ctx_read_next[8'h09]);
    `WAIT_UNTIL(ctx_state[8'h09] != CTX_READ, 4000, "the READ of the rest")
    if (ctx_state[8'h09] != CTX_DONE || ctx_read_base[8'h09] != 2048 || ctx_sent[8'h09] != 4096)
      fail($sformatf("resume_lowest_offset: the READ of the rest covered %0d to %0d, expected 2048 to 4096",
                     ctx_read_base[8'h09], ctx_sent[8'h09]));
    `WAIT_UNTIL(conn_state[1] == CONN_CLOSED, 4000, "port 1 idle after the READ of the rest")
    post_abort(8'h09, 1);
    `WAIT_UNTIL(ctx_state[8'h09] == CTX_FREE, 2000, "ABORT_DONE after the two failures")
  endtask

  // From tests/cases/sched_payload_error_lower_frame.txt: frame 0 is loaded behind a held OPEN when the answer for
  // the last 32 bytes ends in a payload error. Frame 0 must be sent, or fail on its own so that the READ of the
  // rest starts at 0.
  task automatic scenario_payload_error_lower_frame();
    logic frame0_failed;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the payload error behind frame 0")
    open_policy[0][0] = POLICY_HOLD;
    add_answer_rule(8'h0A, 1024, 60, 0);
    post_read(8'h0A, 0, 0, 1056);
    `WAIT_UNTIL(ctx_failed_seen[8'h0A] >= 1 && conn_state[0] == CONN_HELD, 3000, "the payload error at 1024")
    wait_cycles(50);
    open_policy[0][0] = POLICY_ACCEPT;
    release_held(0, 1'b1, 8'h00);
    wait_cycles(400);
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle after the payload error")
    frame0_failed = 1'b0;
    foreach (fail_status_offset[8'h0A][i]) if (fail_status_offset[8'h0A][i] == 0) frame0_failed = 1'b1;
    if (ctx_sent[8'h0A] < 1024 && !frame0_failed)
      fail("payload_error_lower_frame: frame 0 of context 0A, loaded before the payload error at 1024, was neither sent nor failed");
    post_read(8'h0A, 0, 0, 1056 - ctx_read_next[8'h0A]);
    `WAIT_UNTIL(ctx_state[8'h0A] == CTX_DONE, 4000, "the READ of the rest after the payload error")
    if (ctx_sent[8'h0A] != 1056) fail($sformatf("payload_error_lower_frame: context 0A ended at %0d", ctx_sent[8'h0A]));
    post_abort(8'h0A, 0);
    `WAIT_UNTIL(ctx_state[8'h0A] == CTX_FREE, 2000, "ABORT_DONE after the payload error behind frame 0")
  endtask

  // From tests/cases/sched_write_after_read.txt: a WRITE after a READ on a free context asks for offset 0
  task automatic scenario_write_after_read();
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the WRITE after a READ")
    post_read(8'h0B, 0, 0, 1024);
    `WAIT_UNTIL(ctx_state[8'h0B] == CTX_DONE, 4000, "the READ before the WRITE")
    post_write(8'h0B, 0, 0, 2048);
    `WAIT_UNTIL(write_complete(8'h0B) && ctx_state[8'h0B] == CTX_DONE, 4000, "the WRITE after the READ")
    post_abort(8'h0B, 0);
    `WAIT_UNTIL(ctx_state[8'h0B] == CTX_FREE && conn_state[0] == CONN_CLOSED, 4000, "ABORT_DONE after the WRITE")
  endtask

  // From tests/cases/sched_late_data_after_abort.txt: the first DATA frame of an aborted WRITE (TAG 7D73) ends after
  // the next WRITE on the context (TAG 0D78) was taken
  task automatic scenario_late_data_after_abort();
    job_t job;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the late DATA frame")
    auto_write_data[0] = 1'b0;
    post_write(8'h11, 0, 0, 1024, 16'h7D73);
    `WAIT_UNTIL(ctx_xfer_seen[8'h11] != 0, 4000, "the XFER_RDY of the WRITE to abort")
    job = '0;
    job.frame_type = FRAME_DATA;
    job.initiator = 8'd0;
    job.context_index = 8'h11;
    job.tag = 16'h7D73;
    job.bytes = 16'd1024;
    job.error_index = 16'hFFFF;
    job.old_command = 1'b1;
    backlog[0].push_back(job);
    `WAIT_UNTIL(backlog[0].size() == 0 && model_in_frame[0], 2000, "the DATA frame of the WRITE to abort")
    wait_cycles(40);
    post_abort(8'h11, 0);
    `WAIT_UNTIL(ctx_state[8'h11] == CTX_FREE, 2000, "ABORT_DONE with the DATA frame on the wire")
    auto_write_data[0] = 1'b1;
    post_write(8'h11, 0, 0, 2048, 16'h0D78);
    `WAIT_UNTIL(commands_accepted > 0 && ctx_state[8'h11] == CTX_WRITE, 200, "the next WRITE taken")
    if (!model_in_frame[0]) fail("late_data_after_abort: the old DATA frame ended before the next WRITE was taken");
    `WAIT_UNTIL(write_complete(8'h11) && ctx_state[8'h11] == CTX_DONE, 4000, "the next WRITE after the late frame")
    post_abort(8'h11, 0);
    `WAIT_UNTIL(ctx_state[8'h11] == CTX_FREE && conn_state[0] == CONN_CLOSED, 4000, "ABORT_DONE of the next WRITE")
  endtask

  // First request for context c among those seen since cycle t, or -1
  function automatic int request_offset_since(int c, int t);
    int offset;
    int first;
    offset = -1;
    first = NEVER;
    foreach (payload_request_cycle[c][key]) begin
      if (payload_request_cycle[c][key] >= t && payload_request_cycle[c][key] < first) begin
        first = payload_request_cycle[c][key];
        offset = key[30:0];
      end
    end
    return offset;
  endfunction

  // From tests/cases/sched_failure_after_write.txt: the frame at 2048 times out after firmware took a WRITE on the
  // context, which the payload error at 3072 had stopped. The READ of the rest must resume at 2048.
  task automatic scenario_failure_after_write();
    int posted;
    int first_offset;
    int first;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the failure after a WRITE")
    first = fail_status_cause[8'h09].size();
    ring_write(REG_ACK_TIMEOUT, 32'd3000);
    credit_initial[0] = 4;
    silent_keys[0].push_back(8'h09 << 24 | 2048);
    add_answer_rule(8'h09, 3072, 40, 0);
    on_dut_break[0].push_back(PRIM_BREAK);
    post_read(8'h09, 0, 0, 4096);
    `WAIT_UNTIL(ctx_failed_seen[8'h09] >= 1, 4000, "the payload error at 3072")
    if (fail_status_cause[8'h09][first] != 4 || fail_status_offset[8'h09][first] != 3072)
      fail($sformatf("failure_after_write: first FRAME_FAILED of context 09 cause %0d offset %0d, expected cause 4 at 3072",
                     fail_status_cause[8'h09][first], fail_status_offset[8'h09][first]));
    post_write(8'h09, 0, 0, 2048);

    // The ACK timeout of the frame at 2048 stops the WRITE before its XFER_RDY
    `WAIT_UNTIL(ctx_failed_seen[8'h09] >= 2 && !dut_break_wait[0] && conn_state[0] == CONN_CLOSED, 8000,
                "the ACK timeout of the frame at 2048")
    ring_write(REG_ACK_TIMEOUT, 32'd140000);
    if (fail_status_cause[8'h09].size() < first + 2 || fail_status_cause[8'h09][first + 1] != 2
        || fail_status_offset[8'h09][first + 1] != 2048)
      fail("failure_after_write: no FRAME_FAILED of context 09 with cause 2 at 2048 after the WRITE was taken");
    if (ctx_xfer_seen[8'h09] != 0) fail("failure_after_write: XFER_RDY of context 09 sent after its READ's frame at 2048 failed");
    if (ctx_state[8'h09] != CTX_FAILED)
      fail($sformatf("failure_after_write: context 09 in state %0d after the ACK timeout, expected the WRITE stopped",
                     ctx_state[8'h09]));

    // The READ of the rest
    posted = cyc;
    post_read(8'h09, 0, 0, 4096 - 2048);
    `WAIT_UNTIL(ctx_payload_requests[8'h09] > 0 && request_offset_since(8'h09, posted) >= 0, 2000,
                "the first payload request of the READ of the rest")
    first_offset = request_offset_since(8'h09, posted);
    if (first_offset != 2048)
      fail($sformatf("failure_after_write: the READ of the rest asked for payload at %0d first, expected 2048",
                     first_offset));
    `WAIT_UNTIL(ctx_state[8'h09] != CTX_READ, 4000, "the READ of the rest")
    if (ctx_state[8'h09] != CTX_DONE || ctx_read_base[8'h09] != 2048 || ctx_sent[8'h09] != 4096)
      fail($sformatf("failure_after_write: the READ of the rest ended in state %0d at %0d, expected READ_DONE at 4096 from 2048",
                     ctx_state[8'h09], ctx_sent[8'h09]));
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle after the READ of the rest")
    post_abort(8'h09, 0);
    `WAIT_UNTIL(ctx_state[8'h09] == CTX_FREE, 2000, "ABORT_DONE after the failure after a WRITE")
  endtask

  // From tests/cases/sched_flush_after_write.txt: firmware takes a WRITE on context 0C as soon as the payload error
  // at 1024 is posted, and frame 0, loaded behind the held OPEN, fails on its own after it
  task automatic scenario_flush_after_write();
    int lowest;
    int first;
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle before the flush after a WRITE")
    first = fail_status_cause[8'h0C].size();
    open_policy[0][0] = POLICY_HOLD;
    add_answer_rule(8'h0C, 1024, 60, 0);
    post_read(8'h0C, 0, 0, 2048);
    `WAIT_UNTIL(ctx_failed_seen[8'h0C] >= 1 && conn_state[0] == CONN_HELD, 3000, "the payload error at 1024")
    post_write(8'h0C, 0, 0, 1024);
    `WAIT_UNTIL(ctx_failed_seen[8'h0C] >= 2, 2000, "the failure of frame 0")
    lowest = NEVER;
    for (int i = first; i < fail_status_offset[8'h0C].size(); i++) begin
      lowest = min_int(lowest, fail_status_offset[8'h0C][i]);
      if (fail_status_cause[8'h0C][i] != 4)
        fail($sformatf("flush_after_write: FRAME_FAILED of context 0C at %0d with cause %0d, expected 4",
                       fail_status_offset[8'h0C][i], fail_status_cause[8'h0C][i]));
    end
    if (lowest != 0) fail($sformatf("flush_after_write: lowest failed offset of context 0C is %0d, expected 0", lowest));

    // The WRITE runs in the held connection, or ends with a failure of its own
    open_policy[0][0] = POLICY_ACCEPT;
    release_held(0, 1'b1, 8'h00);
    `WAIT_UNTIL(ctx_state[8'h0C] != CTX_WRITE && write_complete(8'h0C) && conn_state[0] == CONN_CLOSED, 6000,
                "the WRITE taken after the payload error")
    post_read(8'h0C, 0, 0, 2048 - lowest);
    `WAIT_UNTIL(ctx_state[8'h0C] != CTX_READ, 4000, "the READ of the rest after the flush")
    if (ctx_state[8'h0C] != CTX_DONE || ctx_read_base[8'h0C] != 0 || ctx_sent[8'h0C] != 2048)
      fail($sformatf("flush_after_write: the READ of the rest ended in state %0d, %0d to %0d, expected READ_DONE from 0 to 2048",
                     ctx_state[8'h0C], ctx_read_base[8'h0C], ctx_sent[8'h0C]));
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED, 4000, "port 0 idle after the READ of the rest")
    post_abort(8'h0C, 0);
    `WAIT_UNTIL(ctx_state[8'h0C] == CTX_FREE, 2000, "ABORT_DONE after the flush after a WRITE")
  endtask

  // From tests/cases/sched_write_after_read_tags.txt: a build with 256 tags keeps the read and write offsets apart
  task automatic test_tag_count();
    watchdog_limit = cyc + 40000;
    post_read(8'h04, 0, 0, 1024);
    `WAIT_UNTIL(ctx_state[8'h04] == CTX_DONE, 4000, "the READ before the WRITE")
    post_write(8'h04, 0, 0, 2048);
    `WAIT_UNTIL(ctx_xfer_seen[8'h04] != 0, 4000, "the XFER_RDY of the WRITE after the READ")
    `WAIT_UNTIL(write_complete(8'h04) && ctx_state[8'h04] == CTX_DONE, 4000, "the WRITE after the READ")
    post_abort(8'h04, 0);
    `WAIT_UNTIL(ctx_state[8'h04] == CTX_FREE && conn_state[0] == CONN_CLOSED, 4000, "ABORT_DONE after the WRITE")
  endtask

  // Each sweep stops at its first failing step
  task automatic test_transmit_slots();
    watchdog_limit = cyc + 150000;
    scenario_write_after_read();
    scenario_late_data_after_abort();
    scenario_abort_after_payload_error();
    scenario_resume_lowest_offset();
    scenario_payload_error_lower_frame();
    scenario_open_crossing();
    scenario_kill_meets_release();
    scenario_flush_two_slots();
    scenario_reject_meets_answer();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($test$plusargs("verbose")) verbose = 1'b1;
    for (int i = 0; i < test_name.len(); i++) random_state = (random_state ^ 32'(test_name[i])) * 32'h0100_0193;
    if (random_state == 0) random_state = 32'h1;
    init_bench();
    watchdog_limit = 120000;
    // The ring run configures at once after power-up, the others give the core 60 cycles first
    power_up((test_name == "ring") ? 0 : 60);
    wait_asleep("after the configuration");
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      // The latency run follows the release sweep, since the sign-off bench takes twelve runs at most
      "latency": begin
        test_release_hold();
        `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && conn_state[1] == CONN_CLOSED, 6000, "both ports idle after the sweep")
        end_release_sweep();
        test_latency();
      end
      "connection": test_connection();
      "credit_hold": test_credit_hold();
      "dual_rx": test_dual_rx();
      "errors": test_errors();
      "fairness": test_fairness();
      "ring": begin
        test_ring_reset();
        ring_write(REG_IDLE_TIMEOUT, 32'd64);
        ring_write(REG_IRQ_ENABLE, 32'h0);
        test_ring();
      end
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "response_abort": test_response_abort();
      "wake": test_wake();
      "release_hold": test_release_hold();
      "tag_count": test_tag_count();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    `WAIT_UNTIL(conn_state[0] == CONN_CLOSED && conn_state[1] == CONN_CLOSED, 6000, "the connections to close")
    wait_cycles(50);
    finish_checks();
    if (latency_count > 0) $display("FIGURE rrdy_latency %0d", latency_worst);
    else if (test_name == "workload" || test_name == "latency") fail("no release was measured against the 9-cycle limit");
    $display("test %s: %0d cycles, %0d DUT frames, %0d measured releases", test_name, cyc,
             dut_frame_total[0] + dut_frame_total[1], latency_count);
    $display("FIGURE cycles %0d", cyc);
    finish_run();
  end

endmodule

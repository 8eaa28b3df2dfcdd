// SAS link layer of one port behind its front end: connection control, credit and the frame sections
//
// The front end registers the PHY pins and classifies every dword into the decode register. RRDY, ACK and
// NAK are reported from its decode as pulses to the scheduler (cycle 2 of the RRDY loop). The connection
// state machine handles OPEN in both directions, DONE/CLOSE and BREAK, and chooses the primitives that go
// out between frames: OPEN_ACCEPT/OPEN_REJECT, our ACK/NAK in frame order, one RRDY per free receive slot,
// DONE and CLOSE. Frames go through the receive and transmit sections below, each behind its own clock gate.
// A BREAK received is answered in every state of an up port. After a BREAK of our own (ACK/NAK or open
// timeout) the link drops everything until the reply BREAK arrives, or gives up after OPEN_TIMEOUT cycles, so
// a late answer cannot leak into the next connection. The module runs on the port group's clock, and busy
// holds that clock on while any of its state would still move.
module ssp_link #(
  parameter bit PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // front end
  input  logic         link_up_q,
  input  logic         link_up_rx,
  input  logic         link_up_tx,
  input  logic         enabled,
  input  logic [3:0]   decode0,
  input  logic [3:0]   decode1,
  input  logic [3:0]   kind0,
  input  logic [3:0]   kind1,
  input  logic [31:0]  data0,
  input  logic [31:0]  data1,
  output logic         head_valid,
  output logic [63:0]  head_data,
  output logic [1:0]   head_prim,
  output logic         head_start,
  output logic         head_own,
  input  logic         consumed,
  input  logic         consumed_data,
  input  logic         out_own,
  input  logic         displaced,
  output logic         busy,

  // configuration
  input  logic [63:0]  cfg_sas_addr,
  input  logic [23:0]  cfg_our_hash,
  input  logic [31:0]  cfg_ack_timeout,
  input  logic [31:0]  cfg_open_timeout,

  // scheduler
  output logic         lk_link_up,
  output logic         lk_conn_open,
  output logic [5:0]   lk_conn_init,
  output logic         lk_rrdy,
  output logic         lk_ack,
  output logic         lk_nak,
  output logic         lk_credit_blocked,
  output logic         lk_done_rx,
  output logic         lk_conn_end,
  output logic [1:0]   lk_conn_end_cause,
  output logic         lk_open_done,
  output logic         lk_open_ok,
  output logic         lk_open_rejected,
  output logic         lk_tx_idle,
  output logic         lk_stage_ready,
  input  logic         sc_stage_load,
  input  logic [7:0]   sc_stage_type,
  input  logic [15:0]  sc_stage_itag,
  input  logic [7:0]   sc_stage_ctx,
  input  logic [31:0]  sc_stage_first,
  input  logic [7:0]   sc_stage_flags,
  input  logic [31:0]  sc_stage_second,
  input  logic [2:0]   sc_stage_inline_n,
  input  logic         sc_stage_slot,
  input  logic [8:0]   sc_stage_len,
  input  logic         sc_release,
  input  logic         sc_cancel,
  input  logic         sc_open_req,
  input  logic [5:0]   sc_open_init,
  input  logic         sc_done,

  // address table
  output logic         lk_at_lookup,
  output logic [63:0]  lk_at_lookup_addr,
  input  logic         at_lookup_done,
  input  logic         at_lookup_hit,
  input  logic [5:0]   at_lookup_index,
  output logic         lk_at_read,
  output logic [5:0]   lk_at_read_index,
  input  logic         at_read_done,
  input  logic [63:0]  at_read_addr,

  // status queue
  output logic         lk_sts_valid,
  output logic [63:0]  lk_sts_data,
  input  logic         bf_lk_sts_ready,

  // counters
  output logic         lk_cnt_tx_frame,
  output logic         lk_cnt_rx_frame,
  output logic         lk_cnt_crc_error,
  output logic         lk_cnt_nak_rx,
  output logic         lk_protocol_error,

  // transmit buffer read port
  output logic         lk_tb_rd_en,
  output logic [7:0]   lk_tb_rd_even_addr,
  output logic [7:0]   lk_tb_rd_odd_addr,
  input  logic [63:0]  tb_rd_data,

  // received frames to the receive buffer and parser
  output logic         lk_rx_start,
  output logic         lk_rx_a_valid,
  output logic [31:0]  lk_rx_a_data,
  output logic         lk_rx_b_valid,
  output logic [31:0]  lk_rx_b_data,
  output logic [8:0]   lk_rx_a_index,
  output logic         lk_rx_hdr_valid,
  output logic [5:0][31:0] lk_rx_hdr,
  output logic         lk_rx_end,
  output logic         lk_rx_end_good,
  output logic [8:0]   lk_rx_end_total,
  output logic         lk_rx_ack_sent,
  output logic         lk_rx_nak_sent,
  output logic         lk_rx_discard,
  output logic [23:0]  lk_our_hash,
  input  logic         rb_slot_freed,
  input  logic         pr_protocol_error
);

  // decoded dword kinds
  localparam logic [3:0] KIND_SOAF  = 4'd5;
  localparam logic [3:0] KIND_EOAF  = 4'd6;
  localparam logic [3:0] KIND_RRDY  = 4'd7;
  localparam logic [3:0] KIND_ACK   = 4'd8;
  localparam logic [3:0] KIND_NAK   = 4'd9;
  localparam logic [3:0] KIND_CB    = 4'd10;
  localparam logic [3:0] KIND_DONE  = 4'd11;
  localparam logic [3:0] KIND_CLOSE = 4'd12;
  localparam logic [3:0] KIND_BREAK = 4'd13;
  localparam logic [3:0] KIND_OACC  = 4'd14;
  localparam logic [3:0] KIND_OREJ  = 4'd15;

  localparam logic [31:0] PRIM_IDLE  = 32'h0000_01BC;
  localparam logic [31:0] PRIM_RRDY  = 32'h0000_20BC;
  localparam logic [31:0] PRIM_ACK   = 32'h0000_21BC;
  localparam logic [31:0] PRIM_NAK   = 32'h0000_22BC;
  localparam logic [31:0] PRIM_DONE  = 32'h0000_30BC;
  localparam logic [31:0] PRIM_CLOSE = 32'h0000_31BC;
  localparam logic [31:0] PRIM_BREAK = 32'h0000_32BC;
  localparam logic [31:0] PRIM_OACC  = 32'h0000_40BC;

  // connection states
  localparam logic [3:0] ST_IDLE      = 4'd0;
  localparam logic [3:0] ST_IN_EVAL   = 4'd1;
  localparam logic [3:0] ST_IN_LOOKUP = 4'd2;
  localparam logic [3:0] ST_IN_REPLY  = 4'd3;
  localparam logic [3:0] ST_OUT_READ  = 4'd4;
  localparam logic [3:0] ST_OUT_SEND  = 4'd5;
  localparam logic [3:0] ST_OUT_WAIT  = 4'd6;
  localparam logic [3:0] ST_CONN      = 4'd7;
  localparam logic [3:0] ST_BREAK     = 4'd8;
  localparam logic [3:0] ST_BREAK_WAIT = 4'd9;
  localparam logic [3:0] ST_LOOKUP_DRAIN = 4'd10;
  localparam logic [3:0] ST_READ_DRAIN = 4'd11;

  // connection end causes
  localparam logic [1:0] END_CLOSE   = 2'd0;
  localparam logic [1:0] END_TIMEOUT = 2'd1;
  localparam logic [1:0] END_LOST    = 2'd2;

  function automatic logic [23:0] hash(input logic [63:0] address);
    return address[23:0] ^ address[47:24] ^ {8'h00, address[63:48]};
  endfunction

  // ------------------------------------------------------------------
  // sections

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic        port_up;
  logic        accept_ssp;
  logic        accept_address;
  logic        frame_abort;
  logic        ssp_start_now;
  logic        ssp_refused_now;
  logic        rx_busy;
  logic        tx_busy;
  logic        connected_tx;
  logic        rx_start;
  logic        rx_address;
  logic        rx_a_valid;
  logic        rx_b_valid;
  logic        rx_end;
  logic        rx_end_address;
  logic        rx_end_good;
  logic        rx_end_discard;
  logic [5:0][31:0] rx_hdr;
  logic        open_go;
  logic        open_sent;
  logic        prim_valid;
  logic [63:0] prim_data;
  logic        prim_own;
  logic        prim_push;
  logic        own_busy;
  logic        release_seen;
  logic        frame_sent;
  logic [23:0] conn_hash;
  logic [23:0] our_hash;
  logic        open_load;

  assign port_up = link_up_q & enabled;

  ssp_link_rx u_rx (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .kind0           (kind0),
    .kind1           (kind1),
    .data0           (data0),
    .data1           (data1),
    .accept_ssp      (accept_ssp),
    .accept_address  (accept_address),
    .frame_abort     (frame_abort),
    .ssp_start_now   (ssp_start_now),
    .ssp_refused_now (ssp_refused_now),
    .rx_busy         (rx_busy),
    .rx_start        (rx_start),
    .rx_address      (rx_address),
    .rx_a_valid      (rx_a_valid),
    .rx_a_data       (lk_rx_a_data),
    .rx_b_valid      (rx_b_valid),
    .rx_b_data       (lk_rx_b_data),
    .rx_a_index      (lk_rx_a_index),
    .rx_hdr_valid    (lk_rx_hdr_valid),
    .rx_hdr          (rx_hdr),
    .rx_end          (rx_end),
    .rx_end_address  (rx_end_address),
    .rx_end_good     (rx_end_good),
    .rx_end_discard  (rx_end_discard),
    .rx_end_total    (lk_rx_end_total)
  );

  // Address frames stay out of the receive buffer. Their dwords 6 and 7 would otherwise land in the slot last
  // written, which can still hold a frame waiting to drain.
  assign lk_rx_start = rx_start & ~rx_address;
  assign lk_rx_a_valid = rx_a_valid & ~rx_address;
  assign lk_rx_b_valid = rx_b_valid & ~rx_address;
  assign lk_rx_hdr = rx_hdr;
  assign lk_rx_end = rx_end & ~rx_end_address;
  assign lk_rx_end_good = rx_end_good;

  ssp_link_tx u_tx (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .port_up           (link_up_tx),
    .conn_open         (connected_tx),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_prim         (head_prim),
    .head_start        (head_start),
    .head_own          (head_own),
    .consumed          (consumed),
    .consumed_data     (consumed_data),
    .out_own           (out_own),
    .sc_stage_load     (sc_stage_load),
    .sc_stage_type     (sc_stage_type),
    .sc_stage_itag     (sc_stage_itag),
    .sc_stage_ctx      (sc_stage_ctx),
    .sc_stage_first    (sc_stage_first),
    .sc_stage_flags    (sc_stage_flags),
    .sc_stage_second   (sc_stage_second),
    .sc_stage_inline_n (sc_stage_inline_n),
    .sc_stage_slot     (sc_stage_slot),
    .sc_stage_len      (sc_stage_len),
    .sc_release        (sc_release),
    .lk_stage_ready    (lk_stage_ready),
    .lk_tx_idle        (lk_tx_idle),
    .conn_hash         (conn_hash),
    .our_hash          (our_hash),
    .our_address       (cfg_sas_addr),
    .open_go           (open_go),
    .open_load         (open_load),
    .open_destination  (at_read_addr),
    .open_sent         (open_sent),
    .prim_valid        (prim_valid),
    .prim_data         (prim_data),
    .prim_own          (prim_own),
    .prim_push         (prim_push),
    .own_busy          (own_busy),
    .release_seen      (release_seen),
    .frame_sent        (frame_sent),
    .tb_rd_en          (lk_tb_rd_en),
    .tb_rd_even_addr   (lk_tb_rd_even_addr),
    .tb_rd_odd_addr    (lk_tb_rd_odd_addr),
    .tb_rd_data        (tb_rd_data),
    .busy              (tx_busy)
  );

  // ------------------------------------------------------------------
  // port state to the scheduler

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_link_up <= 1'b0;
    end else begin
      lk_link_up <= link_up_q & enabled;
    end
  end

  // The hash of the own address is registered once for both ports, at the top level.
  assign our_hash = cfg_our_hash;

  assign lk_our_hash = our_hash;

  // ------------------------------------------------------------------
  // connection primitives, in their order on the wire with address frames

  // An OPEN is acted on at open_in, three cycles after its EOAF was in the decode register. The connection
  // primitives that follow EOAF on the wire are held until the cycle after open_in, so the state machine
  // sees the OPEN and the primitives in the order they came. RRDY, ACK, NAK and CREDIT_BLOCKED are not held,
  // which keeps the RRDY loop short.
  logic [4:0] lane0_prim;
  logic [4:0] lane1_prim;
  logic [4:0] prim_now;
  logic [4:0] prim_late;
  logic [4:0] prim_held;
  logic [4:0] prim_seen;
  logic [2:0] address_end;
  logic       address_wait;
  logic       hold0;
  logic       hold1;
  logic got_done;
  logic got_close;
  logic got_break;
  logic got_accept;
  logic got_reject;

  assign lane0_prim = {kind0 == KIND_OREJ, kind0 == KIND_OACC, kind0 == KIND_BREAK, kind0 == KIND_CLOSE,
                       kind0 == KIND_DONE};
  assign lane1_prim = {kind1 == KIND_OREJ, kind1 == KIND_OACC, kind1 == KIND_BREAK, kind1 == KIND_CLOSE,
                       kind1 == KIND_DONE};
  assign address_wait = (address_end != 3'b000);
  assign hold0 = address_wait;
  assign hold1 = address_wait | (kind0 == KIND_EOAF);
  assign prim_now = (lane0_prim & {5{~hold0}}) | (lane1_prim & {5{~hold1}});
  assign prim_late = (lane0_prim & {5{hold0}}) | (lane1_prim & {5{hold1}});
  assign prim_seen = prim_now | (prim_held & {5{~address_wait}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_end <= 3'b000;
      prim_held <= 5'b00000;
    end else begin
      address_end <= {address_end[1:0], (kind0 == KIND_EOAF) | (kind1 == KIND_EOAF)};
      prim_held <= (prim_held & {5{address_wait}}) | prim_late;
    end
  end

  assign {got_reject, got_accept, got_break, got_close, got_done} = prim_seen;

  // ------------------------------------------------------------------
  // incoming OPEN checks, registered from the captured address frame

  logic open_in;
  logic dest_match;
  logic protocol_ok;
  logic incoming_wins;

  assign open_in = rx_end & rx_end_address & rx_end_good & (rx_hdr[0][31:28] == 4'h1);

  always_ff @(posedge clk) begin
    dest_match <= ({rx_hdr[1], rx_hdr[2]} == cfg_sas_addr);
    protocol_ok <= rx_hdr[0][27] & (rx_hdr[0][26:24] == 3'd1);
    incoming_wins <= (rx_hdr[5][31:16] != 16'h0000) | ({rx_hdr[3], rx_hdr[4]} > cfg_sas_addr);
  end

  // ------------------------------------------------------------------
  // connection state

  logic        lost_pending;
  logic        reopen_started;
  logic        open_pending;
  logic        open_here;
  logic        reply_accept;
  logic [7:0]  reply_reason;
  logic [5:0]  reply_index;
  logic [5:0]  open_init;
  logic        done_request;
  logic        done_sent;
  logic        done_received;
  logic        close_sent;
  logic        close_received;
  logic        timer_expired;
  logic        ack_expired;
  logic        open_expired;
  logic        connected;
  logic        connected_prim;
  logic        connected_answer;
  logic        open_fail;
  logic        open_success;
  logic        open_reject;
  logic        conn_lost;
  logic [1:0]  conn_lost_cause;
  logic        conn_closed;
  logic        lookup_issue;
  logic        read_issue;
  logic        prim_reply;
  logic        prim_break;
  logic        take_done;
  logic        take_close;
  logic        break_heard;
  logic        break_in;
  logic        break_done;
  logic        enabled_q;
  logic        open_queued;
  logic        open_start;
  logic        open_take;
  logic        answer_timeout;
  logic        report_open;

  assign ack_expired = connected_answer & timer_expired;
  assign open_expired = (state == ST_OUT_WAIT) & timer_expired;
  assign answer_timeout = (state == ST_BREAK_WAIT) & timer_expired;

  // A BREAK heard outside the wait for our own BREAK's reply is answered at the next safe point, and a
  // BREAK crossing ours on the wire serves as the reply.
  assign break_in = got_break | break_heard;
  assign break_done = (state == ST_BREAK) & prim_push;

  // An OPEN request that meets our BREAK or its wait is held until the port is idle again, so the
  // scheduler does not take the wait for a reject.
  assign open_take = sc_open_req & port_up & ((state == ST_BREAK) | (state == ST_BREAK_WAIT));
  assign open_start = sc_open_req | open_queued;

  // An OPEN may follow the initiator's BREAK before our reply has left. It belongs to the next connection, so
  // it is received while the reply waits and handled once the port is idle. An OPEN that started before the
  // BREAK is still dropped.
  assign open_here = open_in | open_pending;

  always_comb begin
    state_next = state;
    open_fail = 1'b0;
    open_success = 1'b0;
    open_reject = 1'b0;
    conn_lost = 1'b0;
    conn_lost_cause = END_LOST;
    conn_closed = 1'b0;
    lookup_issue = 1'b0;
    read_issue = 1'b0;
    if (!port_up) begin
      state_next = ST_IDLE;
      open_fail = (state == ST_OUT_READ) | (state == ST_OUT_SEND) | (state == ST_OUT_WAIT) | open_queued;
      conn_lost = connected;
      // An address table lookup or read in flight is drained, so that its answer cannot be taken as that of
      // the next one after the port comes back up.
      if (((state == ST_IN_LOOKUP) | (state == ST_LOOKUP_DRAIN)) & ~at_lookup_done) begin
        state_next = ST_LOOKUP_DRAIN;
      end
      if (((state == ST_OUT_READ) | (state == ST_READ_DRAIN)) & ~at_read_done) begin
        state_next = ST_READ_DRAIN;
      end
      // a disabled port on a live PHY answers each OPEN with OPEN_REJECT (RETRY) and each BREAK with BREAK
      if (link_up_q) begin
        if ((state == ST_IDLE) & got_break) begin
          state_next = ST_BREAK;
        end else if ((state == ST_IDLE) & open_in) begin
          state_next = ST_IN_EVAL;
        end
        // a BREAK under way when the port is disabled is cut like any other word
        if ((state == ST_BREAK) & ~prim_push & ~enabled_q) begin
          state_next = ST_BREAK;
        end
        if (state == ST_IN_EVAL) begin
          state_next = ST_IN_REPLY;
        end
        if ((state == ST_IN_REPLY) & ~reply_accept & ~prim_push) begin
          state_next = ST_IN_REPLY;
        end
      end
    end else begin
      case (state)
        ST_IDLE: begin
          if (break_in) begin
            state_next = ST_BREAK;
            open_fail = open_queued;
          end else if (open_here) begin
            state_next = ST_IN_EVAL;
            open_fail = open_queued;
          end else if (open_start) begin
            state_next = ST_OUT_READ;
            read_issue = 1'b1;
          end
        end
        ST_IN_EVAL: begin
          if (break_in) begin
            state_next = ST_BREAK;
          end else if (enabled & dest_match & protocol_ok) begin
            state_next = ST_IN_LOOKUP;
            lookup_issue = 1'b1;
          end else begin
            state_next = ST_IN_REPLY;
          end
        end
        ST_IN_LOOKUP: begin
          if (at_lookup_done) begin
            state_next = break_in ? ST_BREAK : ST_IN_REPLY;
          end
        end
        ST_IN_REPLY: begin
          if (break_in) begin
            state_next = ST_BREAK;
          end else if (prim_push) begin
            state_next = reply_accept ? ST_CONN : ST_IDLE;
          end
        end
        ST_OUT_READ: begin
          if (open_in) begin
            state_next = ST_IN_EVAL;
            open_fail = 1'b1;
          end else if (at_read_done) begin
            state_next = break_in ? ST_BREAK : ST_OUT_SEND;
            open_fail = break_in;
          end
        end
        ST_OUT_SEND: begin
          if (open_sent) begin
            if (break_in) begin
              state_next = ST_BREAK;
              open_fail = 1'b1;
            end else if (lost_pending | (open_in & incoming_wins)) begin
              state_next = ST_IN_EVAL;
              open_fail = 1'b1;
            end else begin
              state_next = ST_OUT_WAIT;
            end
          end
        end
        ST_OUT_WAIT: begin
          if (got_break) begin
            state_next = ST_BREAK;
            open_fail = 1'b1;
            open_reject = 1'b1;
          end else if (got_accept) begin
            state_next = ST_CONN;
            open_success = 1'b1;
          end else if (got_reject) begin
            state_next = ST_IDLE;
            open_fail = 1'b1;
            open_reject = 1'b1;
          end else if (open_expired) begin
            state_next = ST_BREAK;
            open_fail = 1'b1;
            open_reject = 1'b1;
          end else if (open_in & incoming_wins) begin
            state_next = ST_IN_EVAL;
            open_fail = 1'b1;
          end
        end
        ST_CONN: begin
          if (got_break) begin
            state_next = ST_BREAK;
            conn_lost = 1'b1;
          end else if (ack_expired) begin
            state_next = ST_BREAK;
            conn_lost = 1'b1;
            conn_lost_cause = END_TIMEOUT;
          end else if (close_sent & close_received) begin
            state_next = ST_IDLE;
            conn_closed = 1'b1;
          end
        end
        ST_BREAK: begin
          if (prim_push) begin
            state_next = break_in ? ST_IDLE : ST_BREAK_WAIT;
          end
        end
        ST_BREAK_WAIT: begin
          if (got_break | answer_timeout) begin
            state_next = ST_IDLE;
          end
        end
        ST_LOOKUP_DRAIN: begin
          if (at_lookup_done) begin
            state_next = ST_IDLE;
          end
        end
        ST_READ_DRAIN: begin
          if (at_read_done) begin
            state_next = ST_IDLE;
          end
        end
        default: begin
          state_next = ST_IDLE;
        end
      endcase
    end
  end

  // A frame cut by the PHY link going down must still end, or its receive slot and parser record would be
  // left half-filled and taken over by the next frame after the link returns.
  assign frame_abort = ~link_up_rx | (connected & (got_break | ack_expired));
  assign open_go = (state == ST_OUT_SEND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      enabled_q <= 1'b0;
      lk_conn_end <= 1'b0;
      lk_conn_end_cause <= END_CLOSE;
      lk_open_done <= 1'b0;
      lk_open_ok <= 1'b0;
      lk_open_rejected <= 1'b0;
      lk_at_lookup <= 1'b0;
      lk_at_read <= 1'b0;
      lost_pending <= 1'b0;
      reopen_started <= 1'b0;
      open_pending <= 1'b0;
      break_heard <= 1'b0;
      open_queued <= 1'b0;
    end else begin
      state <= state_next;
      enabled_q <= enabled;
      lk_conn_end <= conn_lost | conn_closed;
      if (conn_lost | conn_closed) begin
        lk_conn_end_cause <= conn_closed ? END_CLOSE : conn_lost_cause;
      end
      lk_open_done <= open_fail | open_success
                    | (sc_open_req & ~open_take & ~((state == ST_IDLE) & ~break_in & ~open_here & port_up));
      lk_open_ok <= open_success;
      lk_open_rejected <= open_reject;
      lk_at_lookup <= lookup_issue;
      lk_at_read <= read_issue;
      if (!port_up | break_done) begin
        break_heard <= 1'b0;
      end else if (got_break & (state != ST_BREAK_WAIT)) begin
        break_heard <= 1'b1;
      end
      if (!port_up | (state == ST_IDLE)) begin
        open_queued <= 1'b0;
      end else if (open_take) begin
        open_queued <= 1'b1;
      end
      if (state_next != ST_OUT_SEND) begin
        lost_pending <= 1'b0;
      end else if (open_in & incoming_wins) begin
        lost_pending <= 1'b1;
      end
      if (state != ST_BREAK) begin
        reopen_started <= 1'b0;
        open_pending <= 1'b0;
      end else begin
        if (accept_address & ((kind0 == KIND_SOAF) | (kind1 == KIND_SOAF))) begin
          reopen_started <= 1'b1;
        end
        if (open_in & reopen_started) begin
          open_pending <= 1'b1;
        end
      end
    end
  end

  // Copies of the connected state
  // Each copy is kept as its own flop: one for the primitive choice, one for the ACK/NAK count and the
  // timer, one for the frame starts, one for the rest, and lk_conn_open for the scheduler. Merged, they
  // form one net with the longest fanout tree of the port.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      connected <= 1'b0;
      connected_tx <= 1'b0;
      connected_prim <= 1'b0;
      connected_answer <= 1'b0;
      lk_conn_open <= 1'b0;
    end else begin
      connected <= (state_next == ST_CONN);
      connected_tx <= (state_next == ST_CONN);
      connected_prim <= (state_next == ST_CONN);
      connected_answer <= (state_next == ST_CONN);
      lk_conn_open <= report_open;
    end
  end

  // connection details
  // the destination of our OPEN goes straight into the transmit frame register
  assign open_load = (state == ST_OUT_READ) & at_read_done & ~open_in & ~break_in;

  always_ff @(posedge clk) begin
    if (state == ST_IN_EVAL) begin
      reply_accept <= 1'b0;
      if (!enabled) begin
        reply_reason <= 8'h03;
      end else if (!dest_match) begin
        reply_reason <= 8'h01;
      end else begin
        reply_reason <= 8'h02;
      end
    end else if ((state == ST_IN_LOOKUP) & at_lookup_done) begin
      reply_accept <= at_lookup_hit;
      reply_reason <= 8'h03;
      reply_index <= at_lookup_index;
    end
    if (sc_open_req) begin
      open_init <= sc_open_init;
    end
  end

  // Reset like the scheduler's copies, which are compared with it in every cycle for the engine wake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_conn_init <= '0;
    end else if ((state == ST_IN_REPLY) & (state_next == ST_CONN)) begin
      lk_conn_init <= reply_index;
    end else if (open_success) begin
      lk_conn_init <= open_init;
    end
  end

  // The connection hash is read only by frames of an open connection, so it is loaded from registers alone
  // in the state that leads into the connection. A load for an OPEN that is then given up is overwritten
  // before the next connection.
  always_ff @(posedge clk) begin
    if ((state == ST_IN_REPLY) & reply_accept) begin
      conn_hash <= hash({rx_hdr[3], rx_hdr[4]});
    end else if ((state == ST_OUT_READ) & at_read_done) begin
      conn_hash <= hash(at_read_addr);
    end
  end

  // address frames are not captured while an incoming OPEN is handled, so the source address stays put
  assign lk_at_lookup_addr = {rx_hdr[3], rx_hdr[4]};
  assign lk_at_read_index = open_init;

  // ------------------------------------------------------------------
  // timer for OPEN and ACK/NAK timeouts
  //
  // The ACK/NAK timer restarts at every ACK or NAK while frames remain outstanding, so it measures from the
  // later of the oldest frame's release and the last acknowledgement.

  logic [31:0] timer;
  logic [31:0] timer_value;
  logic        timer_cleared;
  logic [31:0] timer_limit;
  logic [3:0]  outstanding;
  logic        an_report;
  logic        an_pending;
  logic        report_stay;
  logic        timer_restart;
  logic        timer_run;

  logic answer_wait;

  assign answer_wait = (state == ST_OUT_WAIT) | (state == ST_BREAK_WAIT);
  // The timer is cleared in the states that lead into the two waits, because it is not read there. This
  // keeps the state decision off the 32-bit timer.
  assign timer_restart = (state == ST_OUT_SEND) | (state == ST_BREAK)
                       | (connected_answer & release_seen & (outstanding == 4'd0)) | (report_stay & an_pending);
  assign timer_run = answer_wait | (connected_answer & (outstanding != 4'd0));

  // A restart clears the timer one cycle late, through this mask, to keep the ACK decode off the counter.
  assign timer_value = timer_cleared ? 32'd0 : timer;
  assign timer_limit = answer_wait ? cfg_open_timeout : cfg_ack_timeout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 32'd0;
      timer_cleared <= 1'b0;
      timer_expired <= 1'b0;
      outstanding <= 4'd0;
    end else begin
      timer_cleared <= timer_restart;
      if (timer_run & ~timer_expired) begin
        timer <= timer_value + 32'd1;
      end else if (timer_cleared) begin
        timer <= 32'd0;
      end
      timer_expired <= timer_run & ~timer_restart & ~(answer_wait & got_accept) & (timer_value >= timer_limit);
      if (!connected_answer) begin
        outstanding <= 4'd0;
      end else begin
        outstanding <= outstanding + {3'd0, release_seen} - {3'd0, an_report & (outstanding != 4'd0)};
      end
    end
  end

  // ------------------------------------------------------------------
  // RRDY, ACK and NAK received (reported from the decode register)

  logic [1:0] rrdy_new;
  logic [3:0] rrdy_total;
  logic [2:0] rrdy_pending;
  logic       rrdy_report;
  logic       rrdy_gate;
  logic       blocked_new;
  logic       blocked_pending;

  // an RRDY may share a word with OPEN_ACCEPT, so it is counted while our OPEN waits and reported once open
  assign rrdy_gate = (state == ST_OUT_WAIT) | connected;
  assign report_stay = connected_answer & port_up & ~got_break & ~ack_expired & ~(close_sent & close_received);
  assign report_open = report_stay
                     | ((state == ST_OUT_WAIT) & port_up & ~got_break & got_accept)
                     | ((state == ST_IN_REPLY) & port_up & ~break_in & prim_push & reply_accept);
  assign rrdy_new = {1'b0, decode0 == KIND_RRDY} + {1'b0, decode1 == KIND_RRDY};
  assign rrdy_total = {1'b0, rrdy_pending} + {2'b00, rrdy_new};
  assign rrdy_report = report_open & (rrdy_total != 4'd0);

  // CREDIT_BLOCKED is held and reported the same way, or one in or right after the OPEN_ACCEPT word is lost
  assign blocked_new = (decode0 == KIND_CB) | (decode1 == KIND_CB);

  logic [1:0] an_entry;
  logic [1:0] an_count;
  logic       an_new0;
  logic       an_new1;
  logic       an_nak0;
  logic       an_nak1;
  logic [3:0] an_list;
  logic [2:0] an_size;
  logic [2:0] an_left;
  logic       an_head;
  logic       an_overflow;

  assign an_new0 = connected_answer & ((decode0 == KIND_ACK) | (decode0 == KIND_NAK));
  assign an_new1 = connected_answer & ((decode1 == KIND_ACK) | (decode1 == KIND_NAK));
  assign an_nak0 = (decode0 == KIND_NAK);
  assign an_nak1 = (decode1 == KIND_NAK);

  // queued answers first, then this word's in lane order
  always_comb begin
    an_list = 4'b0000;
    an_size = 3'd0;
    for (int i = 0; i < 2; i++) begin
      if (an_count > 2'(i)) begin
        an_list[an_size[1:0]] = an_entry[i];
        an_size = an_size + 3'd1;
      end
    end
    if (an_new0) begin
      an_list[an_size[1:0]] = an_nak0;
      an_size = an_size + 3'd1;
    end
    if (an_new1) begin
      an_list[an_size[1:0]] = an_nak1;
      an_size = an_size + 3'd1;
    end
  end

  assign an_pending = (an_count != 2'd0) | an_new0 | an_new1;
  assign an_report = report_open & an_pending;
  assign an_head = an_list[0];
  assign an_left = an_size - {2'd0, an_report};
  assign an_overflow = (an_left > 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rrdy_pending <= 3'd0;
      blocked_pending <= 1'b0;
      lk_rrdy <= 1'b0;
      an_count <= 2'd0;
      lk_ack <= 1'b0;
      lk_nak <= 1'b0;
      lk_credit_blocked <= 1'b0;
    end else begin
      lk_rrdy <= rrdy_report;
      if (!rrdy_gate | !port_up) begin
        rrdy_pending <= 3'd0;
      end else if ((rrdy_total - {3'd0, rrdy_report}) > 4'd7) begin
        rrdy_pending <= 3'd7;
      end else begin
        rrdy_pending <= 3'(rrdy_total - {3'd0, rrdy_report});
      end
      lk_ack <= an_report & ~an_head;
      lk_nak <= an_report & an_head;
      if (!connected_answer) begin
        an_count <= 2'd0;
      end else if (an_overflow) begin
        an_count <= 2'd2;
      end else begin
        an_count <= an_left[1:0];
      end
      blocked_pending <= rrdy_gate & port_up & ~report_open & (blocked_pending | blocked_new);
      lk_credit_blocked <= report_open & (blocked_pending | blocked_new);
    end
  end

  always_ff @(posedge clk) begin
    if (an_report) begin
      an_entry <= an_list[2:1];
    end else begin
      an_entry <= an_list[1:0];
    end
  end

  // ------------------------------------------------------------------
  // receive credit and our answers to received frames

  logic [1:0] slots_used;
  logic [1:0] granted;
  logic [1:0] slots_free;
  logic [1:0] owed;
  logic [1:0] answer_count;
  logic [1:0] answer_entry;
  logic       answer_head;
  logic       answer_push;
  logic       answer_pop;
  logic       answer_nak;
  logic [1:0] rrdy_taken;

  assign slots_free = 2'd2 - slots_used;
  assign owed = (connected_prim & ~done_received & (slots_free > granted)) ? (slots_free - granted) : 2'd0;
  assign accept_ssp = connected & ~done_received & (granted != 2'd0);
  assign accept_address = (state == ST_IDLE) | (state == ST_OUT_READ) | (state == ST_OUT_WAIT)
                        | ((state == ST_CONN) & close_sent & (close_received | got_close))
                        | ((state == ST_OUT_SEND) & ~lost_pending)
                        | ((state == ST_BREAK) & break_in & ~open_pending);

  // a frame cut by a lost connection gets no answer on the wire
  assign answer_push = lk_rx_end;
  assign answer_nak = ~rx_end_good;
  assign answer_head = answer_entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_used <= 2'd0;
      granted <= 2'd0;
      answer_count <= 2'd0;
    end else begin
      slots_used <= slots_used + {1'b0, ssp_start_now} - {1'b0, rb_slot_freed};
      if (!connected) begin
        granted <= 2'd0;
      end else begin
        granted <= granted + rrdy_taken - {1'b0, ssp_start_now};
      end
      answer_count <= answer_count + {1'b0, answer_push} - {1'b0, answer_pop};
    end
  end

  always_ff @(posedge clk) begin
    case ({answer_push, answer_pop})
      2'b10: begin
        answer_entry[answer_count[0]] <= answer_nak;
      end
      2'b11: begin
        if (answer_count == 2'd1) begin
          answer_entry[0] <= answer_nak;
        end else begin
          answer_entry[0] <= answer_entry[1];
          answer_entry[1] <= answer_nak;
        end
      end
      2'b01: begin
        answer_entry[0] <= answer_entry[1];
      end
      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------
  // primitive words between frames

  logic        item_answer;
  logic        item_rrdy0;
  logic        item_rrdy1;
  logic        item_done;
  logic        item_close;
  logic [4:0]  item_valid;
  logic [31:0] item_word [5];
  logic [2:0]  pick0;
  logic [2:0]  pick1;
  logic        pick0_valid;
  logic        pick1_valid;
  logic        close_ready;
  logic        prim_items;
  logic        item_own;
  logic        resend_valid;
  logic        resend_live;
  logic        resend_answer;
  logic        resend_nak;
  logic        resend_pair;

  assign close_ready = connected_prim & done_sent & done_received & ~close_sent & (answer_count == 2'd0) & ~rx_busy;
  assign item_answer = connected_prim & (answer_count != 2'd0);
  assign item_rrdy0 = (owed != 2'd0);
  assign item_rrdy1 = (owed == 2'd2);
  assign item_done = connected_prim & done_request;
  assign item_close = close_ready;
  assign item_valid = {item_close, item_done, item_rrdy1, item_rrdy0, item_answer};
  assign item_word[0] = answer_head ? PRIM_NAK : PRIM_ACK;
  assign item_word[1] = PRIM_RRDY;
  assign item_word[2] = PRIM_RRDY;
  assign item_word[3] = PRIM_DONE;
  assign item_word[4] = PRIM_CLOSE;

  always_comb begin
    pick0 = 3'd0;
    pick1 = 3'd0;
    pick0_valid = 1'b0;
    pick1_valid = 1'b0;
    for (int i = 4; i >= 0; i--) begin
      if (item_valid[i]) begin
        pick1 = pick0;
        pick1_valid = pick0_valid;
        pick0 = 3'(i);
        pick0_valid = 1'b1;
      end
    end
  end

  assign prim_reply = (state == ST_IN_REPLY);
  assign prim_break = (state == ST_BREAK);

  // Own words
  // A word of RRDY, ACK and NAK alone may give way to SOF at the output register. Such a word waits until
  // the one before it has left the pins, and after a replacement it is sent again once the frame has ended,
  // ahead of any other item. RRDY is left out of it after the initiator's DONE.
  assign item_own = (pick0 < 3'd3) & (~pick1_valid | (pick1 < 3'd3));
  assign prim_items = ~prim_break & ~prim_reply & ~resend_valid & ~own_busy & pick0_valid;
  assign resend_live = resend_valid & connected_prim & (resend_answer | ~done_received);

  always_comb begin
    prim_valid = 1'b0;
    prim_own = 1'b0;
    prim_data = {PRIM_IDLE, PRIM_IDLE};
    if (prim_break) begin
      prim_valid = 1'b1;
      prim_data = {PRIM_IDLE, PRIM_BREAK};
    end else if (prim_reply) begin
      prim_valid = 1'b1;
      prim_data = {PRIM_IDLE, reply_accept ? PRIM_OACC : {8'h00, reply_reason, 16'h41BC}};
    end else if (resend_live) begin
      prim_valid = 1'b1;
      prim_own = 1'b1;
      prim_data[31:0] = resend_answer ? (resend_nak ? PRIM_NAK : PRIM_ACK) : PRIM_RRDY;
      prim_data[63:32] = (resend_pair & ~done_received) ? PRIM_RRDY : PRIM_IDLE;
    end else if (prim_items) begin
      prim_valid = 1'b1;
      prim_own = item_own;
      prim_data = {pick1_valid ? item_word[pick1] : PRIM_IDLE, item_word[pick0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_valid <= 1'b0;
    end else if (displaced) begin
      resend_valid <= connected_prim;
    end else begin
      resend_valid <= resend_live & ~prim_push;
    end
  end

  always_ff @(posedge clk) begin
    if (prim_push & prim_items & item_own) begin
      resend_answer <= (pick0 == 3'd0);
      resend_nak <= answer_head;
      resend_pair <= pick1_valid;
    end
  end

  logic [4:0] item_taken;

  always_comb begin
    item_taken = 5'b00000;
    if (prim_push & prim_items) begin
      item_taken[pick0] = 1'b1;
      if (pick1_valid) begin
        item_taken[pick1] = 1'b1;
      end
    end
  end

  assign rrdy_taken = {1'b0, item_taken[1]} + {1'b0, item_taken[2]};
  assign take_done = item_taken[3];
  assign take_close = item_taken[4];

  // answers leave on the wire while connected and are dropped otherwise
  assign answer_pop = (answer_count != 2'd0) & (connected_prim ? item_taken[0] : 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_rx_ack_sent <= 1'b0;
      lk_rx_nak_sent <= 1'b0;
      lk_rx_discard <= 1'b0;
    end else begin
      lk_rx_ack_sent <= answer_pop & connected & ~answer_head;
      lk_rx_nak_sent <= answer_pop & connected & answer_head;
      lk_rx_discard <= answer_pop & ~connected;
    end
  end

  // ------------------------------------------------------------------
  // DONE and CLOSE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_request <= 1'b0;
      done_sent <= 1'b0;
      done_received <= 1'b0;
      close_sent <= 1'b0;
      close_received <= 1'b0;
    end else if (!connected) begin
      // DONE or CLOSE that arrives with the OPEN_ACCEPT (one word, or primitives held behind an address frame)
      // is recorded in the cycle the connection opens.
      done_request <= 1'b0;
      done_sent <= 1'b0;
      done_received <= open_success & got_done;
      close_sent <= 1'b0;
      close_received <= open_success & got_close;
    end else begin
      if (sc_done) begin
        done_request <= 1'b1;
      end else if (take_done) begin
        done_request <= 1'b0;
      end
      if (take_done) begin
        done_sent <= 1'b1;
      end
      if (got_done) begin
        done_received <= 1'b1;
      end
      if (take_close) begin
        close_sent <= 1'b1;
      end
      if (got_close) begin
        close_received <= 1'b1;
      end
    end
  end

  assign lk_done_rx = done_received;

  // ------------------------------------------------------------------
  // LINK_CHANGE status

  // The event's state bit is the posted state, and the type and port bits are set once the first event is
  // posted, so only that is registered.
  logic posted_up;
  logic posted_any;

  assign lk_sts_data = {posted_any, 3'b000, 8'h00, PORT & posted_any, 50'd0, posted_up};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_sts_valid <= 1'b0;
      posted_any <= 1'b0;
      posted_up <= 1'b0;
    end else if (lk_sts_valid) begin
      if (bf_lk_sts_ready) begin
        lk_sts_valid <= 1'b0;
      end
    end else if (lk_link_up != posted_up) begin
      lk_sts_valid <= 1'b1;
      posted_any <= 1'b1;
      posted_up <= lk_link_up;
    end
  end

  // ------------------------------------------------------------------
  // counters and errors

  // everything but BREAK is dropped quietly while a BREAK is sent or its reply awaited
  logic break_wait;

  assign break_wait = (state == ST_BREAK) | (state == ST_BREAK_WAIT);

  assign lk_cnt_nak_rx = lk_nak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_cnt_tx_frame <= 1'b0;
      lk_cnt_rx_frame <= 1'b0;
      lk_cnt_crc_error <= 1'b0;
      lk_protocol_error <= 1'b0;
    end else begin
      lk_cnt_tx_frame <= frame_sent;
      lk_cnt_rx_frame <= lk_rx_end & rx_end_good;
      lk_cnt_crc_error <= rx_end & ~rx_end_good & ~rx_end_discard;
      lk_protocol_error <= (ssp_refused_now & ~break_wait) | (open_in & connected) | an_overflow | pr_protocol_error;
    end
  end

  // ------------------------------------------------------------------
  // group busy

  // Every flop that would still change on the next edge is listed, pulses to the scheduler and the
  // register file included, so that a stopped clock never holds a pulse high or a state half done.
  logic control_busy;
  logic credit_busy;
  logic report_busy;

  assign control_busy = (state != ST_IDLE) | connected | connected_prim | connected_answer | lk_conn_open
                      | lost_pending | reopen_started | open_pending | break_heard | open_queued | timer_cleared
                      | timer_expired | (outstanding != 4'd0) | done_request | done_sent | done_received
                      | close_sent | close_received | address_wait | (prim_held != 5'b00000)
                      | (enabled != enabled_q);
  assign credit_busy = (rrdy_pending != 3'd0) | blocked_pending | (an_count != 2'd0) | (an_entry != 2'b00)
                     | (slots_used != 2'd0) | (granted != 2'd0) | (answer_count != 2'd0) | resend_valid;
  assign report_busy = lk_rrdy | lk_ack | lk_nak | lk_credit_blocked | lk_conn_end | lk_open_done | lk_open_ok
                     | lk_open_rejected | lk_at_lookup | lk_at_read | lk_rx_ack_sent | lk_rx_nak_sent | lk_rx_discard
                     | lk_rx_hdr_valid | lk_sts_valid | (lk_link_up != posted_up) | lk_cnt_tx_frame
                     | lk_cnt_rx_frame | lk_cnt_crc_error | lk_protocol_error;
  assign busy = control_busy | credit_busy | report_busy | rx_busy | tx_busy;

endmodule

// Scheduler state of one SAS port
//
// The port keeps the ready and payload-need vectors of its tags, the RRDY
// credit, the staged frame, the two transmit slots and the outstanding-frame FIFO.
// In the release cycle it takes the credit, pushes the frame into the FIFO and makes
// the rotating pick for the next frame, whose context is read and turned into a header
// for the link's staging register. Without a connection the same pick stages a frame
// first and then asks the link to open to its initiator. Context changes are made by
// the shared engine, which drives the set, clear, kill and payload commands below.
module ssp_sched_port #(
  parameter int NUM_TAGS = 256,
  parameter bit PORT = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [31:0]               cfg_idle_timeout,

  // link
  input  logic                      lk_link_up,
  input  logic                      lk_conn_open,
  input  logic [5:0]                lk_conn_init,
  input  logic                      lk_rrdy,
  input  logic                      lk_ack,
  input  logic                      lk_nak,
  input  logic                      lk_credit_blocked,
  input  logic                      lk_done_rx,
  input  logic                      lk_conn_end,
  input  logic [1:0]                lk_conn_end_cause,
  input  logic                      lk_open_done,
  input  logic                      lk_open_ok,
  input  logic                      lk_open_rejected,
  input  logic                      lk_tx_idle,
  input  logic                      lk_stage_ready,
  output logic                      sc_stage_load,
  output logic [7:0]                sc_stage_type,
  output logic [15:0]               sc_stage_itag,
  output logic [7:0]                sc_stage_ctx,
  output logic [31:0]               sc_stage_first,
  output logic [7:0]                sc_stage_flags,
  output logic [31:0]               sc_stage_second,
  output logic [2:0]                sc_stage_inline_n,
  output logic                      sc_stage_slot,
  output logic [8:0]                sc_stage_len,
  output logic                      sc_release,
  output logic                      sc_cancel,
  output logic                      sc_open_req,
  output logic [5:0]                sc_open_init,
  output logic                      sc_done,
  output logic [7:0]                sc_credit,

  // transmit buffer
  output logic                      sc_pl_req,
  output logic                      sc_pl_slot,
  output logic [7:0]                sc_pl_ctx,
  output logic [31:0]               sc_pl_offset,
  output logic [10:0]               sc_pl_bytes,
  output logic [1:0]                sc_pl_what,
  output logic                      sc_slot_free,
  output logic                      sc_slot_free_id,
  input  logic [1:0]                tb_slot_busy,
  input  logic                      tb_loaded,
  input  logic                      tb_loaded_slot,
  input  logic                      tb_loaded_error,

  // connection mask
  input  logic [NUM_TAGS-1:0]       conn_mask,
  input  logic                      mask_busy,
  input  logic                      owner_pending,
  output logic                      mask_conn_open,
  output logic [5:0]                mask_conn_init,
  output logic                      mask_sweep,

  // context store, stage read
  output logic                      stage_request,
  output logic [7:0]                stage_address,
  input  logic                      stage_grant,
  input  logic                      stage_read_valid,
  input  logic [89:0]               context_data,

  // engine commands
  input  logic [7:0]                eng_ctx,
  input  logic [7:0]                eng_ctx_last,
  output logic                      vector_pending,
  input  logic                      eng_ready_set,
  input  logic                      eng_ready_clear,
  input  logic                      eng_need_set,
  input  logic                      eng_need_clear,
  input  logic                      eng_kill,
  input  logic [1:0]                eng_kill_mode,
  input  logic                      eng_retire_pop,
  input  logic                      eng_payload_issue,
  input  logic [31:0]               eng_payload_offset,
  input  logic [10:0]               eng_payload_bytes,
  input  logic                      eng_payload_what,
  input  logic                      eng_payload_last,
  input  logic [5:0]                eng_payload_init,
  input  logic                      eng_payload_skip,
  input  logic                      eng_payload_drop,
  input  logic                      eng_flush_done,

  // requests to the engine
  output logic                      retire_valid,
  output logic [7:0]                retire_ctx,
  output logic [1:0]                retire_type,
  output logic [31:0]               retire_offset,
  output logic                      retire_last,
  output logic                      retire_failed,
  output logic [1:0]                retire_cause,
  output logic                      retire_silent,
  output logic                      report_valid,
  output logic [7:0]                report_ctx,
  output logic [1:0]                report_type,
  output logic [31:0]               report_offset,
  output logic [2:0]                report_entry,
  input  logic                      eng_report_done,
  input  logic [2:0]                eng_report_entry,
  output logic                      payload_valid,
  output logic [7:0]                payload_ctx,
  output logic                      payload_force,
  output logic [63:0]               reject_mask,
  output logic                      flush_valid,
  output logic [7:0]                flush_ctx,
  output logic [31:0]               flush_offset,
  output logic                      flush_what,
  output logic                      flush_error,

  // clock group wake terms
  output logic                      port_busy,
  output logic                      busy
);

  // context fields
  localparam logic [2:0] CTX_READ     = 3'd2;
  localparam logic [2:0] CTX_WRITE    = 3'd3;
  localparam logic [2:0] CTX_RESPONSE = 3'd4;

  // frame kinds
  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_XFER_RDY = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;

  // kill modes
  localparam logic [1:0] KILL_ABORT  = 2'd0;
  localparam logic [1:0] KILL_DOOM   = 2'd1;
  localparam logic [1:0] KILL_STOP   = 2'd2;
  localparam logic [1:0] KILL_REWIND = 2'd3;

  // slot states
  localparam logic [2:0] SLOT_FREE    = 3'd0;
  localparam logic [2:0] SLOT_REQUEST = 3'd1;
  localparam logic [2:0] SLOT_ARRIVED = 3'd2;
  localparam logic [2:0] SLOT_LOADED  = 3'd3;
  localparam logic [2:0] SLOT_SENT    = 3'd4;
  localparam logic [2:0] SLOT_FLUSH   = 3'd5;
  localparam logic [2:0] SLOT_RETURN  = 3'd6;

  // stage states
  localparam logic [2:0] STAGE_EMPTY  = 3'd0;
  localparam logic [2:0] STAGE_CHECK  = 3'd1;
  localparam logic [2:0] STAGE_READ   = 3'd2;
  localparam logic [2:0] STAGE_WAIT   = 3'd3;
  localparam logic [2:0] STAGE_DRAIN  = 3'd4;
  localparam logic [2:0] STAGE_BUILT  = 3'd5;
  localparam logic [2:0] STAGE_LOADED = 3'd6;

  localparam int GROUPS = (NUM_TAGS + 15) / 16;

  // ------------------------------------------------------------------
  // link inputs, registered at the scheduler

  logic        link_up_q;
  logic        conn_open_q;
  logic [5:0]  conn_init_q;
  logic        rrdy_q;
  logic        ack_q;
  logic        nak_q;
  logic        credit_blocked_q;
  logic        done_rx_q;
  logic        conn_end_q;
  logic [1:0]  conn_end_cause_q;
  logic        open_done_q;
  logic        open_ok_q;
  logic        open_rejected_q;
  logic        tx_idle_q;
  logic        stage_ready_q;
  logic [1:0]  slot_busy_q;
  logic        loaded_q;
  logic        loaded_slot_q;
  logic        loaded_error_q;
  logic        mode_change;

  // kept apart from the mask copy of the initiator below
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
      conn_open_q <= 1'b0;
      conn_init_q <= '0;
      rrdy_q <= 1'b0;
      ack_q <= 1'b0;
      nak_q <= 1'b0;
      credit_blocked_q <= 1'b0;
      done_rx_q <= 1'b0;
      conn_end_q <= 1'b0;
      conn_end_cause_q <= '0;
      open_done_q <= 1'b0;
      open_ok_q <= 1'b0;
      open_rejected_q <= 1'b0;
      tx_idle_q <= 1'b0;
      stage_ready_q <= 1'b0;
      slot_busy_q <= '0;
      loaded_q <= 1'b0;
      loaded_slot_q <= 1'b0;
      loaded_error_q <= 1'b0;
      mode_change <= 1'b0;
    end else begin
      link_up_q <= lk_link_up;
      conn_open_q <= lk_conn_open;
      conn_init_q <= lk_conn_init;
      rrdy_q <= lk_rrdy;
      ack_q <= lk_ack;
      nak_q <= lk_nak;
      credit_blocked_q <= lk_credit_blocked;
      done_rx_q <= lk_done_rx;
      conn_end_q <= lk_conn_end;
      conn_end_cause_q <= lk_conn_end_cause;
      open_done_q <= lk_open_done;
      open_ok_q <= lk_open_ok;
      open_rejected_q <= lk_open_rejected;
      tx_idle_q <= lk_tx_idle;
      stage_ready_q <= lk_stage_ready;
      slot_busy_q <= tb_slot_busy;
      loaded_q <= tb_loaded;
      loaded_slot_q <= tb_loaded_slot;
      loaded_error_q <= tb_loaded_error;
      mode_change <= (conn_open_q != lk_conn_open) | (lk_conn_open & (conn_init_q != lk_conn_init));
    end
  end

  // The eligible vector follows the connection one cycle late, so no pick is made in the cycle the
  // connection changes. The change is found from the link outputs and registered with them.

  // The mask store compares every group against the initiator, so it gets its own copy.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_conn_init <= '0;
    end else begin
      mask_conn_init <= lk_conn_init;
    end
  end

  // ------------------------------------------------------------------
  // declarations

  logic [NUM_TAGS-1:0] ready;
  logic [NUM_TAGS-1:0] need;
  logic [NUM_TAGS-1:0] eligible;
  logic                port_vector_set;
  logic                release_clears;
  logic                arrive_found;
  logic                arrive_slot;

  logic [2:0]          slot_state [2];
  logic [7:0]          slot_ctx [2];
  logic [5:0]          slot_init [2];
  logic [31:0]         slot_offset [2];
  logic [10:0]         slot_bytes [2];
  logic                slot_what [2];
  logic                slot_last [2];
  logic                slot_discard [2];
  logic                slot_refill [2];
  logic                slot_error [2];
  logic                last_request_slot;

  logic [2:0]          stage_state;
  logic [7:0]          pick_ctx;
  logic                pick_forced;
  logic [7:0]          hazard_ctx_a;
  logic                hazard_a;
  logic                hazard_b;
  logic [2:0]          stage_age;
  logic [1:0]          staged_kind;
  logic [31:0]         stage_first;
  logic [31:0]         inline_second;
  logic [15:0]         inline_second_low;
  logic [31:0]         staged_fifo_offset;
  logic                staged_has_slot;
  logic                staged_last;
  logic [5:0]          staged_init;
  logic                staged_match;
  logic [7:0]          frame_pointer;
  logic                pick_found;
  logic [7:0]          pick_index;
  logic                last_valid;
  logic [7:0]          last_ctx;
  logic                done_sent;
  logic [7:0]          credit;
  logic [31:0]         idle_count;
  logic                open_wait;
  logic                open_refused;
  logic                open_rejected;
  logic                retry_wait;
  logic                backoff_done;
  logic                open_skip_valid;
  logic [7:0]          open_skip_first;
  logic [8:0]          open_skip_count;

  logic [3:0]          fifo_write;
  logic [3:0]          fifo_ack;
  logic [3:0]          fifo_read;
  logic [7:0]          fifo_ctx [8];
  logic [1:0]          fifo_kind [8];
  logic [31:0]         fifo_offset [8];
  logic                fifo_slot [8];
  logic                fifo_has_slot [8];
  logic                fifo_last [8];
  logic [1:0]          fifo_cause [8];
  logic                fifo_doomed [8];
  logic                fifo_silent [8];

  logic                scan_active;
  logic [3:0]          scan_group;
  logic [4:0]          scan_step;
  logic                result_valid;
  // the last result is also where the next scan starts
  logic [7:0]          result_ctx;
  logic                skip_valid;
  logic                scan_stay;
  logic [7:0]          skip_first;
  logic [8:0]          skip_count;

  // ------------------------------------------------------------------
  // ready and payload-need vectors

  // One write a cycle reaches the ready vector: the release first, then the engine,
  // then an arrived slot. An engine command that meets a release waits a cycle.
  logic       engine_ready_hold;
  logic       engine_ready_hold_value;
  logic       engine_ready_now;
  logic       engine_ready_value;
  logic       ready_write;
  logic [7:0] ready_index;
  logic       ready_value;

  logic       other_write;
  logic [7:0] other_index;
  logic       other_value;

  assign engine_ready_now = eng_ready_set | eng_ready_clear | engine_ready_hold;
  assign engine_ready_value = engine_ready_hold ? engine_ready_hold_value : eng_ready_set;
  assign ready_write = release_clears | engine_ready_now | arrive_found;
  assign port_vector_set = arrive_found & ~release_clears & ~engine_ready_now;

  // The release clear is the late one, so the vector takes it on its own port and the other two writes
  // are chosen without it.
  assign other_write = engine_ready_now | arrive_found;
  assign other_index = engine_ready_now ? eng_ctx : slot_ctx[arrive_slot];
  assign other_value = engine_ready_now ? engine_ready_value : 1'b1;
  assign ready_index = release_clears ? pick_ctx : other_index;
  assign ready_value = release_clears ? 1'b0 : other_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_ready_hold <= 1'b0;
      engine_ready_hold_value <= 1'b0;
    end else begin
      engine_ready_hold <= engine_ready_now & release_clears;
      engine_ready_hold_value <= engine_ready_value;
    end
  end

  assign vector_pending = engine_ready_hold;

  ssp_sched_vector #(
    .NUM_TAGS(NUM_TAGS)
  ) u_ready (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(other_write),
    .index(other_index),
    .value(other_value),
    .clear(release_clears),
    .clear_index(pick_ctx),
    .bits(ready)
  );

  ssp_sched_vector #(
    .NUM_TAGS(NUM_TAGS)
  ) u_need (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(eng_need_set | eng_need_clear),
    .index(eng_ctx),
    .value(eng_need_set),
    .clear(1'b0),
    .clear_index(8'd0),
    .bits(need)
  );

  // the masks are swept again after every connection change
  assign mask_conn_open = conn_open_q;
  assign mask_sweep = mode_change;
  assign eligible = ready & conn_mask;

  // ------------------------------------------------------------------
  // frame pick

  ssp_pick #(
    .WIDTH(NUM_TAGS)
  ) u_frame_pick (
    .request(eligible),
    .pointer(frame_pointer),
    .found(pick_found),
    .index(pick_index)
  );

  // ------------------------------------------------------------------
  // release

  logic [3:0] fifo_used;
  logic [3:0] fifo_unacked;
  logic       fifo_full;
  logic       balance;
  logic       interlock_open;
  logic       release_now;
  logic       kill_staged;
  logic       credit_available;

  assign fifo_used = fifo_write - fifo_read;
  assign fifo_unacked = fifo_write - fifo_ack;
  assign fifo_full = (fifo_used == 4'd8);
  assign balance = (fifo_unacked == 4'd0) | ((fifo_unacked == 4'd1) & (ack_q | nak_q));
  assign interlock_open = balance | ((staged_kind == KIND_DATA) & last_valid & (last_ctx == pick_ctx));
  assign kill_staged = eng_kill & (eng_ctx == pick_ctx);
  assign credit_available = (credit != 8'd0) | rrdy_q;

  // A frame staged before the connection opened may go in the cycle the connection shows
  // up, on an RRDY that came with the OPEN_ACCEPT.
  assign release_now = (stage_state == STAGE_LOADED) & (stage_age == 3'd5) & stage_ready_q
                     & conn_open_q & ~conn_end_q & staged_match
                     & credit_available & tx_idle_q & ~done_sent & ~fifo_full & interlock_open
                     & ~kill_staged;

  // ------------------------------------------------------------------
  // pick decision

  logic       other_slot;
  logic       stay_release;
  logic       stay_empty;
  logic       conn_pick_ok;
  logic       open_pick_ok;
  logic       pick_fire;
  logic [7:0] pick_next;
  logic       pick_next_forced;

  assign other_slot = ~sc_stage_slot;
  assign stay_release = (staged_kind == KIND_DATA) & (slot_state[other_slot] == SLOT_LOADED)
                      & (slot_ctx[other_slot] == pick_ctx) & ~slot_what[other_slot];

  always_comb begin
    stay_empty = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if ((slot_state[s] == SLOT_LOADED) & (slot_ctx[s] == last_ctx) & ~slot_what[s]) begin
        stay_empty = last_valid;
      end
    end
  end

  // In a connection the pick does not wait for the mask sweep. Until the sweep is done
  // the mask may still hold tags of other initiators, and the context check at the
  // header build drops such a pick.
  assign release_clears = release_now & ~stay_release;
  assign conn_pick_ok = conn_open_q & ~mode_change & ~conn_end_q & ~done_sent;
  assign open_pick_ok = ~conn_open_q & ~mode_change & ~mask_busy & link_up_q & ~open_wait;

  always_comb begin
    pick_fire = 1'b0;
    pick_next = pick_index;
    pick_next_forced = 1'b0;
    if (conn_pick_ok & release_now) begin
      pick_fire = stay_release | pick_found;
      pick_next_forced = stay_release;
      if (stay_release) begin
        pick_next = pick_ctx;
      end
    end else if (conn_pick_ok & (stage_state == STAGE_EMPTY)) begin
      pick_fire = stay_empty | pick_found;
      pick_next_forced = stay_empty;
      if (stay_empty) begin
        pick_next = last_ctx;
      end
    end else if (open_pick_ok & (stage_state == STAGE_EMPTY)) begin
      pick_fire = pick_found;
    end
  end

  // ------------------------------------------------------------------
  // stage pipeline

  logic [2:0]  ctx_state;
  logic        ctx_port;
  logic [5:0]  ctx_init;
  logic [15:0] ctx_itag;
  logic [31:0] ctx_end;
  logic [31:0] ctx_next;
  logic [7:0]  ctx_status;
  logic [1:0]  ctx_datapres;
  logic [9:0]  ctx_rlen;

  assign ctx_state = context_data[89:87];
  assign ctx_port = context_data[86];
  assign ctx_init = context_data[85:80];
  assign ctx_itag = context_data[79:64];
  assign ctx_end = context_data[63:32];
  assign ctx_next = context_data[31:0];
  assign ctx_status = context_data[39:32];
  assign ctx_datapres = context_data[41:40];
  assign ctx_rlen = context_data[51:42];

  logic        build_slot_found;
  logic        build_flush_wait;
  logic        build_slot;
  logic        build_want_what;
  logic        build_valid;
  logic        build_now;
  logic        open_pass;
  logic        open_request;
  logic        open_skip;
  logic        stage_cancel;
  logic        read_cancel;
  logic        hazard_hit;
  logic [1:0]  build_kind;

  // A slot of the tag waiting for its flush may hold an earlier frame, so no frame of the tag is built
  // until the flush is done.
  always_comb begin
    build_want_what = (ctx_state == CTX_RESPONSE);
    build_slot_found = 1'b0;
    build_slot = 1'b0;
    build_flush_wait = 1'b0;
    // older slot first
    for (int k = 0; k < 2; k++) begin
      logic s;
      s = (k == 0) ? ~last_request_slot : last_request_slot;
      if (~build_slot_found & (slot_state[s] == SLOT_LOADED) & (slot_ctx[s] == pick_ctx)
          & (slot_what[s] == build_want_what)) begin
        build_slot_found = 1'b1;
        build_slot = s;
      end
      if ((slot_state[s] == SLOT_FLUSH) & (slot_ctx[s] == pick_ctx)) begin
        build_flush_wait = 1'b1;
      end
    end
  end

  always_comb begin
    build_kind = KIND_DATA;
    build_valid = 1'b0;
    if ((ctx_port == PORT) & (~conn_open_q | (ctx_init == conn_init_q))) begin
      if (ctx_state == CTX_READ) begin
        build_kind = KIND_DATA;
        build_valid = build_slot_found & ~build_flush_wait;
      end else if (ctx_state == CTX_WRITE) begin
        build_kind = KIND_XFER_RDY;
        build_valid = 1'b1;
      end else if (ctx_state == CTX_RESPONSE) begin
        build_kind = KIND_RESPONSE;
        build_valid = (ctx_rlen == 10'd0) | build_slot_found;
      end
    end
  end

  assign hazard_hit = (hazard_a & (hazard_ctx_a == pick_ctx)) | (hazard_b & (eng_ctx_last == pick_ctx));
  assign read_cancel = kill_staged | mode_change | conn_end_q | ~link_up_q;

  // A frame staged without a connection waits for its OPEN. It stays when the connection
  // opens to its own initiator, whichever side opened it.
  assign stage_cancel = (stage_state == STAGE_LOADED) & ~release_now
                      & (kill_staged | conn_end_q | ~link_up_q | open_rejected
                         | (conn_open_q & ~staged_match));

  // Without a connection a tag of a rejecting initiator is passed over until every
  // ready tag has been tried once.
  assign open_pass = ~reject_mask[ctx_init] | (open_skip_valid & (open_skip_first == pick_ctx))
                   | (open_skip_count == 9'(NUM_TAGS));
  assign build_now = (stage_state == STAGE_WAIT) & stage_read_valid & ~read_cancel & build_valid
                   & (conn_open_q | open_pass);
  assign open_skip = (stage_state == STAGE_WAIT) & stage_read_valid & ~read_cancel & build_valid
                   & ~conn_open_q & ~open_pass;

  // the OPEN goes out once the frame is staged; a rejecting initiator waits for the back-off
  assign open_request = (stage_state == STAGE_LOADED) & ~stage_cancel & ~conn_open_q & ~mode_change
                      & link_up_q & ~open_wait & (backoff_done | (~reject_mask[staged_init] & ~retry_wait));

  // The read goes out in the check cycle already; a pick that turns out stale drains it.
  assign stage_request = (stage_state == STAGE_CHECK) | (stage_state == STAGE_READ);
  assign stage_address = pick_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_state <= STAGE_EMPTY;
      pick_ctx <= '0;
      pick_forced <= 1'b0;
      hazard_a <= 1'b0;
      hazard_ctx_a <= '0;
      hazard_b <= 1'b0;
      stage_age <= '0;
      frame_pointer <= '0;
      sc_stage_load <= 1'b0;
      sc_release <= 1'b0;
      sc_cancel <= 1'b0;
      sc_open_req <= 1'b0;
      sc_open_init <= '0;
    end else begin
      sc_stage_load <= 1'b0;
      sc_release <= release_now;
      sc_cancel <= stage_cancel;
      sc_open_req <= open_request;
      if (open_request) begin
        sc_open_init <= staged_init;
      end

      // tags whose ready bit is being cleared in the pick cycle
      hazard_a <= ready_write & ~ready_value;
      hazard_ctx_a <= ready_index;
      hazard_b <= eng_kill;

      if (stage_age != 3'd5) begin
        stage_age <= stage_age + 3'd1;
      end

      case (stage_state)
        STAGE_EMPTY: begin
          if (pick_fire) begin
            stage_state <= STAGE_CHECK;
            pick_ctx <= pick_next;
            pick_forced <= pick_next_forced;
            if (~pick_next_forced) begin
              frame_pointer <= pick_index;
            end
          end
        end
        STAGE_CHECK: begin
          if (read_cancel | (hazard_hit & ~pick_forced)) begin
            stage_state <= stage_grant ? STAGE_DRAIN : STAGE_EMPTY;
          end else begin
            stage_state <= stage_grant ? STAGE_WAIT : STAGE_READ;
          end
        end
        STAGE_READ: begin
          if (read_cancel) begin
            stage_state <= stage_grant ? STAGE_DRAIN : STAGE_EMPTY;
          end else if (stage_grant) begin
            stage_state <= STAGE_WAIT;
          end
        end
        STAGE_WAIT: begin
          if (stage_read_valid) begin
            if (build_now) begin
              stage_state <= STAGE_BUILT;
              if (stage_ready_q) begin
                sc_stage_load <= 1'b1;
                stage_state <= STAGE_LOADED;
                stage_age <= '0;
              end
            end else begin
              stage_state <= STAGE_EMPTY;
            end
          end else if (read_cancel) begin
            stage_state <= STAGE_DRAIN;
          end
        end
        STAGE_DRAIN: begin
          if (stage_read_valid) begin
            stage_state <= STAGE_EMPTY;
          end
        end
        STAGE_BUILT: begin
          if (read_cancel) begin
            stage_state <= STAGE_EMPTY;
          end else if (stage_ready_q) begin
            sc_stage_load <= 1'b1;
            stage_state <= STAGE_LOADED;
            stage_age <= '0;
          end
        end
        STAGE_LOADED: begin
          if (release_now) begin
            stage_state <= STAGE_EMPTY;
            if (pick_fire) begin
              stage_state <= STAGE_CHECK;
              pick_ctx <= pick_next;
              pick_forced <= pick_next_forced;
              if (~pick_next_forced) begin
                frame_pointer <= pick_index;
              end
            end
          end else if (stage_cancel) begin
            stage_state <= STAGE_EMPTY;
          end
        end
        default: begin
          stage_state <= STAGE_EMPTY;
        end
      endcase
    end
  end

  // header build
  logic        stage_clk;
  logic [16:0] xfer_low;
  logic [15:0] xfer_high;
  logic [15:0] xfer_high_borrow;
  logic        second_borrow;
  logic [15:0] second_high;
  logic [15:0] second_high_borrow;

  // The length left to write is registered in halves, with the upper half for either
  // borrow, and put together at the output to keep the subtraction short.
  assign xfer_low = {1'b0, ctx_end[15:0]} - {1'b0, ctx_next[15:0]};
  assign xfer_high = ctx_end[31:16] - ctx_next[31:16];
  assign xfer_high_borrow = ctx_end[31:16] + ~ctx_next[31:16];

  ssp_clock_gate u_gate_stage (
    .clk(clk),
    .enable(build_now),
    .test_enable(test_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    sc_stage_ctx <= pick_ctx;
    sc_stage_itag <= ctx_itag;
    staged_init <= ctx_init;
    staged_kind <= build_kind;
    sc_stage_slot <= build_slot;
    staged_has_slot <= 1'b0;
    staged_last <= 1'b0;
    stage_first <= '0;
    inline_second_low <= '0;
    second_borrow <= 1'b0;
    second_high <= '0;
    second_high_borrow <= '0;
    sc_stage_len <= '0;
    case (build_kind)
      KIND_DATA: begin
        stage_first <= slot_offset[build_slot];
        sc_stage_len <= slot_bytes[build_slot][10:2];
        staged_has_slot <= 1'b1;
        staged_last <= slot_last[build_slot];
      end
      KIND_XFER_RDY: begin
        stage_first <= ctx_next;
        inline_second_low <= xfer_low[15:0];
        second_borrow <= xfer_low[16];
        second_high <= xfer_high;
        second_high_borrow <= xfer_high_borrow;
      end
      default: begin
        stage_first <= {22'd0, ctx_datapres, ctx_status};
        inline_second_low <= {6'd0, ctx_rlen};
        sc_stage_len <= {1'b0, ctx_rlen[9:2]};
        staged_has_slot <= (ctx_rlen != 10'd0);
      end
    endcase
  end

  // frame type and inline dword count of the staged kind
  always_comb begin
    case (staged_kind)
      KIND_DATA: begin
        sc_stage_type = 8'h01;
        sc_stage_inline_n = 3'd0;
      end
      KIND_XFER_RDY: begin
        sc_stage_type = 8'h05;
        sc_stage_inline_n = 3'd3;
      end
      default: begin
        sc_stage_type = 8'h07;
        sc_stage_inline_n = 3'd6;
      end
    endcase
  end

  assign sc_stage_flags = 8'h00;

  // staged initiator against the connection, registered alongside both
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_match <= 1'b0;
    end else if (build_now) begin
      staged_match <= (ctx_init == lk_conn_init);
    end else begin
      staged_match <= (staged_init == lk_conn_init);
    end
  end

  // The staged frame travels as two words, which the link lays out. The first is a DATA
  // frame's offset, an XFER_RDY's requested offset or a RESPONSE's status dword, and the
  // second is the XFER_RDY's write length or the RESPONSE's data length.
  assign staged_fifo_offset = (staged_kind == KIND_RESPONSE) ? 32'd0 : stage_first;
  assign inline_second = {second_borrow ? second_high_borrow : second_high, inline_second_low};
  assign sc_stage_first = stage_first;
  assign sc_stage_second = inline_second;

  // ------------------------------------------------------------------
  // connection state: credit, streaming tag, DONE

  logic idle_now;
  logic credit_blocked_seen;
  logic slot_for_conn;
  logic done_now;

  always_comb begin
    slot_for_conn = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (((slot_state[s] == SLOT_REQUEST) | (slot_state[s] == SLOT_ARRIVED) | (slot_state[s] == SLOT_LOADED))
          & (slot_init[s] == conn_init_q)) begin
        slot_for_conn = 1'b1;
      end
    end
  end

  assign idle_now = conn_open_q & ~mode_change & ~mask_busy & ~owner_pending & ~done_sent & (stage_state == STAGE_EMPTY) & ~pick_found
                  & ~stay_empty & (fifo_unacked == 4'd0) & ~slot_for_conn;

  assign done_now = idle_now & (done_rx_q | (idle_count >= cfg_idle_timeout))
                  | (conn_open_q & ~mask_busy & ~owner_pending & ~done_sent & credit_blocked_seen & (credit == 8'd0) & ~rrdy_q
                     & (fifo_unacked == 4'd0) & ((stage_state != STAGE_EMPTY) | pick_found));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
      last_valid <= 1'b0;
      last_ctx <= '0;
      done_sent <= 1'b0;
      sc_done <= 1'b0;
      credit_blocked_seen <= 1'b0;
    end else begin
      sc_done <= done_now;

      // an RRDY that comes with the OPEN_ACCEPT is the first credit of the connection
      if (~conn_open_q) begin
        credit <= '0;
      end else if (mode_change) begin
        credit <= {7'd0, rrdy_q & ~release_now};
      end else if (rrdy_q & ~release_now) begin
        if (credit != 8'hFF) begin
          credit <= credit + 8'd1;
        end
      end else if (~rrdy_q & release_now) begin
        credit <= credit - 8'd1;
      end

      if (~conn_open_q) begin
        last_valid <= 1'b0;
      end else if (release_now) begin
        last_valid <= (staged_kind == KIND_DATA);
        last_ctx <= pick_ctx;
      end else if (mode_change) begin
        last_valid <= 1'b0;
      end else if (eng_kill & (eng_ctx == last_ctx)) begin
        last_valid <= 1'b0;
      end

      if (~conn_open_q | mode_change) begin
        done_sent <= 1'b0;
      end else if (done_now) begin
        done_sent <= 1'b1;
      end


      if (~conn_open_q) begin
        credit_blocked_seen <= 1'b0;
      end else if (mode_change) begin
        credit_blocked_seen <= credit_blocked_q;
      end else if (credit_blocked_q) begin
        credit_blocked_seen <= 1'b1;
      end
    end
  end

  assign sc_credit = credit;

  // Reset holds the clock gates below open, so their flops are reset even when reset starts low
  // without an edge. A flop set by the reset does it, so the reset tree does not reach an enable.
  logic reset_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  // The idle counter times DONE in a connection. Without one it times the back-off
  // after a failed OPEN and stops at IDLE_TIMEOUT.
  logic        idle_clk;
  logic        idle_restart;
  logic        idle_run;
  logic        idle_full;
  logic [16:0] idle_low;
  logic [15:0] idle_high;
  logic [31:0] idle_next;

  // count in two halves, the upper half chosen by the lower carry
  assign idle_full = &idle_count;
  assign idle_low = {1'b0, idle_count[15:0]} + 17'd1;
  assign idle_high = idle_count[31:16] + 16'd1;
  assign idle_next = {idle_low[16] ? idle_high : idle_count[31:16], idle_low[15:0]};

  assign backoff_done = (idle_count >= cfg_idle_timeout);
  assign idle_restart = (conn_open_q & ~idle_now) | open_rejected | open_refused;
  assign idle_run = idle_now | (~conn_open_q & ~backoff_done);

  ssp_clock_gate u_gate_idle (
    .clk(clk),
    .enable(reset_hold | idle_run | (idle_restart & (idle_count != 32'd0))),
    .test_enable(test_mode),
    .gated_clk(idle_clk)
  );

  always_ff @(posedge idle_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (idle_restart) begin
      idle_count <= '0;
    end else if (~idle_full) begin
      idle_count <= idle_next;
    end
  end

  // ------------------------------------------------------------------
  // connection requests

  // Only an OPEN_REJECT, an open timeout or a BREAK while our OPEN waits is a reject. A request the
  // link drops (a lost collision, an incoming OPEN, a connection opened meanwhile) keeps the staged
  // frame and is repeated after the back-off, unless a connection opens first.
  logic reject_clk;

  assign open_rejected = open_done_q & ~open_ok_q & open_rejected_q;
  assign open_refused = open_done_q & ~open_ok_q & ~open_rejected_q;

  ssp_clock_gate u_gate_reject (
    .clk(clk),
    .enable(reset_hold | open_rejected | (conn_open_q & mode_change)),
    .test_enable(test_mode),
    .gated_clk(reject_clk)
  );

  always_ff @(posedge reject_clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_mask <= '0;
    end else begin
      if (open_rejected) begin
        reject_mask[sc_open_init] <= 1'b1;
      end
      if (conn_open_q & mode_change) begin
        reject_mask[conn_init_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_wait <= 1'b0;
      retry_wait <= 1'b0;
      open_skip_valid <= 1'b0;
      open_skip_first <= '0;
      open_skip_count <= '0;
    end else begin
      if (open_request) begin
        open_wait <= 1'b1;
      end else if (open_done_q | conn_open_q | ~link_up_q) begin
        open_wait <= 1'b0;
      end

      if (open_request | conn_open_q) begin
        retry_wait <= 1'b0;
      end else if (open_refused) begin
        retry_wait <= 1'b1;
      end

      if (build_now & ~conn_open_q) begin
        open_skip_valid <= 1'b0;
        open_skip_count <= '0;
      end else if (open_skip) begin
        if (~open_skip_valid) begin
          open_skip_first <= pick_ctx;
        end
        open_skip_valid <= 1'b1;
        open_skip_count <= open_skip_count + 9'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // outstanding frames

  logic fifo_event;
  logic fifo_clk;
  logic [1:0] end_cause;

  // a BREAK or ACK timeout fails the frames as timed out, anything else as lost
  assign end_cause = (conn_end_cause_q == 2'd1) ? 2'd2 : 2'd3;
  assign fifo_event = release_now | ack_q | nak_q | conn_end_q | eng_kill | eng_retire_pop | eng_report_done;

  ssp_clock_gate u_gate_fifo (
    .clk(clk),
    .enable(fifo_event | reset_hold),
    .test_enable(test_mode),
    .gated_clk(fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_ack <= '0;
      fifo_read <= '0;
      for (int e = 0; e < 8; e++) begin
        fifo_cause[e] <= '0;
        fifo_doomed[e] <= 1'b0;
        fifo_silent[e] <= 1'b0;
      end
    end else begin
      if (release_now) begin
        fifo_write <= fifo_write + 4'd1;
        fifo_cause[fifo_write[2:0]] <= 2'd0;
        fifo_doomed[fifo_write[2:0]] <= 1'b0;
        fifo_silent[fifo_write[2:0]] <= 1'b0;
      end

      if (conn_end_q) begin
        for (int e = 0; e < 8; e++) begin
          if (4'(3'(e - int'(fifo_ack[2:0]))) < fifo_unacked) begin
            fifo_cause[e] <= end_cause;
          end
        end
        fifo_ack <= fifo_write;
      end else if ((ack_q | nak_q) & (fifo_unacked != 4'd0)) begin
        fifo_cause[fifo_ack[2:0]] <= nak_q ? 2'd1 : 2'd0;
        fifo_ack <= fifo_ack + 4'd1;
      end

      // Only entries in the FIFO are marked. The entry a release writes in this cycle is of another context,
      // and its old context field belongs to a frame retired long ago.
      if (eng_kill) begin
        for (int e = 0; e < 8; e++) begin
          if ((4'(3'(e - int'(fifo_read[2:0]))) < fifo_used) & (fifo_ctx[e] == eng_ctx)) begin
            if (eng_kill_mode == KILL_ABORT) begin
              fifo_silent[e] <= 1'b1;
            end
            if (eng_kill_mode == KILL_DOOM) begin
              fifo_doomed[e] <= 1'b1;
            end
          end
        end
      end

      if (eng_report_done) begin
        fifo_silent[eng_report_entry] <= 1'b1;
      end

      if (eng_retire_pop) begin
        fifo_read <= fifo_read + 4'd1;
      end
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (release_now) begin
      fifo_ctx[fifo_write[2:0]] <= pick_ctx;
      fifo_kind[fifo_write[2:0]] <= staged_kind;
      fifo_offset[fifo_write[2:0]] <= staged_fifo_offset;
      fifo_slot[fifo_write[2:0]] <= sc_stage_slot;
      fifo_has_slot[fifo_write[2:0]] <= staged_has_slot;
      fifo_last[fifo_write[2:0]] <= staged_last;
    end
  end

  assign retire_valid = (fifo_read != fifo_ack);
  assign retire_ctx = fifo_ctx[fifo_read[2:0]];
  assign retire_type = fifo_kind[fifo_read[2:0]];
  assign retire_offset = fifo_offset[fifo_read[2:0]];
  assign retire_last = fifo_last[fifo_read[2:0]];
  assign retire_cause = fifo_doomed[fifo_read[2:0]] & (fifo_cause[fifo_read[2:0]] == 2'd0) ? 2'd1 : fifo_cause[fifo_read[2:0]];
  assign retire_failed = fifo_doomed[fifo_read[2:0]] | (fifo_cause[fifo_read[2:0]] != 2'd0);
  assign retire_silent = fifo_silent[fifo_read[2:0]];

  // Later frames of a failed context are reported at once, oldest first. Their entries
  // stay until their own ACK or NAK or the connection end, which then only removes them
  // and frees their slots.
  logic       report_found;
  logic [2:0] report_next;
  logic       report_found_q;
  logic       report_hold;

  always_comb begin
    report_found = 1'b0;
    report_next = fifo_ack[2:0];
    for (int k = 7; k >= 0; k--) begin
      logic [2:0] e;
      e = fifo_ack[2:0] + 3'(k);
      if ((4'(k) < fifo_unacked) & fifo_doomed[e] & ~fifo_silent[e]) begin
        report_found = 1'b1;
        report_next = e;
      end
    end
  end

  // The report choice is registered, so it lags the FIFO flags by a cycle. It is held
  // back for the cycle after the engine dooms or silences entries, to avoid reporting
  // an entry twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_found_q <= 1'b0;
      report_entry <= '0;
      report_hold <= 1'b0;
    end else begin
      report_found_q <= report_found;
      report_entry <= report_next;
      report_hold <= eng_report_done | eng_kill;
    end
  end

  assign report_valid = report_found_q & ~report_hold;
  assign report_ctx = fifo_ctx[report_entry];
  assign report_type = fifo_kind[eng_report_entry];
  assign report_offset = fifo_offset[eng_report_entry];

  // ------------------------------------------------------------------
  // transmit slots

  logic       free_slot;
  logic       free_slot_found;
  logic       retire_slot_hit;
  logic       return_found;
  logic       return_slot;
  logic       flush_slot;

  always_comb begin
    free_slot_found = 1'b0;
    free_slot = 1'b0;
    return_found = 1'b0;
    return_slot = 1'b0;
    arrive_found = 1'b0;
    arrive_slot = 1'b0;
    for (int s = 1; s >= 0; s--) begin
      if ((slot_state[s] == SLOT_FREE) & ~slot_busy_q[s]) begin
        free_slot_found = 1'b1;
        free_slot = 1'(s);
      end
      if (slot_state[s] == SLOT_RETURN) begin
        return_found = 1'b1;
        return_slot = 1'(s);
      end
      if (slot_state[s] == SLOT_ARRIVED) begin
        arrive_found = 1'b1;
        arrive_slot = 1'(s);
      end
    end
  end

  // The engine takes a flush's context when its operation starts and returns the slot at the end, so the
  // slot offered stays the same until it leaves the flush state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_slot <= 1'b1;
    end else if (slot_state[flush_slot] != SLOT_FLUSH) begin
      flush_slot <= (slot_state[0] != SLOT_FLUSH);
    end
  end

  assign flush_valid = (slot_state[flush_slot] == SLOT_FLUSH);

  // slots holding payload, counting one that arrives in this cycle
  logic [1:0] slot_holds;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_holds[s] = (slot_state[s] == SLOT_LOADED) | (slot_state[s] == SLOT_ARRIVED)
                    | ((slot_state[s] == SLOT_REQUEST) & loaded_q & (loaded_slot_q == 1'(s)));
    end
  end

  // slots below the other slot's offset, registered for the kill of a stop or a rewind
  logic [1:0] slot_below;
  logic [1:0] slot_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_below <= '0;
    end else begin
      slot_below[0] <= (slot_offset[0] < slot_offset[1]);
      slot_below[1] <= (slot_offset[1] < slot_offset[0]);
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_keep[s] = ((eng_kill_mode == KILL_STOP) | (eng_kill_mode == KILL_REWIND)) & (1'(s) != flush_slot)
                   & slot_below[s];
    end
  end

  assign flush_ctx = slot_ctx[flush_slot];
  assign flush_offset = slot_offset[flush_slot];
  assign flush_what = slot_what[flush_slot];
  assign flush_error = slot_error[flush_slot];
  assign retire_slot_hit = eng_retire_pop & fifo_has_slot[fifo_read[2:0]];

  // The release clears the ready bit of its tag; a slot that arrived in the same cycle
  // sets its bit one cycle later.

  logic slot_data_clk;

  ssp_clock_gate u_gate_slot (
    .clk(clk),
    .enable(eng_payload_issue),
    .test_enable(test_mode),
    .gated_clk(slot_data_clk)
  );

  always_ff @(posedge slot_data_clk) begin
    sc_pl_slot <= free_slot;
    sc_pl_ctx <= result_ctx;
    sc_pl_offset <= eng_payload_offset;
    sc_pl_bytes <= eng_payload_bytes;
    sc_pl_what <= {1'b0, eng_payload_what};
    slot_ctx[free_slot] <= result_ctx;
    slot_init[free_slot] <= eng_payload_init;
    slot_offset[free_slot] <= eng_payload_offset;
    slot_bytes[free_slot] <= eng_payload_bytes;
    slot_what[free_slot] <= eng_payload_what;
    slot_last[free_slot] <= eng_payload_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        slot_state[s] <= SLOT_FREE;
        slot_discard[s] <= 1'b0;
        slot_refill[s] <= 1'b0;
        slot_error[s] <= 1'b0;
      end
      last_request_slot <= 1'b0;
      sc_pl_req <= 1'b0;
      sc_slot_free <= 1'b0;
      sc_slot_free_id <= 1'b0;
    end else begin
      sc_pl_req <= eng_payload_issue;
      sc_slot_free <= return_found;
      if (return_found) begin
        sc_slot_free_id <= return_slot;
        slot_state[return_slot] <= SLOT_FREE;
      end

      if (eng_payload_issue) begin
        slot_state[free_slot] <= SLOT_REQUEST;
        slot_discard[free_slot] <= 1'b0;
        slot_refill[free_slot] <= 1'b0;
        slot_error[free_slot] <= 1'b0;
        last_request_slot <= free_slot;
      end

      if (loaded_q & (slot_state[loaded_slot_q] == SLOT_REQUEST)) begin
        if (slot_discard[loaded_slot_q]) begin
          slot_state[loaded_slot_q] <= SLOT_RETURN;
        end else if (loaded_error_q | slot_refill[loaded_slot_q] | slot_error[loaded_slot_q]) begin
          slot_state[loaded_slot_q] <= SLOT_FLUSH;
          slot_error[loaded_slot_q] <= loaded_error_q | slot_error[loaded_slot_q];
        end else begin
          slot_state[loaded_slot_q] <= SLOT_ARRIVED;
        end
      end

      if (port_vector_set) begin
        slot_state[arrive_slot] <= SLOT_LOADED;
      end

      if (release_now & staged_has_slot) begin
        slot_state[sc_stage_slot] <= SLOT_SENT;
      end

      if (retire_slot_hit) begin
        slot_state[fifo_slot[fifo_read[2:0]]] <= SLOT_RETURN;
      end

      if (eng_flush_done) begin
        slot_state[flush_slot] <= SLOT_RETURN;
      end

      // a rejected OPEN gives back the payload loaded for that initiator
      if (open_rejected) begin
        for (int s = 0; s < 2; s++) begin
          if (slot_init[s] == sc_open_init) begin
            if (slot_holds[s]) begin
              slot_state[s] <= SLOT_FLUSH;
            end else if (slot_state[s] == SLOT_REQUEST) begin
              slot_refill[s] <= 1'b1;
            end
          end
        end
      end

      // A kill gives back every slot of the context that is not sent, a flush included. A stop or a
      // rewind comes from the flush of one slot and keeps the other slot when it holds an earlier frame.
      // After a stop that frame fails with its own flush.
      if (eng_kill) begin
        for (int s = 0; s < 2; s++) begin
          if (slot_ctx[s] == eng_ctx) begin
            if (slot_keep[s]) begin
              if (eng_kill_mode == KILL_STOP) begin
                slot_error[s] <= 1'b1;
                if (slot_holds[s]) begin
                  slot_state[s] <= SLOT_FLUSH;
                end
              end
            end else if (slot_holds[s] | (slot_state[s] == SLOT_FLUSH)) begin
              slot_state[s] <= SLOT_RETURN;
            end else if (slot_state[s] == SLOT_REQUEST) begin
              slot_discard[s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // payload scan: a slow rotating pick over the tags that need payload

  // After a request the scan starts at the same tag, so a read keeps the slots until its
  // last frame is asked for and its DATA frames stream without waiting for ACKs.

  logic [GROUPS*16-1:0] need_padded;
  logic [15:0]          scan_bits;
  logic [15:0]          scan_mask;
  logic [15:0]          scan_first;
  logic                 scan_hit;
  logic [3:0]           scan_bit_index;
  logic [7:0]           scan_found_ctx;
  logic                 scan_start;
  logic                 need_any;
  logic                 result_clear;

  always_comb begin
    need_padded = '0;
    need_padded[NUM_TAGS-1:0] = need;
    scan_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (scan_group == 4'(g)) begin
        scan_bits = need_padded[g*16 +: 16];
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (scan_step == 5'd0) begin
        scan_mask[i] = (4'(i) > result_ctx[3:0]) | (scan_stay & (4'(i) == result_ctx[3:0]));
      end else if (scan_step == 5'(GROUPS)) begin
        scan_mask[i] = (4'(i) <= result_ctx[3:0]);
      end else begin
        scan_mask[i] = 1'b1;
      end
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    scan_bit_index = '0;
    for (int i = 0; i < 16; i++) begin
      scan_first[i] = scan_bits[i] & scan_mask[i] & ~seen;
      seen = seen | (scan_bits[i] & scan_mask[i]);
      if (scan_first[i]) begin
        scan_bit_index = 4'(i);
      end
    end
    scan_hit = seen;
    scan_found_ctx = {scan_group, scan_bit_index};
  end

  assign need_any = |need;
  assign scan_start = ~scan_active & ~result_valid & need_any & free_slot_found;
  assign result_clear = eng_payload_issue | eng_payload_skip | eng_payload_drop
                      | ((eng_need_clear | eng_kill) & (eng_ctx == result_ctx));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_group <= '0;
      scan_step <= '0;
      result_valid <= 1'b0;
      result_ctx <= '0;
      scan_stay <= 1'b0;
      skip_valid <= 1'b0;
      skip_first <= '0;
      skip_count <= '0;
    end else begin
      if (scan_start) begin
        scan_active <= 1'b1;
        scan_group <= result_ctx[7:4];
        scan_step <= '0;
      end else if (scan_active) begin
        if (scan_hit & ~((eng_need_clear | eng_kill) & (eng_ctx == scan_found_ctx))) begin
          scan_active <= 1'b0;
          result_valid <= 1'b1;
          result_ctx <= scan_found_ctx;
        end else if (scan_step == 5'(GROUPS)) begin
          scan_active <= 1'b0;
        end else begin
          scan_step <= scan_step + 5'd1;
          if (scan_group == 4'(GROUPS - 1)) begin
            scan_group <= '0;
          end else begin
            scan_group <= scan_group + 4'd1;
          end
        end
      end

      if (result_clear) begin
        result_valid <= 1'b0;
      end

      if (eng_payload_issue) begin
        scan_stay <= 1'b1;
      end else if (eng_payload_skip | eng_payload_drop) begin
        scan_stay <= 1'b0;
      end

      if (eng_payload_issue) begin
        skip_valid <= 1'b0;
        skip_count <= '0;
      end else if (eng_payload_skip) begin
        if (~skip_valid) begin
          skip_first <= result_ctx;
        end
        skip_valid <= 1'b1;
        skip_count <= skip_count + 9'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // clock group wake terms

  // The port group must run while a frame is staged or being staged, a payload request is coming or
  // out, a slot is on its way back, a frame waits for its ACK, an OPEN is asked for or a connection is
  // open. Each command to the link or the buffers comes from one of these states a cycle earlier, so
  // the port's gate is open when the command arrives.
  logic [1:0] slot_moving;
  logic       link_inputs_changed;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_moving[s] = (slot_state[s] != SLOT_FREE) & (slot_state[s] != SLOT_LOADED);
    end
  end

  assign port_busy = (stage_state != STAGE_EMPTY) | (|slot_moving) | result_valid | (fifo_unacked != 4'd0)
                   | open_wait | conn_open_q
                   | sc_stage_load | sc_release | sc_cancel | sc_open_req | sc_done | sc_pl_req | sc_slot_free;

  // The link inputs are registered here on the engine clock, so a change still to be taken keeps it running
  assign link_inputs_changed = ({link_up_q, conn_open_q, conn_init_q, rrdy_q, ack_q, nak_q, credit_blocked_q,
                                 done_rx_q, conn_end_q, conn_end_cause_q, open_done_q, open_ok_q, open_rejected_q,
                                 tx_idle_q, stage_ready_q, slot_busy_q, loaded_q, loaded_slot_q, loaded_error_q}
                                != {lk_link_up, lk_conn_open, lk_conn_init, lk_rrdy, lk_ack, lk_nak, lk_credit_blocked,
                                    lk_done_rx, lk_conn_end, lk_conn_end_cause, lk_open_done, lk_open_ok, lk_open_rejected,
                                    lk_tx_idle, lk_stage_ready, tb_slot_busy, tb_loaded, tb_loaded_slot, tb_loaded_error})
                             | (mask_conn_init != lk_conn_init);

  // Any pending tag, a slot holding payload, a timer or a request to the engine keeps the engine running
  assign busy = port_busy | link_inputs_changed | mode_change | (|ready) | need_any | scan_active
              | (fifo_used != 4'd0) | report_found_q | engine_ready_hold | hazard_a | hazard_b
              | (stage_age != 3'd5) | idle_run | (slot_state[0] != SLOT_FREE) | (slot_state[1] != SLOT_FREE);

  assign payload_valid = result_valid & free_slot_found;
  assign payload_ctx = result_ctx;
  assign payload_force = (skip_valid & (skip_first == result_ctx)) | (skip_count == 9'(NUM_TAGS));

endmodule

// Transfer scheduler of the two ports
//
// Commands from firmware, completions of outstanding frames, payload requests and
// slot flushes are run one at a time by a context engine: it reads the tag context,
// decides, writes the context back and drives the per-port vectors and slots. The
// per-port units make the frame pick, the release and the header build, and the
// write-data unit answers the parsers. All three share the context store, where the
// stage reads come first.
module ssp_sched #(
  parameter int NUM_TAGS = 128
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [31:0]          cfg_idle_timeout,

  // links
  input  logic [1:0]           lk_link_up,
  input  logic [1:0]           lk_conn_open,
  input  logic [1:0][5:0]      lk_conn_init,
  input  logic [1:0]           lk_rrdy,
  input  logic [1:0]           lk_ack,
  input  logic [1:0]           lk_nak,
  input  logic [1:0]           lk_credit_blocked,
  input  logic [1:0]           lk_done_rx,
  input  logic [1:0]           lk_conn_end,
  input  logic [1:0][1:0]      lk_conn_end_cause,
  input  logic [1:0]           lk_open_done,
  input  logic [1:0]           lk_open_ok,
  input  logic [1:0]           lk_open_rejected,
  input  logic [1:0]           lk_tx_idle,
  input  logic [1:0]           lk_stage_ready,
  output logic [1:0]           sc_stage_load,
  output logic [1:0][7:0]      sc_stage_type,
  output logic [1:0][15:0]     sc_stage_itag,
  output logic [1:0][7:0]      sc_stage_ctx,
  output logic [1:0][31:0]     sc_stage_first,
  output logic [1:0][7:0]      sc_stage_flags,
  output logic [1:0][31:0]     sc_stage_second,
  output logic [1:0][2:0]      sc_stage_inline_n,
  output logic [1:0]           sc_stage_slot,
  output logic [1:0][8:0]      sc_stage_len,
  output logic [1:0]           sc_release,
  output logic [1:0]           sc_cancel,
  output logic [1:0]           sc_open_req,
  output logic [1:0][5:0]      sc_open_init,
  output logic [1:0]           sc_done,
  output logic [1:0][7:0]      sc_credit,

  // transmit buffers
  output logic [1:0]           sc_pl_req,
  output logic [1:0]           sc_pl_slot,
  output logic [1:0][7:0]      sc_pl_ctx,
  output logic [1:0][31:0]     sc_pl_offset,
  output logic [1:0][10:0]     sc_pl_bytes,
  output logic [1:0][1:0]      sc_pl_what,
  output logic [1:0]           sc_slot_free,
  output logic [1:0]           sc_slot_free_id,
  input  logic [1:0][1:0]      tb_slot_busy,
  input  logic [1:0]           tb_loaded,
  input  logic [1:0]           tb_loaded_slot,
  input  logic [1:0]           tb_loaded_error,

  // parsers
  input  logic [1:0]           pr_wd_valid,
  input  logic [1:0][1:0]      pr_wd_phase,
  input  logic [1:0][7:0]      pr_wd_ctx,
  input  logic [1:0][31:0]     pr_wd_offset,
  input  logic [1:0][10:0]     pr_wd_bytes,
  input  logic [1:0][15:0]     pr_wd_itag,
  output logic [1:0]           sc_wd_ack,
  output logic [1:0]           sc_wd_ok,

  // queues
  input  logic                 bf_cmd_valid,
  // command bits 28:24 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          bf_cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 sc_cmd_ready,
  output logic                 sc_sts_valid,
  output logic [63:0]          sc_sts_data,
  input  logic                 bf_sts_ready,

  // clock group wake terms
  output logic [1:0]           port_busy,
  output logic                 busy
);

  // context states
  localparam logic [2:0] CTX_FREE     = 3'd0;
  localparam logic [2:0] CTX_IDLE     = 3'd1;
  localparam logic [2:0] CTX_READ     = 3'd2;
  localparam logic [2:0] CTX_WRITE    = 3'd3;
  localparam logic [2:0] CTX_RESPONSE = 3'd4;

  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_XFER_RDY = 2'd1;

  localparam logic [1:0] KILL_ABORT  = 2'd0;
  localparam logic [1:0] KILL_DOOM   = 2'd1;
  localparam logic [1:0] KILL_STOP   = 2'd2;
  localparam logic [1:0] KILL_REWIND = 2'd3;

  localparam logic [2:0] OP_FLUSH   = 3'd0;
  localparam logic [2:0] OP_RETIRE  = 3'd1;
  localparam logic [2:0] OP_INTAKE  = 3'd2;
  localparam logic [2:0] OP_PAYLOAD = 3'd3;
  localparam logic [2:0] OP_REPORT  = 3'd4;

  localparam logic [2:0] ENGINE_IDLE   = 3'd0;
  localparam logic [2:0] ENGINE_READ   = 3'd1;
  localparam logic [2:0] ENGINE_WAIT   = 3'd2;
  localparam logic [2:0] ENGINE_DECODE = 3'd3;
  localparam logic [2:0] ENGINE_DECIDE = 3'd4;
  localparam logic [2:0] ENGINE_WRITE  = 3'd5;

  // ------------------------------------------------------------------
  // context store

  logic        store_ready;
  logic [1:0]  stage_request;
  logic [1:0][7:0] stage_address;
  logic [1:0]  stage_grant;
  logic [1:0]  stage_read_valid;
  logic        wd_request;
  logic        wd_write;
  logic [7:0]  wd_address;
  logic [95:0] wd_write_data;
  logic        wd_grant;
  logic        wd_read_valid;
  logic        engine_request;
  logic        engine_write;
  logic [7:0]  engine_address;
  logic [95:0] engine_write_data;
  logic        engine_grant;
  logic        engine_read_valid;
  logic        store_busy;
  // bits 69:66 of a context are spare and always written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ssp_ctx_store #(
    .NUM_TAGS(NUM_TAGS)
  ) u_ctx_store (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .store_ready(store_ready),
    .stage_request(stage_request),
    .stage_address(stage_address),
    .stage_grant(stage_grant),
    .stage_read_valid(stage_read_valid),
    .wd_request(wd_request),
    .wd_write(wd_write),
    .wd_address(wd_address),
    .wd_write_data(wd_write_data),
    .wd_grant(wd_grant),
    .wd_read_valid(wd_read_valid),
    .engine_request(engine_request),
    .engine_write(engine_write),
    .engine_address(engine_address),
    .engine_write_data(engine_write_data),
    .engine_grant(engine_grant),
    .engine_read_valid(engine_read_valid),
    .read_data(read_data),
    .busy(store_busy)
  );

  // ------------------------------------------------------------------
  // tag owners and connection masks

  logic                     init_write;
  logic [5:0]               init_value;
  logic                     init_port;
  logic [7:0]               engine_ctx;
  logic [7:0]               engine_ctx_last;
  logic                     owner_pending;
  logic                     owner_full;
  logic [1:0][NUM_TAGS-1:0] conn_mask;
  logic [1:0]               mask_busy;
  logic [1:0]               mask_sweep;
  logic [1:0]               mask_conn_open;
  logic [1:0][5:0]          mask_conn_init;

  ssp_sched_mask #(
    .NUM_TAGS(NUM_TAGS)
  ) u_mask (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .owner_write(init_write),
    .owner_index(engine_ctx),
    .owner_init(init_value),
    .owner_port(init_port),
    .owner_pending(owner_pending),
    .owner_full(owner_full),
    .conn_open(mask_conn_open),
    .conn_init(mask_conn_init),
    .sweep_request(mask_sweep),
    .mask(conn_mask),
    .busy(mask_busy)
  );

  // ------------------------------------------------------------------
  // ports

  logic [1:0]          vector_pending;
  logic [1:0]          eng_ready_set;
  logic [1:0]          eng_ready_clear;
  logic [1:0]          eng_need_set;
  logic [1:0]          eng_need_clear;
  logic [1:0]          eng_kill;
  logic [1:0]          eng_kill_mode;
  logic [1:0]          eng_retire_pop;
  logic [1:0]          eng_payload_issue;
  logic [31:0]         eng_payload_offset;
  logic [10:0]         eng_payload_bytes;
  logic                eng_payload_what;
  logic                eng_payload_last;
  logic [5:0]          eng_payload_init;
  logic [1:0]          eng_payload_skip;
  logic [1:0]          eng_payload_drop;
  logic [1:0]          eng_flush_done;

  logic [1:0]          retire_valid;
  logic [1:0][7:0]     retire_ctx;
  logic [1:0][1:0]     retire_type;
  logic [1:0][31:0]    retire_offset;
  logic [1:0]          retire_last;
  logic [1:0]          retire_failed;
  logic [1:0][1:0]     retire_cause;
  logic [1:0]          retire_silent;
  logic [1:0]          report_valid;
  logic [1:0][7:0]     report_ctx;
  logic [1:0][1:0]     report_type;
  logic [1:0][31:0]    report_offset;
  logic [1:0][2:0]     report_entry;
  logic [2:0]          op_entry;
  logic [1:0]          eng_report_done;
  logic [1:0]          payload_valid;
  logic [1:0][7:0]     payload_ctx;
  logic [1:0]          payload_force;
  logic [1:0][63:0]    reject_mask;
  logic [1:0]          flush_valid;
  logic [1:0][7:0]     flush_ctx;
  logic [1:0][31:0]    flush_offset;
  logic [1:0]          flush_what;
  logic [1:0]          flush_error;
  logic [1:0]          unit_port_busy;
  logic [1:0]          unit_busy;

  for (genvar p = 0; p < 2; p++) begin : g_port
    ssp_sched_port #(
      .NUM_TAGS(NUM_TAGS),
      .PORT(1'(p))
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .cfg_idle_timeout(cfg_idle_timeout),
      .lk_link_up(lk_link_up[p]),
      .lk_conn_open(lk_conn_open[p]),
      .lk_conn_init(lk_conn_init[p]),
      .lk_rrdy(lk_rrdy[p]),
      .lk_ack(lk_ack[p]),
      .lk_nak(lk_nak[p]),
      .lk_credit_blocked(lk_credit_blocked[p]),
      .lk_done_rx(lk_done_rx[p]),
      .lk_conn_end(lk_conn_end[p]),
      .lk_conn_end_cause(lk_conn_end_cause[p]),
      .lk_open_done(lk_open_done[p]),
      .lk_open_ok(lk_open_ok[p]),
      .lk_open_rejected(lk_open_rejected[p]),
      .lk_tx_idle(lk_tx_idle[p]),
      .lk_stage_ready(lk_stage_ready[p]),
      .sc_stage_load(sc_stage_load[p]),
      .sc_stage_type(sc_stage_type[p]),
      .sc_stage_itag(sc_stage_itag[p]),
      .sc_stage_ctx(sc_stage_ctx[p]),
      .sc_stage_first(sc_stage_first[p]),
      .sc_stage_flags(sc_stage_flags[p]),
      .sc_stage_second(sc_stage_second[p]),
      .sc_stage_inline_n(sc_stage_inline_n[p]),
      .sc_stage_slot(sc_stage_slot[p]),
      .sc_stage_len(sc_stage_len[p]),
      .sc_release(sc_release[p]),
      .sc_cancel(sc_cancel[p]),
      .sc_open_req(sc_open_req[p]),
      .sc_open_init(sc_open_init[p]),
      .sc_done(sc_done[p]),
      .sc_credit(sc_credit[p]),
      .sc_pl_req(sc_pl_req[p]),
      .sc_pl_slot(sc_pl_slot[p]),
      .sc_pl_ctx(sc_pl_ctx[p]),
      .sc_pl_offset(sc_pl_offset[p]),
      .sc_pl_bytes(sc_pl_bytes[p]),
      .sc_pl_what(sc_pl_what[p]),
      .sc_slot_free(sc_slot_free[p]),
      .sc_slot_free_id(sc_slot_free_id[p]),
      .tb_slot_busy(tb_slot_busy[p]),
      .tb_loaded(tb_loaded[p]),
      .tb_loaded_slot(tb_loaded_slot[p]),
      .tb_loaded_error(tb_loaded_error[p]),
      .conn_mask(conn_mask[p]),
      .mask_busy(mask_busy[p]),
      .owner_pending(owner_pending),
      .mask_conn_open(mask_conn_open[p]),
      .mask_conn_init(mask_conn_init[p]),
      .mask_sweep(mask_sweep[p]),
      .stage_request(stage_request[p]),
      .stage_address(stage_address[p]),
      .stage_grant(stage_grant[p]),
      .stage_read_valid(stage_read_valid[p]),
      .context_data({read_data[95:70], read_data[63:0]}),
      .eng_ctx(engine_ctx),
      .eng_ctx_last(engine_ctx_last),
      .vector_pending(vector_pending[p]),
      .eng_ready_set(eng_ready_set[p]),
      .eng_ready_clear(eng_ready_clear[p]),
      .eng_need_set(eng_need_set[p]),
      .eng_need_clear(eng_need_clear[p]),
      .eng_kill(eng_kill[p]),
      .eng_kill_mode(eng_kill_mode),
      .eng_retire_pop(eng_retire_pop[p]),
      .eng_payload_issue(eng_payload_issue[p]),
      .eng_payload_offset(eng_payload_offset),
      .eng_payload_bytes(eng_payload_bytes),
      .eng_payload_what(eng_payload_what),
      .eng_payload_last(eng_payload_last),
      .eng_payload_init(eng_payload_init),
      .eng_payload_skip(eng_payload_skip[p]),
      .eng_payload_drop(eng_payload_drop[p]),
      .eng_flush_done(eng_flush_done[p]),
      .retire_valid(retire_valid[p]),
      .retire_ctx(retire_ctx[p]),
      .retire_type(retire_type[p]),
      .retire_offset(retire_offset[p]),
      .retire_last(retire_last[p]),
      .retire_failed(retire_failed[p]),
      .retire_cause(retire_cause[p]),
      .retire_silent(retire_silent[p]),
      .report_valid(report_valid[p]),
      .report_ctx(report_ctx[p]),
      .report_type(report_type[p]),
      .report_offset(report_offset[p]),
      .report_entry(report_entry[p]),
      .eng_report_done(eng_report_done[p]),
      .eng_report_entry(op_entry),
      .payload_valid(payload_valid[p]),
      .payload_ctx(payload_ctx[p]),
      .payload_force(payload_force[p]),
      .reject_mask(reject_mask[p]),
      .flush_valid(flush_valid[p]),
      .flush_ctx(flush_ctx[p]),
      .flush_offset(flush_offset[p]),
      .flush_what(flush_what[p]),
      .flush_error(flush_error[p]),
      .port_busy(unit_port_busy[p]),
      .busy(unit_busy[p])
    );
  end

  // ------------------------------------------------------------------
  // write-data unit

  logic        commit_active;
  logic [7:0]  commit_ctx;
  logic        wd_sts_valid;
  logic [63:0] wd_sts_data;
  logic        wd_sts_taken;
  logic        engine_busy;
  logic [1:0]  wd_port_busy;
  logic        wd_busy;

  ssp_sched_write u_write (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pr_wd_valid(pr_wd_valid),
    .pr_wd_phase(pr_wd_phase),
    .pr_wd_ctx(pr_wd_ctx),
    .pr_wd_offset(pr_wd_offset),
    .pr_wd_bytes(pr_wd_bytes),
    .pr_wd_itag(pr_wd_itag),
    .sc_wd_ack(sc_wd_ack),
    .sc_wd_ok(sc_wd_ok),
    .wd_request(wd_request),
    .wd_write(wd_write),
    .wd_address(wd_address),
    .wd_write_data(wd_write_data),
    .wd_grant(wd_grant),
    .wd_read_valid(wd_read_valid),
    .read_data(read_data),
    .engine_busy(engine_busy),
    .engine_ctx(engine_ctx),
    .commit_active(commit_active),
    .commit_ctx(commit_ctx),
    .sts_valid(wd_sts_valid),
    .sts_data(wd_sts_data),
    .sts_taken(wd_sts_taken),
    .port_busy(wd_port_busy),
    .busy(wd_busy)
  );

  // The parked offsets take the upper 128 words of the 256-word context macros, so no other count fits.
  if (NUM_TAGS != 128) begin : g_tag_count
    $error("ssp_sched: NUM_TAGS is %0d, and the block supports 128 contexts only", NUM_TAGS);
  end

  // ------------------------------------------------------------------
  // engine: operation choice

  logic [2:0]  engine_state;
  logic [2:0]  op_kind;
  logic        op_port;
  logic        op_port_retire;
  logic        op_port_flush;
  logic        op_port_report;
  logic        prefer_port;
  logic        eng_sts_valid;
  logic [63:0] eng_sts_data;
  logic        start;
  logic        settle;
  logic [2:0]  start_kind;
  logic        start_port;
  logic [7:0]  start_ctx;

  always_comb begin
    start = 1'b0;
    start_kind = OP_INTAKE;
    start_port = 1'b0;
    start_ctx = bf_cmd_data[59:52];
    for (int k = 1; k >= 0; k--) begin
      logic p;
      p = (k == 0) ? prefer_port : ~prefer_port;
      if (payload_valid[p]) begin
        start = 1'b1;
        start_kind = OP_PAYLOAD;
        start_port = p;
        start_ctx = payload_ctx[p];
      end
    end
    if (bf_cmd_valid & ~sc_cmd_ready) begin
      start = 1'b1;
      start_kind = OP_INTAKE;
      start_ctx = bf_cmd_data[59:52];
    end
    for (int k = 1; k >= 0; k--) begin
      logic p;
      p = (k == 0) ? prefer_port : ~prefer_port;
      if (report_valid[p]) begin
        start = 1'b1;
        start_kind = OP_REPORT;
        start_port = p;
        start_ctx = report_ctx[p];
      end
    end
    for (int k = 1; k >= 0; k--) begin
      logic p;
      p = (k == 0) ? prefer_port : ~prefer_port;
      if (retire_valid[p]) begin
        start = 1'b1;
        start_kind = OP_RETIRE;
        start_port = p;
        start_ctx = retire_ctx[p];
      end
    end
    for (int k = 1; k >= 0; k--) begin
      logic p;
      p = (k == 0) ? prefer_port : ~prefer_port;
      if (flush_valid[p]) begin
        start = 1'b1;
        start_kind = OP_FLUSH;
        start_port = p;
        start_ctx = flush_ctx[p];
      end
    end
    // wait for an open commit of the same context, and one cycle after a decision for the
    // port commands to take effect
    if ((engine_state != ENGINE_IDLE) | ~store_ready | eng_sts_valid | settle | owner_full | (|vector_pending)
        | (commit_active & (commit_ctx == start_ctx))) begin
      start = 1'b0;
    end
  end

  assign engine_busy = (engine_state != ENGINE_IDLE);

  // ------------------------------------------------------------------
  // engine: context decode

  logic [2:0]  ctx_state;
  logic        ctx_port;
  logic [5:0]  ctx_init;
  logic [15:0] ctx_itag;
  logic [31:0] ctx_end;
  logic [31:0] ctx_next;
  logic [31:0] ctx_remaining;
  logic        ctx_big;
  logic [31:0] ctx_base;
  logic [31:0] ctx_base_end;
  logic [20:0] ctx_next_step;
  logic        decode_clk;
  logic        capture;
  logic        ctx_on_port;
  logic        ctx_stopped_on_port;
  logic        ctx_write_side;
  logic        ctx_parked;
  logic        ctx_swap;
  logic [31:0] parked_offset;
  logic        park_phase;
  logic        park_capture;
  logic        read_write_side;
  logic        read_swap;
  logic [15:0] base_low;
  logic        park_below;
  logic [31:0] failed_offset;

  assign capture = (engine_state == ENGINE_WAIT) & engine_read_valid & ~park_phase;
  assign failed_offset = (op_kind == OP_FLUSH) ? flush_offset[op_port_flush] : retire_offset[op_port_retire];
  assign park_capture = (engine_state == ENGINE_WAIT) & engine_read_valid & park_phase;

  // The 32-bit sums take two cycles: the lower halves are formed from the read data in
  // the capture cycle, and the upper halves are chosen by their carry in the decode cycle.
  logic [16:0] remaining_low;
  logic [15:0] remaining_high;
  logic [15:0] remaining_high_borrow;
  logic [31:0] base_value;
  logic [16:0] base_end_low;
  logic [15:0] base_end_high;
  logic [15:0] base_end_high_carry;
  logic [11:0] step_low;
  logic        read_free;

  // A context keeps the next offset of one side, READ or WRITE, in its next field (bit 64 tells which)
  // and parks the other side's in the macro row NUM_TAGS above it (bit 65 tells whether there is one).
  // A READ or WRITE whose side differs swaps the two.
  assign read_free = (read_data[95:93] == CTX_FREE);
  assign read_write_side = (bf_cmd_data[63:60] == 4'h2);
  assign read_swap = ~read_free & (read_data[64] != read_write_side);
  assign base_low = (read_free | (read_swap & ~read_data[65])) ? 16'd0
                  : read_swap ? parked_offset[15:0] : read_data[15:0];
  assign remaining_high = ctx_end[31:16] - ctx_next[31:16];
  assign remaining_high_borrow = ctx_end[31:16] + ~ctx_next[31:16];
  assign base_value = ((ctx_state == CTX_FREE) | (ctx_swap & ~ctx_parked)) ? 32'd0
                    : ctx_swap ? parked_offset : ctx_next;
  assign base_end_high = base_value[31:16] + {8'd0, bf_cmd_data[23:16]};
  assign base_end_high_carry = base_value[31:16] - {8'hFF, ~bf_cmd_data[23:16]};

  ssp_clock_gate u_gate_decode (
    .clk(clk),
    .enable(capture | park_capture | (engine_state == ENGINE_DECODE)),
    .test_enable(test_mode),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (park_capture) begin
      parked_offset <= read_data[31:0];
    end else if (capture) begin
      ctx_state <= read_data[95:93];
      ctx_port <= read_data[92];
      ctx_init <= read_data[91:86];
      ctx_itag <= read_data[85:70];
      ctx_end <= read_data[63:32];
      ctx_next <= read_data[31:0];
      ctx_write_side <= read_data[64];
      ctx_parked <= read_data[65];
      ctx_swap <= read_swap;
      remaining_low <= {1'b0, read_data[47:32]} - {1'b0, read_data[15:0]};
      base_end_low <= {1'b0, base_low} + {1'b0, bf_cmd_data[15:0]};
      step_low <= {1'b0, read_data[21:11]} + 12'd1;
    end else begin
      ctx_remaining <= {remaining_low[16] ? remaining_high_borrow : remaining_high, remaining_low[15:0]};
      ctx_base <= base_value;
      ctx_base_end <= {base_end_low[16] ? base_end_high_carry : base_end_high, base_end_low[15:0]};
      ctx_next_step <= {step_low[11] ? ctx_next[31:22] + 10'd1 : ctx_next[31:22], step_low[10:0]};
      ctx_on_port <= ((ctx_state == CTX_READ) | (ctx_state == CTX_WRITE) | (ctx_state == CTX_RESPONSE))
                   & (ctx_port == op_port);
      ctx_stopped_on_port <= (ctx_state == CTX_IDLE) & (ctx_port == op_port);
      park_below <= failed_offset < parked_offset;
    end
  end

  assign ctx_big = (|ctx_remaining[31:11]) | (ctx_remaining[10] & (|ctx_remaining[9:0]));

  // ------------------------------------------------------------------
  // engine: decision

  logic [3:0]  cmd_opcode;
  logic        cmd_in_range;
  logic        cmd_port;
  logic        ctx_active;
  logic [7:0]  retire_type_code;
  logic [7:0]  report_type_code;
  logic        kill_any;
  logic [1:0]  init_rejected;
  logic        ctx_rejected;

  assign cmd_opcode = bf_cmd_data[63:60];
  assign cmd_in_range = ({24'd0, engine_ctx} < NUM_TAGS);
  assign cmd_port = bf_cmd_data[51];
  assign ctx_active = (ctx_state == CTX_READ) | (ctx_state == CTX_WRITE) | (ctx_state == CTX_RESPONSE);
  assign report_type_code = (report_type[op_port_report] == KIND_DATA) ? 8'h01
                          : (report_type[op_port_report] == KIND_XFER_RDY) ? 8'h05 : 8'h07;
  assign retire_type_code = (retire_type[op_port_retire] == KIND_DATA) ? 8'h01
                          : (retire_type[op_port_retire] == KIND_XFER_RDY) ? 8'h05 : 8'h07;
  // each port's reject bit is looked up first, and the port chooses between the two bits
  assign init_rejected = {reject_mask[1][ctx_init], reject_mask[0][ctx_init]};
  assign ctx_rejected = init_rejected[op_port_report] & ~payload_force[op_port_report];

  logic        decide_write;
  logic [95:0] decide_context;
  logic        decide_status;
  logic [63:0] decide_status_data;
  logic [1:0]  decide_ready_set;
  logic [1:0]  decide_ready_clear;
  logic [1:0]  decide_need_set;
  logic [1:0]  decide_need_clear;
  logic [1:0]  decide_kill;
  logic [1:0]  decide_kill_mode;
  logic        decide_pop;
  logic        decide_report;
  logic        decide_issue;
  logic        decide_skip;
  logic        decide_drop;
  logic        decide_flush;
  logic        decide_init;
  logic        decide_cmd_ready;
  logic [31:0] decide_offset;
  logic [10:0] decide_bytes;
  logic        decide_what;
  logic        decide_last;
  logic        decide_park;
  logic [5:0]  ctx_spare;
  logic [31:0] failed_next;
  logic [31:0] flush_next;
  logic        failed_read;
  logic        park_lower;
  logic [10:0] read_bytes;
  logic [11:0] issue_next_low;
  logic [31:0] issue_next;

  // the upper 21 bits of the advanced offset come from the decode cycle
  assign read_bytes = ctx_big ? 11'd1024 : ctx_remaining[10:0];
  assign issue_next_low = {1'b0, ctx_next[10:0]} + {1'b0, read_bytes};
  assign issue_next = {issue_next_low[11] ? ctx_next_step : ctx_next[31:11], issue_next_low[10:0]};

  // a failed DATA frame moves only the read offset
  assign failed_next = ((retire_type[op_port_retire] == KIND_DATA) & ~ctx_write_side
                        & (retire_offset[op_port_retire] < ctx_next)) ? retire_offset[op_port_retire] : ctx_next;
  assign flush_next = ((~flush_what[op_port_flush]) & ~ctx_write_side & (flush_offset[op_port_flush] < ctx_next))
                    ? flush_offset[op_port_flush] : ctx_next;
  assign ctx_spare = {4'd0, ctx_parked, ctx_write_side};

  // Once a WRITE is taken the READ's offset is parked, and a failed or flushed DATA frame lowers it there.
  assign failed_read = (op_kind == OP_FLUSH) ? ~flush_what[op_port_flush] : (retire_type[op_port_retire] == KIND_DATA);
  assign park_lower = failed_read & ctx_write_side & ctx_parked & park_below;

  always_comb begin
    decide_write = 1'b0;
    decide_context = {ctx_state, ctx_port, ctx_init, ctx_itag, ctx_spare, ctx_end, ctx_next};
    decide_park = 1'b0;
    decide_status = 1'b0;
    decide_status_data = '0;
    decide_ready_set = '0;
    decide_ready_clear = '0;
    decide_need_set = '0;
    decide_need_clear = '0;
    decide_kill = '0;
    decide_kill_mode = KILL_ABORT;
    decide_pop = 1'b0;
    decide_report = 1'b0;
    decide_issue = 1'b0;
    decide_skip = 1'b0;
    decide_drop = 1'b0;
    decide_flush = 1'b0;
    decide_init = 1'b0;
    decide_cmd_ready = 1'b0;
    decide_offset = ctx_next;
    decide_bytes = read_bytes;
    decide_what = 1'b0;
    decide_last = ~ctx_big;

    case (op_kind)
      OP_INTAKE: begin
        decide_cmd_ready = 1'b1;
        decide_status = 1'b1;
        decide_status_data = {4'h6, engine_ctx, cmd_port, 51'd0};
        // A context beyond NUM_TAGS is refused with CMD_ERROR, ABORT included
        if (cmd_in_range & (cmd_opcode == 4'h4)) begin
          decide_status_data = {4'h5, engine_ctx, cmd_port, 51'd0};
          decide_write = 1'b1;
          decide_context = '0;
          decide_kill = 2'b11;
          decide_kill_mode = KILL_ABORT;
          decide_ready_clear = 2'b11;
          decide_need_clear = 2'b11;
        end else if (cmd_in_range & ~ctx_active) begin
          if (((cmd_opcode == 4'h1) | (cmd_opcode == 4'h2)) & (bf_cmd_data[23:0] != 24'd0)) begin
            decide_status = 1'b0;
            decide_write = 1'b1;
            decide_init = 1'b1;
            decide_context = {(cmd_opcode == 4'h1) ? CTX_READ : CTX_WRITE, cmd_port, bf_cmd_data[50:29],
                              4'd0, ctx_parked | ctx_swap, cmd_opcode == 4'h2,
                              ctx_base_end, ctx_base};
            decide_park = ctx_swap;
            if (cmd_opcode == 4'h1) begin
              decide_need_set[cmd_port] = 1'b1;
            end else begin
              decide_ready_set[cmd_port] = 1'b1;
            end
          end else if (cmd_opcode == 4'h3) begin
            decide_status = 1'b0;
            decide_write = 1'b1;
            decide_init = 1'b1;
            decide_context = {CTX_RESPONSE, cmd_port, bf_cmd_data[50:29], ctx_spare, 12'd0, bf_cmd_data[19:0],
                              ctx_next};
            if (bf_cmd_data[19:10] != 10'd0) begin
              decide_need_set[cmd_port] = 1'b1;
            end else begin
              decide_ready_set[cmd_port] = 1'b1;
            end
          end
        end
      end

      OP_RETIRE: begin
        decide_pop = 1'b1;
        if (~retire_silent[op_port_retire]) begin
          if (retire_failed[op_port_retire]) begin
            decide_park = park_lower;
            decide_status = 1'b1;
            decide_status_data = {4'h4, engine_ctx, op_port, 3'd0, retire_type_code, 6'd0,
                                  retire_cause[op_port_retire], retire_offset[op_port_retire]};
            if (ctx_on_port) begin
              decide_write = 1'b1;
              decide_context[95:93] = CTX_IDLE;
              decide_context[31:0] = failed_next;
              decide_kill[op_port] = 1'b1;
              decide_kill_mode = KILL_DOOM;
              decide_ready_clear[op_port] = 1'b1;
              decide_need_clear[op_port] = 1'b1;
            end else if (ctx_stopped_on_port) begin
              // a frame sent before the transfer stopped can still fail, and the resume point follows it
              decide_write = 1'b1;
              decide_context[31:0] = failed_next;
            end
          end else if ((retire_type[op_port_retire] == KIND_DATA) & retire_last[op_port_retire]
                       & ctx_on_port & (ctx_state == CTX_READ)) begin
            decide_status = 1'b1;
            decide_status_data = {4'h1, engine_ctx, op_port, 51'd0};
            decide_write = 1'b1;
            decide_context[95:93] = CTX_IDLE;
          end else if ((retire_type[op_port_retire] != KIND_DATA) & (retire_type[op_port_retire] != KIND_XFER_RDY)
                       & ctx_on_port & (ctx_state == CTX_RESPONSE)) begin
            decide_status = 1'b1;
            decide_status_data = {4'h3, engine_ctx, op_port, 51'd0};
            decide_write = 1'b1;
            decide_context = '0;
          end
        end
      end

      OP_REPORT: begin
        decide_report = 1'b1;
        decide_status = 1'b1;
        decide_status_data = {4'h4, engine_ctx, op_port, 3'd0, report_type_code, 8'd1,
                              report_offset[op_port_report]};
      end

      OP_FLUSH: begin
        decide_flush = 1'b1;
        decide_park = park_lower;
        if (flush_error[op_port_flush]) begin
          decide_status = 1'b1;
          decide_status_data = {4'h4, engine_ctx, op_port, 3'd0, flush_what[op_port_flush] ? 8'h07 : 8'h01, 8'd4,
                                flush_offset[op_port_flush]};
          if (ctx_on_port) begin
            decide_write = 1'b1;
            decide_context[95:93] = CTX_IDLE;
            decide_context[31:0] = flush_next;
            decide_kill[op_port] = 1'b1;
            decide_kill_mode = KILL_STOP;
            decide_ready_clear[op_port] = 1'b1;
            decide_need_clear[op_port] = 1'b1;
          end else if (ctx_stopped_on_port) begin
            decide_write = 1'b1;
            decide_context[31:0] = flush_next;
          end
        end else if (ctx_on_port & ((ctx_state == CTX_READ) | (ctx_state == CTX_RESPONSE))) begin
          // Payload handed back after a rejected OPEN is fetched again later. The read goes back to
          // the flushed offset, so the rewind also gives back a slot of the tag holding a later frame.
          decide_write = 1'b1;
          decide_context[31:0] = flush_next;
          decide_kill[op_port] = 1'b1;
          decide_kill_mode = KILL_REWIND;
          decide_ready_clear[op_port] = 1'b1;
          decide_need_set[op_port] = 1'b1;
        end
      end

      default: begin
        if (ctx_on_port & (ctx_state == CTX_READ) & (ctx_remaining != 32'd0)) begin
          if (ctx_rejected) begin
            decide_skip = 1'b1;
          end else begin
            decide_issue = 1'b1;
            decide_write = 1'b1;
            decide_context[31:0] = issue_next;
            decide_need_clear[op_port] = ~ctx_big;
          end
        end else if (ctx_on_port & (ctx_state == CTX_RESPONSE) & (ctx_end[19:10] != 10'd0)) begin
          if (ctx_rejected) begin
            decide_skip = 1'b1;
          end else begin
            decide_issue = 1'b1;
            decide_offset = '0;
            decide_bytes = {1'b0, ctx_end[19:10]};
            decide_what = 1'b1;
            decide_last = 1'b1;
            decide_need_clear[op_port] = 1'b1;
          end
        end else begin
          decide_drop = 1'b1;
          decide_need_clear[op_port] = 1'b1;
        end
      end
    endcase
  end

  // ------------------------------------------------------------------
  // engine: sequence

  logic        result_clk;
  logic        deciding;
  logic [95:0] write_context;
  logic        sts_take_engine;
  logic        sts_free;
  logic [31:0] park_next;
  logic        park_write;
  logic        start_park;
  logic [7:0]  park_address;

  // READ and WRITE read their parked offset before the context, and so do a failed or flushed DATA frame
  assign start_park = ((start_kind == OP_INTAKE) & ((bf_cmd_data[63:60] == 4'h1) | (bf_cmd_data[63:60] == 4'h2)))
                    | ((start_kind == OP_RETIRE) & retire_failed[start_port] & ~retire_silent[start_port]
                       & (retire_type[start_port] == KIND_DATA))
                    | ((start_kind == OP_FLUSH) & ~flush_what[start_port]);
  assign park_address = 8'(engine_ctx + 8'(NUM_TAGS));

  assign deciding = (engine_state == ENGINE_DECIDE);
  assign kill_any = |decide_kill;

  ssp_clock_gate u_gate_result (
    .clk(clk),
    .enable(deciding),
    .test_enable(test_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    write_context <= decide_context;
    park_next <= (op_kind == OP_INTAKE) ? ctx_next : failed_offset;
    eng_payload_offset <= decide_offset;
    eng_payload_bytes <= decide_bytes;
    eng_payload_what <= decide_what;
    eng_payload_last <= decide_last;
    eng_payload_init <= ctx_init;
    init_value <= bf_cmd_data[50:45];
    init_port <= cmd_port;
    if (kill_any) begin
      eng_kill_mode <= decide_kill_mode;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      settle <= 1'b0;
      op_kind <= OP_INTAKE;
      prefer_port <= 1'b0;
      op_entry <= '0;
      engine_write <= 1'b0;
      park_phase <= 1'b0;
      park_write <= 1'b0;
      eng_ready_set <= '0;
      eng_ready_clear <= '0;
      eng_need_set <= '0;
      eng_need_clear <= '0;
      eng_kill <= '0;
      eng_retire_pop <= '0;
      eng_report_done <= '0;
      eng_payload_issue <= '0;
      eng_payload_skip <= '0;
      eng_payload_drop <= '0;
      eng_flush_done <= '0;
      init_write <= 1'b0;
      sc_cmd_ready <= 1'b0;
      eng_sts_valid <= 1'b0;
      eng_sts_data <= '0;
    end else begin
      eng_ready_set <= '0;
      eng_ready_clear <= '0;
      eng_need_set <= '0;
      eng_need_clear <= '0;
      eng_kill <= '0;
      eng_retire_pop <= '0;
      eng_report_done <= '0;
      eng_payload_issue <= '0;
      eng_payload_skip <= '0;
      eng_payload_drop <= '0;
      eng_flush_done <= '0;
      init_write <= 1'b0;
      sc_cmd_ready <= 1'b0;
      settle <= (engine_state == ENGINE_DECIDE);

      case (engine_state)
        ENGINE_IDLE: begin
          if (start) begin
            engine_state <= ENGINE_READ;
            op_kind <= start_kind;
            op_entry <= report_entry[start_port];
            engine_write <= 1'b0;
            park_phase <= start_park;
            prefer_port <= ~prefer_port;
          end
        end
        ENGINE_READ: begin
          if (engine_grant) begin
            engine_state <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          if (engine_read_valid) begin
            engine_state <= park_phase ? ENGINE_READ : ENGINE_DECODE;
            park_phase <= 1'b0;
          end
        end
        ENGINE_DECODE: begin
          engine_state <= ENGINE_DECIDE;
        end
        ENGINE_DECIDE: begin
          engine_state <= (decide_write | decide_park) ? ENGINE_WRITE : ENGINE_IDLE;
          engine_write <= decide_write | decide_park;
          park_write <= decide_park & decide_write;
          park_phase <= decide_park & ~decide_write;
          sc_cmd_ready <= decide_cmd_ready;
          init_write <= decide_init;
          eng_kill <= decide_kill;
          eng_retire_pop[op_port] <= decide_pop;
          eng_report_done[op_port] <= decide_report;
          eng_payload_issue[op_port] <= decide_issue;
          eng_payload_skip[op_port] <= decide_skip;
          eng_payload_drop[op_port] <= decide_drop;
          eng_flush_done[op_port] <= decide_flush;
          if (decide_status) begin
            eng_sts_valid <= 1'b1;
            eng_sts_data <= decide_status_data;
          end
          // A new tag may be ready before its owner reaches the masks. The header build
          // checks port and initiator, so a pick made on a stale mask bit is dropped there.
          eng_ready_clear <= decide_ready_clear;
          eng_need_clear <= decide_need_clear;
          eng_ready_set <= decide_ready_set;
          eng_need_set <= decide_need_set;
        end
        ENGINE_WRITE: begin
          if (engine_grant) begin
            engine_state <= park_write ? ENGINE_WRITE : ENGINE_IDLE;
            engine_write <= park_write;
            park_phase <= park_write;
            park_write <= 1'b0;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase

      if (eng_sts_valid & sts_take_engine) begin
        eng_sts_valid <= 1'b0;
      end
    end
  end

  // Operation's port and context, with copies
  // The port has one copy per group of port-selected fields, and the context store has its own copy of the
  // context, because it compares it with every other requester. Each copy is kept as its own flop.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_port <= 1'b0;
      op_port_retire <= 1'b0;
      op_port_flush <= 1'b0;
      op_port_report <= 1'b0;
      engine_ctx <= '0;
      engine_address <= '0;
    end else if ((engine_state == ENGINE_IDLE) & start) begin
      op_port <= start_port;
      op_port_retire <= start_port;
      op_port_flush <= start_port;
      op_port_report <= start_port;
      engine_ctx <= start_ctx;
      engine_address <= start_park ? 8'(start_ctx + 8'(NUM_TAGS)) : start_ctx;
    end else if ((engine_state == ENGINE_WAIT) & engine_read_valid) begin
      engine_address <= engine_ctx;
    end else if (((engine_state == ENGINE_WRITE) & engine_grant & park_write)
                 | ((engine_state == ENGINE_DECIDE) & decide_park & ~decide_write)) begin
      engine_address <= park_address;
    end
  end

  // Both ports compare the engine's context of the cycle before, so it is registered once here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_ctx_last <= '0;
    end else begin
      engine_ctx_last <= engine_ctx;
    end
  end

  assign engine_request = (engine_state == ENGINE_READ) | (engine_state == ENGINE_WRITE);
  assign engine_write_data = park_phase ? {64'd0, park_next} : write_context;

  // ------------------------------------------------------------------
  // clock group wake terms

  // Every engine command to a port unit is decided while the engine state is busy or settling, so
  // these terms cover the cycle before each change.
  assign port_busy = unit_port_busy | wd_port_busy;
  assign busy = (|unit_busy) | wd_busy | store_busy | (|mask_busy) | owner_pending
              | (engine_state != ENGINE_IDLE) | settle | eng_sts_valid | sc_sts_valid | bf_cmd_valid
              | (engine_ctx_last != engine_ctx);

  // ------------------------------------------------------------------
  // status output

  assign sts_free = ~sc_sts_valid | bf_sts_ready;
  assign sts_take_engine = sts_free & eng_sts_valid;
  assign wd_sts_taken = sts_free & ~eng_sts_valid & wd_sts_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_sts_valid <= 1'b0;
      sc_sts_data <= '0;
    end else if (sts_free) begin
      sc_sts_valid <= eng_sts_valid | wd_sts_valid;
      if (eng_sts_valid) begin
        sc_sts_data <= eng_sts_data;
      end else if (wd_sts_valid) begin
        sc_sts_data <= wd_sts_data;
      end
    end
  end

endmodule

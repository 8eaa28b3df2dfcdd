// Write-data check and commit for the two parsers
//
// Each parser event waits in a two-entry queue of its port until its context read has
// returned, so only the port and entry travel with the read. A check answers whether the
// DATA frame fits the WRITE context (port, initiator's TAG, expected offset and remaining
// length). A commit advances the expected offset and posts WRITE_DONE when the whole length has
// arrived. One commit is open at a time. A check never waits for it: a check of the same
// context that was read before the commit's write takes the committed offset and state
// instead of the read data. Checks go before commits, so an ack comes within 8 cycles.
module ssp_sched_write (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic [1:0]           pr_wd_valid,
  input  logic [1:0][1:0]      pr_wd_phase,
  input  logic [1:0][7:0]      pr_wd_ctx,
  input  logic [1:0][31:0]     pr_wd_offset,
  input  logic [1:0][10:0]     pr_wd_bytes,
  input  logic [1:0][15:0]     pr_wd_itag,
  output logic [1:0]           sc_wd_ack,
  output logic [1:0]           sc_wd_ok,

  output logic                 wd_request,
  output logic                 wd_write,
  output logic [7:0]           wd_address,
  output logic [95:0]          wd_write_data,
  input  logic                 wd_grant,
  input  logic                 wd_read_valid,
  input  logic [95:0]          read_data,

  input  logic                 engine_busy,
  input  logic [7:0]           engine_ctx,
  output logic                 commit_active,
  output logic [7:0]           commit_ctx,

  output logic                 sts_valid,
  output logic [63:0]          sts_data,
  input  logic                 sts_taken,
  output logic [1:0]           port_busy,
  output logic                 busy
);

  localparam logic [2:0] CTX_IDLE  = 3'd1;
  localparam logic [2:0] CTX_WRITE = 3'd3;

  localparam logic [1:0] PHASE_CHECK  = 2'd0;
  localparam logic [1:0] PHASE_COMMIT = 2'd1;

  // ------------------------------------------------------------------
  // event queues, two deep per port

  // A parser keeps at most a commit and the next check open, so two entries are enough.
  // An event that finds its queue full is not stored: a check is answered at once as not
  // fitting, so the parser never hangs, and a commit or drop is lost.
  logic        queue_store_clk;
  logic [1:0]  event_phase [2][2];
  logic [7:0]  event_ctx [2][2];
  logic [31:0] event_offset [2][2];
  logic [10:0] event_bytes [2][2];
  logic [15:0] event_itag [2][2];
  logic [1:0]  queue_write [2];
  logic [1:0]  queue_issue [2];
  logic [1:0]  queue_retire [2];
  logic [1:0]  queue_full;
  logic [1:0]  queue_push;
  logic [1:0]  overflow_check;
  logic [1:0]  issue_ready;
  logic [1:0]  issue_pop;
  logic [1:0]  retire_pop;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      queue_full[p] = (queue_write[p] - queue_retire[p]) == 2'd2;
      queue_push[p] = pr_wd_valid[p] & ~queue_full[p];
      overflow_check[p] = pr_wd_valid[p] & queue_full[p] & (pr_wd_phase[p] == PHASE_CHECK);
      issue_ready[p] = (queue_write[p] != queue_issue[p]);
    end
  end

  ssp_clock_gate u_gate_queue (
    .clk(clk),
    .enable(|queue_push),
    .test_enable(test_mode),
    .gated_clk(queue_store_clk)
  );

  always_ff @(posedge queue_store_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (queue_push[p]) begin
        event_phase[p][queue_write[p][0]] <= pr_wd_phase[p];
        event_ctx[p][queue_write[p][0]] <= pr_wd_ctx[p];
        event_offset[p][queue_write[p][0]] <= pr_wd_offset[p];
        event_bytes[p][queue_write[p][0]] <= pr_wd_bytes[p];
        event_itag[p][queue_write[p][0]] <= pr_wd_itag[p];
      end
    end
  end

  // ------------------------------------------------------------------
  // issue

  logic        write_pending;
  logic [95:0] write_context;
  logic        prefer;
  logic        issue_port;
  logic        issue_read;
  logic [1:0]  head_phase [2];
  logic [7:0]  head_ctx [2];
  logic [1:0]  head_allowed;
  logic [1:0]  head_check;
  logic [1:0]  head_skip;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_phase[p] = event_phase[p][queue_issue[p][0]];
      head_ctx[p] = event_ctx[p][queue_issue[p][0]];
      head_check[p] = issue_ready[p] & (head_phase[p] == PHASE_CHECK);
      head_skip[p] = issue_ready[p] & (head_phase[p] != PHASE_CHECK) & (head_phase[p] != PHASE_COMMIT);
      head_allowed[p] = head_check[p];
      if (head_phase[p] == PHASE_COMMIT) begin
        head_allowed[p] = issue_ready[p] & ~write_pending & ~commit_active & ~sts_valid
                        & ~(engine_busy & (engine_ctx == head_ctx[p]));
      end
    end
  end

  // checks first, then alternate between the ports
  always_comb begin
    issue_port = prefer;
    if (head_check[~prefer] & ~head_check[prefer]) begin
      issue_port = ~prefer;
    end else if (~head_allowed[prefer] | head_skip[prefer]) begin
      issue_port = ~prefer;
    end
    issue_read = head_allowed[issue_port] & ~head_skip[issue_port];
  end

  // a commit's write waits for the checks
  logic write_now;

  assign write_now = write_pending & ~(|head_check);
  assign wd_request = write_now | issue_read;
  assign wd_write = write_now;
  assign wd_address = write_now ? commit_ctx : head_ctx[issue_port];
  assign wd_write_data = write_context;

  logic issued;

  assign issued = ~write_now & issue_read & wd_grant;

  // drop events need no access
  always_comb begin
    issue_pop = head_skip;
    if (issued) begin
      issue_pop[issue_port] = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Reads in flight, returned three cycles after the grant. The end of the frame is
  // summed meanwhile, the lower half in the first stage and the upper in the second.

  logic [2:0]  flight_valid;
  logic        flight_port [3];
  logic        flight_entry [3];
  logic        flight_stale [3];
  logic [16:0] flight_end_low;
  logic [32:0] flight_end;
  logic        stale;
  logic        work_clk;

  // a check read before the open commit's write sees the old offset
  assign stale = commit_active & (commit_ctx == head_ctx[issue_port]);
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

  assign busy = (|issue_ready) | (queue_write[0] != queue_retire[0]) | (queue_write[1] != queue_retire[1])
              | (|flight_valid) | write_pending | commit_active | (|sc_wd_ack) | sts_valid | (|pr_wd_valid);

  // a parser waits for the answer to each of its events
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_busy[p] = (queue_write[p] != queue_retire[p]) | sc_wd_ack[p] | pr_wd_valid[p];
    end
  end

  ssp_clock_gate u_gate_work (
    .clk(clk),
    .enable(busy | reset_hold),
    .test_enable(test_mode),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    flight_port[0] <= issue_port;
    flight_entry[0] <= queue_issue[issue_port][0];
    flight_stale[0] <= stale;
    for (int k = 1; k < 3; k++) begin
      flight_port[k] <= flight_port[k-1];
      flight_entry[k] <= flight_entry[k-1];
      flight_stale[k] <= flight_stale[k-1];
    end
    flight_end_low <= {1'b0, event_offset[flight_port[0]][flight_entry[0]][15:0]}
                    + {6'd0, event_bytes[flight_port[0]][flight_entry[0]]};
    flight_end <= {{1'b0, event_offset[flight_port[1]][flight_entry[1]][31:16]} + {16'd0, flight_end_low[16]},
                   flight_end_low[15:0]};
  end

  // ------------------------------------------------------------------
  // check against the context

  logic        result_valid;
  logic        result_port;
  logic        result_entry;
  logic [1:0]  result_phase;
  logic [31:0] result_offset;
  logic [10:0] result_bytes;
  logic [15:0] result_itag;
  logic        bypass;
  logic        commit_wrote;
  logic [2:0]  ctx_state;
  logic        ctx_port;
  logic [15:0] ctx_itag;
  logic [31:0] ctx_end;
  logic        offset_match;
  logic        fits;
  logic        finished;

  assign result_valid = wd_read_valid & flight_valid[2];
  assign result_port = flight_port[2];
  assign result_entry = flight_entry[2];
  assign result_phase = event_phase[result_port][result_entry];
  assign result_offset = event_offset[result_port][result_entry];
  assign result_bytes = event_bytes[result_port][result_entry];
  assign result_itag = event_itag[result_port][result_entry];
  assign bypass = flight_stale[2] & commit_wrote;

  // A frame fits only at the expected offset, so its end is taken from the event
  // (summed while the read is in flight) rather than from the context.
  assign ctx_state = bypass ? write_context[95:93] : read_data[95:93];
  assign ctx_port = read_data[92];
  assign ctx_itag = read_data[85:70];
  assign ctx_end = read_data[63:32];
  assign offset_match = bypass ? (result_offset == write_context[31:0]) : (result_offset == read_data[31:0]);
  assign fits = (ctx_state == CTX_WRITE) & (ctx_port == result_port) & (ctx_itag == result_itag)
              & offset_match & (result_bytes != 11'd0) & (flight_end <= {1'b0, ctx_end});
  assign finished = (flight_end[31:0] == ctx_end);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      retire_pop[p] = (result_valid & (result_port == 1'(p)))
                    | ((queue_retire[p] != queue_issue[p]) & (event_phase[p][queue_retire[p][0]] != PHASE_CHECK)
                       & (event_phase[p][queue_retire[p][0]] != PHASE_COMMIT));
    end
  end

  always_ff @(posedge work_clk) begin
    if (result_valid & (result_phase == PHASE_COMMIT) & fits) begin
      write_context <= {finished ? CTX_IDLE : ctx_state, read_data[92:32], flight_end[31:0]};
    end
  end

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write[0] <= '0;
      queue_write[1] <= '0;
      queue_issue[0] <= '0;
      queue_issue[1] <= '0;
      queue_retire[0] <= '0;
      queue_retire[1] <= '0;
      flight_valid <= '0;
      prefer <= 1'b0;
      write_pending <= 1'b0;
      commit_active <= 1'b0;
      commit_wrote <= 1'b0;
      commit_ctx <= '0;
      sc_wd_ack <= '0;
      sc_wd_ok <= '0;
      sts_valid <= 1'b0;
      sts_data <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (queue_push[p]) begin
          queue_write[p] <= queue_write[p] + 2'd1;
        end
        if (issue_pop[p]) begin
          queue_issue[p] <= queue_issue[p] + 2'd1;
        end
        if (retire_pop[p]) begin
          queue_retire[p] <= queue_retire[p] + 2'd1;
        end
      end

      flight_valid <= {flight_valid[1:0], issued};
      sc_wd_ack <= overflow_check;
      sc_wd_ok <= sc_wd_ok & ~overflow_check;

      if (issued) begin
        prefer <= ~issue_port;
        if (head_phase[issue_port] == PHASE_COMMIT) begin
          commit_active <= 1'b1;
          commit_ctx <= head_ctx[issue_port];
        end
      end

      if (result_valid) begin
        if (result_phase == PHASE_CHECK) begin
          sc_wd_ack[result_port] <= 1'b1;
          sc_wd_ok[result_port] <= fits;
        end else begin
          commit_wrote <= fits;
          if (fits) begin
            write_pending <= 1'b1;
            if (finished) begin
              sts_valid <= 1'b1;
              sts_data <= {4'h2, commit_ctx, result_port, 51'd0};
            end
          end else begin
            commit_active <= 1'b0;
          end
        end
      end

      if (write_now & wd_grant) begin
        write_pending <= 1'b0;
        commit_active <= 1'b0;
      end

      if (sts_taken) begin
        sts_valid <= 1'b0;
      end
    end
  end

endmodule

// SSP header decode and receive checks of one port
//
// Each admitted frame leaves one record: its header fields when the six header dwords are in, and its length
// and CRC result at the end. Records are judged in order. A DATA frame with a good CRC is checked against its
// WRITE context by the scheduler once its length is known, then committed or dropped there. COMMAND and TASK
// frames only need the right length. The verdict tells the receive buffer to drain or drop the frame.
module ssp_parser (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // link
  input  logic             lk_rx_hdr_valid,
  input  logic [5:0][31:0] lk_rx_hdr,
  input  logic             lk_rx_end,
  input  logic             lk_rx_end_good,
  input  logic [8:0]       lk_rx_end_total,
  input  logic [5:0]       lk_conn_init,
  input  logic [23:0]      lk_our_hash,

  // write-data check
  output logic             pr_wd_valid,
  output logic [1:0]       pr_wd_phase,
  output logic [7:0]       pr_wd_ctx,
  output logic [31:0]      pr_wd_offset,
  output logic [10:0]      pr_wd_bytes,
  output logic [15:0]      pr_wd_itag,
  input  logic             sc_wd_ack,
  input  logic             sc_wd_ok,

  // verdict to the receive buffer
  output logic             pr_verdict_valid,
  output logic             pr_verdict_keep,
  output logic [1:0]       pr_verdict_kind,
  output logic [7:0]       pr_verdict_tag,
  output logic [15:0]      pr_verdict_itag,
  output logic [8:0]       pr_verdict_len,
  output logic             pr_protocol_error,

  output logic             busy
);

  localparam logic [1:0] ACTION_DROP    = 2'd0;
  localparam logic [1:0] ACTION_DATA    = 2'd1;
  localparam logic [1:0] ACTION_COMMAND = 2'd2;
  localparam logic [1:0] ACTION_TASK    = 2'd3;

  localparam logic [1:0] PHASE_CHECK  = 2'd0;
  localparam logic [1:0] PHASE_COMMIT = 2'd1;
  localparam logic [1:0] PHASE_DROP   = 2'd2;

  localparam logic [1:0] KIND_WRITE_DATA = 2'd0;
  localparam logic [1:0] KIND_COMMAND    = 2'd1;
  localparam logic [1:0] KIND_TASK       = 2'd2;

  logic        parser_clk;
  logic [1:0]  record_ended;
  logic        waiting;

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

  assign busy = lk_rx_hdr_valid | lk_rx_end | (|record_ended) | waiting | pr_wd_valid | pr_verdict_valid
              | pr_protocol_error;

  ssp_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | reset_hold),
    .test_enable (test_mode),
    .gated_clk   (parser_clk)
  );

  // ------------------------------------------------------------------
  // records, two deep: a frame keeps a receive slot until its verdict, and there are two slots

  logic [1:0]  record_header;
  logic [1:0]  record_action [2];
  logic [15:0] record_itag [2];
  logic [7:0]  record_ctx [2];
  logic [31:0] record_offset [2];
  logic [5:0]  record_init [2];
  logic        record_good [2];
  logic [8:0]  record_total [2];
  logic        fill;
  logic        judge;
  logic        judge_done;
  logic [1:0]  header_action;

  always_comb begin
    header_action = ACTION_DROP;
    if (lk_rx_hdr[0][23:0] == lk_our_hash) begin
      case (lk_rx_hdr[0][31:24])
        8'h01:   header_action = ACTION_DATA;
        8'h06:   header_action = ACTION_COMMAND;
        8'h16:   header_action = ACTION_TASK;
        default: header_action = ACTION_DROP;
      endcase
    end
  end

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 1'b0;
      judge <= 1'b0;
      record_header <= 2'b00;
      record_ended <= 2'b00;
    end else begin
      if (lk_rx_hdr_valid) begin
        record_header[fill] <= 1'b1;
      end
      if (lk_rx_end) begin
        record_ended[fill] <= 1'b1;
        record_header[~fill] <= 1'b0;
        fill <= ~fill;
      end
      if (judge_done) begin
        record_ended[judge] <= 1'b0;
        judge <= ~judge;
      end
    end
  end

  always_ff @(posedge parser_clk) begin
    if (lk_rx_hdr_valid) begin
      record_action[fill] <= header_action;
      record_itag[fill] <= lk_rx_hdr[4][31:16];
      record_ctx[fill] <= lk_rx_hdr[4][7:0];
      record_offset[fill] <= lk_rx_hdr[5];
      record_init[fill] <= lk_conn_init;
    end
    if (lk_rx_end) begin
      record_good[fill] <= lk_rx_end_good;
      record_total[fill] <= lk_rx_end_total;
    end
  end

  // ------------------------------------------------------------------
  // judging the oldest record

  logic        ready;
  logic [8:0]  length;
  logic        length_fits;
  logic [1:0]  action;
  logic        accept_now;
  logic        check_now;
  logic        error_now;

  assign ready = record_ended[judge] & ~waiting;
  assign length = record_total[judge] - 9'd7;
  assign action = record_header[judge] & (record_total[judge] >= 9'd7) ? record_action[judge] : ACTION_DROP;

  always_comb begin
    case (action)
      ACTION_DATA:    length_fits = (length != 9'd0);
      ACTION_COMMAND: length_fits = (length >= 9'd7) & (length <= 9'd64);
      ACTION_TASK:    length_fits = (length == 9'd7);
      default:        length_fits = 1'b0;
    endcase
  end

  assign check_now = ready & record_good[judge] & (action == ACTION_DATA) & length_fits;
  assign accept_now = ready & record_good[judge] & (action != ACTION_DATA) & length_fits;
  assign error_now = ready & record_good[judge] & ~length_fits;
  assign judge_done = (ready & ~check_now) | (waiting & sc_wd_ack);

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      pr_wd_valid <= 1'b0;
      pr_verdict_valid <= 1'b0;
      pr_protocol_error <= 1'b0;
    end else begin
      if (check_now) begin
        waiting <= 1'b1;
      end else if (sc_wd_ack) begin
        waiting <= 1'b0;
      end
      pr_wd_valid <= check_now | (waiting & sc_wd_ack);
      pr_verdict_valid <= judge_done;
      pr_protocol_error <= error_now | (waiting & sc_wd_ack & ~sc_wd_ok);
    end
  end

  always_ff @(posedge parser_clk) begin
    if (check_now) begin
      pr_wd_phase <= PHASE_CHECK;
      pr_wd_ctx <= record_ctx[judge];
      pr_wd_offset <= record_offset[judge];
      pr_wd_bytes <= {length[8:0], 2'b00};
      pr_wd_itag <= record_itag[judge];
    end else if (waiting & sc_wd_ack) begin
      pr_wd_phase <= sc_wd_ok ? PHASE_COMMIT : PHASE_DROP;
    end
    if (judge_done) begin
      pr_verdict_keep <= accept_now | (waiting & sc_wd_ok);
      pr_verdict_len <= length;
      pr_verdict_itag <= record_itag[judge];
      case (action)
        ACTION_COMMAND: begin
          pr_verdict_kind <= KIND_COMMAND;
          pr_verdict_tag <= {2'b00, record_init[judge]};
        end
        ACTION_TASK: begin
          pr_verdict_kind <= KIND_TASK;
          pr_verdict_tag <= {2'b00, record_init[judge]};
        end
        default: begin
          pr_verdict_kind <= KIND_WRITE_DATA;
          pr_verdict_tag <= record_ctx[judge];
        end
      endcase
    end
  end

endmodule

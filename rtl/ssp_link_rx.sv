// Link receive frame path: frame tracking, descrambling, CRC check and header capture
//
// The decoded dword pairs are tracked against SOF/SOAF and EOF/EOAF, primitives are skipped, and the frame's
// data dwords are descrambled and packed to the front of the word (A first, B second). The CRC runs one stage
// later on the plain dwords, including the received CRC dword, and the frame is good when the remainder is the
// CRC-32 residue. A frame ended by a new SOF is bad. A frame cut by a lost connection or by the PHY link going
// down is discarded, and its end still runs through the pipeline so that its slot and parser record are freed.
module ssp_link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // decode register
  input  logic [3:0]   kind0,
  input  logic [3:0]   kind1,
  input  logic [31:0]  data0,
  input  logic [31:0]  data1,

  // frame admission
  input  logic         accept_ssp,
  input  logic         accept_address,
  input  logic         frame_abort,
  output logic         ssp_start_now,
  output logic         ssp_refused_now,
  output logic         rx_busy,

  // descrambled dwords of admitted SSP frames
  output logic         rx_start,
  output logic         rx_address,
  output logic         rx_a_valid,
  output logic [31:0]  rx_a_data,
  output logic         rx_b_valid,
  output logic [31:0]  rx_b_data,
  output logic [8:0]   rx_a_index,

  // header capture
  output logic         rx_hdr_valid,
  output logic [5:0][31:0] rx_hdr,

  // frame end
  output logic         rx_end,
  output logic         rx_end_address,
  output logic         rx_end_good,
  output logic         rx_end_discard,
  output logic [8:0]   rx_end_total
);

  localparam logic [3:0] KIND_DATA = 4'd1;
  localparam logic [3:0] KIND_ERR  = 4'd2;
  localparam logic [3:0] KIND_SOF  = 4'd3;
  localparam logic [3:0] KIND_EOF  = 4'd4;
  localparam logic [3:0] KIND_SOAF = 4'd5;
  localparam logic [3:0] KIND_EOAF = 4'd6;

  localparam logic [31:0] RESIDUE     = 32'hC704_DD7B;
  localparam logic [31:0] FIRST_KEY   = 32'h90F0_FFFF;
  localparam logic [15:0] FIRST_STATE = 16'hF636;

  // ------------------------------------------------------------------
  // lane classes

  logic start0;
  logic start1;
  logic end0;
  logic end1;
  logic word0;
  logic word1;
  logic error0;
  logic error1;

  assign start0 = (kind0 == KIND_SOF) | (kind0 == KIND_SOAF);
  assign start1 = (kind1 == KIND_SOF) | (kind1 == KIND_SOAF);
  assign end0 = (kind0 == KIND_EOF) | (kind0 == KIND_EOAF);
  assign end1 = (kind1 == KIND_EOF) | (kind1 == KIND_EOAF);
  assign word0 = (kind0 == KIND_DATA) | (kind0 == KIND_ERR);
  assign word1 = (kind1 == KIND_DATA) | (kind1 == KIND_ERR);
  assign error0 = (kind0 == KIND_ERR);
  assign error1 = (kind1 == KIND_ERR);

  // ------------------------------------------------------------------
  // gated section

  logic        rx_clk;
  logic        in_frame;
  logic        frame_ok;
  logic        frame_address;
  logic [8:0]  index;
  logic [15:0] lfsr;
  logic        s3_active;
  logic        end_pending;
  logic        rx_enable;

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

  assign rx_enable = reset_hold | in_frame | start0 | start1 | s3_active | end_pending | rx_end | rx_hdr_valid;

  ssp_clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (rx_enable),
    .test_enable (test_mode),
    .gated_clk   (rx_clk)
  );

  // ------------------------------------------------------------------
  // frame tracking

  logic new_start;
  logic new_address;
  logic new_ok;
  logic old_end;
  logic old_bad;
  logic old_discard;
  logic old_word0;
  logic old_word1;
  logic new_word1;
  logic after0;
  logic after1;
  logic cut;

  // a lost connection or a PHY link going down cuts the frame in progress
  assign cut = frame_abort & in_frame;

  // SOF followed by EOF in the same word is an empty frame and is not tracked
  assign new_start = ~frame_abort & (start1 | (start0 & ~end1));
  assign new_address = start1 ? (kind1 == KIND_SOAF) : (kind0 == KIND_SOAF);
  assign new_ok = new_address ? accept_address : accept_ssp;
  assign old_end = in_frame & (start0 | end0 | start1 | end1 | frame_abort);
  assign old_bad = in_frame & (start0 | (~end0 & start1));
  assign old_discard = cut;
  assign old_word0 = in_frame & word0;
  assign old_word1 = in_frame & ~start0 & ~end0 & word1;
  assign new_word1 = start0 & ~start1 & word1;
  assign after0 = start0 | (in_frame & ~end0);
  assign after1 = ~frame_abort & (start1 | (after0 & ~end1));

  assign ssp_start_now = new_start & ~new_address & accept_ssp;
  assign ssp_refused_now = new_start & ~new_address & ~accept_ssp;

  // ------------------------------------------------------------------
  // descrambling

  logic [31:0] key0;
  logic [31:0] key1;
  logic [15:0] lfsr_next32;
  logic [15:0] lfsr_next64;

  ssp_scrambler u_scrambler (
    .state  (lfsr),
    .key0   (key0),
    .key1   (key1),
    .next32 (lfsr_next32),
    .next64 (lfsr_next64)
  );

  logic        a_valid;
  logic        b_valid;
  logic [31:0] a_raw;
  logic [31:0] a_key;
  logic        a_error;
  logic        b_error;
  logic [8:0]  a_index;
  logic [1:0]  old_count;
  logic [9:0]  old_sum;
  logic [8:0]  old_next;
  logic [8:0]  index_next;

  always_comb begin
    if (new_start) begin
      a_valid = new_word1;
      b_valid = 1'b0;
      a_raw = data1;
      a_key = FIRST_KEY;
      a_error = error1;
      b_error = 1'b0;
      a_index = 9'd0;
    end else begin
      a_valid = old_word0 | old_word1;
      b_valid = old_word0 & old_word1;
      a_raw = old_word0 ? data0 : data1;
      a_key = key0;
      a_error = old_word0 ? error0 : (old_word1 & error1);
      b_error = old_word0 & error1;
      a_index = index;
    end
  end

  // the running count saturates, and a new frame restarts it without going through the adder
  assign old_count = {1'b0, old_word0 | old_word1} + {1'b0, old_word0 & old_word1};
  assign old_sum = {1'b0, index} + {8'd0, old_count};
  assign old_next = old_sum[9] ? 9'h1FF : old_sum[8:0];
  assign index_next = new_start ? {8'd0, new_word1} : old_next;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_ok <= 1'b0;
      frame_address <= 1'b0;
      index <= 9'd0;
    end else begin
      in_frame <= after1;
      index <= index_next;
      if (new_start) begin
        frame_ok <= new_ok;
        frame_address <= new_address;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (new_start) begin
      lfsr <= a_valid ? FIRST_STATE : 16'hFFFF;
    end else if (b_valid) begin
      lfsr <= lfsr_next64;
    end else if (a_valid) begin
      lfsr <= lfsr_next32;
    end
  end

  // ------------------------------------------------------------------
  // descrambled word register

  logic       s3_new;
  logic       s3_end;
  logic       s3_end_bad;
  logic       s3_end_discard;
  logic       s3_end_address;
  logic [8:0] s3_end_total;
  logic       s3_end_error;
  logic       s3_a_error;
  logic       s3_b_error;
  logic       word_ok;

  assign word_ok = new_start ? new_ok : frame_ok;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_start <= 1'b0;
      rx_a_valid <= 1'b0;
      rx_b_valid <= 1'b0;
      s3_new <= 1'b0;
      s3_end <= 1'b0;
    end else begin
      rx_start <= new_start & new_ok & ~new_address;
      rx_a_valid <= a_valid & word_ok;
      rx_b_valid <= b_valid & word_ok;
      s3_new <= new_start & new_ok;
      s3_end <= old_end & frame_ok;
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_address <= new_start ? new_address : frame_address;
    rx_a_data <= a_raw ^ a_key;
    rx_b_data <= data1 ^ key1;
    rx_a_index <= a_index;
    s3_a_error <= a_error;
    s3_b_error <= b_error;
    s3_end_bad <= old_bad;
    s3_end_discard <= old_discard;
    s3_end_address <= frame_address;
    s3_end_total <= new_start ? index : old_next;
    s3_end_error <= ~new_start & (a_error | b_error);
  end

  assign s3_active = rx_start | rx_a_valid | s3_new | s3_end;

  // ------------------------------------------------------------------
  // CRC and header capture

  logic [31:0] crc;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic        error_seen;
  logic        end_bad;
  logic        end_discard;
  logic        end_address;
  logic        end_error;
  logic [8:0]  end_total;

  assign crc_base = (rx_a_index == 9'd0) ? 32'hFFFF_FFFF : crc;

  ssp_crc32 u_crc (
    .crc_in  (crc_base),
    .data0   (rx_a_data),
    .data1   (rx_b_data),
    .use0    (rx_a_valid),
    .use1    (rx_b_valid),
    .crc_out (crc_next)
  );

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      rx_hdr_valid <= 1'b0;
    end else begin
      end_pending <= s3_end;
      rx_hdr_valid <= ~rx_address & ((rx_a_valid & (rx_a_index == 9'd5)) | (rx_b_valid & (rx_a_index == 9'd4)));
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_a_valid) begin
      crc <= crc_next;
    end
    if (s3_end) begin
      end_bad <= s3_end_bad;
      end_discard <= s3_end_discard;
      end_address <= s3_end_address;
      end_total <= s3_end_total;
      end_error <= error_seen | s3_end_error;
    end
    if (s3_new) begin
      error_seen <= s3_a_error | s3_b_error;
    end else if (rx_a_valid) begin
      error_seen <= error_seen | s3_a_error | s3_b_error;
    end
    for (int i = 0; i < 6; i++) begin
      if (rx_a_valid & (rx_a_index == 9'(i))) begin
        rx_hdr[i] <= rx_a_data;
      end
    end
    for (int i = 1; i < 6; i++) begin
      if (rx_b_valid & (rx_a_index == 9'(i - 1))) begin
        rx_hdr[i] <= rx_b_data;
      end
    end
  end

  // ------------------------------------------------------------------
  // frame result

  logic length_ok;

  // an address frame has 7 dwords and the CRC; an SSP frame at most 6 header dwords, 256 payload dwords and the CRC
  assign length_ok = end_address ? (end_total == 9'd8) : (end_total <= 9'd263);

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_end <= 1'b0;
    end else begin
      rx_end <= end_pending;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (end_pending) begin
      rx_end_address <= end_address;
      rx_end_good <= ~end_bad & ~end_discard & ~end_error & length_ok & (crc == RESIDUE);
      rx_end_discard <= end_discard;
      rx_end_total <= end_total;
    end
  end

  assign rx_busy = in_frame | s3_active | end_pending | rx_end;

endmodule

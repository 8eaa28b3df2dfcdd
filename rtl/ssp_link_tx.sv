// Link transmit path: staging, frame generator and payload read stream, up to the front end's output register
//
// The generator builds one 64-bit word a cycle: SOF with header dword 0, the rest of the header, the inline
// dwords, the slot payload, the CRC and EOF, or an address frame, or a word of primitives. A word is registered
// with its data dwords already scrambled and its CRC dword left as the inverted key, and the CRC register,
// updated in the same cycle, is added in the cycle after. From there words go through a one-entry
// fall-through queue to the front end's output register, which holds a word until the wrapper takes it and
// replaces an IDLE pair at once. The registered release copies the staged fields into the frame register, so
// the scheduler may stage the next frame while this one still waits for the output register. The payload read
// stream starts on the scheduler's release pulse itself, one cycle before the registered release starts the
// frame, so the first payload dword is in the FIFO when the fourth word of the frame is built.
module ssp_link_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         port_up,
  input  logic         conn_open,

  // output register in the front end
  output logic         head_valid,
  output logic [63:0]  head_data,
  output logic [1:0]   head_prim,
  output logic         head_start,
  output logic         head_own,
  input  logic         consumed,
  input  logic         consumed_data,
  input  logic         out_own,

  // staging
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
  output logic         lk_stage_ready,
  output logic         lk_tx_idle,

  // addresses
  input  logic [23:0]  conn_hash,
  input  logic [23:0]  our_hash,
  input  logic [63:0]  our_address,
  input  logic         open_go,
  input  logic         open_load,
  input  logic [63:0]  open_destination,
  output logic         open_sent,

  // primitive words from the connection control
  input  logic         prim_valid,
  input  logic [63:0]  prim_data,
  input  logic         prim_own,
  output logic         prim_push,
  output logic         own_busy,

  // events
  output logic         release_seen,
  output logic         frame_sent,

  // transmit buffer read port
  output logic         tb_rd_en,
  output logic [7:0]   tb_rd_even_addr,
  output logic [7:0]   tb_rd_odd_addr,
  input  logic [63:0]  tb_rd_data,

  output logic         busy
);

  localparam logic [31:0] PRIM_IDLE = 32'h0000_01BC;
  localparam logic [31:0] PRIM_SOF  = 32'h0000_10BC;
  localparam logic [31:0] PRIM_EOF  = 32'h0000_11BC;
  localparam logic [31:0] PRIM_SOAF = 32'h0000_12BC;
  localparam logic [31:0] PRIM_EOAF = 32'h0000_13BC;

  // OPEN, initiator port 0, SSP, 6 Gb/s, connection tag 0
  localparam logic [31:0] OPEN_DWORD0 = 32'h11A0_0000;

  // scrambler key of the first data dword after SOF or SOAF, and the LFSR state that follows it
  localparam logic [31:0] FIRST_KEY   = 32'h90F0_FFFF;
  localparam logic [15:0] FIRST_STATE = 16'hF636;

  // ------------------------------------------------------------------
  // staging register

  logic [7:0]   stage_type;
  logic [15:0]  stage_itag;
  logic [7:0]   stage_ctx;
  logic [31:0]  stage_first;
  logic [7:0]   stage_flags;
  logic [31:0]  stage_second;
  logic [2:0]   stage_inline_n;
  logic         stage_slot;
  logic [8:0]   stage_len;

  // The scheduler stages types 01, 05 and 07 only, with 0, 3 and 6 inline dwords, so the type follows
  // from the inline count.
  assign stage_type = {5'd0, stage_inline_n[1], stage_inline_n[2], 1'b1};

  always_ff @(posedge clk) begin
    if (sc_stage_load) begin
      stage_itag <= sc_stage_itag;
      stage_ctx <= sc_stage_ctx;
      stage_first <= sc_stage_first;
      stage_flags <= sc_stage_flags;
      stage_second <= sc_stage_second;
      stage_inline_n <= sc_stage_inline_n;
      stage_slot <= sc_stage_slot;
      stage_len <= sc_stage_len;
    end
  end

  // staging holds plain fields, so it is ready the cycle after a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_stage_ready <= 1'b1;
    end else begin
      lk_stage_ready <= ~sc_stage_load;
    end
  end

  // ------------------------------------------------------------------
  // gated section

  logic        tx_clk;
  logic        tx_busy;
  logic        release_q;
  logic        start_hold;
  logic        gen_active;
  logic        read_active;
  logic [2:0]  read_stage;
  logic [2:0]  fifo_count;
  logic        open_started;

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

  assign tx_busy = reset_hold | gen_active | release_q | start_hold | sc_release | read_active | (|read_stage)
                 | (fifo_count != 3'd0) | open_go | open_started | open_load;

  ssp_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (tx_busy),
    .test_enable (test_mode),
    .gated_clk   (tx_clk)
  );

  // ------------------------------------------------------------------
  // scrambler keys

  logic [15:0] lfsr;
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

  // ------------------------------------------------------------------
  // frame register and generator state

  logic [7:0]  frame_flags;
  logic [15:0] frame_itag;
  logic [7:0]  frame_ctx;
  logic [31:0] frame_queue [2];
  logic [31:0] frame_first;
  logic [31:0] frame_second;
  logic [2:0]  frame_inline_n;
  logic [7:0]  frame_type;
  logic [8:0]  frame_len;
  logic        frame_response;
  logic [2:0]  queue_left;
  logic [8:0]  payload_left;
  logic        queue_two;
  logic        queue_one;
  logic        queue_none;
  logic        payload_any;
  logic        payload_two;
  logic        payload_one;
  logic        frame_open;
  logic        header_first;
  logic        header_second;
  logic        body_active;
  logic        body_active_data;
  logic        queue_none_data;
  logic        crc_done;
  logic [31:0] crc;

  logic [63:0] fifo_head;
  logic        fifo_ready;

  // body word layout: frame queue dwords, then payload, then CRC, then EOF
  logic lane0_queue;
  logic lane0_payload;
  logic lane0_crc;
  logic lane0_end;
  logic lane1_queue;
  logic lane1_payload;
  logic lane1_crc;
  logic lane1_end;
  logic body_fifo;
  logic body_ok;

  assign lane0_queue = ~queue_none;
  assign lane0_payload = queue_none & payload_any;
  assign lane0_crc = queue_none & ~payload_any & ~crc_done;
  assign lane0_end = queue_none & ~payload_any & crc_done;
  assign lane1_queue = queue_two;
  assign lane1_payload = (queue_one & payload_any) | (queue_none & payload_two);
  assign lane1_crc = ~crc_done & ((queue_one & ~payload_any) | (queue_none & payload_one));
  assign lane1_end = queue_none & ~payload_any & ~crc_done;
  assign body_fifo = lane0_payload | lane1_payload;
  assign body_ok = ~body_fifo | fifo_ready;

  assign frame_type = {5'd0, frame_inline_n[1], frame_inline_n[2], 1'b1};
  assign frame_response = frame_inline_n[2];

  // ------------------------------------------------------------------
  // word selection

  logic        start_pending;
  logic        start_open;
  logic        word_start;
  logic        word_header;
  logic        word_body;
  logic        word_prim;
  logic        gen_valid;
  logic        gen_push;
  logic        start_push;
  logic        header_push;
  logic        body_push;
  logic [31:0] plain0;
  logic [31:0] plain1;
  logic [31:0] crc_data0;
  logic [31:0] crc_data1;
  logic        crc_two;
  logic        crc_take;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic [63:0] gen_data;
  logic [1:0]  gen_prim;
  logic [1:0]  gen_crc;
  logic        gen_ready;
  logic [7:0]  start_type;
  logic [2:0]  start_inline_n;
  logic [8:0]  start_len;

  // A start in the cycle of the registered release reads staging, which the frame register copies at the same
  // edge. A held start reads the frame register, because staging may already hold the next frame.
  assign start_type = start_hold ? frame_type : stage_type;
  assign start_inline_n = start_hold ? frame_inline_n : stage_inline_n;
  assign start_len = start_hold ? frame_len : stage_len;

  assign start_pending = (release_q | start_hold) & ~gen_active & conn_open;
  assign start_open = open_go & ~open_started & ~gen_active & ~start_pending;
  assign word_start = start_pending | start_open;
  assign word_header = header_first | header_second;
  assign word_body = body_active & body_ok;
  assign word_prim = prim_valid & ~gen_active & ~start_pending & ~start_open & ~sc_release;
  assign gen_valid = word_start | word_header | word_body | word_prim;

  // Plain dwords of the word, chosen by registers alone. A start word is the only word built while the
  // generator is inactive, and a pending release takes it over an OPEN.
  always_comb begin
    plain0 = 32'h0;
    plain1 = 32'h0;
    if (body_active_data) begin
      plain0 = queue_none_data ? fifo_head[63:32] : frame_queue[0];
      plain1 = lane1_queue ? frame_queue[1] : fifo_head[31:0];
    end else if (header_first) begin
      plain0 = {8'h00, our_hash};
      plain1 = {16'h0000, frame_flags, 8'h00};
    end else if (header_second) begin
      plain1 = {frame_itag, 8'h00, frame_ctx};
    end else begin
      plain1 = (release_q | start_hold) ? {start_type, conn_hash} : OPEN_DWORD0;
    end
  end

  // CRC inputs
  // The first dword that a word adds to the CRC always enters as data0, the start word's header dword
  // included, so the CRC never chooses a lane. Each source is gated by registers alone and the sources are
  // ORed, which keeps the select chain and the push decision off the XOR trees. Lane 1 is only used when
  // lane 0 is.
  assign crc_data0 = ({32{body_active_data & queue_none_data}} & fifo_head[63:32])
                   | ({32{body_active_data & ~queue_none_data}} & frame_queue[0])
                   | ({32{header_first}} & {8'h00, our_hash})
                   | ({32{~gen_active & (release_q | start_hold)}} & {start_type, conn_hash})
                   | ({32{~gen_active & ~(release_q | start_hold)}} & OPEN_DWORD0);
  assign crc_data1 = ({32{body_active_data & lane1_queue}} & frame_queue[1])
                   | ({32{body_active_data & ~lane1_queue}} & fifo_head[31:0])
                   | ({32{header_first}} & {16'h0000, frame_flags, 8'h00})
                   | ({32{header_second}} & {frame_itag, 8'h00, frame_ctx});
  assign crc_two = header_first | header_second | (body_active_data & (lane1_queue | lane1_payload));
  assign crc_take = start_push | header_push | (body_push & (lane0_queue | lane0_payload));
  assign crc_base = gen_active ? crc : 32'hFFFF_FFFF;

  ssp_crc32 u_crc (
    .crc_in  (crc_base),
    .data0   (crc_data0),
    .data1   (crc_data1),
    .use0    (1'b1),
    .use1    (crc_two),
    .crc_out (crc_next)
  );

  // The word is an IDLE pair whenever no word is offered, so the built word register can take it without the
  // push decision in its select. The generator state picks the branch, because a start word is built only
  // while the generator is inactive and a header or body word only while active. A CRC lane carries the
  // inverted key, and the CRC register is added to it in the next cycle.
  always_comb begin
    gen_data = {PRIM_IDLE, PRIM_IDLE};
    gen_prim = 2'b11;
    gen_crc = 2'b00;
    if (gen_active) begin
      if (word_header) begin
        gen_data = {plain1 ^ key1, plain0 ^ key0};
        gen_prim = 2'b00;
      end else if (body_ok) begin
        if (lane0_crc) begin
          gen_data[31:0] = ~key0;
          gen_prim[0] = 1'b0;
          gen_crc[0] = 1'b1;
        end else if (lane0_end) begin
          gen_data[31:0] = frame_open ? PRIM_EOAF : PRIM_EOF;
          gen_prim[0] = 1'b1;
        end else begin
          gen_data[31:0] = plain0 ^ key0;
          gen_prim[0] = 1'b0;
        end

        if (lane1_crc) begin
          gen_data[63:32] = ~key1;
          gen_prim[1] = 1'b0;
          gen_crc[1] = 1'b1;
        end else if (lane1_end) begin
          gen_data[63:32] = frame_open ? PRIM_EOAF : PRIM_EOF;
          gen_prim[1] = 1'b1;
        end else if (lane1_queue | lane1_payload) begin
          gen_data[63:32] = plain1 ^ key1;
          gen_prim[1] = 1'b0;
        end
      end
    end else if (word_start) begin
      gen_data = {plain1 ^ FIRST_KEY, (release_q | start_hold) ? PRIM_SOF : PRIM_SOAF};
      gen_prim = 2'b01;
    end else if (!sc_release) begin
      gen_data = prim_data;
    end
  end

  // ------------------------------------------------------------------
  // built word and queue (free-running: this is the primitive path)

  logic [63:0] built_data;
  logic [1:0]  built_prim;
  logic [1:0]  built_crc;
  logic        built_valid;
  logic        built_start;
  logic        built_own;
  logic        entry_own;
  logic        built_move;
  logic [63:0] built_full;
  logic [63:0] entry_data;
  logic [1:0]  entry_prim;
  logic        entry_valid;
  logic        entry_valid_data;
  logic        waiting;
  logic        waiting_data;
  logic        space;

  // The entry that the output register took at the last edge leaves now. One entry is enough for a word a
  // cycle because a word falls through to the output register whenever the entry is empty.
  assign waiting = entry_valid & ~consumed;
  assign space = ~waiting;
  assign built_move = built_valid & space;
  assign gen_ready = ~built_valid | space;
  assign gen_push = gen_valid & gen_ready;
  assign start_push = word_start & gen_ready;
  assign header_push = word_header & gen_ready;
  assign body_push = word_body & gen_ready;
  assign prim_push = word_prim & gen_ready;
  assign head_valid = waiting | built_move;
  assign waiting_data = entry_valid_data & ~consumed_data;

  // SOF may take the place of our own primitive word that the wrapper has not taken, and only one such word
  // is let into the queue at a time, so an SOF built behind it reaches the pins in the next cycle.
  assign head_start = built_start & ~waiting;
  assign head_own = waiting ? entry_own : built_own;
  assign own_busy = (built_valid & built_own) | (waiting & entry_own) | out_own;

  // The CRC register holds the frame's CRC up to the built word, because it only moves when the generator
  // pushes, and a push waits until the built word is empty or moves on in the same cycle.
  assign built_full = built_data ^ {crc & {32{built_crc[1]}}, crc & {32{built_crc[0]}}};
  assign head_data = waiting_data ? entry_data : built_full;
  assign head_prim = waiting_data ? entry_prim : built_prim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      built_valid <= 1'b0;
      built_data <= {PRIM_IDLE, PRIM_IDLE};
      built_prim <= 2'b11;
      built_crc <= 2'b00;
      built_start <= 1'b0;
      built_own <= 1'b0;
    end else if (!port_up) begin
      built_valid <= 1'b0;
      built_data <= {PRIM_IDLE, PRIM_IDLE};
      built_prim <= 2'b11;
      built_crc <= 2'b00;
      built_start <= 1'b0;
      built_own <= 1'b0;
    end else if (gen_ready) begin
      built_valid <= gen_valid;
      built_data <= gen_data;
      built_prim <= gen_prim;
      built_crc <= gen_crc;
      built_start <= start_pending;
      built_own <= word_prim & prim_own;
    end
  end

  // The 66-bit word select has its own copies of the entry flags, apart from the push decisions.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_valid_data <= 1'b0;
    end else if (!port_up) begin
      entry_valid <= 1'b0;
      entry_valid_data <= 1'b0;
    end else begin
      entry_valid <= waiting | built_move;
      entry_valid_data <= waiting | built_move;
    end
  end

  always_ff @(posedge clk) begin
    if (built_move) begin
      entry_data <= built_full;
      entry_prim <= built_prim;
      entry_own <= built_own;
    end
  end

  // ------------------------------------------------------------------
  // generator state

  logic       frame_end;
  logic [2:0] queue_left_next;
  logic [8:0] payload_left_next;
  logic [2:0] queue_start;
  logic [8:0] payload_start;
  logic [2:0] queue_body;
  logic [8:0] payload_body;
  logic [5:0] flags_start;
  logic [5:0] flags_body;
  logic [5:0] flags_hold;
  logic [5:0] flags_next;

  // The counts after a start word and after a body word are formed from registers, and the push chooses
  // between them last. The flags are decoded from each candidate for the same reason, so the push decision
  // does not run through the subtraction.
  assign queue_start = start_open ? 3'd6 : 3'd1 + start_inline_n;
  assign payload_start = start_open ? 9'd0 : start_len;
  assign queue_body = queue_two ? queue_left - 3'd2 : 3'd0;
  assign payload_body = payload_left - {8'd0, lane0_payload} - {8'd0, lane1_payload};

  function automatic logic [5:0] count_flags(input logic [2:0] queue, input logic [8:0] payload);
    return {queue >= 3'd2, queue == 3'd1, queue == 3'd0, payload != 9'd0, payload[8:1] != 8'd0,
            payload == 9'd1};
  endfunction

  assign flags_start = count_flags(queue_start, payload_start);
  assign flags_body = count_flags(queue_body, payload_body);
  assign flags_hold = count_flags(queue_left, payload_left);

  always_comb begin
    queue_left_next = queue_left;
    payload_left_next = payload_left;
    flags_next = flags_hold;
    if (start_push) begin
      queue_left_next = queue_start;
      payload_left_next = payload_start;
      flags_next = flags_start;
    end else if (body_push) begin
      queue_left_next = queue_body;
      payload_left_next = payload_body;
      flags_next = flags_body;
    end
  end

  assign frame_end = body_push & (lane0_end | lane1_end);

  // The frame register keeps the two dwords in flight and the frame's two words. Each body word brings in
  // the next pair, chosen by the dwords left before it. A RESPONSE's first word is its status dword, so its
  // datapres field tells where the data length goes.
  //
  //   frame      dwords   next pair by dwords left
  //   DATA       1        none
  //   XFER_RDY   4        4: {second, 0}
  //   RESPONSE   7        7: {0, first}, 5: {0, sense length}, 3: {response length, -}
  //   OPEN       6        6: {first, second} (our address), 4: {0, 0}
  logic [31:0] queue_next [2];

  always_comb begin
    queue_next[0] = 32'h0;
    queue_next[1] = 32'h0;
    if (frame_open) begin
      if (queue_left == 3'd6) begin
        queue_next[0] = frame_first;
        queue_next[1] = frame_second;
      end
    end else if (frame_response) begin
      if (queue_left == 3'd7) begin
        queue_next[1] = frame_first;
      end
      if ((queue_left == 3'd5) & (frame_first[9:8] == 2'd2)) begin
        queue_next[1] = frame_second;
      end
      if ((queue_left == 3'd3) & (frame_first[9:8] == 2'd1)) begin
        queue_next[0] = frame_second;
      end
    end else if (queue_left == 3'd4) begin
      queue_next[0] = frame_second;
    end
  end

  // The word data path has its own copies of body_active and queue_none, kept apart from the control copies
  // to halve their fanout.
  (* keep *)
  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
      start_hold <= 1'b0;
      gen_active <= 1'b0;
      header_first <= 1'b0;
      header_second <= 1'b0;
      body_active <= 1'b0;
      body_active_data <= 1'b0;
      frame_open <= 1'b0;
      open_started <= 1'b0;
      crc_done <= 1'b0;
      queue_left <= 3'd0;
      payload_left <= 9'd0;
      queue_two <= 1'b0;
      queue_one <= 1'b0;
      queue_none <= 1'b1;
      queue_none_data <= 1'b1;
      payload_any <= 1'b0;
      payload_two <= 1'b0;
      payload_one <= 1'b0;
    end else if (!port_up) begin
      release_q <= 1'b0;
      start_hold <= 1'b0;
      gen_active <= 1'b0;
      header_first <= 1'b0;
      header_second <= 1'b0;
      body_active <= 1'b0;
      body_active_data <= 1'b0;
      frame_open <= 1'b0;
      open_started <= 1'b0;
      crc_done <= 1'b0;
      queue_left <= 3'd0;
      payload_left <= 9'd0;
      queue_two <= 1'b0;
      queue_one <= 1'b0;
      queue_none <= 1'b1;
      queue_none_data <= 1'b1;
      payload_any <= 1'b0;
      payload_two <= 1'b0;
      payload_one <= 1'b0;
    end else begin
      release_q <= sc_release & conn_open;
      queue_left <= queue_left_next;
      payload_left <= payload_left_next;
      {queue_two, queue_one, queue_none, payload_any, payload_two, payload_one} <= flags_next;
      queue_none_data <= flags_next[3];
      if (!open_go) begin
        open_started <= 1'b0;
      end
      if (!conn_open) begin
        start_hold <= 1'b0;
      end else if (start_pending) begin
        start_hold <= ~gen_push;
      end
      if (gen_push) begin
        if (word_start) begin
          gen_active <= 1'b1;
          frame_open <= start_open;
          if (start_open) begin
            open_started <= 1'b1;
          end
          header_first <= ~start_open;
          body_active <= start_open;
          body_active_data <= start_open;
          crc_done <= 1'b0;
        end else if (word_header) begin
          header_first <= 1'b0;
          header_second <= header_first;
          body_active <= header_second;
          body_active_data <= header_second;
        end else if (word_body) begin
          if (lane0_crc | lane1_crc) begin
            crc_done <= 1'b1;
          end
          if (lane0_end | lane1_end) begin
            gen_active <= 1'b0;
            body_active <= 1'b0;
            body_active_data <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (crc_take) begin
      crc <= crc_next;
    end
    if (start_push | header_push | body_push) begin
      lfsr <= word_start ? FIRST_STATE : lfsr_next64;
    end
    if (start_push & start_open) begin
      frame_first <= our_address[63:32];
      frame_second <= our_address[31:0];
    end else if (release_q) begin
      frame_flags <= stage_flags;
      frame_itag <= stage_itag;
      frame_ctx <= stage_ctx;
      frame_first <= stage_first;
      frame_second <= stage_second;
      frame_inline_n <= stage_inline_n;
      frame_len <= stage_len;
      frame_queue[0] <= (stage_type == 8'h01) ? stage_first : 32'h0;
      frame_queue[1] <= (stage_type == 8'h05) ? stage_first : 32'h0;
    end else if (body_push) begin
      frame_queue[0] <= queue_next[0];
      frame_queue[1] <= queue_next[1];
    end else if (open_load) begin
      frame_queue[0] <= open_destination[63:32];
      frame_queue[1] <= open_destination[31:0];
    end
  end

  // ------------------------------------------------------------------
  // payload read stream and FIFO

  logic [6:0]  read_word;
  logic [6:1]  tb_rd_odd_word;
  logic [7:0]  read_left;
  logic        read_slot;
  logic        read_first;
  logic        read_issue;
  logic [2:0]  occupancy;
  logic        fifo_pop;
  logic [63:0] fifo_entry [4];
  logic        occupancy_low;
  logic        occupancy_full;
  logic        frame_drop;

  // The first read is issued straight from the release pulse to save a cycle. The FIFO is empty then because
  // the scheduler releases only while the previous frame is done, and staging still holds the released frame,
  // because the next load comes two cycles after the pulse at the earliest.
  // A release that meets the end of its connection starts no frame. Its reads and payload are dropped here,
  // and the scheduler fails the frame with the connection's cause.
  assign read_first = sc_release & conn_open & (stage_len != 9'd0);
  assign frame_drop = ~conn_open & ~gen_active;
  assign fifo_pop = body_push & body_fifo;
  assign occupancy = fifo_count + {2'd0, read_stage[0]} + {2'd0, read_stage[1]} + {2'd0, read_stage[2]};
  assign occupancy_low = (occupancy < 3'd4);
  assign occupancy_full = (occupancy == 3'd4);
  assign read_issue = read_first | (read_active & (occupancy_low | (occupancy_full & fifo_pop)));
  assign fifo_ready = (fifo_count != 3'd0);
  // the macros' read enable is the first read stage
  assign tb_rd_en = read_stage[0];
  assign fifo_head = fifo_entry[0];

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_stage <= 3'b000;
      fifo_count <= 3'd0;
    end else if (!port_up | frame_drop) begin
      read_active <= 1'b0;
      read_stage <= 3'b000;
      fifo_count <= 3'd0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
      if (read_first) begin
        read_active <= (stage_len[8:1] != 8'd0);
      end else if (read_issue & (read_left == 8'd1)) begin
        read_active <= 1'b0;
      end
      fifo_count <= fifo_count + {2'd0, read_stage[2]} - {2'd0, fifo_pop};
    end
  end

  // Both halves of a beat come from one slot, and the odd word's low bit is that of the next word.
  assign tb_rd_odd_addr = {tb_rd_even_addr[7], tb_rd_odd_word, read_word[0]};

  always_ff @(posedge tx_clk) begin
    if (read_first) begin
      read_slot <= stage_slot;
      read_word <= 7'd1;
      read_left <= stage_len[8:1];
      tb_rd_even_addr <= {stage_slot, 7'd0};
      tb_rd_odd_word <= 6'h3F;
    end else if (read_issue) begin
      read_word <= read_word + 7'd1;
      read_left <= read_left - 8'd1;
      tb_rd_even_addr <= {read_slot, read_word};
      tb_rd_odd_word <= read_word[6:1] - {5'd0, ~read_word[0]};
    end
  end

  // The FIFO shifts toward entry 0 at every pop, so the head comes straight from a register. A read lands
  // in the first free entry after the shift.
  always_ff @(posedge tx_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (fifo_pop) begin
        if (read_stage[2] & (fifo_count == 3'(i + 1))) begin
          fifo_entry[i] <= tb_rd_data;
        end else begin
          fifo_entry[i] <= fifo_entry[i + 1];
        end
      end else if (read_stage[2] & (fifo_count == 3'(i))) begin
        fifo_entry[i] <= tb_rd_data;
      end
    end
    if (read_stage[2] & (fifo_count == (fifo_pop ? 3'd4 : 3'd3))) begin
      fifo_entry[3] <= tb_rd_data;
    end
  end

  // ------------------------------------------------------------------
  // status

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_tx_idle <= 1'b1;
      release_seen <= 1'b0;
      frame_sent <= 1'b0;
      open_sent <= 1'b0;
    end else begin
      lk_tx_idle <= ~sc_release & ~release_q & ~start_hold & ~(gen_active & ~frame_end) & ~(word_start & gen_push);
      release_seen <= release_q & port_up;
      frame_sent <= frame_end & ~frame_open;
      open_sent <= frame_end & frame_open;
    end
  end

  // ------------------------------------------------------------------
  // group busy

  assign busy = gen_active | release_q | start_hold | read_active | (|read_stage) | (fifo_count != 3'd0)
              | open_started | built_valid | entry_valid | ~lk_stage_ready | ~lk_tx_idle | release_seen
              | frame_sent | open_sent;

endmodule

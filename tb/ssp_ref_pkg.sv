// Reference model of the Bleak-SSP wire and stream formats
package ssp_ref_pkg;

  // Primitive dwords
  localparam logic [31:0] PRIM_IDLE           = 32'h0000_01BC;
  localparam logic [31:0] PRIM_ALIGN          = 32'h7B4A_4ABC;
  localparam logic [31:0] PRIM_SOF            = 32'h0000_10BC;
  localparam logic [31:0] PRIM_EOF            = 32'h0000_11BC;
  localparam logic [31:0] PRIM_SOAF           = 32'h0000_12BC;
  localparam logic [31:0] PRIM_EOAF           = 32'h0000_13BC;
  localparam logic [31:0] PRIM_RRDY           = 32'h0000_20BC;
  localparam logic [31:0] PRIM_ACK            = 32'h0000_21BC;
  localparam logic [31:0] PRIM_NAK            = 32'h0000_22BC;
  localparam logic [31:0] PRIM_CREDIT_BLOCKED = 32'h0000_23BC;
  localparam logic [31:0] PRIM_DONE           = 32'h0000_30BC;
  localparam logic [31:0] PRIM_CLOSE          = 32'h0000_31BC;
  localparam logic [31:0] PRIM_BREAK          = 32'h0000_32BC;
  localparam logic [31:0] PRIM_OPEN_ACCEPT    = 32'h0000_40BC;
  localparam logic [31:0] PRIM_OPEN_REJECT    = 32'h0000_41BC;

  localparam logic [7:0] REJECT_WRONG_DESTINATION = 8'h01;
  localparam logic [7:0] REJECT_PROTOCOL          = 8'h02;
  localparam logic [7:0] REJECT_RETRY             = 8'h03;

  // SSP frame types
  localparam logic [7:0] FRAME_DATA     = 8'h01;
  localparam logic [7:0] FRAME_XFER_RDY = 8'h05;
  localparam logic [7:0] FRAME_COMMAND  = 8'h06;
  localparam logic [7:0] FRAME_RESPONSE = 8'h07;
  localparam logic [7:0] FRAME_TASK     = 8'h16;

  // Command queue opcodes
  localparam logic [3:0] CMD_READ     = 4'h1;
  localparam logic [3:0] CMD_WRITE    = 4'h2;
  localparam logic [3:0] CMD_RESPONSE = 4'h3;
  localparam logic [3:0] CMD_ABORT    = 4'h4;

  // Status queue events
  localparam logic [3:0] EVENT_READ_DONE     = 4'h1;
  localparam logic [3:0] EVENT_WRITE_DONE    = 4'h2;
  localparam logic [3:0] EVENT_RESPONSE_DONE = 4'h3;
  localparam logic [3:0] EVENT_FRAME_FAILED  = 4'h4;
  localparam logic [3:0] EVENT_ABORT_DONE    = 4'h5;
  localparam logic [3:0] EVENT_CMD_ERROR     = 4'h6;
  localparam logic [3:0] EVENT_NEW_INITIATOR = 4'h7;
  localparam logic [3:0] EVENT_LINK_CHANGE   = 4'h8;

  // Buffer stream kinds
  localparam logic [2:0] KIND_WRITE_DATA      = 3'd0;
  localparam logic [2:0] KIND_COMMAND         = 3'd1;
  localparam logic [2:0] KIND_TASK            = 3'd2;
  localparam logic [2:0] KIND_PAYLOAD_REQUEST = 3'd3;
  localparam logic [2:0] KIND_RESET_MARKER    = 3'd4;

  // Ring
  localparam logic [1:0] RING_READ     = 2'b01;
  localparam logic [1:0] RING_WRITE    = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;

  localparam logic [13:0] REG_ID            = 14'h000;
  localparam logic [13:0] REG_CONTROL       = 14'h004;
  localparam logic [13:0] REG_SAS_ADDR_HI   = 14'h008;
  localparam logic [13:0] REG_SAS_ADDR_LO   = 14'h00C;
  localparam logic [13:0] REG_IRQ_STATUS    = 14'h010;
  localparam logic [13:0] REG_IRQ_ENABLE    = 14'h014;
  localparam logic [13:0] REG_IDLE_TIMEOUT  = 14'h018;
  localparam logic [13:0] REG_ACK_TIMEOUT   = 14'h01C;
  localparam logic [13:0] REG_OPEN_TIMEOUT  = 14'h020;
  localparam logic [13:0] REG_ADDR_INDEX    = 14'h024;
  localparam logic [13:0] REG_ADDR_HI       = 14'h028;
  localparam logic [13:0] REG_ADDR_LO       = 14'h02C;
  localparam logic [13:0] REG_ADDR_CMD      = 14'h030;
  localparam logic [13:0] REG_ADDR_VALID_LO = 14'h034;
  localparam logic [13:0] REG_ADDR_VALID_HI = 14'h038;
  localparam logic [13:0] REG_PORT_BASE     = 14'h040;

  localparam logic [31:0] ID_VALUE = 32'h55D5_0100;

  // One dword on a PHY lane
  typedef struct packed {
    logic        err;
    logic        prim;
    logic [31:0] data;
  } lane_dword_t;

  typedef lane_dword_t lane_queue_t[$];
  typedef logic [31:0] word_queue_t[$];

  // Scrambler: returns {next state, key}
  function automatic logic [47:0] scramble_step(logic [15:0] state);
    logic [31:0] key;
    logic        feedback;
    for (int i = 0; i < 32; i++) begin
      key[i] = state[15];
      feedback = state[15] ^ state[14] ^ state[12] ^ state[3];
      state = {state[14:0], feedback};
    end
    return {state, key};
  endfunction

  // CRC-32 over one dword, most significant bit first
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] data);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_of(word_queue_t words);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (words[i]) crc = crc_step(crc, words[i]);
    return ~crc;
  endfunction

  function automatic logic [23:0] hashed_address(logic [63:0] address);
    return address[23:0] ^ address[47:24] ^ {8'h00, address[63:48]};
  endfunction

  // Payload contents, all invertible in (context, offset) so a misplaced dword never matches
  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // The command salt (a count of the context's commands, or the initiator's TAG for write data) makes one
  // command's payload differ from the next one's at the same context and offset
  function automatic logic [31:0] read_payload(int context_index, int offset, int salt = 0);
    return mix({context_index[7:0], offset[23:0]}) ^ 32'hA5C3_0F96 ^ (32'(salt) * 32'h9E37_79B9);
  endfunction

  function automatic logic [31:0] write_payload(int context_index, int offset, int salt = 0);
    return mix({offset[23:0], context_index[7:0]}) ^ 32'h3C96_5AE1 ^ (32'(salt) * 32'h85EB_CA6B);
  endfunction

  function automatic logic [31:0] response_payload(int context_index, int offset, int salt = 0);
    return mix({~context_index[7:0], offset[23:0]}) ^ 32'h0F1E_2D3C ^ (32'(salt) * 32'hC2B2_AE35);
  endfunction

  // Payload answer for one request dword
  function automatic logic [31:0] request_payload(int what, int context_index, int offset, int salt = 0);
    if (what == 1) return response_payload(context_index, offset, salt);
    return read_payload(context_index, offset, salt);
  endfunction

  function automatic logic [31:0] command_payload(int initiator, int tag, int index);
    return mix({initiator[5:0], index[3:0], 6'h2A, tag[15:0]}) ^ 32'h6D2B_79F5;
  endfunction

  // Plain dwords of an SSP frame (header, payload)
  function automatic word_queue_t ssp_plain(logic [7:0] frame_type, logic [23:0] destination,
                                            logic [23:0] source, logic [7:0] flags,
                                            logic [15:0] initiator_tag, logic [15:0] target_tag,
                                            logic [31:0] offset, word_queue_t payload);
    word_queue_t words;
    words.push_back({frame_type, destination});
    words.push_back({8'h00, source});
    words.push_back({16'h0000, flags, 8'h00});
    words.push_back(32'h0);
    words.push_back({initiator_tag, target_tag});
    words.push_back(offset);
    foreach (payload[i]) words.push_back(payload[i]);
    return words;
  endfunction

  // Plain dwords of an OPEN address frame
  function automatic word_queue_t open_plain(logic initiator_bit, logic [2:0] protocol,
                                             logic [15:0] connection_tag, logic [63:0] destination,
                                             logic [63:0] source, logic [15:0] wait_time);
    word_queue_t words;
    words.push_back({4'h1, initiator_bit, protocol, 4'h9, 4'h0, connection_tag});
    words.push_back(destination[63:32]);
    words.push_back(destination[31:0]);
    words.push_back(source[63:32]);
    words.push_back(source[31:0]);
    words.push_back({wait_time, 16'h0000});
    words.push_back(32'h0);
    return words;
  endfunction

  // Wire dwords of a frame: start, scrambled data and CRC, end.
  // A non-negative error_index marks that data dword as a code error.
  function automatic lane_queue_t wire_frame(logic address_frame, word_queue_t words,
                                             logic bad_crc, int error_index);
    lane_queue_t lanes;
    logic [15:0] state;
    logic [47:0] step;
    logic [31:0] crc;
    word_queue_t body;
    body = words;
    crc = crc_of(words);
    if (bad_crc) crc = crc ^ 32'h0000_0100;
    body.push_back(crc);
    lanes.push_back('{err: 1'b0, prim: 1'b1, data: address_frame ? PRIM_SOAF : PRIM_SOF});
    state = 16'hFFFF;
    foreach (body[i]) begin
      step = scramble_step(state);
      state = step[47:32];
      lanes.push_back('{err: (i == error_index), prim: 1'b0, data: body[i] ^ step[31:0]});
    end
    lanes.push_back('{err: 1'b0, prim: 1'b1, data: address_frame ? PRIM_EOAF : PRIM_EOF});
    return lanes;
  endfunction

  // Command and status words
  function automatic logic [63:0] command_word(logic [3:0] opcode, int context_index, int port,
                                               int initiator, int initiator_tag, logic [28:0] rest);
    return {opcode, context_index[7:0], port[0], initiator[5:0], initiator_tag[15:0], rest};
  endfunction

  function automatic string primitive_name(logic [31:0] data);
    case (data[15:8])
      8'h01: return "IDLE";
      8'h10: return "SOF";
      8'h11: return "EOF";
      8'h12: return "SOAF";
      8'h13: return "EOAF";
      8'h20: return "RRDY";
      8'h21: return "ACK";
      8'h22: return "NAK";
      8'h23: return "CREDIT_BLOCKED";
      8'h30: return "DONE";
      8'h31: return "CLOSE";
      8'h32: return "BREAK";
      8'h40: return "OPEN_ACCEPT";
      8'h41: return "OPEN_REJECT";
      default: return $sformatf("primitive %08h", data);
    endcase
  endfunction

endpackage

// Always-on front end of one link: PHY registers, dword decode and the transmit output register
//
// These flops run on the ungated core clock while the rest of the port may sleep. Each received dword pair is
// classified as it leaves the input register, and any primitive the link reads, a frame start among them,
// raises wake in that cycle. The pair then sits in the decode register for exactly the cycle in which the
// port group takes its first edge, so a sleeping port loses nothing and sees the same stream as a running
// one. The output register falls back to idle dwords on its own when the link offers no word.
module ssp_link_front (
  input  logic         clk,
  input  logic         rst_n,

  // PHY
  input  logic         phy_link_up,
  input  logic         phy_rx_valid,
  input  logic [63:0]  phy_rx_data,
  input  logic [1:0]   phy_rx_prim,
  input  logic [1:0]   phy_rx_err,
  input  logic         phy_tx_ready,
  output logic [63:0]  phy_tx_data,
  output logic [1:0]   phy_tx_prim,

  // configuration
  input  logic         cfg_port_enable,

  // link state
  output logic         link_up_q,
  output logic         link_up_rx,
  output logic         link_up_tx,
  output logic         enabled,

  // received dwords
  output logic [3:0]   decode0,
  output logic [3:0]   decode1,
  output logic [3:0]   kind0,
  output logic [3:0]   kind1,
  output logic [31:0]  data0,
  output logic [31:0]  data1,

  // transmit word from the link
  input  logic         head_valid,
  input  logic [63:0]  head_data,
  input  logic [1:0]   head_prim,
  input  logic         head_start,
  input  logic         head_own,
  output logic         consumed,
  output logic         consumed_data,
  output logic         out_own,
  output logic         displaced,

  output logic         wake
);

  localparam logic [3:0] KIND_NONE  = 4'd0;
  localparam logic [3:0] KIND_DATA  = 4'd1;
  localparam logic [3:0] KIND_ERR   = 4'd2;
  localparam logic [3:0] KIND_SOF   = 4'd3;
  localparam logic [3:0] KIND_EOF   = 4'd4;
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

  localparam logic [31:0] PRIM_IDLE = 32'h0000_01BC;

  function automatic logic [3:0] classify(input logic valid, input logic prim, input logic error,
                                          input logic [31:0] dword);
    logic [3:0] kind;
    kind = KIND_NONE;
    if (!valid) begin
      kind = KIND_NONE;
    end else if (error) begin
      kind = KIND_ERR;
    end else if (!prim) begin
      kind = KIND_DATA;
    end else if ((dword[31:24] == 8'h00) && (dword[15:0] == 16'h41BC)) begin
      kind = KIND_OREJ;
    end else if (dword[31:16] == 16'h0000) begin
      case (dword[15:0])
        16'h10BC: kind = KIND_SOF;
        16'h11BC: kind = KIND_EOF;
        16'h12BC: kind = KIND_SOAF;
        16'h13BC: kind = KIND_EOAF;
        16'h20BC: kind = KIND_RRDY;
        16'h21BC: kind = KIND_ACK;
        16'h22BC: kind = KIND_NAK;
        16'h23BC: kind = KIND_CB;
        16'h30BC: kind = KIND_DONE;
        16'h31BC: kind = KIND_CLOSE;
        16'h32BC: kind = KIND_BREAK;
        16'h40BC: kind = KIND_OACC;
        default:  kind = KIND_NONE;
      endcase
    end
    return kind;
  endfunction

  // ------------------------------------------------------------------
  // input register

  logic        link_up_in;
  logic        rx_valid_q;
  logic [63:0] rx_data_q;
  logic [1:0]  rx_prim_q;
  logic [1:0]  rx_err_q;

  // The link state takes one more register after the pin, so a change reaches the port group in a cycle in
  // which its clock already runs. The three copies are kept apart because the transmit section, the receive
  // section and the connection control each reset on theirs. Clearing the port enable drops the transmit and
  // receive copies for one cycle, in the cycle enabled falls, so the frame sections are cleared as on a link
  // drop while a disabled port can still send its OPEN_REJECT afterwards.
  logic disable_now;

  assign disable_now = enabled & ~cfg_port_enable;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up_in <= 1'b0;
      link_up_tx <= 1'b0;
      link_up_rx <= 1'b0;
      link_up_q <= 1'b0;
      rx_valid_q <= 1'b0;
    end else begin
      link_up_in <= phy_link_up;
      link_up_tx <= link_up_in & ~disable_now;
      link_up_rx <= link_up_in & ~disable_now;
      link_up_q <= link_up_in;
      rx_valid_q <= phy_rx_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_prim_q <= 2'b00;
      rx_err_q <= 2'b00;
    end else if (phy_rx_valid) begin
      rx_prim_q <= phy_rx_prim;
      rx_err_q <= phy_rx_err;
    end
  end

  always_ff @(posedge clk) begin
    if (phy_rx_valid) begin
      rx_data_q <= phy_rx_data;
    end
  end

  // the port enable is copied here for the same reason as the link state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= cfg_port_enable;
    end
  end

  // ------------------------------------------------------------------
  // decode register

  assign decode0 = classify(rx_valid_q & link_up_in, rx_prim_q[0], rx_err_q[0], rx_data_q[31:0]);
  assign decode1 = classify(rx_valid_q & link_up_in, rx_prim_q[1], rx_err_q[1], rx_data_q[63:32]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind0 <= KIND_NONE;
      kind1 <= KIND_NONE;
    end else begin
      kind0 <= decode0;
      kind1 <= decode1;
    end
  end

  // only data dwords are read from here, primitives are fully decoded into the kinds
  always_ff @(posedge clk) begin
    if (rx_valid_q & ~(&rx_prim_q)) begin
      data0 <= rx_data_q[31:0];
      data1 <= rx_data_q[63:32];
    end
  end

  // ------------------------------------------------------------------
  // wake

  // Outside frames and connections only a frame start or a BREAK changes the link, and a data dword changes
  // nothing. We wake for every primitive all the same, which keeps the rule simple and costs nothing in the
  // idle state because idle dwords decode to none.
  assign wake = (decode0 >= KIND_SOF) | (decode1 >= KIND_SOF) | (link_up_in ^ link_up_q)
              | (cfg_port_enable ^ enabled);

  // ------------------------------------------------------------------
  // output register

  logic out_idle;
  logic out_free;
  logic out_replace;

  // The wrapper takes the word at the end of a cycle with tx_ready high, so the pin itself chooses between
  // holding the word and moving on. An idle pair is replaced by a waiting word at once, and so is a word of
  // our own RRDY, ACK and NAK when SOF waits behind it, which keeps the RRDY loop within its limit for any
  // tx_ready pattern. The link sends a replaced word again after the frame. The register loads only for a
  // new word or to fall back to idle after a take.
  assign out_replace = out_own & head_start;
  assign out_free = phy_tx_ready | out_idle | out_replace;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_tx_data <= {PRIM_IDLE, PRIM_IDLE};
      phy_tx_prim <= 2'b11;
      out_idle <= 1'b1;
      out_own <= 1'b0;
      consumed <= 1'b0;
      consumed_data <= 1'b0;
      displaced <= 1'b0;
    end else if (!link_up_tx) begin
      phy_tx_data <= {PRIM_IDLE, PRIM_IDLE};
      phy_tx_prim <= 2'b11;
      out_idle <= 1'b1;
      out_own <= 1'b0;
      consumed <= 1'b0;
      consumed_data <= 1'b0;
      displaced <= 1'b0;
    end else begin
      consumed <= out_free & head_valid;
      consumed_data <= out_free & head_valid;
      displaced <= out_replace & ~phy_tx_ready;
      if (out_free & head_valid) begin
        phy_tx_data <= head_data;
        phy_tx_prim <= head_prim;
        out_idle <= 1'b0;
        out_own <= head_own;
      end else if (phy_tx_ready & ~out_idle) begin
        phy_tx_data <= {PRIM_IDLE, PRIM_IDLE};
        phy_tx_prim <= 2'b11;
        out_idle <= 1'b1;
        out_own <= 1'b0;
      end
    end
  end

endmodule

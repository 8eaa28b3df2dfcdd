// Scan shift testbench on a database's netlist: both clocks at 25 MHz, test_mode and scan_en high
module scan_shift_tb;

  `include "chains.svh"

  localparam int MARKER_BITS = 12;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic resets_released;
  logic shifting = 1'b0;
  int reset_events = 0;

  bleak_ssp dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phy0_link_up   (1'b0),
    .phy0_rx_valid  (1'b0),
    .phy0_rx_data   (64'd0),
    .phy0_rx_prim   (2'd0),
    .phy0_rx_err    (2'd0),
    .phy0_tx_ready  (1'b0),
    .phy0_tx_data   (),
    .phy0_tx_prim   (),
    .phy1_link_up   (1'b0),
    .phy1_rx_valid  (1'b0),
    .phy1_rx_data   (64'd0),
    .phy1_rx_prim   (2'd0),
    .phy1_rx_err    (2'd0),
    .phy1_tx_ready  (1'b0),
    .phy1_tx_data   (),
    .phy1_tx_prim   (),
    .axis_rx_tvalid (),
    .axis_rx_tready (1'b0),
    .axis_rx_tdata  (),
    .axis_rx_tkeep  (),
    .axis_rx_tlast  (),
    .axis_rx_tuser  (),
    .axis_tx_tvalid (1'b0),
    .axis_tx_tready (),
    .axis_tx_tdata  (64'd0),
    .axis_tx_tkeep  (8'd0),
    .axis_tx_tlast  (1'b0),
    .axis_tx_tuser  (13'd0),
    .cmdq_valid     (1'b0),
    .cmdq_ready     (),
    .cmdq_data      (64'd0),
    .stsq_valid     (),
    .stsq_ready     (1'b0),
    .stsq_data      (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_irq       ()
  );

  // Clocks at 25 MHz, the ring clock offset from the core clock
  always #20 clk_core = ~clk_core;

  initial begin
    #7;
    forever #20 clk_ring = ~clk_ring;
  end

  // Stream of chain k: a marker, the chain number, then 0011 repeated
  function automatic logic stream(int chain, int index);
    logic [MARKER_BITS-1:0] marker;
    marker = {7'b1110110, 5'(chain)};
    if (index < MARKER_BITS) begin
      return marker[MARKER_BITS-1-index];
    end
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  // Shift length: the longest chain, the marker and some margin
  // The capture buffer has a fixed size. Dynamic arrays allocated in an initial block of their own were
  // found empty in a twenty-chain run, and every chain then read as wrong.
  function automatic int longest_chain();
    int longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = LENGTH[k] > longest ? LENGTH[k] : longest;
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int CYCLES = LONGEST + MARKER_BITS + 64;

  logic captured [CHAINS][CYCLES];

  // Shift the chains of one clock: scan_in changes after the falling edge, scan_out is sampled before the
  // rising edge
  task automatic shift(input bit ring);
    for (int t = 0; t < CYCLES; t++) begin
      if (ring) @(negedge clk_ring);
      else @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        if (RING[k] == ring) scan_in[k] = stream(k, t);
      end
      if (ring) @(posedge clk_ring);
      else @(posedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        if (RING[k] == ring) captured[k][t] = scan_out[k];
      end
    end
  endtask

  // A reset pin of any flop low at a clock edge while shifting resets its domain
  always @(posedge clk_core or posedge clk_ring) begin
    if (shifting && !resets_released) begin
      reset_events++;
    end
  end

  int failures = 0;

  initial begin
    repeat (4) @(posedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    shifting = 1'b1;
    fork
      shift(1'b0);
      shift(1'b1);
    join
    shifting = 1'b0;

    // Each output must repeat its input exactly the traced length later, for every bit after that
    for (int k = 0; k < CHAINS; k++) begin
      int measured;
      int wrong;
      measured = -1;
      for (int delay = 1; delay < CYCLES - MARKER_BITS && measured < 0; delay++) begin
        wrong = 0;
        for (int t = delay; t < CYCLES; t++) begin
          wrong += int'(captured[k][t] !== stream(k, t - delay));
        end
        if (wrong == 0) begin
          measured = delay;
        end
      end
      wrong = 0;
      if (LENGTH[k] > 0) begin
        for (int t = LENGTH[k]; t < CYCLES; t++) begin
          wrong += int'(captured[k][t] !== stream(k, t - LENGTH[k]));
        end
      end
      $display("Chain %2d: length %4d in the database, %4d shifted, %0d wrong bits", k, LENGTH[k], measured, wrong);
      if (LENGTH[k] == 0 || measured != LENGTH[k] || wrong != 0) begin
        failures++;
      end
    end
    $display("Clock edges with a flop reset asserted while shifting: %0d", reset_events);
    if (failures == 0 && reset_events == 0) begin
      $display("SHIFT PASS %0d chains, longest %0d", CHAINS, LONGEST);
    end else begin
      $display("SHIFT FAIL %0d chains wrong, reset asserted at %0d clock edges while shifting", failures, reset_events);
    end
    $finish;
  end

endmodule

// Bleak-SSP: dual-port SAS-2 target link, port and SSP transport block
module bleak_ssp #(
  parameter int NUM_TAGS = 128
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic        phy0_link_up,
  input  logic        phy0_rx_valid,
  input  logic [63:0] phy0_rx_data,
  input  logic [1:0]  phy0_rx_prim,
  input  logic [1:0]  phy0_rx_err,
  input  logic        phy0_tx_ready,
  output logic [63:0] phy0_tx_data,
  output logic [1:0]  phy0_tx_prim,

  input  logic        phy1_link_up,
  input  logic        phy1_rx_valid,
  input  logic [63:0] phy1_rx_data,
  input  logic [1:0]  phy1_rx_prim,
  input  logic [1:0]  phy1_rx_err,
  input  logic        phy1_tx_ready,
  output logic [63:0] phy1_tx_data,
  output logic [1:0]  phy1_tx_prim,

  output logic        axis_rx_tvalid,
  input  logic        axis_rx_tready,
  output logic [63:0] axis_rx_tdata,
  output logic [7:0]  axis_rx_tkeep,
  output logic        axis_rx_tlast,
  output logic [12:0] axis_rx_tuser,

  input  logic        axis_tx_tvalid,
  output logic        axis_tx_tready,
  input  logic [63:0] axis_tx_tdata,
  input  logic [7:0]  axis_tx_tkeep,
  input  logic        axis_tx_tlast,
  input  logic [12:0] axis_tx_tuser,

  input  logic        cmdq_valid,
  output logic        cmdq_ready,
  input  logic [63:0] cmdq_data,

  output logic        stsq_valid,
  input  logic        stsq_ready,
  output logic [63:0] stsq_data,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        ring_irq
);

  // Scan chains are stitched after synthesis
  assign scan_out = 20'h00000;

  // Reset synchronizers
  logic rst_core_sync_n;
  logic rst_ring_sync_n;

  ssp_reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_core_sync_n)
  );

  ssp_reset_sync u_reset_ring (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_ring_sync_n)
  );

  // Coarse clock gates
  // Every enable is a flop on clk_core. A wake seen in one cycle opens the gate for the next, so each
  // term below comes from flops, and the groups nest: regs runs whenever the engine does, the engine
  // whenever either port does.
  logic [1:0]        port_wake;
  logic [1:0]        port_on;
  logic              engine_wake;
  logic              engine_on;
  logic              engine_steady;
  logic              regs_wake;
  logic              regs_on;
  logic [1:0]        clk_port;
  logic              clk_engine;
  logic              clk_regs;

  logic [1:0]        pt_wake;
  logic [1:0]        pt_wake_outside;
  logic [1:0]        sc_port_busy;
  logic              sc_busy;
  logic [1:0]        at_port_busy;
  logic              at_busy;
  logic [1:0]        bf_port_busy;
  logic              bf_busy;
  logic              rf_busy;
  logic              rf_table_busy;
  logic              ring_request_core;

  // The engine takes from each port only the terms that come from outside the port's group. The port's own
  // busy terms are high only while its enable is, and port_on stands for them here, so the engine's enable
  // is the same as with the whole of port_wake, without the path from the port's flops across the die into
  // the engine's enable (the worst setup path of route-10, 16 levels).
  assign port_wake = pt_wake | sc_port_busy | at_port_busy | bf_port_busy;
  assign engine_wake = (|pt_wake_outside) | (|sc_port_busy) | (|at_port_busy) | (|bf_port_busy) | (|port_on)
                     | sc_busy | at_busy | bf_busy | rf_table_busy;
  assign regs_wake = engine_wake | engine_on | ring_request_core | rf_busy;

  ssp_group_enable u_enable_port0 (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .wake   (port_wake[0]),
    .on     (port_on[0]),
    .steady ()
  );

  ssp_group_enable u_enable_port1 (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .wake   (port_wake[1]),
    .on     (port_on[1]),
    .steady ()
  );

  ssp_group_enable u_enable_engine (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .wake   (engine_wake),
    .on     (engine_on),
    .steady (engine_steady)
  );

  ssp_group_enable u_enable_regs (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .wake   (regs_wake),
    .on     (regs_on),
    .steady ()
  );

  ssp_clock_gate u_gate_port0 (
    .clk         (clk_core),
    .enable      (port_on[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_port[0])
  );

  ssp_clock_gate u_gate_port1 (
    .clk         (clk_core),
    .enable      (port_on[1]),
    .test_enable (test_mode),
    .gated_clk   (clk_port[1])
  );

  ssp_clock_gate u_gate_engine (
    .clk         (clk_core),
    .enable      (engine_on),
    .test_enable (test_mode),
    .gated_clk   (clk_engine)
  );

  ssp_clock_gate u_gate_regs (
    .clk         (clk_core),
    .enable      (regs_on),
    .test_enable (test_mode),
    .gated_clk   (clk_regs)
  );

  // Link and scheduler
  logic [1:0]        lk_link_up;
  logic [1:0]        lk_conn_open;
  logic [1:0][5:0]   lk_conn_init;
  logic [1:0]        lk_rrdy;
  logic [1:0]        lk_ack;
  logic [1:0]        lk_nak;
  logic [1:0]        lk_credit_blocked;
  logic [1:0]        lk_done_rx;
  logic [1:0]        lk_conn_end;
  logic [1:0][1:0]   lk_conn_end_cause;
  logic [1:0]        lk_open_done;
  logic [1:0]        lk_open_ok;
  logic [1:0]        lk_open_rejected;
  logic [1:0]        lk_tx_idle;
  logic [1:0]        lk_stage_ready;
  logic [1:0]        sc_stage_load;
  logic [1:0][7:0]   sc_stage_type;
  logic [1:0][15:0]  sc_stage_itag;
  logic [1:0][7:0]   sc_stage_ctx;
  logic [1:0][31:0]  sc_stage_first;
  logic [1:0][7:0]   sc_stage_flags;
  logic [1:0][31:0]  sc_stage_second;
  logic [1:0][2:0]   sc_stage_inline_n;
  logic [1:0]        sc_stage_slot;
  logic [1:0][8:0]   sc_stage_len;
  logic [1:0]        sc_release;
  logic [1:0]        sc_cancel;
  logic [1:0]        sc_open_req;
  logic [1:0][5:0]   sc_open_init;
  logic [1:0]        sc_done;
  logic [1:0][7:0]   sc_credit;

  // Transmit buffers
  logic [1:0]        sc_pl_req;
  logic [1:0]        sc_pl_slot;
  logic [1:0][7:0]   sc_pl_ctx;
  logic [1:0][31:0]  sc_pl_offset;
  logic [1:0][10:0]  sc_pl_bytes;
  logic [1:0][1:0]   sc_pl_what;
  logic [1:0]        sc_slot_free;
  logic [1:0]        sc_slot_free_id;
  logic [1:0][1:0]   tb_slot_busy;
  logic [1:0]        tb_loaded;
  logic [1:0]        tb_loaded_slot;
  logic [1:0]        tb_loaded_error;
  logic [1:0]        tb_req_valid;
  logic [1:0][63:0]  tb_req_data;
  logic [1:0]        bf_req_ready;
  logic [1:0]        bf_pl_valid;
  logic [1:0][63:0]  bf_pl_data;
  logic [1:0][7:0]   bf_pl_keep;
  logic [1:0]        bf_pl_last;
  logic [1:0]        bf_pl_error;

  // Write data check
  logic [1:0]        pr_wd_valid;
  logic [1:0][1:0]   pr_wd_phase;
  logic [1:0][7:0]   pr_wd_ctx;
  logic [1:0][31:0]  pr_wd_offset;
  logic [1:0][10:0]  pr_wd_bytes;
  logic [1:0][15:0]  pr_wd_itag;
  logic [1:0]        sc_wd_ack;
  logic [1:0]        sc_wd_ok;

  // Receive buffers
  logic [1:0]        rb_valid;
  logic [1:0][63:0]  rb_data;
  logic [1:0][7:0]   rb_keep;
  logic [1:0]        rb_last;
  logic [1:0][12:0]  rb_user;
  logic [1:0]        bf_rb_ready;

  // Queues
  logic              bf_cmd_valid;
  logic [63:0]       bf_cmd_data;
  logic              sc_cmd_ready;
  logic              sc_sts_valid;
  logic [63:0]       sc_sts_data;
  logic              bf_sts_ready;
  logic              at_sts_valid;
  logic [63:0]       at_sts_data;
  logic              bf_at_sts_ready;
  logic [1:0]        lk_sts_valid;
  logic [1:0][63:0]  lk_sts_data;
  logic [1:0]        bf_lk_sts_ready;
  logic              bf_stsq_not_empty;

  // Address table
  logic [1:0]        lk_at_lookup;
  logic [1:0][63:0]  lk_at_lookup_addr;
  logic [1:0]        at_lookup_done;
  logic [1:0]        at_lookup_hit;
  logic [1:0][5:0]   at_lookup_index;
  logic [1:0]        lk_at_read;
  logic [1:0][5:0]   lk_at_read_index;
  logic [1:0]        at_read_done;
  logic [1:0][63:0]  at_read_addr;
  logic              rf_at_cmd;
  logic [1:0]        rf_at_op;
  logic [5:0]        rf_at_index;
  logic [63:0]       rf_at_wdata;
  logic              at_rf_done;
  logic [63:0]       at_rf_rdata;
  logic [63:0]       at_valid;

  // Configuration and counters
  logic [1:0]        cfg_port_enable;
  logic [63:0]       cfg_sas_addr;
  logic [31:0]       cfg_idle_timeout;
  logic [31:0]       cfg_ack_timeout;
  logic [31:0]       cfg_open_timeout;
  logic [1:0]        lk_cnt_tx_frame;
  logic [1:0]        lk_cnt_rx_frame;
  logic [1:0]        lk_cnt_crc_error;
  logic [1:0]        lk_cnt_nak_rx;
  logic [1:0]        lk_protocol_error;

  // Ports

  // Hash of the own address, which both ports compare and send
  // It follows the address registers on their own clock, so a write is seen while the engine sleeps.
  logic [23:0]       our_hash;

  always_ff @(posedge clk_regs) begin
    our_hash <= cfg_sas_addr[23:0] ^ cfg_sas_addr[47:24] ^ {8'h00, cfg_sas_addr[63:48]};
  end

  ssp_port #(
    .PORT (1'b0)
  ) u_port0 (
    .clk               (clk_core),
    .clk_group         (clk_port[0]),
    .rst_n             (rst_core_sync_n),
    .test_mode         (test_mode),
    .wake              (pt_wake[0]),
    .wake_outside      (pt_wake_outside[0]),
    .phy_link_up       (phy0_link_up),
    .phy_rx_valid      (phy0_rx_valid),
    .phy_rx_data       (phy0_rx_data),
    .phy_rx_prim       (phy0_rx_prim),
    .phy_rx_err        (phy0_rx_err),
    .phy_tx_ready      (phy0_tx_ready),
    .phy_tx_data       (phy0_tx_data),
    .phy_tx_prim       (phy0_tx_prim),
    .cfg_port_enable   (cfg_port_enable[0]),
    .cfg_sas_addr      (cfg_sas_addr),
    .cfg_our_hash      (our_hash),
    .cfg_ack_timeout   (cfg_ack_timeout),
    .cfg_open_timeout  (cfg_open_timeout),
    .lk_link_up        (lk_link_up[0]),
    .lk_conn_open      (lk_conn_open[0]),
    .lk_conn_init      (lk_conn_init[0]),
    .lk_rrdy           (lk_rrdy[0]),
    .lk_ack            (lk_ack[0]),
    .lk_nak            (lk_nak[0]),
    .lk_credit_blocked (lk_credit_blocked[0]),
    .lk_done_rx        (lk_done_rx[0]),
    .lk_conn_end       (lk_conn_end[0]),
    .lk_conn_end_cause (lk_conn_end_cause[0]),
    .lk_open_done      (lk_open_done[0]),
    .lk_open_ok        (lk_open_ok[0]),
    .lk_open_rejected  (lk_open_rejected[0]),
    .lk_tx_idle        (lk_tx_idle[0]),
    .lk_stage_ready    (lk_stage_ready[0]),
    .sc_stage_load     (sc_stage_load[0]),
    .sc_stage_type     (sc_stage_type[0]),
    .sc_stage_itag     (sc_stage_itag[0]),
    .sc_stage_ctx      (sc_stage_ctx[0]),
    .sc_stage_first    (sc_stage_first[0]),
    .sc_stage_flags    (sc_stage_flags[0]),
    .sc_stage_second   (sc_stage_second[0]),
    .sc_stage_inline_n (sc_stage_inline_n[0]),
    .sc_stage_slot     (sc_stage_slot[0]),
    .sc_stage_len      (sc_stage_len[0]),
    .sc_release        (sc_release[0]),
    .sc_cancel         (sc_cancel[0]),
    .sc_open_req       (sc_open_req[0]),
    .sc_open_init      (sc_open_init[0]),
    .sc_done           (sc_done[0]),
    .sc_pl_req         (sc_pl_req[0]),
    .sc_pl_slot        (sc_pl_slot[0]),
    .sc_pl_ctx         (sc_pl_ctx[0]),
    .sc_pl_offset      (sc_pl_offset[0]),
    .sc_pl_bytes       (sc_pl_bytes[0]),
    .sc_pl_what        (sc_pl_what[0]),
    .sc_slot_free      (sc_slot_free[0]),
    .sc_slot_free_id   (sc_slot_free_id[0]),
    .tb_slot_busy      (tb_slot_busy[0]),
    .tb_loaded         (tb_loaded[0]),
    .tb_loaded_slot    (tb_loaded_slot[0]),
    .tb_loaded_error   (tb_loaded_error[0]),
    .pr_wd_valid       (pr_wd_valid[0]),
    .pr_wd_phase       (pr_wd_phase[0]),
    .pr_wd_ctx         (pr_wd_ctx[0]),
    .pr_wd_offset      (pr_wd_offset[0]),
    .pr_wd_bytes       (pr_wd_bytes[0]),
    .pr_wd_itag        (pr_wd_itag[0]),
    .sc_wd_ack         (sc_wd_ack[0]),
    .sc_wd_ok          (sc_wd_ok[0]),
    .lk_at_lookup      (lk_at_lookup[0]),
    .lk_at_lookup_addr (lk_at_lookup_addr[0]),
    .at_lookup_done    (at_lookup_done[0]),
    .at_lookup_hit     (at_lookup_hit[0]),
    .at_lookup_index   (at_lookup_index[0]),
    .lk_at_read        (lk_at_read[0]),
    .lk_at_read_index  (lk_at_read_index[0]),
    .at_read_done      (at_read_done[0]),
    .at_read_addr      (at_read_addr[0]),
    .rb_valid          (rb_valid[0]),
    .rb_data           (rb_data[0]),
    .rb_keep           (rb_keep[0]),
    .rb_last           (rb_last[0]),
    .rb_user           (rb_user[0]),
    .bf_rb_ready       (bf_rb_ready[0]),
    .tb_req_valid      (tb_req_valid[0]),
    .tb_req_data       (tb_req_data[0]),
    .bf_req_ready      (bf_req_ready[0]),
    .bf_pl_valid       (bf_pl_valid[0]),
    .bf_pl_data        (bf_pl_data[0]),
    .bf_pl_keep        (bf_pl_keep[0]),
    .bf_pl_last        (bf_pl_last[0]),
    .bf_pl_error       (bf_pl_error[0]),
    .lk_sts_valid      (lk_sts_valid[0]),
    .lk_sts_data       (lk_sts_data[0]),
    .bf_lk_sts_ready   (bf_lk_sts_ready[0]),
    .lk_cnt_tx_frame   (lk_cnt_tx_frame[0]),
    .lk_cnt_rx_frame   (lk_cnt_rx_frame[0]),
    .lk_cnt_crc_error  (lk_cnt_crc_error[0]),
    .lk_cnt_nak_rx     (lk_cnt_nak_rx[0]),
    .lk_protocol_error (lk_protocol_error[0])
  );

  ssp_port #(
    .PORT (1'b1)
  ) u_port1 (
    .clk               (clk_core),
    .clk_group         (clk_port[1]),
    .rst_n             (rst_core_sync_n),
    .test_mode         (test_mode),
    .wake              (pt_wake[1]),
    .wake_outside      (pt_wake_outside[1]),
    .phy_link_up       (phy1_link_up),
    .phy_rx_valid      (phy1_rx_valid),
    .phy_rx_data       (phy1_rx_data),
    .phy_rx_prim       (phy1_rx_prim),
    .phy_rx_err        (phy1_rx_err),
    .phy_tx_ready      (phy1_tx_ready),
    .phy_tx_data       (phy1_tx_data),
    .phy_tx_prim       (phy1_tx_prim),
    .cfg_port_enable   (cfg_port_enable[1]),
    .cfg_sas_addr      (cfg_sas_addr),
    .cfg_our_hash      (our_hash),
    .cfg_ack_timeout   (cfg_ack_timeout),
    .cfg_open_timeout  (cfg_open_timeout),
    .lk_link_up        (lk_link_up[1]),
    .lk_conn_open      (lk_conn_open[1]),
    .lk_conn_init      (lk_conn_init[1]),
    .lk_rrdy           (lk_rrdy[1]),
    .lk_ack            (lk_ack[1]),
    .lk_nak            (lk_nak[1]),
    .lk_credit_blocked (lk_credit_blocked[1]),
    .lk_done_rx        (lk_done_rx[1]),
    .lk_conn_end       (lk_conn_end[1]),
    .lk_conn_end_cause (lk_conn_end_cause[1]),
    .lk_open_done      (lk_open_done[1]),
    .lk_open_ok        (lk_open_ok[1]),
    .lk_open_rejected  (lk_open_rejected[1]),
    .lk_tx_idle        (lk_tx_idle[1]),
    .lk_stage_ready    (lk_stage_ready[1]),
    .sc_stage_load     (sc_stage_load[1]),
    .sc_stage_type     (sc_stage_type[1]),
    .sc_stage_itag     (sc_stage_itag[1]),
    .sc_stage_ctx      (sc_stage_ctx[1]),
    .sc_stage_first    (sc_stage_first[1]),
    .sc_stage_flags    (sc_stage_flags[1]),
    .sc_stage_second   (sc_stage_second[1]),
    .sc_stage_inline_n (sc_stage_inline_n[1]),
    .sc_stage_slot     (sc_stage_slot[1]),
    .sc_stage_len      (sc_stage_len[1]),
    .sc_release        (sc_release[1]),
    .sc_cancel         (sc_cancel[1]),
    .sc_open_req       (sc_open_req[1]),
    .sc_open_init      (sc_open_init[1]),
    .sc_done           (sc_done[1]),
    .sc_pl_req         (sc_pl_req[1]),
    .sc_pl_slot        (sc_pl_slot[1]),
    .sc_pl_ctx         (sc_pl_ctx[1]),
    .sc_pl_offset      (sc_pl_offset[1]),
    .sc_pl_bytes       (sc_pl_bytes[1]),
    .sc_pl_what        (sc_pl_what[1]),
    .sc_slot_free      (sc_slot_free[1]),
    .sc_slot_free_id   (sc_slot_free_id[1]),
    .tb_slot_busy      (tb_slot_busy[1]),
    .tb_loaded         (tb_loaded[1]),
    .tb_loaded_slot    (tb_loaded_slot[1]),
    .tb_loaded_error   (tb_loaded_error[1]),
    .pr_wd_valid       (pr_wd_valid[1]),
    .pr_wd_phase       (pr_wd_phase[1]),
    .pr_wd_ctx         (pr_wd_ctx[1]),
    .pr_wd_offset      (pr_wd_offset[1]),
    .pr_wd_bytes       (pr_wd_bytes[1]),
    .pr_wd_itag        (pr_wd_itag[1]),
    .sc_wd_ack         (sc_wd_ack[1]),
    .sc_wd_ok          (sc_wd_ok[1]),
    .lk_at_lookup      (lk_at_lookup[1]),
    .lk_at_lookup_addr (lk_at_lookup_addr[1]),
    .at_lookup_done    (at_lookup_done[1]),
    .at_lookup_hit     (at_lookup_hit[1]),
    .at_lookup_index   (at_lookup_index[1]),
    .lk_at_read        (lk_at_read[1]),
    .lk_at_read_index  (lk_at_read_index[1]),
    .at_read_done      (at_read_done[1]),
    .at_read_addr      (at_read_addr[1]),
    .rb_valid          (rb_valid[1]),
    .rb_data           (rb_data[1]),
    .rb_keep           (rb_keep[1]),
    .rb_last           (rb_last[1]),
    .rb_user           (rb_user[1]),
    .bf_rb_ready       (bf_rb_ready[1]),
    .tb_req_valid      (tb_req_valid[1]),
    .tb_req_data       (tb_req_data[1]),
    .bf_req_ready      (bf_req_ready[1]),
    .bf_pl_valid       (bf_pl_valid[1]),
    .bf_pl_data        (bf_pl_data[1]),
    .bf_pl_keep        (bf_pl_keep[1]),
    .bf_pl_last        (bf_pl_last[1]),
    .bf_pl_error       (bf_pl_error[1]),
    .lk_sts_valid      (lk_sts_valid[1]),
    .lk_sts_data       (lk_sts_data[1]),
    .bf_lk_sts_ready   (bf_lk_sts_ready[1]),
    .lk_cnt_tx_frame   (lk_cnt_tx_frame[1]),
    .lk_cnt_rx_frame   (lk_cnt_rx_frame[1]),
    .lk_cnt_crc_error  (lk_cnt_crc_error[1]),
    .lk_cnt_nak_rx     (lk_cnt_nak_rx[1]),
    .lk_protocol_error (lk_protocol_error[1])
  );

  // Transport
  ssp_sched #(
    .NUM_TAGS (NUM_TAGS)
  ) u_sched (
    .clk               (clk_engine),
    .rst_n             (rst_core_sync_n),
    .test_mode         (test_mode),
    .cfg_idle_timeout  (cfg_idle_timeout),
    .lk_link_up        (lk_link_up),
    .lk_conn_open      (lk_conn_open),
    .lk_conn_init      (lk_conn_init),
    .lk_rrdy           (lk_rrdy),
    .lk_ack            (lk_ack),
    .lk_nak            (lk_nak),
    .lk_credit_blocked (lk_credit_blocked),
    .lk_done_rx        (lk_done_rx),
    .lk_conn_end       (lk_conn_end),
    .lk_conn_end_cause (lk_conn_end_cause),
    .lk_open_done      (lk_open_done),
    .lk_open_ok        (lk_open_ok),
    .lk_open_rejected  (lk_open_rejected),
    .lk_tx_idle        (lk_tx_idle),
    .lk_stage_ready    (lk_stage_ready),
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
    .sc_cancel         (sc_cancel),
    .sc_open_req       (sc_open_req),
    .sc_open_init      (sc_open_init),
    .sc_done           (sc_done),
    .sc_credit         (sc_credit),
    .sc_pl_req         (sc_pl_req),
    .sc_pl_slot        (sc_pl_slot),
    .sc_pl_ctx         (sc_pl_ctx),
    .sc_pl_offset      (sc_pl_offset),
    .sc_pl_bytes       (sc_pl_bytes),
    .sc_pl_what        (sc_pl_what),
    .sc_slot_free      (sc_slot_free),
    .sc_slot_free_id   (sc_slot_free_id),
    .tb_slot_busy      (tb_slot_busy),
    .tb_loaded         (tb_loaded),
    .tb_loaded_slot    (tb_loaded_slot),
    .tb_loaded_error   (tb_loaded_error),
    .pr_wd_valid       (pr_wd_valid),
    .pr_wd_phase       (pr_wd_phase),
    .pr_wd_ctx         (pr_wd_ctx),
    .pr_wd_offset      (pr_wd_offset),
    .pr_wd_bytes       (pr_wd_bytes),
    .pr_wd_itag        (pr_wd_itag),
    .sc_wd_ack         (sc_wd_ack),
    .sc_wd_ok          (sc_wd_ok),
    .bf_cmd_valid      (bf_cmd_valid),
    .bf_cmd_data       (bf_cmd_data),
    .sc_cmd_ready      (sc_cmd_ready),
    .sc_sts_valid      (sc_sts_valid),
    .sc_sts_data       (sc_sts_data),
    .bf_sts_ready      (bf_sts_ready),
    .port_busy         (sc_port_busy),
    .busy              (sc_busy)
  );

  ssp_addr_table u_addr (
    .clk               (clk_engine),
    .rst_n             (rst_core_sync_n),
    .test_mode         (test_mode),
    .lk_at_lookup      (lk_at_lookup),
    .lk_at_lookup_addr (lk_at_lookup_addr),
    .at_lookup_done    (at_lookup_done),
    .at_lookup_hit     (at_lookup_hit),
    .at_lookup_index   (at_lookup_index),
    .lk_at_read        (lk_at_read),
    .lk_at_read_index  (lk_at_read_index),
    .at_read_done      (at_read_done),
    .at_read_addr      (at_read_addr),
    .rf_at_cmd         (rf_at_cmd),
    .rf_at_op          (rf_at_op),
    .rf_at_index       (rf_at_index),
    .rf_at_wdata       (rf_at_wdata),
    .at_rf_done        (at_rf_done),
    .at_rf_rdata       (at_rf_rdata),
    .at_valid          (at_valid),
    .at_sts_valid      (at_sts_valid),
    .at_sts_data       (at_sts_data),
    .bf_at_sts_ready   (bf_at_sts_ready),
    .port_busy         (at_port_busy),
    .busy              (at_busy)
  );

  // Host side
  ssp_bufif u_bufif (
    .clk               (clk_core),
    .clk_engine        (clk_engine),
    .rst_n             (rst_core_sync_n),
    .test_mode         (test_mode),
    .engine_steady     (engine_steady),
    .port_on           (port_on),
    .axis_rx_tvalid    (axis_rx_tvalid),
    .axis_rx_tready    (axis_rx_tready),
    .axis_rx_tdata     (axis_rx_tdata),
    .axis_rx_tkeep     (axis_rx_tkeep),
    .axis_rx_tlast     (axis_rx_tlast),
    .axis_rx_tuser     (axis_rx_tuser),
    .axis_tx_tvalid    (axis_tx_tvalid),
    .axis_tx_tready    (axis_tx_tready),
    .axis_tx_tdata     (axis_tx_tdata),
    .axis_tx_tkeep     (axis_tx_tkeep),
    .axis_tx_tlast     (axis_tx_tlast),
    .axis_tx_tuser     (axis_tx_tuser),
    .cmdq_valid        (cmdq_valid),
    .cmdq_ready        (cmdq_ready),
    .cmdq_data         (cmdq_data),
    .stsq_valid        (stsq_valid),
    .stsq_ready        (stsq_ready),
    .stsq_data         (stsq_data),
    .rb_valid          (rb_valid),
    .rb_data           (rb_data),
    .rb_keep           (rb_keep),
    .rb_last           (rb_last),
    .rb_user           (rb_user),
    .bf_rb_ready       (bf_rb_ready),
    .tb_req_valid      (tb_req_valid),
    .tb_req_data       (tb_req_data),
    .bf_req_ready      (bf_req_ready),
    .bf_pl_valid       (bf_pl_valid),
    .bf_pl_data        (bf_pl_data),
    .bf_pl_keep        (bf_pl_keep),
    .bf_pl_last        (bf_pl_last),
    .bf_pl_error       (bf_pl_error),
    .bf_cmd_valid      (bf_cmd_valid),
    .bf_cmd_data       (bf_cmd_data),
    .sc_cmd_ready      (sc_cmd_ready),
    .sc_sts_valid      (sc_sts_valid),
    .sc_sts_data       (sc_sts_data),
    .bf_sts_ready      (bf_sts_ready),
    .at_sts_valid      (at_sts_valid),
    .at_sts_data       (at_sts_data),
    .bf_at_sts_ready   (bf_at_sts_ready),
    .lk_sts_valid      (lk_sts_valid),
    .lk_sts_data       (lk_sts_data),
    .bf_lk_sts_ready   (bf_lk_sts_ready),
    .bf_stsq_not_empty (bf_stsq_not_empty),
    .port_busy         (bf_port_busy),
    .busy              (bf_busy)
  );

  ssp_ring_node u_ring (
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_sync_n),
    .clk               (clk_core),
    .clk_regs          (clk_regs),
    .rst_n             (rst_core_sync_n),
    .test_mode         (test_mode),
    .regs_on           (regs_on),
    .request_core      (ring_request_core),
    .regs_busy         (rf_busy),
    .table_busy        (rf_table_busy),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_irq          (ring_irq),
    .cfg_port_enable   (cfg_port_enable),
    .cfg_sas_addr      (cfg_sas_addr),
    .cfg_idle_timeout  (cfg_idle_timeout),
    .cfg_ack_timeout   (cfg_ack_timeout),
    .cfg_open_timeout  (cfg_open_timeout),
    .rf_at_cmd         (rf_at_cmd),
    .rf_at_op          (rf_at_op),
    .rf_at_index       (rf_at_index),
    .rf_at_wdata       (rf_at_wdata),
    .at_rf_done        (at_rf_done),
    .at_rf_rdata       (at_rf_rdata),
    .at_valid          (at_valid),
    .lk_cnt_tx_frame   (lk_cnt_tx_frame),
    .lk_cnt_rx_frame   (lk_cnt_rx_frame),
    .lk_cnt_crc_error  (lk_cnt_crc_error),
    .lk_cnt_nak_rx     (lk_cnt_nak_rx),
    .lk_protocol_error (lk_protocol_error),
    .lk_link_up        (lk_link_up),
    .lk_conn_open      (lk_conn_open),
    .lk_conn_init      (lk_conn_init),
    .sc_credit         (sc_credit),
    .bf_stsq_not_empty (bf_stsq_not_empty)
  );

endmodule

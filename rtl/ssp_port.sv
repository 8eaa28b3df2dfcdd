// One SAS port: the link's front end on the core clock, and the link, parser and frame buffers on the port
// group's clock, which the top stops while wake stays low
module ssp_port #(
  parameter bit PORT = 1'b0
) (
  input  logic         clk,
  input  logic         clk_group,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         wake,
  output logic         wake_outside,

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
  input  logic [63:0]  cfg_sas_addr,
  input  logic [23:0]  cfg_our_hash,
  input  logic [31:0]  cfg_ack_timeout,
  input  logic [31:0]  cfg_open_timeout,

  // scheduler, link side
  output logic         lk_link_up,
  output logic         lk_conn_open,
  output logic [5:0]   lk_conn_init,
  output logic         lk_rrdy,
  output logic         lk_ack,
  output logic         lk_nak,
  output logic         lk_credit_blocked,
  output logic         lk_done_rx,
  output logic         lk_conn_end,
  output logic [1:0]   lk_conn_end_cause,
  output logic         lk_open_done,
  output logic         lk_open_ok,
  output logic         lk_open_rejected,
  output logic         lk_tx_idle,
  output logic         lk_stage_ready,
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
  input  logic         sc_cancel,
  input  logic         sc_open_req,
  input  logic [5:0]   sc_open_init,
  input  logic         sc_done,

  // scheduler, transmit buffer side
  input  logic         sc_pl_req,
  input  logic         sc_pl_slot,
  input  logic [7:0]   sc_pl_ctx,
  input  logic [31:0]  sc_pl_offset,
  input  logic [10:0]  sc_pl_bytes,
  input  logic [1:0]   sc_pl_what,
  input  logic         sc_slot_free,
  input  logic         sc_slot_free_id,
  output logic [1:0]   tb_slot_busy,
  output logic         tb_loaded,
  output logic         tb_loaded_slot,
  output logic         tb_loaded_error,

  // scheduler, write-data check
  output logic         pr_wd_valid,
  output logic [1:0]   pr_wd_phase,
  output logic [7:0]   pr_wd_ctx,
  output logic [31:0]  pr_wd_offset,
  output logic [10:0]  pr_wd_bytes,
  output logic [15:0]  pr_wd_itag,
  input  logic         sc_wd_ack,
  input  logic         sc_wd_ok,

  // address table
  output logic         lk_at_lookup,
  output logic [63:0]  lk_at_lookup_addr,
  input  logic         at_lookup_done,
  input  logic         at_lookup_hit,
  input  logic [5:0]   at_lookup_index,
  output logic         lk_at_read,
  output logic [5:0]   lk_at_read_index,
  input  logic         at_read_done,
  input  logic [63:0]  at_read_addr,

  // buffer interface
  output logic         rb_valid,
  output logic [63:0]  rb_data,
  output logic [7:0]   rb_keep,
  output logic         rb_last,
  output logic [12:0]  rb_user,
  input  logic         bf_rb_ready,
  output logic         tb_req_valid,
  output logic [63:0]  tb_req_data,
  input  logic         bf_req_ready,
  input  logic         bf_pl_valid,
  input  logic [63:0]  bf_pl_data,
  input  logic [7:0]   bf_pl_keep,
  input  logic         bf_pl_last,
  input  logic         bf_pl_error,
  output logic         lk_sts_valid,
  output logic [63:0]  lk_sts_data,
  input  logic         bf_lk_sts_ready,

  // register file
  output logic         lk_cnt_tx_frame,
  output logic         lk_cnt_rx_frame,
  output logic         lk_cnt_crc_error,
  output logic         lk_cnt_nak_rx,
  output logic         lk_protocol_error
);

  logic             tb_rd_en;
  logic [7:0]       tb_rd_even_addr;
  logic [7:0]       tb_rd_odd_addr;
  logic [63:0]      tb_rd_data;
  logic             rx_start;
  logic             rx_a_valid;
  logic [31:0]      rx_a_data;
  logic             rx_b_valid;
  logic [31:0]      rx_b_data;
  logic [8:0]       rx_a_index;
  logic             rx_hdr_valid;
  logic [5:0][31:0] rx_hdr;
  logic             rx_end;
  logic             rx_end_good;
  logic [8:0]       rx_end_total;
  logic             rx_ack_sent;
  logic             rx_nak_sent;
  logic             rx_discard;
  logic [23:0]      our_hash;
  logic             slot_freed;
  logic             parser_error;
  logic             verdict_valid;
  logic             verdict_keep;
  logic [1:0]       verdict_kind;
  logic [7:0]       verdict_tag;
  logic [15:0]      verdict_itag;
  logic [8:0]       verdict_len;
  logic             link_up_q;
  logic             link_up_rx;
  logic             link_up_tx;
  logic             enabled;
  logic [3:0]       decode0;
  logic [3:0]       decode1;
  logic [3:0]       kind0;
  logic [3:0]       kind1;
  logic [31:0]      data0;
  logic [31:0]      data1;
  logic             head_valid;
  logic [63:0]      head_data;
  logic [1:0]       head_prim;
  logic             head_start;
  logic             head_own;
  logic             consumed;
  logic             consumed_data;
  logic             out_own;
  logic             displaced;
  logic             front_wake;
  logic             link_busy;
  logic             parser_busy;
  logic             rxbuf_busy;
  logic             txbuf_busy;

  ssp_link_front u_front (
    .clk             (clk),
    .rst_n           (rst_n),
    .phy_link_up     (phy_link_up),
    .phy_rx_valid    (phy_rx_valid),
    .phy_rx_data     (phy_rx_data),
    .phy_rx_prim     (phy_rx_prim),
    .phy_rx_err      (phy_rx_err),
    .phy_tx_ready    (phy_tx_ready),
    .phy_tx_data     (phy_tx_data),
    .phy_tx_prim     (phy_tx_prim),
    .cfg_port_enable (cfg_port_enable),
    .link_up_q       (link_up_q),
    .link_up_rx      (link_up_rx),
    .link_up_tx      (link_up_tx),
    .enabled         (enabled),
    .decode0         (decode0),
    .decode1         (decode1),
    .kind0           (kind0),
    .kind1           (kind1),
    .data0           (data0),
    .data1           (data1),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_prim       (head_prim),
    .head_start      (head_start),
    .head_own        (head_own),
    .consumed        (consumed),
    .consumed_data   (consumed_data),
    .out_own         (out_own),
    .displaced       (displaced),
    .wake            (front_wake)
  );

  // The group sleeps only when nothing in it would move, so a stopped clock changes no behaviour. A request
  // or answer from the engine arrives in a cycle in which the group runs, and it wakes the group for the
  // next cycle too, because the state it leaves is seen in busy one cycle later.
  logic request_wake;

  assign request_wake = sc_stage_load | sc_release | sc_cancel | sc_open_req | sc_done | sc_pl_req | sc_slot_free
                      | sc_wd_ack | at_lookup_done | at_read_done | bf_pl_valid;
  assign wake = front_wake | request_wake | link_busy | parser_busy | rxbuf_busy | txbuf_busy;
  // The terms that come from outside the group's clock: the front end and the engine. The busy terms of the
  // group's own flops can be high only in a cycle in which the group's enable is high, since those flops
  // change only on an edge the enable let through, and the group stops only after a cycle with wake low.
  assign wake_outside = front_wake | request_wake;

  ssp_link #(
    .PORT (PORT)
  ) u_link (
    .clk                (clk_group),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .link_up_q          (link_up_q),
    .link_up_rx         (link_up_rx),
    .link_up_tx         (link_up_tx),
    .enabled            (enabled),
    .decode0            (decode0),
    .decode1            (decode1),
    .kind0              (kind0),
    .kind1              (kind1),
    .data0              (data0),
    .data1              (data1),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_prim          (head_prim),
    .head_start         (head_start),
    .head_own           (head_own),
    .consumed           (consumed),
    .consumed_data      (consumed_data),
    .out_own            (out_own),
    .displaced          (displaced),
    .busy               (link_busy),
    .cfg_sas_addr       (cfg_sas_addr),
    .cfg_our_hash       (cfg_our_hash),
    .cfg_ack_timeout    (cfg_ack_timeout),
    .cfg_open_timeout   (cfg_open_timeout),
    .lk_link_up         (lk_link_up),
    .lk_conn_open       (lk_conn_open),
    .lk_conn_init       (lk_conn_init),
    .lk_rrdy            (lk_rrdy),
    .lk_ack             (lk_ack),
    .lk_nak             (lk_nak),
    .lk_credit_blocked  (lk_credit_blocked),
    .lk_done_rx         (lk_done_rx),
    .lk_conn_end        (lk_conn_end),
    .lk_conn_end_cause  (lk_conn_end_cause),
    .lk_open_done       (lk_open_done),
    .lk_open_ok         (lk_open_ok),
    .lk_open_rejected   (lk_open_rejected),
    .lk_tx_idle         (lk_tx_idle),
    .lk_stage_ready     (lk_stage_ready),
    .sc_stage_load      (sc_stage_load),
    .sc_stage_type      (sc_stage_type),
    .sc_stage_itag      (sc_stage_itag),
    .sc_stage_ctx       (sc_stage_ctx),
    .sc_stage_first     (sc_stage_first),
    .sc_stage_flags     (sc_stage_flags),
    .sc_stage_second    (sc_stage_second),
    .sc_stage_inline_n  (sc_stage_inline_n),
    .sc_stage_slot      (sc_stage_slot),
    .sc_stage_len       (sc_stage_len),
    .sc_release         (sc_release),
    .sc_cancel          (sc_cancel),
    .sc_open_req        (sc_open_req),
    .sc_open_init       (sc_open_init),
    .sc_done            (sc_done),
    .lk_at_lookup       (lk_at_lookup),
    .lk_at_lookup_addr  (lk_at_lookup_addr),
    .at_lookup_done     (at_lookup_done),
    .at_lookup_hit      (at_lookup_hit),
    .at_lookup_index    (at_lookup_index),
    .lk_at_read         (lk_at_read),
    .lk_at_read_index   (lk_at_read_index),
    .at_read_done       (at_read_done),
    .at_read_addr       (at_read_addr),
    .lk_sts_valid       (lk_sts_valid),
    .lk_sts_data        (lk_sts_data),
    .bf_lk_sts_ready    (bf_lk_sts_ready),
    .lk_cnt_tx_frame    (lk_cnt_tx_frame),
    .lk_cnt_rx_frame    (lk_cnt_rx_frame),
    .lk_cnt_crc_error   (lk_cnt_crc_error),
    .lk_cnt_nak_rx      (lk_cnt_nak_rx),
    .lk_protocol_error  (lk_protocol_error),
    .lk_tb_rd_en        (tb_rd_en),
    .lk_tb_rd_even_addr (tb_rd_even_addr),
    .lk_tb_rd_odd_addr  (tb_rd_odd_addr),
    .tb_rd_data         (tb_rd_data),
    .lk_rx_start        (rx_start),
    .lk_rx_a_valid      (rx_a_valid),
    .lk_rx_a_data       (rx_a_data),
    .lk_rx_b_valid      (rx_b_valid),
    .lk_rx_b_data       (rx_b_data),
    .lk_rx_a_index      (rx_a_index),
    .lk_rx_hdr_valid    (rx_hdr_valid),
    .lk_rx_hdr          (rx_hdr),
    .lk_rx_end          (rx_end),
    .lk_rx_end_good     (rx_end_good),
    .lk_rx_end_total    (rx_end_total),
    .lk_rx_ack_sent     (rx_ack_sent),
    .lk_rx_nak_sent     (rx_nak_sent),
    .lk_rx_discard      (rx_discard),
    .lk_our_hash        (our_hash),
    .rb_slot_freed      (slot_freed),
    .pr_protocol_error  (parser_error)
  );

  ssp_parser u_parser (
    .clk               (clk_group),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .lk_rx_hdr_valid   (rx_hdr_valid),
    .lk_rx_hdr         (rx_hdr),
    .lk_rx_end         (rx_end),
    .lk_rx_end_good    (rx_end_good),
    .lk_rx_end_total   (rx_end_total),
    .lk_conn_init      (lk_conn_init),
    .lk_our_hash       (our_hash),
    .pr_wd_valid       (pr_wd_valid),
    .pr_wd_phase       (pr_wd_phase),
    .pr_wd_ctx         (pr_wd_ctx),
    .pr_wd_offset      (pr_wd_offset),
    .pr_wd_bytes       (pr_wd_bytes),
    .pr_wd_itag        (pr_wd_itag),
    .sc_wd_ack         (sc_wd_ack),
    .sc_wd_ok          (sc_wd_ok),
    .pr_verdict_valid  (verdict_valid),
    .pr_verdict_keep   (verdict_keep),
    .pr_verdict_kind   (verdict_kind),
    .pr_verdict_tag    (verdict_tag),
    .pr_verdict_itag   (verdict_itag),
    .pr_verdict_len    (verdict_len),
    .pr_protocol_error (parser_error),
    .busy              (parser_busy)
  );

  ssp_rxbuf #(
    .PORT (PORT)
  ) u_rxbuf (
    .clk              (clk_group),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .lk_rx_start      (rx_start),
    .lk_rx_a_valid    (rx_a_valid),
    .lk_rx_a_data     (rx_a_data),
    .lk_rx_b_valid    (rx_b_valid),
    .lk_rx_b_data     (rx_b_data),
    .lk_rx_a_index    (rx_a_index),
    .lk_rx_ack_sent   (rx_ack_sent),
    .lk_rx_nak_sent   (rx_nak_sent),
    .lk_rx_discard    (rx_discard),
    .rb_slot_freed    (slot_freed),
    .pr_verdict_valid (verdict_valid),
    .pr_verdict_keep  (verdict_keep),
    .pr_verdict_kind  (verdict_kind),
    .pr_verdict_tag   (verdict_tag),
    .pr_verdict_itag  (verdict_itag),
    .pr_verdict_len   (verdict_len),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data),
    .rb_keep          (rb_keep),
    .rb_last          (rb_last),
    .rb_user          (rb_user),
    .bf_rb_ready      (bf_rb_ready),
    .group_busy       (rxbuf_busy)
  );

  ssp_txbuf #(
    .PORT (PORT)
  ) u_txbuf (
    .clk                (clk_group),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .sc_pl_req          (sc_pl_req),
    .sc_pl_slot         (sc_pl_slot),
    .sc_pl_ctx          (sc_pl_ctx),
    .sc_pl_offset       (sc_pl_offset),
    .sc_pl_bytes        (sc_pl_bytes),
    .sc_pl_what         (sc_pl_what),
    .sc_slot_free       (sc_slot_free),
    .sc_slot_free_id    (sc_slot_free_id),
    .tb_slot_busy       (tb_slot_busy),
    .tb_loaded          (tb_loaded),
    .tb_loaded_slot     (tb_loaded_slot),
    .tb_loaded_error    (tb_loaded_error),
    .tb_req_valid       (tb_req_valid),
    .tb_req_data        (tb_req_data),
    .bf_req_ready       (bf_req_ready),
    .bf_pl_valid        (bf_pl_valid),
    .bf_pl_data         (bf_pl_data),
    .bf_pl_keep         (bf_pl_keep),
    .bf_pl_last         (bf_pl_last),
    .bf_pl_error        (bf_pl_error),
    .lk_tb_rd_en        (tb_rd_en),
    .lk_tb_rd_even_addr (tb_rd_even_addr),
    .lk_tb_rd_odd_addr  (tb_rd_odd_addr),
    .tb_rd_data         (tb_rd_data),
    .busy               (txbuf_busy)
  );

endmodule

module pru #(
  parameter MISS_ENTRIES = 16
) (
  input          clk,
  input          rst_n,
  input          pclk,
  input          presetn,

  input          ing0_valid,
  output         ing0_ready,
  input  [63:0]  ing0_hdr,
  input  [255:0] ing0_data,
  input          ing1_valid,
  output         ing1_ready,
  input  [63:0]  ing1_hdr,
  input  [255:0] ing1_data,

  output         snd0_rsp_valid,
  output         snd0_rsp_nack,
  output [15:0]  snd0_rsp_tag,
  output         snd1_rsp_valid,
  output         snd1_rsp_nack,
  output [15:0]  snd1_rsp_tag,
  output [1:0]   snd0_status,
  output [1:0]   snd1_status,

  output         wr_awvalid,
  input          wr_awready,
  output [51:0]  wr_awaddr,
  output [3:0]   wr_awid,
  output         wr_wvalid,
  input          wr_wready,
  output [511:0] wr_wdata,
  output [63:0]  wr_wstrb,
  input          wr_bvalid,
  output         wr_bready,
  input  [3:0]   wr_bid,
  input  [1:0]   wr_bresp,

  output         rd_arvalid,
  input          rd_arready,
  output [51:0]  rd_araddr,
  output [5:0]   rd_arid,
  input          rd_rvalid,
  output         rd_rready,
  input  [255:0] rd_rdata,
  input  [5:0]   rd_rid,
  input  [1:0]   rd_rresp,
  input          rd_rlast,

  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  output         irq,

  input          test_mode,
  input          scan_en,
  input  [16:0]  scan_in,
  output [16:0]  scan_out
);

  localparam N = MISS_ENTRIES;

  // resets
  wire core_rst_n;
  wire apb_rst_n;
  wire core_rst_pclk_n;

  pru_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  pru_reset_sync u_apb_rst_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  pru_reset_sync u_core_rst_pclk_sync (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_pclk_n)
  );

  // registers
  wire        ctrl_enable;
  wire        ctrl_irq_en;
  wire        ctrl_status_log;
  wire [51:0] ctx_base;
  wire [5:0]  near_threshold;
  wire        flush_valid;
  wire [15:0] flush_window;
  wire        flush_issued;
  wire [1:0]  fault_clear;
  wire [1:0]  fault_flags;
  wire        init_done;
  wire        axi_idle;
  wire [1:0]  status0;
  wire [1:0]  status1;
  wire [8:0]  log_count;
  wire [15:0] log_dropped;
  wire [63:0] log_head;
  wire        log_pop;
  wire [39:0] time_now;

  // ingress
  wire          ing_req_valid [0:1];
  wire [15:0]   ing_req_window [0:1];
  wire [15:0]   ing_req_tag [0:1];
  wire [1:0]    ing_req_slot [0:1];
  wire [1:0]    ing_grant;
  wire [1:0]    ing_cancel;
  wire [1:0]    ing_cancel_slot [0:1];
  wire [7:0]    slot_release;
  wire [7:0]    beat2_held;
  wire [3:0]    beat2_port0;
  wire [3:0]    beat2_port1;
  wire [7:0]    egress_slot_release;
  wire [4095:0] slot_data;
  wire [1:0]    dq_full;

  // banks
  wire [1:0]   b_init_done;
  wire [1:0]   b_p0_grant;
  wire [1:0]   b_p1_grant;
  wire [1:0]   b_flush_grant;
  wire [1:0]   b_replay_grant;
  wire [1:0]   b_fill_grant;
  wire [1:0]   b_fill_take;
  wire [6:0]   avail [0:1];
  wire [6:0]   take [0:1];
  wire [1:0]   b_cancel_valid;
  wire [1:0]   b_full_hold [0:1];
  wire [1:0]   port_hold;
  wire [1:0]   b_cancel_port;
  wire [1:0]   b_cancel_slot [0:1];
  wire [1:0]   b_alloc_valid;
  wire [31:0]  b_alloc_window;
  wire [3:0]   b_alloc_way;
  wire [31:0]  b_alloc_victim;
  wire [1:0]   b_alloc_wb;
  wire [1:0]   b_alloc_park;
  wire [1:0]   b_park_valid;
  wire [11:0]  b_park_entry;
  wire [1:0]   b_pend_alloc;
  wire [1:0]   b_pend_flush;
  wire [1:0]   b_pend_port;
  wire [31:0]  b_pend_tag;
  wire [1:0]   b_done_valid;
  wire [11:0]  b_done_entry;
  wire [1:0]   b_done_rearm;
  wire [1:0]   b_filled_valid;
  wire [11:0]  b_filled_entry;
  wire [1:0]   b_ret_miss;
  wire [1:0]   b_ret_pend;
  wire [1:0]   b_ret_rsp;
  wire [1:0]   b_ret_rsp_port;
  wire [1:0]   b_pend_release;
  wire [11:0]  b_pend_release_index;
  wire [1:0]   b_park_release;
  wire [1:0]   b_park_release_port;
  wire [1:0]   b_park_release_slot [0:1];
  wire [1:0]   b_rsp_valid;
  wire [1:0]   b_rsp_nack;
  wire [1:0]   b_rsp_port;
  wire [15:0]  b_rsp_tag [0:1];
  wire [1:0]   b_push_may;
  wire [15:0]  b_push_sel [0:1];
  wire [1:0]   b_push_may_next;
  wire [15:0]  b_push_sel_next [0:1];
  wire [1:0]   b_push_valid;
  wire [1:0]   b_push_kind [0:1];
  wire [51:0]  b_push_addr [0:1];
  wire [5:0]   b_push_entry [0:1];
  wire [127:0] b_push_data [0:1];
  wire [1:0]   b_push_lane [0:1];
  wire [1:0]   b_place_write;
  wire [1:0]   b_place_index;
  wire [3:0]   place_busy;
  wire [1:0]   place_freed;
  wire [1:0]   b_nack_release;
  wire [1:0]   b_nack_release_port;
  wire [1:0]   b_nack_release_slot [0:1];
  wire [1:0]   b_clean_valid;
  wire [11:0]  b_clean_entry;
  wire [1:0]   b_ret_egress;
  wire [1:0]   b_ret_ctxq;
  wire [1:0]   b_ret_rdp;
  wire [1:0]   b_drained;
  wire [1:0]   b_record_valid;
  wire [23:0]  b_record_info [0:1];

  // srams
  wire [3:0]   tag_ce [0:1];
  wire [3:0]   tag_we [0:1];
  wire [7:0]   tag_addr [0:1];
  wire [31:0]  tag_wdata [0:1];
  wire [127:0] tag_rdata [0:1];
  wire [3:0]   ctx_ce [0:1];
  wire [3:0]   ctx_we [0:1];
  wire [31:0]  ctx_addr [0:1];
  wire [127:0] ctx_wdata [0:1];
  wire [511:0] ctx_rdata [0:1];
  wire [1:0]   pend_ce;
  wire [1:0]   pend_we;
  wire [5:0]   pend_addr [0:1];
  wire [255:0] pend_lo_wdata [0:1];
  wire [255:0] pend_hi_wdata [0:1];
  wire [255:0] pend_lo_rdata [0:1];
  wire [255:0] pend_hi_rdata [0:1];

  // miss entries and pending buffer
  wire [11:0]    query_ways;
  wire [5:0]     free_low;
  wire [5:0]     free_high;
  wire [1:0]     link_valid;
  wire [11:0]    link_tail;
  wire [1:0]     replay_valid;
  wire [11:0]    replay_entry;
  wire [11:0]    replay_index;
  wire [31:0]    replay_window;
  wire [3:0]     replay_way;
  wire [1:0]     replay_flush;
  wire [1:0]     replay_port;
  wire [31:0]    replay_tag;
  wire [11:0]    cand_index;
  wire [11:0]    pop_next;
  wire [11:0]    free_index;
  wire [N-1:0]   entry_valid;
  wire [N-1:0]   entry_wbp;
  wire [N-1:0]   entry_fetch_wait;
  wire [N*16-1:0] entry_window;
  wire [N*16-1:0] entry_victim;
  wire [N*2-1:0] entry_way;
  wire [N-1:0]   entry_leaving;
  wire [N-1:0]   entry_nonempty;
  wire [N*6-1:0] entry_tail;
  wire [5:0]     release_count;
  wire           wb_done_valid;
  wire [5:0]     wb_done_entry;
  wire           fetch_issue_valid;
  wire [5:0]     fetch_issue_entry;
  wire           fetch_data_valid;
  wire [5:0]     fetch_data_entry;
  wire           fill0_valid;
  wire           fill1_valid;
  wire [5:0]     fill_entry;
  wire [15:0]    fill_window;
  wire [1:0]     fill_way;
  wire [127:0]   fill_context;

  // egress, fetch, responses, status, log
  wire         egress_left;
  wire         egress_idle;
  wire         fetch_idle;
  wire         egress_record_valid;
  wire [23:0]  egress_record_info;
  wire         fetch_record_valid;
  wire [23:0]  fetch_record_info;
  wire [1:0]   rsp_left;
  wire [1:0]   nack_sent;
  wire         pend_full;
  wire         pend_near;
  wire         miss_full;
  wire         miss_near;
  wire [1:0]   status_rec_valid;
  wire [3:0]   status_rec_status;

  assign init_done = &b_init_done;
  assign axi_idle = egress_idle & fetch_idle;
  assign flush_issued = |b_flush_grant;
  assign beat2_held = {beat2_port1, beat2_port0};

  // ingress ports

  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : g_port
      wire cancel0 = b_cancel_valid[0] & (b_cancel_port[0] == p);
      wire cancel1 = b_cancel_valid[1] & (b_cancel_port[1] == p);
      wire [3:0] park_free0 = (b_park_release[0] & (b_park_release_port[0] == p)) ? (4'd1 << b_park_release_slot[0]) : 4'd0;
      wire [3:0] park_free1 = (b_park_release[1] & (b_park_release_port[1] == p)) ? (4'd1 << b_park_release_slot[1]) : 4'd0;
      wire [3:0] nack_free0 = (b_nack_release[0] & (b_nack_release_port[0] == p)) ? (4'd1 << b_nack_release_slot[0]) : 4'd0;
      wire [3:0] nack_free1 = (b_nack_release[1] & (b_nack_release_port[1] == p)) ? (4'd1 << b_nack_release_slot[1]) : 4'd0;

      assign port_hold[p] = b_full_hold[0][p] | b_full_hold[1][p];
      assign ing_grant[p] = p ? (b_p1_grant[0] | b_p1_grant[1]) : (b_p0_grant[0] | b_p0_grant[1]);
      assign ing_cancel[p] = cancel0 | cancel1;
      assign ing_cancel_slot[p] = cancel0 ? b_cancel_slot[0] : b_cancel_slot[1];
      assign slot_release[4*p +: 4] = park_free0 | park_free1 | nack_free0 | nack_free1 | egress_slot_release[4*p +: 4];
    end
  endgenerate

  wire accept_enable = ctrl_enable & init_done;

  pru_ingress u_ingress0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .accept_enable (accept_enable),
    .ing_valid     (ing0_valid),
    .ing_ready     (ing0_ready),
    .ing_hdr       (ing0_hdr),
    .ing_data      (ing0_data),
    .req_valid     (ing_req_valid[0]),
    .req_window    (ing_req_window[0]),
    .req_tag       (ing_req_tag[0]),
    .req_slot      (ing_req_slot[0]),
    .req_grant     (ing_grant[0]),
    .cancel_valid  (ing_cancel[0]),
    .cancel_slot   (ing_cancel_slot[0]),
    .slot_release  (slot_release[3:0]),
    .slot_beat2    (beat2_port0),
    .slot_data     (slot_data[2047:0]),
    .queue_full    (dq_full[0])
  );

  pru_ingress u_ingress1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .accept_enable (accept_enable),
    .ing_valid     (ing1_valid),
    .ing_ready     (ing1_ready),
    .ing_hdr       (ing1_hdr),
    .ing_data      (ing1_data),
    .req_valid     (ing_req_valid[1]),
    .req_window    (ing_req_window[1]),
    .req_tag       (ing_req_tag[1]),
    .req_slot      (ing_req_slot[1]),
    .req_grant     (ing_grant[1]),
    .cancel_valid  (ing_cancel[1]),
    .cancel_slot   (ing_cancel_slot[1]),
    .slot_release  (slot_release[7:4]),
    .slot_beat2    (beat2_port1),
    .slot_data     (slot_data[4095:2048]),
    .queue_full    (dq_full[1])
  );

  // bank pipelines
  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      pru_bank #(
        .BANK         (b),
        .MISS_ENTRIES (MISS_ENTRIES)
      ) u_bank (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .ctx_base           (ctx_base),
        .init_done          (b_init_done[b]),
        .p0_valid           (ing_req_valid[0]),
        .p0_window          (ing_req_window[0]),
        .p0_tag             (ing_req_tag[0]),
        .p0_slot            (ing_req_slot[0]),
        .p0_ways            (query_ways[3:0]),
        .p0_hold            (port_hold[0]),
        .p0_grant           (b_p0_grant[b]),
        .p1_valid           (ing_req_valid[1]),
        .p1_window          (ing_req_window[1]),
        .p1_tag             (ing_req_tag[1]),
        .p1_slot            (ing_req_slot[1]),
        .p1_ways            (query_ways[7:4]),
        .p1_hold            (port_hold[1]),
        .p1_grant           (b_p1_grant[b]),
        .full_hold          (b_full_hold[b]),
        .flush_valid        (flush_valid),
        .flush_window       (flush_window),
        .flush_ways         (query_ways[11:8]),
        .flush_grant        (b_flush_grant[b]),
        .replay_valid       (replay_valid[b]),
        .replay_entry       (replay_entry[6*b +: 6]),
        .replay_index       (replay_index[6*b +: 6]),
        .replay_window      (replay_window[16*b +: 16]),
        .replay_way         (replay_way[2*b +: 2]),
        .replay_flush       (replay_flush[b]),
        .replay_port        (replay_port[b]),
        .replay_tag         (replay_tag[16*b +: 16]),
        .replay_grant       (b_replay_grant[b]),
        .fill_valid         (b ? fill1_valid : fill0_valid),
        .fill_entry         (fill_entry),
        .fill_window        (fill_window),
        .fill_way           (fill_way),
        .fill_grant         (b_fill_grant[b]),
        .fill_context       (fill_context),
        .fill_take          (b_fill_take[b]),
        .avail              (avail[b]),
        .take               (take[b]),
        .beat2_held         (beat2_held),
        .slot_data          (slot_data),
        .cancel_valid       (b_cancel_valid[b]),
        .cancel_port        (b_cancel_port[b]),
        .cancel_slot        (b_cancel_slot[b]),
        .entry_valid        (entry_valid),
        .entry_window       (entry_window),
        .entry_way          (entry_way),
        .entry_leaving      (entry_leaving),
        .entry_nonempty     (entry_nonempty),
        .entry_tail         (entry_tail),
        .free_entry         (b ? free_high : free_low),
        .free_index         (free_index[6*b +: 6]),
        .alloc_valid        (b_alloc_valid[b]),
        .alloc_window       (b_alloc_window[16*b +: 16]),
        .alloc_way          (b_alloc_way[2*b +: 2]),
        .alloc_victim       (b_alloc_victim[16*b +: 16]),
        .alloc_wb           (b_alloc_wb[b]),
        .alloc_park         (b_alloc_park[b]),
        .park_valid         (b_park_valid[b]),
        .park_entry         (b_park_entry[6*b +: 6]),
        .link_valid         (link_valid[b]),
        .link_tail          (link_tail[6*b +: 6]),
        .pend_alloc         (b_pend_alloc[b]),
        .pend_flush         (b_pend_flush[b]),
        .pend_port          (b_pend_port[b]),
        .pend_tag           (b_pend_tag[16*b +: 16]),
        .done_valid         (b_done_valid[b]),
        .done_entry         (b_done_entry[6*b +: 6]),
        .done_rearm         (b_done_rearm[b]),
        .filled_valid       (b_filled_valid[b]),
        .filled_entry       (b_filled_entry[6*b +: 6]),
        .ret_miss           (b_ret_miss[b]),
        .ret_pend           (b_ret_pend[b]),
        .ret_rsp            (b_ret_rsp[b]),
        .ret_rsp_port       (b_ret_rsp_port[b]),
        .tag_ce             (tag_ce[b]),
        .tag_we             (tag_we[b]),
        .tag_addr           (tag_addr[b]),
        .tag_wdata          (tag_wdata[b]),
        .tag_rdata          (tag_rdata[b]),
        .ctx_ce             (ctx_ce[b]),
        .ctx_we             (ctx_we[b]),
        .ctx_addr           (ctx_addr[b]),
        .ctx_wdata          (ctx_wdata[b]),
        .ctx_rdata          (ctx_rdata[b]),
        .pend_ce            (pend_ce[b]),
        .pend_we            (pend_we[b]),
        .pend_addr          (pend_addr[b]),
        .pend_lo_wdata      (pend_lo_wdata[b]),
        .pend_hi_wdata      (pend_hi_wdata[b]),
        .pend_release       (b_pend_release[b]),
        .pend_release_index (b_pend_release_index[6*b +: 6]),
        .park_release       (b_park_release[b]),
        .park_release_port  (b_park_release_port[b]),
        .park_release_slot  (b_park_release_slot[b]),
        .rsp_valid          (b_rsp_valid[b]),
        .rsp_nack           (b_rsp_nack[b]),
        .rsp_port           (b_rsp_port[b]),
        .rsp_tag            (b_rsp_tag[b]),
        .push_may           (b_push_may[b]),
        .push_may_next      (b_push_may_next[b]),
        .push_sel_next      (b_push_sel_next[b]),
        .push_sel           (b_push_sel[b]),
        .push_valid         (b_push_valid[b]),
        .push_kind          (b_push_kind[b]),
        .push_addr          (b_push_addr[b]),
        .push_entry         (b_push_entry[b]),
        .push_data          (b_push_data[b]),
        .push_lane          (b_push_lane[b]),
        .place_write        (b_place_write[b]),
        .place_index        (b_place_index[b]),
        .place_busy         (place_busy[2*b +: 2]),
        .nack_release       (b_nack_release[b]),
        .nack_release_port  (b_nack_release_port[b]),
        .nack_release_slot  (b_nack_release_slot[b]),
        .clean_valid        (b_clean_valid[b]),
        .clean_entry        (b_clean_entry[6*b +: 6]),
        .ret_egress         (b_ret_egress[b]),
        .ret_ctxq           (b_ret_ctxq[b]),
        .ret_rdp            (b_ret_rdp[b]),
        .drained            (b_drained[b]),
        .record_valid       (b_record_valid[b]),
        .record_info        (b_record_info[b])
      );
    end
  endgenerate

  // tag srams
  pru_sram_256x32 u_tag_b0_w0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (tag_ce[0][0]),
    .we        (tag_we[0][0]),
    .addr      (tag_addr[0]),
    .wdata     (tag_wdata[0]),
    .rdata     (tag_rdata[0][31:0])
  );

  pru_sram_256x32 u_tag_b0_w1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (tag_ce[0][1]),
    .we        (tag_we[0][1]),
    .addr      (tag_addr[0]),
    .wdata     (tag_wdata[0]),
    .rdata     (tag_rdata[0][63:32])
  );

  pru_sram_256x32 u_tag_b0_w2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (tag_ce[0][2]),
    .we        (tag_we[0][2]),
    .addr      (tag_addr[0]),
    .wdata     (tag_wdata[0]),
    .rdata     (tag_rdata[0][95:64])
  );

  pru_sram_256x32 u_tag_b0_w3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (tag_ce[0][3]),
    .we        (tag_we[0][3]),
    .addr      (tag_addr[0]),
    .wdata     (tag_wdata[0]),
    .rdata     (tag_rdata[0][127:96])
  );

  pru_sram_256x32 u_tag_b1_w0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (tag_ce[1][0]),
    .we        (tag_we[1][0]),
    .addr      (tag_addr[1]),
    .wdata     (tag_wdata[1]),
    .rdata     (tag_rdata[1][31:0])
  );

  pru_sram_256x32 u_tag_b1_w1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (tag_ce[1][1]),
    .we        (tag_we[1][1]),
    .addr      (tag_addr[1]),
    .wdata     (tag_wdata[1]),
    .rdata     (tag_rdata[1][63:32])
  );

  pru_sram_256x32 u_tag_b1_w2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (tag_ce[1][2]),
    .we        (tag_we[1][2]),
    .addr      (tag_addr[1]),
    .wdata     (tag_wdata[1]),
    .rdata     (tag_rdata[1][95:64])
  );

  pru_sram_256x32 u_tag_b1_w3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (tag_ce[1][3]),
    .we        (tag_we[1][3]),
    .addr      (tag_addr[1]),
    .wdata     (tag_wdata[1]),
    .rdata     (tag_rdata[1][127:96])
  );

  // context srams, set s way w in macro (w + s) mod 4
  pru_sram_256x128 u_ctx_b0_m0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ctx_ce[0][0]),
    .we        (ctx_we[0][0]),
    .addr      (ctx_addr[0][7:0]),
    .wdata     (ctx_wdata[0]),
    .rdata     (ctx_rdata[0][127:0])
  );

  pru_sram_256x128 u_ctx_b0_m1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ctx_ce[0][1]),
    .we        (ctx_we[0][1]),
    .addr      (ctx_addr[0][15:8]),
    .wdata     (ctx_wdata[0]),
    .rdata     (ctx_rdata[0][255:128])
  );

  pru_sram_256x128 u_ctx_b0_m2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ctx_ce[0][2]),
    .we        (ctx_we[0][2]),
    .addr      (ctx_addr[0][23:16]),
    .wdata     (ctx_wdata[0]),
    .rdata     (ctx_rdata[0][383:256])
  );

  pru_sram_256x128 u_ctx_b0_m3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ctx_ce[0][3]),
    .we        (ctx_we[0][3]),
    .addr      (ctx_addr[0][31:24]),
    .wdata     (ctx_wdata[0]),
    .rdata     (ctx_rdata[0][511:384])
  );

  pru_sram_256x128 u_ctx_b1_m0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ctx_ce[1][0]),
    .we        (ctx_we[1][0]),
    .addr      (ctx_addr[1][7:0]),
    .wdata     (ctx_wdata[1]),
    .rdata     (ctx_rdata[1][127:0])
  );

  pru_sram_256x128 u_ctx_b1_m1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ctx_ce[1][1]),
    .we        (ctx_we[1][1]),
    .addr      (ctx_addr[1][15:8]),
    .wdata     (ctx_wdata[1]),
    .rdata     (ctx_rdata[1][255:128])
  );

  pru_sram_256x128 u_ctx_b1_m2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ctx_ce[1][2]),
    .we        (ctx_we[1][2]),
    .addr      (ctx_addr[1][23:16]),
    .wdata     (ctx_wdata[1]),
    .rdata     (ctx_rdata[1][383:256])
  );

  pru_sram_256x128 u_ctx_b1_m3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ctx_ce[1][3]),
    .we        (ctx_we[1][3]),
    .addr      (ctx_addr[1][31:24]),
    .wdata     (ctx_wdata[1]),
    .rdata     (ctx_rdata[1][511:384])
  );

  // pending pairs, first beat in lo and second in hi
  pru_sram_64x256 u_pend_b0_lo (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (pend_ce[0]),
    .we        (pend_we[0]),
    .addr      (pend_addr[0]),
    .wdata     (pend_lo_wdata[0]),
    .rdata     (pend_lo_rdata[0])
  );

  pru_sram_64x256 u_pend_b0_hi (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (pend_ce[0]),
    .we        (pend_we[0]),
    .addr      (pend_addr[0]),
    .wdata     (pend_hi_wdata[0]),
    .rdata     (pend_hi_rdata[0])
  );

  pru_sram_64x256 u_pend_b1_lo (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (pend_ce[1]),
    .we        (pend_we[1]),
    .addr      (pend_addr[1]),
    .wdata     (pend_lo_wdata[1]),
    .rdata     (pend_lo_rdata[1])
  );

  pru_sram_64x256 u_pend_b1_hi (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (pend_ce[1]),
    .we        (pend_we[1]),
    .addr      (pend_addr[1]),
    .wdata     (pend_hi_wdata[1]),
    .rdata     (pend_hi_rdata[1])
  );

  // miss entries
  pru_mshr #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_mshr (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .query_set         ({flush_window[8:0], ing_req_window[1][8:0], ing_req_window[0][8:0]}),
    .query_ways        (query_ways),
    .free_low          (free_low),
    .free_high         (free_high),
    .alloc_valid       (b_alloc_valid),
    .alloc_entry       ({free_high, free_low}),
    .alloc_window      (b_alloc_window),
    .alloc_way         (b_alloc_way),
    .alloc_victim      (b_alloc_victim),
    .alloc_wb          (b_alloc_wb),
    .alloc_park        (b_alloc_park),
    .alloc_head        (free_index),
    .park_valid        (b_park_valid),
    .park_entry        (b_park_entry),
    .park_index        (free_index),
    .done_valid        (b_done_valid),
    .done_entry        (b_done_entry),
    .done_rearm        (b_done_rearm),
    .filled_valid      (b_filled_valid),
    .filled_entry      (b_filled_entry),
    .clean_valid       (b_clean_valid),
    .clean_entry       (b_clean_entry),
    .wb_done_valid     (wb_done_valid),
    .wb_done_entry     (wb_done_entry),
    .fetch_issue_valid (fetch_issue_valid),
    .fetch_issue_entry (fetch_issue_entry),
    .fetch_data_valid  (fetch_data_valid),
    .fetch_data_entry  (fetch_data_entry),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_index      (replay_index),
    .replay_window     (replay_window),
    .replay_way        (replay_way),
    .replay_flush      (replay_flush),
    .replay_grant      (b_replay_grant),
    .cand_index        (cand_index),
    .pop_next          (pop_next),
    .entry_valid       (entry_valid),
    .entry_wbp         (entry_wbp),
    .entry_fetch_wait  (entry_fetch_wait),
    .entry_window      (entry_window),
    .entry_victim      (entry_victim),
    .entry_way         (entry_way),
    .entry_leaving     (entry_leaving),
    .entry_nonempty    (entry_nonempty),
    .entry_tail        (entry_tail),
    .release_count     (release_count)
  );

  // pending buffer metadata
  pru_pending u_pending (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .free_index    (free_index),
    .park_valid    (b_pend_alloc),
    .park_flush    (b_pend_flush),
    .park_port     (b_pend_port),
    .park_tag      (b_pend_tag),
    .link_valid    (link_valid),
    .link_tail     (link_tail),
    .release_valid (b_pend_release),
    .release_index (b_pend_release_index),
    .pop_index     (replay_index),
    .pop_next      (pop_next),
    .cand_index    (cand_index),
    .cand_flush    (replay_flush),
    .cand_port     (replay_port),
    .cand_tag      (replay_tag)
  );

  // issue reservations
  pru_reserve #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_reserve (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .take0          (take[0]),
    .take1          (take[1]),
    .avail0         (avail[0]),
    .avail1         (avail[1]),
    .cancel_valid   (b_cancel_valid),
    .cancel_port    (b_cancel_port),
    .ret_miss       (b_ret_miss),
    .ret_pend       (b_ret_pend),
    .ret_rsp        (b_ret_rsp),
    .ret_rsp_port   (b_ret_rsp_port),
    .ret_egress     (b_ret_egress),
    .ret_ctxq       (b_ret_ctxq),
    .ret_rdp        (b_ret_rdp),
    .release_count  (release_count),
    .pend_freed     (b_pend_release),
    .egress_left    (egress_left),
    .ctxq_drained   (b_drained),
    .rsp_left       (rsp_left),
    .place_freed    (place_freed),
    .near_threshold (near_threshold),
    .pend_full      (pend_full),
    .pend_near      (pend_near),
    .miss_full      (miss_full),
    .miss_near      (miss_near)
  );

  // axi write master
  pru_egress #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .push0_may     (b_push_may[0]),
    .push0_may_next (b_push_may_next[0]),
    .push0_sel_next (b_push_sel_next[0]),
    .push1_sel_next (b_push_sel_next[1]),
    .push0_valid   (b_push_valid[0]),
    .push0_kind    (b_push_kind[0]),
    .push0_addr    (b_push_addr[0]),
    .push0_entry   (b_push_entry[0]),
    .push0_data    (b_push_data[0]),
    .push0_lane    (b_push_lane[0]),
    .push0_sel     (b_push_sel[0]),
    .push1_valid   (b_push_valid[1]),
    .push1_kind    (b_push_kind[1]),
    .push1_addr    (b_push_addr[1]),
    .push1_entry   (b_push_entry[1]),
    .push1_data    (b_push_data[1]),
    .push1_lane    (b_push_lane[1]),
    .push1_sel     (b_push_sel[1]),
    .place_write   (b_place_write),
    .place_index   (b_place_index),
    .place0_data   ({pend_hi_rdata[0], pend_lo_rdata[0]}),
    .place1_data   ({pend_hi_rdata[1], pend_lo_rdata[1]}),
    .place_busy    (place_busy),
    .place_freed   (place_freed),
    .slot_data     (slot_data),
    .slot_release  (egress_slot_release),
    .left          (egress_left),
    .wr_awvalid    (wr_awvalid),
    .wr_awready    (wr_awready),
    .wr_awaddr     (wr_awaddr),
    .wr_awid       (wr_awid),
    .wr_wvalid     (wr_wvalid),
    .wr_wready     (wr_wready),
    .wr_wdata      (wr_wdata),
    .wr_wstrb      (wr_wstrb),
    .wr_bvalid     (wr_bvalid),
    .wr_bready     (wr_bready),
    .wr_bid        (wr_bid),
    .wr_bresp      (wr_bresp),
    .entry_victim  (entry_victim),
    .wb_done_valid (wb_done_valid),
    .wb_done_entry (wb_done_entry),
    .record_valid  (egress_record_valid),
    .record_info   (egress_record_info),
    .idle          (egress_idle)
  );

  // axi read master and fill queue
  pru_fetch #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_fetch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .ctx_base         (ctx_base),
    .entry_valid      (entry_valid),
    .entry_wbp        (entry_wbp),
    .entry_fetch_wait (entry_fetch_wait),
    .entry_window     (entry_window),
    .entry_victim     (entry_victim),
    .entry_way        (entry_way),
    .issue_valid      (fetch_issue_valid),
    .issue_entry      (fetch_issue_entry),
    .data_valid       (fetch_data_valid),
    .data_entry       (fetch_data_entry),
    .rd_arvalid       (rd_arvalid),
    .rd_arready       (rd_arready),
    .rd_araddr        (rd_araddr),
    .rd_arid          (rd_arid),
    .rd_rvalid        (rd_rvalid),
    .rd_rready        (rd_rready),
    .rd_rdata         (rd_rdata),
    .rd_rid           (rd_rid),
    .rd_rresp         (rd_rresp),
    .fill0_valid      (fill0_valid),
    .fill1_valid      (fill1_valid),
    .fill_entry       (fill_entry),
    .fill_window      (fill_window),
    .fill_way         (fill_way),
    .fill0_grant      (b_fill_grant[0]),
    .fill1_grant      (b_fill_grant[1]),
    .fill_take        (|b_fill_take),
    .fill_context     (fill_context),
    .record_valid     (fetch_record_valid),
    .record_info      (fetch_record_info),
    .idle             (fetch_idle)
  );

  // sender responses
  pru_sender_rsp #(
    .DEPTH (8)
  ) u_rsp0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .push0_valid (b_rsp_valid[0] & (b_rsp_port[0] == 1'b0)),
    .push0_nack  (b_rsp_nack[0]),
    .push0_tag   (b_rsp_tag[0]),
    .push1_valid (b_rsp_valid[1] & (b_rsp_port[1] == 1'b0)),
    .push1_nack  (b_rsp_nack[1]),
    .push1_tag   (b_rsp_tag[1]),
    .rsp_valid   (snd0_rsp_valid),
    .rsp_nack    (snd0_rsp_nack),
    .rsp_tag     (snd0_rsp_tag),
    .pop         (rsp_left[0]),
    .nack_sent   (nack_sent[0])
  );

  pru_sender_rsp #(
    .DEPTH (8)
  ) u_rsp1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .push0_valid (b_rsp_valid[0] & (b_rsp_port[0] == 1'b1)),
    .push0_nack  (b_rsp_nack[0]),
    .push0_tag   (b_rsp_tag[0]),
    .push1_valid (b_rsp_valid[1] & (b_rsp_port[1] == 1'b1)),
    .push1_nack  (b_rsp_nack[1]),
    .push1_tag   (b_rsp_tag[1]),
    .rsp_valid   (snd1_rsp_valid),
    .rsp_nack    (snd1_rsp_nack),
    .rsp_tag     (snd1_rsp_tag),
    .pop         (rsp_left[1]),
    .nack_sent   (nack_sent[1])
  );

  // sender status
  pru_status u_status (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .nack_sent   (nack_sent),
    .fault_clear (fault_clear),
    .fault_flags (fault_flags),
    .dq_full     (dq_full),
    .pend_full   (pend_full),
    .pend_near   (pend_near),
    .miss_full   (miss_full),
    .miss_near   (miss_near),
    .log_enable  (ctrl_status_log),
    .status0     (status0),
    .status1     (status1),
    .rec_valid   (status_rec_valid),
    .rec_status  (status_rec_status)
  );

  assign snd0_status = status0;
  assign snd1_status = status1;

  // fault log, sources in their fixed order
  wire [5:0] log_valid = {status_rec_valid, fetch_record_valid, egress_record_valid, b_record_valid};
  wire [143:0] log_info = {4'd5, status_rec_status[3:2], 2'd1, 16'd0,
                           4'd5, status_rec_status[1:0], 2'd0, 16'd0,
                           fetch_record_info,
                           egress_record_info,
                           b_record_info[1],
                           b_record_info[0]};

  pru_fault_log u_fault_log (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rec_valid (log_valid),
    .rec_info  (log_info),
    .time_now  (time_now),
    .pop       (log_pop),
    .head      (log_head),
    .count     (log_count),
    .dropped   (log_dropped)
  );

  // apb registers
  pru_apb #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_apb (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .irq             (irq),
    .ctrl_enable     (ctrl_enable),
    .ctrl_irq_en     (ctrl_irq_en),
    .ctrl_status_log (ctrl_status_log),
    .ctx_base        (ctx_base),
    .near_threshold  (near_threshold),
    .flush_valid     (flush_valid),
    .flush_window    (flush_window),
    .flush_issued    (flush_issued),
    .fault_clear     (fault_clear),
    .fault_flags     (fault_flags),
    .init_done       (init_done),
    .axi_idle        (axi_idle),
    .status0         (status0),
    .status1         (status1),
    .log_count       (log_count),
    .log_dropped     (log_dropped),
    .log_head        (log_head),
    .log_pop         (log_pop),
    .time_now        (time_now)
  );

  // scan chains are stitched by the flow
  assign scan_out = 17'd0;

endmodule

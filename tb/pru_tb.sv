`timescale 1ns/1ps

`include "pru_tb_memory.sv"
`include "pru_tb_model.sv"

module pru_tb;

  // run settings
  real period_ns;
  string test_name;
  int unsigned seed;
  real watchdog_ns;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  longint cycle;
  longint pclk_cycle;

  // ingress and sender ports
  logic [1:0] ing_valid;
  wire [1:0] ing_ready;
  logic [63:0] ing_hdr [2];
  logic [255:0] ing_data [2];
  wire [1:0] rsp_valid;
  wire [1:0] rsp_nack;
  wire [15:0] rsp_tag [2];
  wire [1:0] snd_status [2];

  // axi write master
  wire wr_awvalid;
  logic wr_awready;
  wire [51:0] wr_awaddr;
  wire [3:0] wr_awid;
  wire wr_wvalid;
  logic wr_wready;
  wire [511:0] wr_wdata;
  wire [63:0] wr_wstrb;
  logic wr_bvalid;
  wire wr_bready;
  logic [3:0] wr_bid;
  logic [1:0] wr_bresp;

  // axi read master
  wire rd_arvalid;
  logic rd_arready;
  wire [51:0] rd_araddr;
  wire [5:0] rd_arid;
  logic rd_rvalid;
  wire rd_rready;
  logic [255:0] rd_rdata;
  logic [5:0] rd_rid;
  logic [1:0] rd_rresp;
  logic rd_rlast;

  // apb and interrupt
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  // test ports, held in functional mode
  wire [16:0] scan_out;

  pru dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_hdr(ing_hdr[0]),
    .ing0_data(ing_data[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_hdr(ing_hdr[1]),
    .ing1_data(ing_data[1]),
    .snd0_rsp_valid(rsp_valid[0]),
    .snd0_rsp_nack(rsp_nack[0]),
    .snd0_rsp_tag(rsp_tag[0]),
    .snd0_status(snd_status[0]),
    .snd1_rsp_valid(rsp_valid[1]),
    .snd1_rsp_nack(rsp_nack[1]),
    .snd1_rsp_tag(rsp_tag[1]),
    .snd1_status(snd_status[1]),
    .wr_awvalid(wr_awvalid),
    .wr_awready(wr_awready),
    .wr_awaddr(wr_awaddr),
    .wr_awid(wr_awid),
    .wr_wvalid(wr_wvalid),
    .wr_wready(wr_wready),
    .wr_wdata(wr_wdata),
    .wr_wstrb(wr_wstrb),
    .wr_bvalid(wr_bvalid),
    .wr_bready(wr_bready),
    .wr_bid(wr_bid),
    .wr_bresp(wr_bresp),
    .rd_arvalid(rd_arvalid),
    .rd_arready(rd_arready),
    .rd_araddr(rd_araddr),
    .rd_arid(rd_arid),
    .rd_rvalid(rd_rvalid),
    .rd_rready(rd_rready),
    .rd_rdata(rd_rdata),
    .rd_rid(rd_rid),
    .rd_rresp(rd_rresp),
    .rd_rlast(rd_rlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  pru_model model = new;

  // thin wrappers, so that test code reads plainly
  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic int random_range(int low, int high);
    return model.random_range(low, high);
  endfunction

  function automatic bit random_percent(int percent);
    return model.random_percent(percent);
  endfunction

  function automatic int window_id(int bank, int set, int tag);
    return model.window_id(bank, set, tag);
  endfunction

  function automatic int send(int port, int window, int gap = 0, int idle = 0);
    return model.send(port, window, gap, idle);
  endfunction

  function automatic void define_window(int window, bit valid, int credits, int slots);
    model.define_window(window, valid, credits, slots);
  endfunction

  `include "pru_tb_drivers.sv"
  `include "pru_tb_tests.sv"

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is asynchronous to clk, with a phase that no clk edge shares
  initial begin
    pclk = 1'b0;
    #3.37;
    forever #5.0 pclk = ~pclk;
  end

  // core clock sampling, in a fixed order
  always @(posedge clk) begin
    cycle = cycle + 1;
    model.cycle = cycle;
    model.core_reset_edges = rst_n ? 0 : model.core_reset_edges + 1;
    if (rst_n && model.core_release_cycle < 0)
      model.core_release_cycle = cycle;
    check_core_quiet_in_reset("clk edge");
    for (int p = 0; p < 2; p++) begin
      model.sample_ingress(!rst_n, p, ing_ready[p]);
      model.sample_response(!rst_n, p, rsp_valid[p], rsp_nack[p], rsp_tag[p]);
      model.sample_status(!rst_n, p, snd_status[p]);
      model.sample_ready_status(!rst_n, p, ing_ready[p], snd_status[p]);
    end
    model.sample_write(!rst_n, wr_awvalid, wr_awready, wr_awaddr, wr_awid, wr_wvalid, wr_wready, wr_wdata, wr_wstrb,
                       wr_bvalid, wr_bready);
    model.sample_read(!rst_n, rd_arvalid, rd_arready, rd_araddr, rd_arid, rd_rvalid, rd_rready);
    if (scan_out !== 17'd0)
      model.fail_once("scan_out", $sformatf("scan_out is %h in functional mode", scan_out));
  end

  // routers and slaves change their outputs at the falling edge
  always @(negedge clk) begin
    model.drive_ingress(0, ing_valid[0], ing_hdr[0], ing_data[0]);
    model.drive_ingress(1, ing_valid[1], ing_hdr[1], ing_data[1]);
    model.drive(!rst_n, wr_awready, wr_wready, wr_bvalid, wr_bid, wr_bresp, rd_arready, rd_rvalid, rd_rdata, rd_rid, rd_rresp,
                rd_rlast);
  end

  // apb clock sampling
  always @(posedge pclk) begin
    pclk_cycle = pclk_cycle + 1;
    sample_apb();
  end

  // no handshake may complete while the logic behind a port is in reset
  function automatic void check_core_quiet_in_reset(string where);
    if (rst_n !== 1'b0)
      return;
    if (ing_ready !== 2'b00)
      model.fail_once("ing_ready in reset", $sformatf("ing_ready %b during core reset (%s)", ing_ready, where));
    if (rsp_valid !== 2'b00)
      model.fail_once("snd_rsp_valid in reset", $sformatf("snd_rsp_valid %b during core reset (%s)", rsp_valid, where));
    if (wr_awvalid !== 1'b0 || wr_wvalid !== 1'b0 || wr_bready !== 1'b0)
      model.fail_once("write master in reset", $sformatf("write master awvalid %b wvalid %b bready %b during core reset (%s)", wr_awvalid, wr_wvalid, wr_bready, where));
    if (rd_arvalid !== 1'b0 || rd_rready !== 1'b0)
      model.fail_once("read master in reset", $sformatf("read master arvalid %b rready %b during core reset (%s)", rd_arvalid, rd_rready, where));
  endfunction

  always @(posedge rst_n)
    model.core_release_time = $realtime;

  always @(negedge rst_n) begin
    model.model_core_reset();
    wr_bvalid = 1'b0;
    rd_rvalid = 1'b0;
    #0.002;
    check_core_quiet_in_reset("just after assertion");
  end

  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #0.002;
    if (!presetn && apb_pready !== 1'b0)
      model.fail_once("pready after reset", "apb_pready is high just after presetn assertion");
  end

  // run watchdog
  initial begin
    #1;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s did not finish within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    $display("summary: %s", model.summary());
    $display("FIGURE cycles %0d", cycle);
    if (model.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s, first: %s", model.error_count, test_name, model.first_error);
    $finish;
  endtask

  // run selection
  initial begin
    cycle = 0;
    pclk_cycle = 0;
    watchdog_ns = 0.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    ing_valid = 2'b00;
    for (int p = 0; p < 2; p++) begin
      ing_hdr[p] = '0;
      ing_data[p] = '0;
    end
    wr_awready = 1'b0;
    wr_wready = 1'b0;
    wr_bvalid = 1'b0;
    wr_bid = '0;
    wr_bresp = '0;
    rd_arready = 1'b0;
    rd_rvalid = 1'b0;
    rd_rdata = '0;
    rd_rid = '0;
    rd_rresp = '0;
    rd_rlast = 1'b0;
    apb_done = 0;
    apb_sampled_data = '0;
    apb_sampled_error = 0;
    apb_done_time = 0.0;
    apb_reset_edges = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model.seed_random(seed);
    model.trace = $test$plusargs("trace");
    #0.1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "miss_order": test_miss_order();
      "nack_log": test_nack_log();
      "flush": test_flush();
      "backpressure": test_backpressure();
      "same_window": test_same_window();
      "beat_gap": test_beat_gap();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "random": test_random();
      "regs": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

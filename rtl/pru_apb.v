module pru_apb #(
  parameter MISS_ENTRIES = 32
) (
  input         pclk,
  input         apb_rst_n,
  input         core_rst_pclk_n,
  input         clk,
  input         rst_n,
  input         psel,
  input         penable,
  input         pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  [11:0] paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  [31:0] pwdata,
  output [31:0] prdata,
  output        pready,
  output        pslverr,
  output        irq,
  output        ctrl_enable,
  output        ctrl_irq_en,
  output        ctrl_status_log,
  output [51:0] ctx_base,
  output [5:0]  near_threshold,
  output        flush_valid,
  output [15:0] flush_window,
  input         flush_issued,
  output [1:0]  fault_clear,
  input  [1:0]  fault_flags,
  input         init_done,
  input         axi_idle,
  input  [1:0]  status0,
  input  [1:0]  status1,
  input  [8:0]  log_count,
  input  [15:0] log_dropped,
  input  [63:0] log_head,
  output        log_pop,
  input  [39:0] time_now
);

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CTRL = 12'h004;
  localparam [11:0] ADDR_STATUS = 12'h008;
  localparam [11:0] ADDR_FAULT = 12'h00c;
  localparam [11:0] ADDR_CTX_BASE_LO = 12'h010;
  localparam [11:0] ADDR_CTX_BASE_HI = 12'h014;
  localparam [11:0] ADDR_FLUSH = 12'h018;
  localparam [11:0] ADDR_NEAR_FULL = 12'h01c;
  localparam [11:0] ADDR_LOG_COUNT = 12'h020;
  localparam [11:0] ADDR_LOG_LO = 12'h024;
  localparam [11:0] ADDR_LOG_HI = 12'h028;
  localparam [11:0] ADDR_PARAMS = 12'h02c;
  localparam [11:0] ADDR_TIME_LO = 12'h030;
  localparam [11:0] ADDR_TIME_HI = 12'h034;

  localparam [31:0] ID_VALUE = 32'h5052_0100;
  localparam [5:0]  MISS_ENTRIES_FIELD = MISS_ENTRIES;

  wire req_seen;
  wire ack_seen;
  wire core_down;
  wire irq_seen;

  reg        req;
  reg        ack;
  reg        irq_level;
  reg [31:0] return_data;
  reg        return_error;

  // pclk side synchronizers
  pru_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // the core reset is synchronized once more because it is asserted
  // asynchronously and here feeds a state machine. The apb reset does not
  // clear this synchronizer: both clocks run while either reset is asserted,
  // so it follows the core reset through any apb reset, and the apb side's
  // view of the core is right from the first pclk cycle after it.
  pru_sync_noclear u_core_down_sync (
    .clk (pclk),
    .d   (~core_rst_pclk_n),
    .q   (core_down)
  );

  pru_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (irq_level),
    .q     (irq_seen)
  );

  // pclk side request
  // a new access waits for ack low, which also ends a handshake cut short
  // by the apb reset
  reg        done;
  reg        error;
  reg [31:0] read_data;
  reg        irq_out;
  wire       start = psel & penable & ~req & ~done & ~ack_seen;

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      req <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      read_data <= 32'd0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      read_data <= 32'd0;
      if (start && core_down) begin
        done <= 1'b1;
        error <= 1'b1;
      end else if (start) begin
        req <= 1'b1;
      end else if (req && ack_seen) begin
        req <= 1'b0;
        done <= 1'b1;
        error <= return_error;
        read_data <= return_data;
      end else if (req && core_down) begin
        req <= 1'b0;
        done <= 1'b1;
        error <= 1'b1;
      end
    end
  end

  // the request is held without reset, so the apb reset cannot change it
  // while the clk side may still sample it
  reg [9:0]  hold_addr;
  reg [31:0] hold_wdata;
  reg        hold_write;

  always @(posedge pclk) begin
    if (start) begin
      hold_addr <= paddr[11:2];
      hold_wdata <= pwdata;
      hold_write <= pwrite;
    end
  end

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_out <= 1'b0;
    end else begin
      irq_out <= irq_seen;
    end
  end

  assign prdata = read_data;
  assign pready = done & apb_rst_n;
  assign pslverr = error;
  assign irq = irq_out;

  // clk side request synchronizer
  pru_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // after a core reset the synchronizer reads low for two cycles whatever
  // req is, so req low counts only once it has settled
  reg [1:0] settle;
  reg       armed;

  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'b00;
      armed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !req_seen) begin
        armed <= 1'b1;
      end
    end
  end

  // request capture
  reg        busy;
  reg [9:0]  cmd_addr;
  wire [11:0] cmd_offset = {cmd_addr, 2'b00};
  reg [31:0] cmd_wdata;
  reg        cmd_write;
  wire       take = req_seen & armed & ~ack & ~busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ack <= 1'b0;
      cmd_addr <= 10'd0;
      cmd_wdata <= 32'd0;
      cmd_write <= 1'b0;
    end else begin
      busy <= take;
      if (busy) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
      if (take) begin
        cmd_addr <= hold_addr;
        cmd_wdata <= hold_wdata;
        cmd_write <= hold_write;
      end
    end
  end

  // registers
  reg        enable;
  reg        irq_en;
  reg        status_log;
  reg [51:6] base;
  reg [5:0]  threshold;
  reg        flush_busy;
  reg [15:0] flush_target;
  reg [1:0]  clear_pulse;
  reg        pop_pulse;
  reg [7:0]  time_high_latch;

  wire log_held = (log_count != 9'd0);

  // decode
  reg        mapped;
  reg        read_only;
  reg [31:0] read_value;

  always @(*) begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_value = 32'd0;
    case (cmd_offset)
      ADDR_ID: begin
        read_only = 1'b1;
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = {29'd0, status_log, irq_en, enable};
      end
      ADDR_STATUS: begin
        read_only = 1'b1;
        read_value = {24'd0, status1, status0, 1'b0, flush_busy, axi_idle, init_done};
      end
      ADDR_FAULT: begin
        read_value = {30'd0, fault_flags};
      end
      ADDR_CTX_BASE_LO: begin
        read_value = {base[31:6], 6'd0};
      end
      ADDR_CTX_BASE_HI: begin
        read_value = {12'd0, base[51:32]};
      end
      ADDR_FLUSH: begin
        read_value = 32'd0;
      end
      ADDR_NEAR_FULL: begin
        read_value = {26'd0, threshold};
      end
      ADDR_LOG_COUNT: begin
        read_only = 1'b1;
        read_value = {log_dropped, 7'd0, log_count};
      end
      ADDR_LOG_LO: begin
        read_only = 1'b1;
        read_value = log_held ? log_head[31:0] : 32'd0;
      end
      ADDR_LOG_HI: begin
        read_only = 1'b1;
        read_value = log_held ? log_head[63:32] : 32'd0;
      end
      ADDR_PARAMS: begin
        read_only = 1'b1;
        read_value = {26'd0, MISS_ENTRIES_FIELD};
      end
      ADDR_TIME_LO: begin
        read_only = 1'b1;
        read_value = time_now[31:0];
      end
      ADDR_TIME_HI: begin
        read_only = 1'b1;
        read_value = {24'd0, time_high_latch};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  wire is_flush = (cmd_offset == ADDR_FLUSH);
  wire refused = ~mapped | (cmd_write & read_only) | (cmd_write & is_flush & flush_busy);
  wire do_write = busy & cmd_write & ~refused;
  wire do_read = busy & ~cmd_write & ~refused;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      irq_en <= 1'b0;
      status_log <= 1'b0;
      base <= 46'd0;
      threshold <= 6'd8;
      flush_busy <= 1'b0;
      flush_target <= 16'd0;
      clear_pulse <= 2'b00;
      pop_pulse <= 1'b0;
      time_high_latch <= 8'd0;
      irq_level <= 1'b0;
    end else begin
      clear_pulse <= 2'b00;
      pop_pulse <= 1'b0;
      if (flush_issued) begin
        flush_busy <= 1'b0;
      end
      if (do_write) begin
        case (cmd_offset)
          ADDR_CTRL: begin
            enable <= cmd_wdata[0];
            irq_en <= cmd_wdata[1];
            status_log <= cmd_wdata[2];
          end
          ADDR_FAULT: begin
            clear_pulse <= cmd_wdata[1:0];
          end
          ADDR_CTX_BASE_LO: begin
            base[31:6] <= cmd_wdata[31:6];
          end
          ADDR_CTX_BASE_HI: begin
            base[51:32] <= cmd_wdata[19:0];
          end
          ADDR_FLUSH: begin
            flush_busy <= 1'b1;
            flush_target <= cmd_wdata[15:0];
          end
          ADDR_NEAR_FULL: begin
            threshold <= cmd_wdata[5:0];
          end
          default: begin
          end
        endcase
      end
      if (do_read && cmd_offset == ADDR_LOG_HI) begin
        pop_pulse <= log_held;
      end
      if (do_read && cmd_offset == ADDR_TIME_LO) begin
        time_high_latch <= time_now[39:32];
      end
      irq_level <= log_held & irq_en;
    end
  end

  // return path
  // held without reset, so the core reset cannot change it while the pclk
  // side may still sample it
  always @(posedge clk) begin
    if (busy) begin
      return_data <= do_read ? read_value : 32'd0;
      return_error <= refused;
    end
  end

  assign ctrl_enable = enable;
  assign ctrl_irq_en = irq_en;
  assign ctrl_status_log = status_log;
  assign ctx_base = {base, 6'd0};
  assign near_threshold = threshold;
  assign flush_valid = flush_busy;
  assign flush_window = flush_target;
  assign fault_clear = clear_pulse;
  assign log_pop = pop_pulse;

endmodule

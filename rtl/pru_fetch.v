module pru_fetch #(
  parameter MISS_ENTRIES = 32
) (
  input                        clk,
  input                        rst_n,
  input                        test_mode,
  input  [51:0]                ctx_base,

  input  [MISS_ENTRIES-1:0]    entry_valid,
  input  [MISS_ENTRIES-1:0]    entry_wbp,
  input  [MISS_ENTRIES-1:0]    entry_fetch_wait,
  input  [MISS_ENTRIES*16-1:0] entry_window,
  input  [MISS_ENTRIES*16-1:0] entry_victim,
  input  [MISS_ENTRIES*2-1:0]  entry_way,
  output                       issue_valid,
  output [5:0]                 issue_entry,
  output                       data_valid,
  output [5:0]                 data_entry,

  output                       rd_arvalid,
  input                        rd_arready,
  output [51:0]                rd_araddr,
  output [5:0]                 rd_arid,
  input                        rd_rvalid,
  output                       rd_rready,
  input  [255:0]               rd_rdata,
  input  [5:0]                 rd_rid,
  input  [1:0]                 rd_rresp,

  output                       fill0_valid,
  output                       fill1_valid,
  output [5:0]                 fill_entry,
  output [15:0]                fill_window,
  output [1:0]                 fill_way,
  input                        fill0_grant,
  input                        fill1_grant,
  input                        fill_take,
  output [127:0]               fill_context,

  output                       record_valid,
  output [23:0]                record_info,
  output                       idle
);

  localparam N = MISS_ENTRIES;

  // lowest set bit as a balanced tree, {any, index}
  function [2:0] first8;
    input [7:0] bits;
    reg [3:0] half;
    reg       lowest;
    reg       upper;
    reg       middle;
    begin
      upper = ~|bits[3:0];
      half = upper ? bits[7:4] : bits[3:0];
      middle = ~|half[1:0];
      lowest = middle ? half[2] : half[0];
      first8 = {upper, middle, ~lowest};
    end
  endfunction

  function [6:0] first_set;
    input [63:0] bits;
    reg [7:0]  group_any;
    reg [23:0] group_low;
    reg [2:0]  group;
    integer g;
    begin
      for (g = 0; g < 8; g = g + 1) begin
        group_any[g] = |bits[8*g +: 8];
        group_low[3*g +: 3] = first8(bits[8*g +: 8]);
      end
      group = first8(group_any);
      first_set = {|group_any, group, group_low[3*group +: 3]};
    end
  endfunction


  // fetch candidate, rotating over entries waiting to fetch
  reg        cand_valid;
  reg [5:0]  cand_entry;
  reg [15:0] cand_window;
  reg [1:0]  cand_way;
  reg [5:0]  turn;
  reg        check_valid;
  reg [5:0]  check_entry;
  reg        check_blocked;
  reg [51:0] check_addr;
  reg [17:0] check_info;

  wire [N-1:0] cand_hot = cand_valid ? ({{(N-1){1'b0}}, 1'b1} << cand_entry) : {N{1'b0}};
  wire [N-1:0] check_hot = check_valid ? ({{(N-1){1'b0}}, 1'b1} << check_entry) : {N{1'b0}};
  wire [N-1:0] waiting = entry_fetch_wait & ~cand_hot & ~check_hot;

  reg [63:0] waiting_high;
  reg [63:0] waiting_all;
  always @* begin : mask_waiting
    integer i;
    waiting_high = 64'd0;
    waiting_all = 64'd0;
    for (i = 0; i < N; i = i + 1) begin
      waiting_high[i] = waiting[i] & (i[5:0] >= turn);
      waiting_all[i] = waiting[i];
    end
  end

  wire [6:0] found_high = first_set(waiting_high);
  wire [6:0] found_low = first_set(waiting_all);
  wire       seen_low = found_low[6];
  wire [5:0] pick = found_high[6] ? found_high[5:0] : found_low[5:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      turn <= 6'd0;
    end else begin
      cand_valid <= seen_low;
      if (seen_low) begin
        turn <= pick + 6'd1;
      end
    end
    cand_entry <= pick;
    cand_window <= entry_window[16*pick +: 16];
    cand_way <= entry_way[2*pick +: 2];
  end

  // a fetch waits for the write-back of its own window
  // The check is registered and used a cycle later. No write-back of the
  // window can start while its entry waits to fetch, so a stale check can
  // only hold the fetch a cycle longer.
  reg blocked;
  always @* begin : match_victims
    integer i;
    blocked = 1'b0;
    for (i = 0; i < N; i = i + 1) begin
      blocked = blocked | (entry_valid[i] & entry_wbp[i] & (entry_victim[16*i +: 16] == cand_window));
    end
  end

  reg        ar_valid;
  reg [51:0] ar_addr;
  reg [5:0]  ar_id;

  wire ar_fire = rd_arvalid & rd_arready;
  // a read is issued only into an empty AR register, so the ready input
  // reaches only the valid flop rather than the address enables and the
  // entry states; back-to-back reads leave one cycle apart at the best
  wire issue = check_valid & ~check_blocked & ~ar_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= cand_valid;
    end
    check_entry <= cand_entry;
    check_blocked <= blocked;
    check_addr <= ctx_base + {32'd0, cand_window[15:1], 5'd0};
    check_info <= {cand_window, cand_way};
  end

  // window and way of each outstanding read, by ID
  // The R stage sits at the east edge and the entries far to the west, so
  // the fields are kept here from the AR issue rather than read back through
  // the returned ID. An entry's window and way do not change while it
  // fetches.
  reg [17:0] read_info [0:N-1];

  always @(posedge clk) begin : keep_info
    integer i;
    for (i = 0; i < N; i = i + 1) begin
      if (issue & (check_entry == i[5:0])) begin
        read_info[i] <= check_info;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (issue) begin
      ar_valid <= 1'b1;
    end else if (rd_arready) begin
      ar_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      ar_addr <= check_addr;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_id <= 6'd0;
    end else if (issue) begin
      ar_id <= check_entry;
    end
  end

  assign rd_arvalid = ar_valid & rst_n;
  assign rd_araddr = ar_addr;
  assign rd_arid = ar_id;
  assign issue_valid = issue;
  assign issue_entry = check_entry;

  // fill queue, {entry, window, way, context}
  wire [151:0] f_fill [0:3];
  reg  [2:0]   f_write;
  reg [2:0]   f_issue;
  reg [2:0]   f_take;
  reg [6:0]   reads_out;

  // registered R stage
  // a beat is first held in its own register, so the inputs reach only
  // flops; the ready flop counts that register as a fill-queue place, and
  // the fields are taken every cycle since they are used only while held
  reg         r_ready_q;
  reg         r_held;
  reg [5:0]   r_id;
  reg [1:0]   r_resp;
  reg [255:0] r_data;

  wire r_fire = rd_rvalid & rd_rready;
  assign rd_rready = r_ready_q & rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      r_held <= 1'b0;
    end else begin
      r_held <= r_fire;
    end
  end

  always @(posedge clk) begin
    r_id <= rd_rid;
    r_resp <= rd_rresp;
    r_data <= rd_rdata;
  end

  wire [17:0] r_info = read_info[r_id];
  wire [15:0] r_window = r_info[17:2];
  wire r_error = r_resp != 2'd0;
  wire [127:0] r_half = r_window[0] ? r_data[255:128] : r_data[127:0];

  // a read error installs an all-zero context with bit 124 set, which keeps
  // it from ever becoming dirty, so its zero offset and count never reach
  // memory
  wire [127:0] r_context = r_error ? {4'b0001, 124'd0} : {r_half[127:125], 1'b0, r_half[123:0]};

  wire [151:0] r_fill = {r_id, r_info, r_context};

  genvar f;
  generate
    for (f = 0; f < 4; f = f + 1) begin : g_fill
      wire gclk;
      reg [151:0] value;

      pru_clock_gate u_gate (
        .clk     (clk),
        .en      (r_held & (f_write[1:0] == f)),
        .test_en (test_mode),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        value <= r_fill;
      end

      assign f_fill[f] = value;
    end
  endgenerate

  wire f_grant = fill0_grant | fill1_grant;

  wire [2:0] f_write_next = f_write + {2'd0, r_held};
  wire [2:0] f_issue_next = f_issue + {2'd0, f_grant};
  wire [2:0] f_take_next = f_take + {2'd0, fill_take};
  wire [2:0] f_used_next = f_write_next - f_take_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      r_ready_q <= 1'b0;
    end else begin
      r_ready_q <= (f_used_next + {2'd0, r_fire}) < 3'd4;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      f_write <= 3'd0;
      f_issue <= 3'd0;
      f_take <= 3'd0;
      reads_out <= 7'd0;
    end else begin
      f_write <= f_write_next;
      f_issue <= f_issue_next;
      f_take <= f_take_next;
      reads_out <= reads_out + {6'd0, ar_fire} - {6'd0, r_fire};
    end
  end

  // fill request, registered from the next head of the queue so that both
  // bank arbiters start from flops
  reg        head_valid;
  reg [23:0] head;

  wire head_written = r_held & (f_write == f_issue_next);
  wire [151:0] head_next = head_written ? r_fill : f_fill[f_issue_next[1:0]];

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= f_issue_next != f_write_next;
    end
    head <= head_next[151:128];
  end

  wire [151:0] f_oldest = f_fill[f_take[1:0]];

  assign fill0_valid = head_valid & ~head[2];
  assign fill1_valid = head_valid & head[2];
  assign fill_entry = head[23:18];
  assign fill_window = head[17:2];
  assign fill_way = head[1:0];
  assign fill_context = f_oldest[127:0];

  assign data_valid = r_held;
  assign data_entry = r_id;

  // read error record
  assign record_valid = r_held & r_error;
  assign record_info = {4'd4, r_resp, 2'd0, r_window};

  assign idle = ~ar_valid & (reads_out == 7'd0) & ~r_held;

endmodule

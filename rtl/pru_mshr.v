module pru_mshr #(
  parameter MISS_ENTRIES = 32
) (
  input                       clk,
  input                       rst_n,

  input  [26:0]               query_set,
  output [11:0]               query_ways,

  output [5:0]                free_low,
  output [5:0]                free_high,

  input  [1:0]                alloc_valid,
  input  [11:0]               alloc_entry,
  input  [31:0]               alloc_window,
  input  [3:0]                alloc_way,
  input  [31:0]               alloc_victim,
  input  [1:0]                alloc_wb,
  input  [1:0]                alloc_park,
  input  [11:0]               alloc_head,

  input  [1:0]                park_valid,
  input  [11:0]               park_entry,
  input  [11:0]               park_index,

  input  [1:0]                done_valid,
  input  [11:0]               done_entry,
  input  [1:0]                done_rearm,
  input  [1:0]                filled_valid,
  input  [11:0]               filled_entry,
  input  [1:0]                clean_valid,
  input  [11:0]               clean_entry,

  input                       wb_done_valid,
  input  [5:0]                wb_done_entry,
  input                       fetch_issue_valid,
  input  [5:0]                fetch_issue_entry,
  input                       fetch_data_valid,
  input  [5:0]                fetch_data_entry,

  output [1:0]                replay_valid,
  output [11:0]               replay_entry,
  output [11:0]               replay_index,
  output [31:0]               replay_window,
  output [3:0]                replay_way,
  input  [1:0]                replay_flush,
  input  [1:0]                replay_grant,
  output [11:0]               cand_index,
  input  [11:0]               pop_next,

  output [MISS_ENTRIES-1:0]    entry_valid,
  output [MISS_ENTRIES-1:0]    entry_wbp,
  output [MISS_ENTRIES-1:0]    entry_fetch_wait,
  output [MISS_ENTRIES*16-1:0] entry_window,
  output [MISS_ENTRIES*16-1:0] entry_victim,
  output [MISS_ENTRIES*2-1:0]  entry_way,
  output [MISS_ENTRIES-1:0]    entry_leaving,
  output [MISS_ENTRIES-1:0]    entry_nonempty,
  output [MISS_ENTRIES*6-1:0]  entry_tail,
  output [5:0]                release_count
);

  localparam N = MISS_ENTRIES;
  localparam IW = (N > 32) ? 6 : ((N > 16) ? 5 : 4);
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

  localparam [1:0] FETCH_WAIT = 2'd0;
  localparam [1:0] FETCHING = 2'd1;
  localparam [1:0] FILL_WAIT = 2'd2;
  localparam [1:0] REPLAY = 2'd3;

  reg [N-1:0]  valid;
  reg [N-1:0]  wbp;
  reg [N-1:0]  nonempty;
  reg [N-1:0]  rearm;
  reg [1:0]    state [0:N-1];
  reg [15:0]   window [0:N-1];
  reg [15:0]   victim [0:N-1];
  reg [1:0]    way [0:N-1];
  reg [5:0]    head [0:N-1];
  reg [5:0]    tail [0:N-1];
  reg [1:0]    inflight [0:N-1];
  reg [N-1:0]  release_q;
  reg [5:0]    release_count_q;

  wire [N-1:0] release_now;
  wire [N-1:0] leaving;
  wire [N-1:0] elig0;
  wire [N-1:0] elig1;

  reg [1:0]  pk_valid;
  reg [5:0]  pk_entry [0:1];
  reg [5:0]  pk_index [0:1];
  reg [1:0]  rp_valid;
  reg [1:0]  rp_wbp;
  reg [5:0]  rp_entry [0:1];
  reg [5:0]  rp_index [0:1];
  reg [15:0] rp_window [0:1];
  reg [1:0]  rp_way [0:1];

  genvar e;
  generate
    for (e = 0; e < N; e = e + 1) begin : g_entry
      wire a0 = alloc_valid[0] & (alloc_entry[5:0] == e);
      wire a1 = alloc_valid[1] & (alloc_entry[11:6] == e);
      wire p0 = park_valid[0] & (park_entry[5:0] == e);
      wire p1 = park_valid[1] & (park_entry[11:6] == e);
      wire d0 = done_valid[0] & (done_entry[5:0] == e);
      wire d1 = done_valid[1] & (done_entry[11:6] == e);
      wire f0 = filled_valid[0] & (filled_entry[5:0] == e);
      wire f1 = filled_valid[1] & (filled_entry[11:6] == e);
      wire c0 = clean_valid[0] & (clean_entry[5:0] == e);
      wire c1 = clean_valid[1] & (clean_entry[11:6] == e);
      wire o0 = rp_valid[0] & (rp_entry[0] == e);
      wire o1 = rp_valid[1] & (rp_entry[1] == e);
      wire k0 = pk_valid[0] & (pk_entry[0] == e);
      wire k1 = pk_valid[1] & (pk_entry[1] == e);
      wire g0 = replay_grant[0] & o0;
      wire g1 = replay_grant[1] & o1;
      wire wb_hit = wb_done_valid & (wb_done_entry == e);
      wire issue_hit = fetch_issue_valid & (fetch_issue_entry == e);
      wire data_hit = fetch_data_valid & (fetch_data_entry == e);

      wire park_any = p0 | p1;
      wire [5:0] park_at = p0 ? park_index[5:0] : park_index[11:6];
      wire pop_any = g0 | g1;
      wire [5:0] pop_to = g0 ? pop_next[5:0] : pop_next[11:6];
      wire pop_flush = g0 ? replay_flush[0] : replay_flush[1];
      wire done_any = d0 | d1;
      wire rearm_now = (d0 & done_rearm[0]) | (d1 & done_rearm[1]);
      wire single = head[e] == tail[e];

      // free when the list is drained and nothing can still reach the way
      assign leaving[e] = valid[e] & (state[e] == REPLAY) & ~nonempty[e] & (inflight[e] == 2'd0) & ~wbp[e] & ~rearm[e];
      assign release_now[e] = leaving[e] & ~park_any;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid[e] <= 1'b0;
          wbp[e] <= 1'b0;
          nonempty[e] <= 1'b0;
          rearm[e] <= 1'b0;
          state[e] <= FETCH_WAIT;
          inflight[e] <= 2'd0;
        end else if (a0 | a1) begin
          valid[e] <= 1'b1;
          wbp[e] <= a0 ? alloc_wb[0] : alloc_wb[1];
          nonempty[e] <= a0 ? alloc_park[0] : alloc_park[1];
          rearm[e] <= 1'b0;
          state[e] <= FETCH_WAIT;
          inflight[e] <= 2'd0;
        end else begin
          if (release_now[e]) begin
            valid[e] <= 1'b0;
          end

          if (rearm_now) begin
            wbp[e] <= 1'b1;
          end else if (c0 | c1 | wb_hit) begin
            wbp[e] <= 1'b0;
          end

          if (park_any) begin
            nonempty[e] <= 1'b1;
          end else if (pop_any & single) begin
            nonempty[e] <= 1'b0;
          end

          if (pop_any & pop_flush) begin
            rearm[e] <= 1'b1;
          end else if (rearm_now) begin
            rearm[e] <= 1'b0;
          end

          if (rearm_now) begin
            state[e] <= FETCH_WAIT;
          end else if (issue_hit) begin
            state[e] <= FETCHING;
          end else if (data_hit) begin
            state[e] <= FILL_WAIT;
          end else if (f0 | f1) begin
            state[e] <= REPLAY;
          end

          inflight[e] <= inflight[e] + {1'b0, pop_any} - {1'b0, done_any};
        end
      end

      // list pointers
      always @(posedge clk) begin
        if (a0 | a1) begin
          window[e] <= a0 ? alloc_window[15:0] : alloc_window[31:16];
          victim[e] <= a0 ? alloc_victim[15:0] : alloc_victim[31:16];
          way[e] <= a0 ? alloc_way[1:0] : alloc_way[3:2];
          head[e] <= a0 ? alloc_head[5:0] : alloc_head[11:6];
          tail[e] <= a0 ? alloc_head[5:0] : alloc_head[11:6];
        end else begin
          if (rearm_now) begin
            victim[e] <= window[e];
          end
          if (park_any) begin
            tail[e] <= park_at;
          end
          if (park_any & (~nonempty[e] | (pop_any & single))) begin
            head[e] <= park_at;
          end else if (pop_any) begin
            head[e] <= pop_to;
          end
        end
      end

      assign elig0[e] = valid[e] & ~window[e][0] & (state[e] == REPLAY) & nonempty[e] & ~rearm[e] & ~o0 & ~k0;
      assign elig1[e] = valid[e] & window[e][0] & (state[e] == REPLAY) & nonempty[e] & ~rearm[e] & ~o1 & ~k1;

      assign entry_valid[e] = valid[e];
      assign entry_leaving[e] = leaving[e];
      assign entry_nonempty[e] = nonempty[e];
      assign entry_tail[6*e +: 6] = tail[e];
      assign entry_wbp[e] = wbp[e];
      assign entry_fetch_wait[e] = valid[e] & (state[e] == FETCH_WAIT);
      assign entry_window[16*e +: 16] = window[e];
      assign entry_victim[16*e +: 16] = victim[e];
      assign entry_way[2*e +: 2] = way[e];
    end
  endgenerate

  // set reservations for cycle 1
  genvar q;
  generate
    for (q = 0; q < 3; q = q + 1) begin : g_query
      reg [3:0] ways;
      always @* begin : match_set
        integer k;
        ways = 4'd0;
        for (k = 0; k < N; k = k + 1) begin
          if (valid[k] & (window[k][8:0] == query_set[9*q +: 9])) begin
            ways = ways | (4'd1 << way[k]);
          end
        end
      end
      assign query_ways[4*q +: 4] = ways;
    end
  endgenerate

  // free entries, bank 0 from the bottom and bank 1 from the top
  reg [63:0] free_up;
  reg [63:0] free_down;
  always @* begin : order_free
    integer i;
    free_up = 64'd0;
    free_down = 64'd0;
    for (i = 0; i < N; i = i + 1) begin
      free_up[i] = ~valid[i];
      free_down[i] = ~valid[N - 1 - i];
    end
  end

  wire [6:0] low_found = first_set(free_up);
  wire [6:0] high_found = first_set(free_down);
  wire [5:0] last_entry = N - 1;

  assign free_low = low_found[5:0];
  assign free_high = last_entry - high_found[5:0];

  // replay candidates, one registered per bank
  // the pick is registered with its list head, whose pending fields are read
  // in the next cycle; the entries picked and on offer are left out of the
  // next pick whether or not they are granted, which keeps the grant out of
  // this path and leaves the head of a picked entry unchanged until its offer
  wire [6:0] found0 = first_set({{(64-N){1'b0}}, elig0});
  wire [6:0] found1 = first_set({{(64-N){1'b0}}, elig1});
  wire [5:0] pick0 = found0[5:0];
  wire [5:0] pick1 = found1[5:0];
  wire       seen0 = found0[6];
  wire       seen1 = found1[6];

  always @(posedge clk) begin
    if (!rst_n) begin
      pk_valid <= 2'd0;
    end else begin
      pk_valid <= {seen1, seen0};
    end
    pk_entry[0] <= pick0;
    pk_entry[1] <= pick1;
    pk_index[0] <= head[pick0[IW-1:0]];
    pk_index[1] <= head[pick1[IW-1:0]];
  end

  assign cand_index = {pk_index[1], pk_index[0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      rp_valid <= 2'd0;
    end else begin
      rp_valid <= pk_valid;
    end
    rp_entry[0] <= pk_entry[0];
    rp_entry[1] <= pk_entry[1];
    rp_wbp[0] <= wbp[pk_entry[0][IW-1:0]];
    rp_wbp[1] <= wbp[pk_entry[1][IW-1:0]];
    rp_index[0] <= pk_index[0];
    rp_index[1] <= pk_index[1];
    rp_window[0] <= window[pk_entry[0][IW-1:0]];
    rp_window[1] <= window[pk_entry[1][IW-1:0]];
    rp_way[0] <= way[pk_entry[0][IW-1:0]];
    rp_way[1] <= way[pk_entry[1][IW-1:0]];
  end

  // a replayed flush waits until its entry has no write-back outstanding,
  // since the re-arm reuses the one wb_pending bit and victim field; the bit
  // is taken with the offer, and one that clears meanwhile only delays the
  // flush to its next offer, since no bit can be set while its entry is on
  // offer
  wire [1:0] flush_held = replay_flush & rp_wbp;
  assign replay_valid = rp_valid & ~flush_held;
  assign replay_entry = {rp_entry[1], rp_entry[0]};
  assign replay_index = {rp_index[1], rp_index[0]};
  assign replay_window = {rp_window[1], rp_window[0]};
  assign replay_way = {rp_way[1], rp_way[0]};

  // release history
  reg [5:0] release_sum;
  always @* begin : count_releases
    integer i;
    release_sum = 6'd0;
    for (i = 0; i < N; i = i + 1) begin
      release_sum = release_sum + {5'd0, release_q[i]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      release_q <= {N{1'b0}};
      release_count_q <= 6'd0;
    end else begin
      release_q <= release_now;
      release_count_q <= release_sum;
    end
  end

  assign release_count = release_count_q;

endmodule

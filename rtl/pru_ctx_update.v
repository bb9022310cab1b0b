module pru_ctx_update #(
  parameter BANK = 0
) (
  input           clk,
  input           rst_n,
  input           test_mode,
  input  [51:0]   ctx_base,

  input           s4_valid,
  input  [2:0]    s4_act,
  input  [2:0]    s4_kind,
  input           s4_port,
  input  [1:0]    s4_slot,
  input  [7:0]    s4_slot_hot,
  input  [3:0]    s4_macro_hot,
  input  [15:0]   s4_window,
  input  [15:0]   s4_tag,
  input  [5:0]    s4_entry,
  input  [5:0]    s4_index,
  input  [1:0]    s4_way,
  input           s4_vic_valid,
  input  [15:0]   s4_victim,
  input           s4_from_c5,
  input           s4_from_queue,

  input  [4095:0] slot_data,
  input  [127:0]  fill_context,
  output          fill_take,

  input  [511:0]  ctx_rdata,
  input  [3:0]    ctx_read,
  input  [7:0]    ctx_read_set,
  input           ctx_read_valid,
  output [3:0]    ctx_ce,
  output [3:0]    ctx_we,
  output [31:0]   ctx_addr,
  output [127:0]  ctx_wdata,

  output          pend_ce,
  output          pend_we,
  output [5:0]    pend_addr,
  output [255:0]  pend_lo_wdata,
  output [255:0]  pend_hi_wdata,
  output          pend_release,
  output [5:0]    pend_release_index,
  output          park_release,
  output          park_release_port,
  output [1:0]    park_release_slot,

  output          rsp_valid,
  output          rsp_nack,
  output          rsp_port,
  output [15:0]   rsp_tag,
  output          push_may,
  output          push_may_next,
  output [15:0]   push_sel_next,
  output          push_valid,
  output [1:0]    push_kind,
  output [51:0]   push_addr,
  output [5:0]    push_entry,
  output [127:0]  push_data,
  output [1:0]    push_lane,
  output [15:0]   push_sel,
  output          place_write,
  output          place_index,
  input  [1:0]    place_busy,
  output          nack_release,
  output          nack_release_port,
  output [1:0]    nack_release_slot,
  output          clean_valid,
  output [5:0]    clean_entry,
  output          ret_egress,
  output          ret_ctxq,
  output          ret_rdp,
  output          drained,
  output          record_valid,
  output [23:0]   record_info,

  output          s5_hold,
  output [7:0]    s5_set,
  output [1:0]    s5_way,
  output [7:0]    queue_valid,
  output [63:0]   queue_set,
  output [15:0]   queue_way
);

  localparam [2:0] K_PORT = 3'd0;
  localparam [2:0] K_RPASTE = 3'd2;
  localparam [2:0] K_RFLUSH = 3'd3;
  localparam [2:0] A_HIT = 3'd1;
  localparam [2:0] A_PARK = 3'd2;
  localparam [2:0] A_MISS = 3'd3;
  localparam [2:0] A_FALLOC = 3'd4;
  localparam [2:0] A_REARM = 3'd5;
  localparam [2:0] A_FILL = 3'd6;
  localparam [1:0] E_SLOT = 2'd0;
  localparam [1:0] E_PLACE = 2'd1;
  localparam [1:0] E_WB = 2'd2;
  localparam [0:0] BANK_BIT = BANK;


  // 16-bit add with a parallel-prefix carry, {carry, sum}
  function [16:0] add16;
    input [15:0] a;
    input [15:0] b;
    reg   [15:0] generate_bits;
    reg   [15:0] propagate_bits;
    integer i;
    integer span;
    begin
      generate_bits = a & b;
      propagate_bits = a ^ b;
      for (span = 1; span < 16; span = span * 2) begin
        for (i = 15; i >= span; i = i - 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
        end
      end
      add16 = {generate_bits[15], a ^ b ^ {generate_bits[14:0], 1'b0}};
    end
  endfunction

  // increment with a parallel-prefix carry
  function [31:0] inc32;
    input [31:0] a;
    reg   [31:0] ones;
    integer i;
    integer span;
    begin
      ones = a;
      for (span = 1; span < 32; span = span * 2) begin
        for (i = 31; i >= span; i = i - 1) begin
          ones[i] = ones[i] & ones[i - span];
        end
      end
      inc32 = a ^ {ones[30:0], 1'b1};
    end
  endfunction

  // write queue state
  reg  [7:0]   q_valid;
  reg  [7:0]   q_set [0:7];
  reg  [1:0]   q_way [0:7];
  wire [127:0] q_data [0:7];
  wire [127:0] c5_new;

  // cycle 4: context source
  wire [7:0] set4 = s4_window[8:1];
  // the macro holding the read way comes one-hot from the lookup
  reg [127:0] sram_context;
  always @* begin : select_macro
    integer i;
    sram_context = 128'd0;
    for (i = 0; i < 4; i = i + 1) begin
      sram_context = sram_context | (s4_macro_hot[i] ? ctx_rdata[128*i +: 128] : 128'd0);
    end
  end

  reg [7:0] q_match4;
  always @* begin : match_queue
    integer i;
    for (i = 0; i < 8; i = i + 1) begin
      q_match4[i] = q_valid[i] & (q_set[i] == set4) & (q_way[i] == s4_way);
    end
  end

  reg [127:0] queue_context;
  always @* begin : select_queue
    integer i;
    queue_context = 128'd0;
    for (i = 0; i < 8; i = i + 1) begin
      queue_context = queue_context | (q_match4[i] ? q_data[i] : 128'd0);
    end
  end

  // a fill installs a clean context with the low-credit bit clear
  wire s4_fill = s4_act == A_FILL;
  wire [127:0] fill_clean = {fill_context[127:124], 2'b00, fill_context[121:0]};
  wire [127:0] context4 = s4_fill ? fill_clean :
                          (s4_from_c5 ? c5_new :
                          (s4_from_queue ? queue_context : sram_context));

  assign fill_take = s4_valid & s4_fill;

  // cycle 4: pending pair
  wire park4 = s4_valid & ((s4_act == A_PARK) | (s4_act == A_MISS)) & (s4_kind == K_PORT);
  wire replay4 = s4_valid & ((s4_kind == K_RPASTE) | (s4_kind == K_RFLUSH));
  // the data-queue slot is also registered one-hot, so the wide select
  // starts from flops of its own that can sit beside the data queues
  reg [511:0] park_data;
  always @* begin : select_park
    integer i;
    park_data = 512'd0;
    for (i = 0; i < 8; i = i + 1) begin
      park_data = park_data | (s4_slot_hot[i] ? slot_data[512*i +: 512] : 512'd0);
    end
  end

  assign pend_ce = park4 | (s4_valid & (s4_kind == K_RPASTE));
  assign pend_we = park4;
  assign pend_addr = s4_index;
  assign pend_lo_wdata = park_data[255:0];
  assign pend_hi_wdata = park_data[511:256];
  assign pend_release = replay4;
  assign pend_release_index = s4_index;
  assign park_release = park4;
  assign park_release_port = s4_port;
  assign park_release_slot = s4_slot;

  // stage 5
  wire        s4_victim_read = (s4_act == A_MISS) | (s4_act == A_FALLOC) | (s4_act == A_REARM);
  wire [7:0]  slot_hot4 = ((s4_kind == K_PORT) & (s4_act == A_HIT)) ? s4_slot_hot : 8'd0;
  wire [3:0]  lane_hot4 = (s4_victim_read & s4_vic_valid) ? (4'd1 << s4_victim[1:0]) : 4'd0;
  wire        may_push4 = s4_valid & ((s4_act == A_HIT) | (s4_victim_read & s4_vic_valid));

  // the same push fields a cycle early, for egress's own select register;
  // the place bits are left out, since a replay never loads straight from
  // its push
  assign push_may_next = may_push4;
  assign push_sel_next = {lane_hot4, 4'd0, slot_hot4};
  reg         s5_valid;
  reg [2:0]   s5_act;
  reg [2:0]   s5_kind;
  reg         s5_port;
  reg [1:0]   s5_slot;
  reg [15:0]  s5_window;
  reg [15:0]  s5_tag;
  reg [5:0]   s5_entry;
  reg [1:0]   s5_way_q;
  reg         s5_vic_valid;
  reg [15:0]  s5_victim;
  reg [127:0] s5_context;
  reg [7:0]   s5_slot_hot;
  reg [3:0]   s5_lane_hot;
  reg         s5_replay_hit;
  reg         s5_may_push;

  always @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always @(posedge clk) begin
    s5_act <= s4_act;
    s5_kind <= s4_kind;
    s5_port <= s4_port;
    s5_slot <= s4_slot;
    s5_window <= s4_window;
    s5_tag <= s4_tag;
    s5_entry <= s4_entry;
    s5_way_q <= s4_way;
    s5_vic_valid <= s4_vic_valid;
    s5_victim <= s4_victim;
    s5_context <= context4;
    s5_slot_hot <= slot_hot4;
    s5_lane_hot <= lane_hot4;
    s5_replay_hit <= (s4_kind != K_PORT) & (s4_act == A_HIT);
    s5_may_push <= may_push4;
  end

  // cycle 5: credit and fault check
  wire [45:0] base = s5_context[45:0];
  wire        window_valid = s5_context[46];
  wire [15:0] limit = s5_context[63:48];
  wire [15:0] size = s5_context[79:64];
  wire [15:0] offset = s5_context[103:88];
  wire [15:0] consumed = s5_context[119:104];
  wire [1:0]  fault = s5_context[121:120];
  wire        dirty = s5_context[122];
  wire        read_failed = s5_context[124];

  wire        no_credit = limit == consumed;
  wire        nack = ~window_valid | no_credit;
  wire [1:0]  fault_code = window_valid ? 2'd2 : 2'd1;
  wire        fault_change = nack & (fault != fault_code);
  wire [15:0] offset_step = offset + 16'd1;
  wire [15:0] offset_next = (offset_step == size) ? 16'd0 : offset_step;
  wire [15:0] consumed_next = consumed + 16'd1;
  // carry select on the upper base bits keeps the FIFO address to a 16-bit add
  wire [16:0] slot_low = add16(base[15:0], offset);
  wire [31:0] base_up_wide = inc32({2'd0, base[45:16]});
  wire [29:0] base_up = base_up_wide[29:0];
  wire [45:0] slot_address = {slot_low[16] ? base_up : base[45:16], slot_low[15:0]};

  wire [127:0] acked = {s5_context[127:123], 1'b1, 2'd0, consumed_next, offset_next, s5_context[87:0]};
  wire [127:0] refused = {s5_context[127:123], dirty | (fault_change & ~read_failed), fault_code, s5_context[119:0]};

  wire s5_hit = s5_act == A_HIT;
  wire s5_fill = s5_act == A_FILL;
  wire s5_victim_read = (s5_act == A_MISS) | (s5_act == A_FALLOC) | (s5_act == A_REARM);

  assign c5_new = s5_hit ? (nack ? refused : acked) : s5_context;

  wire ack = s5_valid & s5_hit & ~nack;
  wire write_back = s5_valid & s5_victim_read & s5_vic_valid & dirty;
  wire from_port = s5_kind == K_PORT;

  // responses
  assign rsp_valid = s5_valid & s5_hit;
  assign rsp_nack = nack;
  assign rsp_port = s5_port;
  assign rsp_tag = s5_tag;

  // replay data place
  wire free_place = place_busy[0];
  assign place_write = ack & ~from_port;
  assign place_index = free_place;

  // egress descriptor
  wire [16:0] back_low = add16({2'd0, ctx_base[19:6]}, {2'd0, s5_victim[15:2]});
  // the context table base changes only while the unit is disabled, so its
  // upper half plus one is kept in a register
  reg [31:0] ctx_base_up;
  always @(posedge clk) begin
    ctx_base_up <= inc32(ctx_base[51:20]);
  end

  wire [51:0] back_address = {back_low[14] ? ctx_base_up : ctx_base[51:20], back_low[13:0], ctx_base[5:0]};
  // push_may is registered from cycle 4 and leaves out the dirty bit, so
  // egress steers its payload select from a flop; a clean victim that is
  // not pushed only sends bank 1's push of that cycle through the queue
  assign push_may = s5_may_push;
  assign push_valid = ack | write_back;
  assign push_entry = s5_entry;
  assign push_data = {s5_context[127:123], 1'b0, s5_context[121:0]};
  assign push_lane = s5_victim[1:0];

  // kind, address and payload source
  // These leave out the credit check and the dirty bit, so they come from
  // cycle 4 flops. They only matter for a descriptor that is pushed, and
  // then they are exact: a pushed victim read is a write-back, a pushed
  // replay an ack.
  wire [3:0] place_hot = s5_replay_hit ? (4'd1 << {BANK_BIT, free_place}) : 4'd0;
  assign push_kind = s5_victim_read ? E_WB : (from_port ? E_SLOT : E_PLACE);
  assign push_addr = s5_victim_read ? back_address : {slot_address, 6'd0};
  assign push_sel = {s5_lane_hot, place_hot, s5_slot_hot};

  assign nack_release = s5_valid & s5_hit & nack & from_port;
  assign nack_release_port = s5_port;
  assign nack_release_slot = s5_slot;
  assign clean_valid = s5_valid & s5_victim_read & ~(s5_vic_valid & dirty);
  assign clean_entry = s5_entry;

  // fault record
  assign record_valid = s5_valid & s5_hit & fault_change;
  assign record_info = {2'd0, fault_code, 2'd0, 1'b0, s5_port, s5_window};

  // write queue push, merged with a queued entry of the same set and way
  wire [7:0] set5 = s5_window[8:1];
  wire queue_push = s5_valid & (s5_hit | s5_fill);

  reg [7:0] merge_hot;
  always @* begin : match_merge
    integer i;
    for (i = 0; i < 8; i = i + 1) begin
      merge_hot[i] = q_valid[i] & (q_set[i] == set5) & (q_way[i] == s5_way_q);
    end
  end

  wire merge = |merge_hot;
  wire [7:0] empty = ~q_valid;
  wire [7:0] empty_hot = empty & ~(empty - 8'd1);
  wire [7:0] queue_write = queue_push ? (merge ? merge_hot : empty_hot) : 8'd0;

  assign ret_egress = s5_valid & ~s5_fill & ~push_valid;
  assign ret_rdp = s5_valid & s5_hit & nack & (s5_kind == K_RPASTE);

  // drain candidate, rotating so that a blocked entry does not hold the rest
  // the candidate is chosen a cycle ahead and registered, slot, set and
  // macro alike, so the write data and address take only a select; the next
  // one is the first valid entry after it, else itself if it did not drain,
  // and an entry written in this cycle waits a cycle to be seen
  reg  [2:0] drain_slot;
  reg  [7:0] drain_hot_q;
  reg        drain_any;
  reg  [7:0] drain_set;
  reg  [1:0] drain_macro;

  wire [7:0] other_valid = q_valid & ~(drain_any ? drain_hot_q : 8'd0);
  wire [15:0] valid_twice = {other_valid, other_valid} >> (drain_slot + 3'd1);
  reg  [2:0] other_step;
  reg        other_any;
  always @* begin : find_drain
    integer i;
    other_step = 3'd0;
    other_any = 1'b0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (valid_twice[i]) begin
        other_step = i[2:0];
        other_any = 1'b1;
      end
    end
  end

  wire [2:0] other_slot = drain_slot + 3'd1 + other_step;
  wire [7:0] other_set = q_set[other_slot];
  wire [1:0] other_way = q_way[other_slot];

  // the drain holds off while cycle 3 is in the candidate's set, which takes
  // one compare of registers rather than one for every entry
  wire set_block = ctx_read_valid & (drain_set == ctx_read_set);
  wire drain_ready = drain_any & ~set_block;
  wire drain = drain_ready & ~ctx_read[drain_macro];
  wire [7:0] drain_hot = drain ? drain_hot_q : 8'd0;

  // a merge into the entry that drains in the same cycle leaves it queued
  // with the merged context, so the push keeps its place as a new entry
  // would and only the drain returns one
  wire merge_drained = |(merge_hot & drain_hot);
  assign ret_ctxq = s5_valid & ~(queue_push & ~(merge & ~merge_drained));

  always @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 8'd0;
      drain_slot <= 3'd0;
      drain_hot_q <= 8'd1;
      drain_any <= 1'b0;
    end else begin
      q_valid <= (q_valid & ~drain_hot) | queue_write;
      if (other_any) begin
        drain_slot <= other_slot;
        drain_hot_q <= 8'd1 << other_slot;
        drain_any <= 1'b1;
      end else begin
        drain_any <= drain_any & ~drain;
      end
    end
  end

  always @(posedge clk) begin
    if (other_any) begin
      drain_set <= other_set;
      drain_macro <= other_way + other_set[1:0];
    end
  end

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_queue
      wire gclk;
      reg [127:0] data;

      pru_clock_gate u_gate (
        .clk     (clk),
        .en      (queue_write[g]),
        .test_en (test_mode),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        data <= c5_new;
      end

      always @(posedge clk) begin
        if (queue_write[g]) begin
          q_set[g] <= set5;
          q_way[g] <= s5_way_q;
        end
      end

      assign q_data[g] = data;
      assign queue_set[8*g +: 8] = q_set[g];
      assign queue_way[2*g +: 2] = q_way[g];
    end
  endgenerate

  assign drained = drain;
  assign queue_valid = q_valid;
  assign s5_hold = s5_valid & (s5_hit | s5_fill);
  assign s5_set = set5;
  assign s5_way = s5_way_q;

  // context srams, reads first
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_macro
      // the enable takes the drain before the read check, which leaves the
      // read out of the write's gating, as a read wins the macro anyway
      wire write_ready = drain_ready & (drain_macro == m);
      assign ctx_ce[m] = ctx_read[m] | write_ready;
      assign ctx_we[m] = write_ready & ~ctx_read[m];
      assign ctx_addr[8*m +: 8] = ctx_read[m] ? ctx_read_set : drain_set;
    end
  endgenerate

  reg [127:0] drain_data;
  always @* begin : select_drain
    integer i;
    drain_data = 128'd0;
    for (i = 0; i < 8; i = i + 1) begin
      drain_data = drain_data | (drain_hot_q[i] ? q_data[i] : 128'd0);
    end
  end

  assign ctx_wdata = drain_data;

endmodule

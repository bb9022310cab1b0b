module pru_lookup #(
  parameter BANK = 0,
  parameter MISS_ENTRIES = 32
) (
  input                        clk,
  input                        rst_n,

  input                        s2_valid,
  input      [2:0]             s2_kind,
  input                        s2_port,
  input      [1:0]             s2_slot,
  input      [15:0]            s2_window,
  input      [15:0]            s2_tag,
  input      [5:0]             s2_entry,
  input      [5:0]             s2_index,
  input      [1:0]             s2_way,
  input                        s2_full,
  input      [7:0]             beat2_held,
  output                       cancel_valid,
  output                       cancel_port,
  output     [1:0]             cancel_slot,
  input      [127:0]           tag_rdata,

  input      [MISS_ENTRIES-1:0]    entry_valid,
  input      [MISS_ENTRIES*16-1:0] entry_window,
  input      [MISS_ENTRIES*2-1:0]  entry_way,
  input      [MISS_ENTRIES-1:0]    entry_leaving,
  input      [MISS_ENTRIES-1:0]    entry_nonempty,
  input      [MISS_ENTRIES*6-1:0]  entry_tail,
  input      [5:0]             free_entry,
  input      [5:0]             free_index,

  output                       s3_may_alloc,
  output     [7:0]             s3_set,

  output                       alloc_valid,
  output     [15:0]            alloc_window,
  output     [1:0]             alloc_way,
  output     [15:0]            alloc_victim,
  output                       alloc_wb,
  output                       alloc_park,
  output                       park_valid,
  output     [5:0]             park_entry,
  output                       link_valid,
  output     [5:0]             link_tail,
  output                       pend_alloc,
  output                       pend_flush,
  output                       pend_port,
  output     [15:0]            pend_tag,
  output                       done_valid,
  output     [5:0]             done_entry,
  output                       done_rearm,
  output                       filled_valid,
  output     [5:0]             filled_entry,
  output                       ret_miss,
  output                       ret_pend,
  output                       ret_rsp,
  output                       ret_rsp_port,

  input                        s5_hold,
  input      [7:0]             s5_set,
  input      [1:0]             s5_way,
  input      [7:0]             queue_valid,
  input      [63:0]            queue_set,
  input      [15:0]            queue_way,
  output     [3:0]             ctx_read,
  output     [7:0]             ctx_read_set,
  output                       ctx_read_valid,

  output reg                   s4_valid,
  output reg [2:0]             s4_act,
  output reg [2:0]             s4_kind,
  output reg                   s4_port,
  output reg [1:0]             s4_slot,
  output reg [7:0]             s4_slot_hot,
  output reg [3:0]             s4_macro_hot,
  output reg [15:0]            s4_window,
  output reg [15:0]            s4_tag,
  output reg [5:0]             s4_entry,
  output reg [5:0]             s4_index,
  output reg [1:0]             s4_way,
  output reg                   s4_vic_valid,
  output reg [15:0]            s4_victim,
  output reg                   s4_from_c5,
  output reg                   s4_from_queue
);

  localparam N = MISS_ENTRIES;
  localparam [2:0] K_PORT = 3'd0;
  localparam [2:0] K_FLUSH = 3'd1;
  localparam [2:0] K_RPASTE = 3'd2;
  localparam [2:0] K_RFLUSH = 3'd3;
  localparam [2:0] K_FILL = 3'd4;
  localparam [2:0] A_NONE = 3'd0;
  localparam [2:0] A_HIT = 3'd1;
  localparam [2:0] A_PARK = 3'd2;
  localparam [2:0] A_MISS = 3'd3;
  localparam [2:0] A_FALLOC = 3'd4;
  localparam [2:0] A_REARM = 3'd5;
  localparam [2:0] A_FILL = 3'd6;
  localparam [0:0] BANK_BIT = BANK;

  // way w of set s lives in macro (w + s) mod 4
  function [3:0] to_macros;
    input [3:0] ways;
    input [1:0] set_low;
    begin
      case (set_low)
        2'd0: to_macros = ways;
        2'd1: to_macros = {ways[2:0], ways[3]};
        2'd2: to_macros = {ways[1:0], ways[3:2]};
        default: to_macros = {ways[0], ways[3:1]};
      endcase
    end
  endfunction


  // cycle 2: beat gap, full set and entry matches
  wire beat2_now = beat2_held[{s2_port, s2_slot}];
  assign cancel_valid = s2_valid & (s2_kind == K_PORT) & (~beat2_now | s2_full);
  assign cancel_port = s2_port;
  assign cancel_slot = s2_slot;

  // an entry that may be released in this cycle is left out here; if the
  // lookup ahead parks on it, it stays and cycle 3 adds it back
  reg [N-1:0] set_match_now;
  reg [N-1:0] win_match_now;
  reg [3:0]   reserved_now;
  reg         found_now;
  reg [5:0]   found_entry_now;
  reg [1:0]   found_way_now;
  reg         found_nonempty_now;
  reg [5:0]   found_tail_now;
  always @* begin : match_entries
    integer i;
    reserved_now = 4'd0;
    found_now = 1'b0;
    found_entry_now = 6'd0;
    found_way_now = 2'd0;
    found_nonempty_now = 1'b0;
    found_tail_now = 6'd0;
    for (i = 0; i < N; i = i + 1) begin
      set_match_now[i] = entry_valid[i] & ~entry_leaving[i] & (entry_window[16*i +: 9] == s2_window[8:0]);
      win_match_now[i] = set_match_now[i] & (entry_window[16*i+9 +: 7] == s2_window[15:9]);
      reserved_now = reserved_now | (set_match_now[i] ? (4'd1 << entry_way[2*i +: 2]) : 4'd0);
      found_now = found_now | win_match_now[i];
      found_entry_now = found_entry_now | (win_match_now[i] ? i[5:0] : 6'd0);
      found_way_now = found_way_now | (win_match_now[i] ? entry_way[2*i +: 2] : 2'd0);
      found_nonempty_now = found_nonempty_now | (win_match_now[i] & entry_nonempty[i]);
      found_tail_now = found_tail_now | (win_match_now[i] ? entry_tail[6*i +: 6] : 6'd0);
    end
  end

  // context macro reads for cycle 3
  // A port or flush lookup reads every valid way that is not reserved, which
  // holds the hit way and any victim that needs a write-back, so the reads
  // are known from the tag valid bits in cycle 2 and registered. A way that
  // the lookup one ahead reserves meanwhile is read as well. Data from a
  // read that is not needed is never used.
  wire [3:0] tag_valid_now = {tag_rdata[103], tag_rdata[71], tag_rdata[39], tag_rdata[7]};
  wire s2_lookup = (s2_kind == K_PORT) | (s2_kind == K_FLUSH);
  wire s2_replay = (s2_kind == K_RPASTE) | (s2_kind == K_RFLUSH);
  wire [3:0] ways_now = s2_lookup ? (tag_valid_now & ~reserved_now) : (s2_replay ? (4'd1 << s2_way) : 4'd0);

  wire [3:0] macros_now = to_macros(ways_now, s2_window[2:1]);

  reg        s3_valid;
  reg [3:0]  s3_read;
  reg [2:0]  s3_kind;
  reg        s3_port;
  reg [1:0]  s3_slot;
  reg [15:0] s3_window;
  reg [15:0] s3_tag;
  reg [5:0]  s3_entry;
  reg [5:0]  s3_index;
  reg [1:0]  s3_way;
  reg [31:0] s3_tags;
  reg [3:0]  s3_reserved;
  reg        s3_found;
  reg [5:0]  s3_found_entry;
  reg [1:0]  s3_found_way;
  reg        s3_found_nonempty;
  reg [5:0]  s3_found_tail;
  reg        s3_same_window;
  reg        s3_same_set;

  always @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_read <= 4'd0;
    end else begin
      s3_valid <= s2_valid & ~cancel_valid;
      s3_read <= (s2_valid & ~cancel_valid) ? macros_now : 4'd0;
    end
  end

  always @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_port <= s2_port;
    s3_slot <= s2_slot;
    s3_window <= s2_window;
    s3_tag <= s2_tag;
    s3_entry <= s2_entry;
    s3_index <= s2_index;
    s3_way <= s2_way;
    s3_tags <= {tag_rdata[103:96], tag_rdata[71:64], tag_rdata[39:32], tag_rdata[7:0]};
    s3_reserved <= reserved_now;
    s3_found <= found_now;
    s3_found_entry <= found_entry_now;
    s3_found_way <= found_way_now;
    s3_found_nonempty <= found_nonempty_now;
    s3_found_tail <= found_tail_now;
    s3_same_window <= s2_window == s3_window;
    s3_same_set <= s2_window[8:0] == s3_window[8:0];
  end

  assign s3_may_alloc = s3_valid & ((s3_kind == K_PORT) | (s3_kind == K_FLUSH));
  assign s3_set = s3_window[8:1];

  // cycle 3: the fixed cycle
  // the lookup one ahead in this bank may have allocated an entry or kept
  // one alive by parking on it, after this lookup's matches were formed
  reg       prev_claim;
  reg [5:0] prev_entry;
  reg [1:0] prev_way;
  reg       prev_linked;
  reg [5:0] prev_index;

  wire [7:0] set = s3_window[8:1];
  wire prev_window_hit = prev_claim & s3_same_window;
  wire prev_set_hit = prev_claim & s3_same_set;

  wire [3:0] reserved = s3_reserved | (prev_set_hit ? (4'd1 << prev_way) : 4'd0);
  wire has_entry = s3_found | prev_window_hit;
  wire [5:0] entry_found = prev_window_hit ? prev_entry : s3_found_entry;
  wire [1:0] entry_found_way = prev_window_hit ? prev_way : s3_found_way;

  // tag compare
  wire [3:0] tag_valid;
  wire [3:0] tag_equal;
  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      assign tag_valid[w] = s3_tags[8*w+7];
      assign tag_equal[w] = s3_tags[8*w+7] & (s3_tags[8*w +: 7] == s3_window[15:9]);
    end
  endgenerate

  wire [3:0] hit_ways = tag_equal & ~reserved;
  wire hit = |hit_ways;
  wire [1:0] hit_way = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};

  // victim: lowest invalid free way, else round robin over free ways
  reg [1:0] turn;
  wire [3:0] empty_ways = ~tag_valid & ~reserved;
  wire [3:0] free_ways = ~reserved;
  reg  [3:0] free_turned;
  always @* begin
    case (turn)
      2'd0: free_turned = free_ways;
      2'd1: free_turned = {free_ways[0], free_ways[3:1]};
      2'd2: free_turned = {free_ways[1:0], free_ways[3:2]};
      default: free_turned = {free_ways[2:0], free_ways[3]};
    endcase
  end
  wire [1:0] empty_pick = empty_ways[0] ? 2'd0 : (empty_ways[1] ? 2'd1 : (empty_ways[2] ? 2'd2 : 2'd3));
  wire [1:0] turn_step = free_turned[0] ? 2'd0 : (free_turned[1] ? 2'd1 : (free_turned[2] ? 2'd2 : 2'd3));
  wire use_empty = |empty_ways;
  wire [1:0] victim_way = use_empty ? empty_pick : turn + turn_step;
  wire victim_valid = tag_valid[victim_way];
  wire [6:0] victim_tag = s3_tags[8*victim_way +: 7];
  wire [15:0] victim_window = {victim_tag, set, BANK_BIT};

  // decision
  wire is_port = s3_kind == K_PORT;
  wire is_flush = s3_kind == K_FLUSH;
  wire is_replay = (s3_kind == K_RPASTE) | (s3_kind == K_RFLUSH);

  reg [2:0] act;
  always @* begin
    case (s3_kind)
      K_PORT: act = has_entry ? A_PARK : (hit ? A_HIT : A_MISS);
      K_FLUSH: act = has_entry ? A_PARK : (hit ? A_FALLOC : A_NONE);
      K_RPASTE: act = A_HIT;
      K_RFLUSH: act = A_REARM;
      K_FILL: act = A_FILL;
      default: act = A_NONE;
    endcase
  end

  wire act_miss = act == A_MISS;
  wire act_falloc = act == A_FALLOC;
  wire act_park = act == A_PARK;

  assign alloc_valid = s3_valid & (act_miss | act_falloc);
  assign alloc_window = s3_window;
  assign alloc_way = act_miss ? victim_way : hit_way;
  assign alloc_victim = act_miss ? victim_window : s3_window;
  assign alloc_wb = act_miss ? victim_valid : 1'b1;
  assign alloc_park = act_miss;
  assign park_valid = s3_valid & act_park;
  assign park_entry = entry_found;

  // list link of a park
  // The tail and list flag come from cycle 2, or from the lookup one ahead
  // when it parked on the same entry. A replay that empties the list in
  // cycle 2 leaves the flag set, which only writes the link of the popped
  // pending entry, whose link is never read again.
  assign link_valid = park_valid & (prev_window_hit ? prev_linked : s3_found_nonempty);
  assign link_tail = prev_window_hit ? prev_index : s3_found_tail;
  assign pend_alloc = s3_valid & (act_park | act_miss);
  assign pend_flush = is_flush;
  assign pend_port = s3_port;
  assign pend_tag = s3_tag;
  assign done_valid = s3_valid & is_replay;
  assign done_entry = s3_entry;
  assign done_rearm = s3_kind == K_RFLUSH;
  assign filled_valid = s3_valid & (s3_kind == K_FILL);
  assign filled_entry = s3_entry;
  assign ret_miss = s3_valid & (is_port | is_flush) & ~(act_miss | act_falloc);
  assign ret_pend = s3_valid & (is_port | is_flush) & ~(act_park | act_miss);
  assign ret_rsp = s3_valid & is_port & (act_park | act_miss);
  assign ret_rsp_port = s3_port;

  // context read or forward
  // the forward matches are formed for every way and then picked by the
  // read way, one-hot, so the tag compare meets them only at the end
  wire s4_hold = s4_valid & ((s4_act == A_HIT) | (s4_act == A_FILL));
  wire [1:0] read_way = is_replay ? s3_way : (act_miss ? victim_way : hit_way);
  wire [3:0] replay_hot = 4'd1 << s3_way;
  wire [3:0] read_hot = is_replay ? replay_hot : (act_miss ? (4'd1 << victim_way) : hit_ways);

  reg [3:0] near_c4;
  reg [3:0] near_c5;
  reg [3:0] near_queue;
  always @* begin : match_forward
    integer i;
    integer k;
    for (i = 0; i < 4; i = i + 1) begin
      near_c4[i] = s4_hold & (s4_window[8:1] == set) & (s4_way == i[1:0]);
      near_c5[i] = s5_hold & (s5_set == set) & (s5_way == i[1:0]);
      near_queue[i] = 1'b0;
      for (k = 0; k < 8; k = k + 1) begin
        near_queue[i] = near_queue[i] | (queue_valid[k] & (queue_set[8*k +: 8] == set) & (queue_way[2*k +: 2] == i[1:0]));
      end
    end
  end

  wire fwd_c4 = |(near_c4 & read_hot);
  wire fwd_c5 = |(near_c5 & read_hot);
  wire fwd_queue = |(near_queue & read_hot);

  assign ctx_read = s3_read;
  assign ctx_read_set = set;
  assign ctx_read_valid = s3_valid;

  // stage 4
  always @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      prev_claim <= 1'b0;
      prev_linked <= 1'b0;
      turn <= 2'd0;
    end else begin
      s4_valid <= s3_valid;
      prev_claim <= alloc_valid | park_valid;
      prev_linked <= pend_alloc;
      if (s3_valid & act_miss & ~use_empty) begin
        turn <= victim_way + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    prev_entry <= act_park ? entry_found : free_entry;
    prev_way <= act_park ? entry_found_way : alloc_way;
    prev_index <= free_index;
    s4_act <= act;
    s4_kind <= s3_kind;
    s4_port <= s3_port;
    s4_slot <= s3_slot;
    s4_slot_hot <= 8'd1 << {s3_port, s3_slot};
    s4_macro_hot <= to_macros(read_hot, set[1:0]);
    s4_window <= s3_window;
    s4_tag <= s3_tag;
    s4_entry <= (act_miss | act_falloc) ? free_entry : (act_park ? entry_found : s3_entry);
    s4_index <= is_replay ? s3_index : free_index;
    s4_way <= (s3_kind == K_FILL) ? s3_way : read_way;
    s4_vic_valid <= act_miss ? victim_valid : 1'b1;
    s4_victim <= act_miss ? victim_window : s3_window;
    s4_from_c5 <= fwd_c4;
    s4_from_queue <= ~fwd_c4 & (fwd_c5 | fwd_queue);
  end

endmodule

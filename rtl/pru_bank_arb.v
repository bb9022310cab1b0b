module pru_bank_arb #(
  parameter BANK = 0
) (
  input             clk,
  input             rst_n,
  output            init_done,

  input             p0_valid,
  input      [15:0] p0_window,
  input      [15:0] p0_tag,
  input      [1:0]  p0_slot,
  input      [3:0]  p0_ways,
  input             p0_hold,
  output            p0_grant,
  input             p1_valid,
  input      [15:0] p1_window,
  input      [15:0] p1_tag,
  input      [1:0]  p1_slot,
  input      [3:0]  p1_ways,
  input             p1_hold,
  output            p1_grant,
  output     [1:0]  full_hold,

  input             flush_valid,
  input      [15:0] flush_window,
  input      [3:0]  flush_ways,
  output            flush_grant,

  input             replay_valid,
  input      [5:0]  replay_entry,
  input      [5:0]  replay_index,
  input      [15:0] replay_window,
  input      [1:0]  replay_way,
  input             replay_flush,
  input             replay_port,
  input      [15:0] replay_tag,
  output            replay_grant,

  input             fill_valid,
  input      [5:0]  fill_entry,
  input      [15:0] fill_window,
  input      [1:0]  fill_way,
  output            fill_grant,

  input      [6:0]  avail,
  output     [6:0]  take,

  input             s3_may_alloc,
  input      [7:0]  s3_set,

  output     [3:0]  tag_ce,
  output     [3:0]  tag_we,
  output     [7:0]  tag_addr,
  output     [31:0] tag_wdata,

  output reg        s2_valid,
  output reg [2:0]  s2_kind,
  output reg        s2_port,
  output reg [1:0]  s2_slot,
  output reg [15:0] s2_window,
  output reg [15:0] s2_tag,
  output reg [5:0]  s2_entry,
  output reg [5:0]  s2_index,
  output reg [1:0]  s2_way,
  output reg        s2_full
);

  localparam [2:0] K_PORT = 3'd0;
  localparam [2:0] K_FLUSH = 3'd1;
  localparam [2:0] K_RPASTE = 3'd2;
  localparam [2:0] K_RFLUSH = 3'd3;
  localparam [2:0] K_FILL = 3'd4;
  localparam [0:0] BANK_BIT = BANK;

  // tag clear after reset
  reg [7:0] clear_addr;
  reg       clear_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_addr <= 8'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_addr <= clear_addr + 8'd1;
      clear_done <= clear_addr == 8'd255;
    end
  end

  assign init_done = clear_done;

  // sets with four reservations, lookups in cycles 2 and 3 included
  // a port request is not held for its set here but cancelled in cycle 2,
  // which keeps the miss-entry query out of the grant; the flush uses a
  // flag registered a cycle ahead that also counts this cycle's grant
  wire s2_may_alloc = s2_valid & ((s2_kind == K_PORT) | (s2_kind == K_FLUSH));

  function set_full;
    input [3:0] ways;
    input [7:0] set;
    input       c2_alloc;
    input [7:0] c2_set;
    input       c3_alloc;
    input [7:0] c3_set;
    reg   [2:0] count;
    begin
      count = {2'd0, ways[0]} + {2'd0, ways[1]} + {2'd0, ways[2]} + {2'd0, ways[3]} +
              {2'd0, c2_alloc & (c2_set == set)} + {2'd0, c3_alloc & (c3_set == set)};
      set_full = count >= 3'd4;
    end
  endfunction

  wire p0_full = set_full(p0_ways, p0_window[8:1], s2_may_alloc, s2_window[8:1], s3_may_alloc, s3_set);
  wire p1_full = set_full(p1_ways, p1_window[8:1], s2_may_alloc, s2_window[8:1], s3_may_alloc, s3_set);
  reg flush_full_q;
  reg flush_seen;

  // candidates that may issue
  wire avail_miss = avail[0];
  wire avail_pend = avail[1];
  wire avail_egress = avail[2];
  wire avail_ctxq = avail[3];
  wire avail_rsp0 = avail[4];
  wire avail_rsp1 = avail[5];
  wire avail_rdp = avail[6];
  wire avail_new = avail_miss & avail_pend & avail_egress & avail_ctxq;
  wire replay_rsp = replay_port ? avail_rsp1 : avail_rsp0;

  wire ok_fill = fill_valid & avail_ctxq;
  wire ok_replay = replay_valid & avail_egress & avail_ctxq & (replay_flush | (replay_rsp & avail_rdp));
  wire want_flush = flush_valid & flush_seen & (flush_window[0] == BANK_BIT) & ~flush_full_q;
  wire want_p0 = p0_valid & ~p0_hold & (p0_window[0] == BANK_BIT);
  wire want_p1 = p1_valid & ~p1_hold & (p1_window[0] == BANK_BIT);
  wire ok_flush = want_flush & avail_new;
  wire ok_p0 = want_p0 & avail_new & avail_rsp0;
  wire ok_p1 = want_p1 & avail_new & avail_rsp1;

  // fill, replay, flush, then the ports in turn
  // the turn goes by the requests alone, so a port whose response queue is
  // full keeps its turn; the tag address then waits on no reservation
  // count, which in bank 1 hangs on bank 0's grant
  reg port_turn;
  wire serving = clear_done;
  wire above_ports = ok_fill | ok_replay | ok_flush;
  wire pick_p1 = want_p1 & (~want_p0 | port_turn);
  wire g_fill = serving & ok_fill;
  wire g_replay = serving & ok_replay & ~ok_fill;
  wire g_flush = serving & ok_flush & ~ok_fill & ~ok_replay;
  wire g_p0 = serving & ok_p0 & ~above_ports & ~pick_p1;
  wire g_p1 = serving & ok_p1 & ~above_ports & pick_p1;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_turn <= 1'b0;
    end else if (g_p0 | g_p1) begin
      port_turn <= g_p0;
    end
  end

  // the cancel of a port paste to a full set, registered per port at the grant
  reg [1:0] s2_hold;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_hold <= 2'd0;
    end else begin
      s2_hold <= {g_p1 & p1_full, g_p0 & p0_full};
    end
  end

  assign full_hold = s2_hold;

  assign p0_grant = g_p0;
  assign p1_grant = g_p1;
  assign flush_grant = g_flush;
  assign replay_grant = g_replay;
  assign fill_grant = g_fill;

  wire g_new = g_p0 | g_p1 | g_flush;
  wire replay_paste = g_replay & ~replay_flush;
  assign take[0] = g_new;
  assign take[1] = g_new;
  assign take[2] = g_new | g_replay;
  assign take[3] = g_new | g_replay | g_fill;
  assign take[4] = g_p0 | (replay_paste & ~replay_port);
  assign take[5] = g_p1 | (replay_paste & replay_port);
  assign take[6] = replay_paste;

  // tag srams
  wire [3:0] fill_hot = 4'd1 << fill_way;

  // the address follows the requests rather than the grants, and a read is
  // made for any request, granted or not, since a read that no lookup
  // follows is harmless; only a fill's write waits on its grant
  wire read_any = want_flush | want_p0 | want_p1;
  wire [7:0] read_set = want_flush ? flush_window[8:1] : (pick_p1 ? p1_window[8:1] : p0_window[8:1]);

  assign tag_ce = ~clear_done ? 4'hf : (ok_fill ? fill_hot : {4{read_any}});
  assign tag_we = ~clear_done ? 4'hf : (g_fill ? fill_hot : 4'h0);
  assign tag_addr = ~clear_done ? clear_addr : (ok_fill ? fill_window[8:1] : read_set);
  assign tag_wdata = (~clear_done | ~g_fill) ? 32'd0 : {24'd0, 1'b1, fill_window[15:9]};

  // flush set check for the next cycle
  // the flag is formed from this cycle's entries, lookups and grant, so it
  // can only overcount; a flush window seen for the first time waits a cycle
  wire [7:0] flush_set = flush_window[8:1];
  wire grant_here = g_new & (read_set == flush_set);
  wire c2_here = s2_may_alloc & (s2_window[8:1] == flush_set);
  wire c3_here = s3_may_alloc & (s3_set == flush_set);
  wire [2:0] flush_count = {2'd0, flush_ways[0]} + {2'd0, flush_ways[1]} + {2'd0, flush_ways[2]} + {2'd0, flush_ways[3]} +
                           {2'd0, grant_here} + {2'd0, c2_here} + {2'd0, c3_here};

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
      flush_full_q <= 1'b0;
    end else begin
      flush_seen <= flush_valid & ~g_flush;
      flush_full_q <= (flush_count >= 3'd4);
    end
  end

  // stage 2
  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= g_new | g_replay | g_fill;
    end
  end

  always @(posedge clk) begin
    s2_full <= g_p1 ? p1_full : p0_full;
  end

  always @(posedge clk) begin
    if (g_fill) begin
      s2_kind <= K_FILL;
      s2_window <= fill_window;
      s2_entry <= fill_entry;
      s2_way <= fill_way;
    end else if (g_replay) begin
      s2_kind <= replay_flush ? K_RFLUSH : K_RPASTE;
      s2_port <= replay_port;
      s2_window <= replay_window;
      s2_tag <= replay_tag;
      s2_entry <= replay_entry;
      s2_index <= replay_index;
      s2_way <= replay_way;
    end else if (g_flush) begin
      s2_kind <= K_FLUSH;
      s2_window <= flush_window;
    end else if (g_p0) begin
      s2_kind <= K_PORT;
      s2_port <= 1'b0;
      s2_slot <= p0_slot;
      s2_window <= p0_window;
      s2_tag <= p0_tag;
    end else if (g_p1) begin
      s2_kind <= K_PORT;
      s2_port <= 1'b1;
      s2_slot <= p1_slot;
      s2_window <= p1_window;
      s2_tag <= p1_tag;
    end
  end

endmodule

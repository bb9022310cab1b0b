module pru_reserve #(
  parameter MISS_ENTRIES = 32
) (
  input        clk,
  input        rst_n,

  // takes and availability, bit order {rdp, rsp1, rsp0, ctxq, egress, pend, miss}
  input  [6:0] take0,
  input  [6:0] take1,
  output [6:0] avail0,
  output [6:0] avail1,

  input  [1:0] cancel_valid,
  input  [1:0] cancel_port,
  input  [1:0] ret_miss,
  input  [1:0] ret_pend,
  input  [1:0] ret_rsp,
  input  [1:0] ret_rsp_port,
  input  [1:0] ret_egress,
  input  [1:0] ret_ctxq,
  input  [1:0] ret_rdp,

  input  [5:0] release_count,
  input  [1:0] pend_freed,
  input        egress_left,
  input  [1:0] ctxq_drained,
  input  [1:0] rsp_left,
  input  [1:0] place_freed,

  input  [5:0] near_threshold,
  output       pend_full,
  output       pend_near,
  output       miss_full,
  output       miss_near
);

  localparam [6:0] MISS_RESET = MISS_ENTRIES[6:0];

  reg [6:0] miss;
  reg [6:0] pend0;
  reg [6:0] pend1;
  reg [3:0] egress;
  reg [3:0] ctxq0;
  reg [3:0] ctxq1;
  reg [3:0] rsp0;
  reg [3:0] rsp1;
  reg [1:0] rdp0;
  reg [1:0] rdp1;

  // returns
  // every return and free is registered first, which keeps the late
  // pipeline decisions out of the counter adders; a resource then comes back
  // one cycle later
  reg [1:0] cancel_q;
  reg [1:0] cancel_port_q;
  reg [1:0] ret_miss_q;
  reg [1:0] ret_pend_q;
  reg [1:0] ret_rsp_q;
  reg [1:0] ret_rsp_port_q;
  reg [1:0] ret_egress_q;
  reg [1:0] ret_ctxq_q;
  reg [1:0] ret_rdp_q;
  reg [1:0] pend_freed_q;
  reg       egress_left_q;
  reg [1:0] ctxq_drained_q;
  reg [1:0] rsp_left_q;
  reg [1:0] place_freed_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      cancel_q <= 2'd0;
      ret_miss_q <= 2'd0;
      ret_pend_q <= 2'd0;
      ret_rsp_q <= 2'd0;
      ret_egress_q <= 2'd0;
      ret_ctxq_q <= 2'd0;
      ret_rdp_q <= 2'd0;
      pend_freed_q <= 2'd0;
      egress_left_q <= 1'b0;
      ctxq_drained_q <= 2'd0;
      rsp_left_q <= 2'd0;
      place_freed_q <= 2'd0;
    end else begin
      cancel_q <= cancel_valid;
      ret_miss_q <= ret_miss;
      ret_pend_q <= ret_pend;
      ret_rsp_q <= ret_rsp;
      ret_egress_q <= ret_egress;
      ret_ctxq_q <= ret_ctxq;
      ret_rdp_q <= ret_rdp;
      pend_freed_q <= pend_freed;
      egress_left_q <= egress_left;
      ctxq_drained_q <= ctxq_drained;
      rsp_left_q <= rsp_left;
      place_freed_q <= place_freed;
    end
    cancel_port_q <= cancel_port;
    ret_rsp_port_q <= ret_rsp_port;
  end

  wire [2:0] miss_back = {2'd0, cancel_q[0]} + {2'd0, cancel_q[1]} +
                         {2'd0, ret_miss_q[0]} + {2'd0, ret_miss_q[1]};
  wire [2:0] egress_back = {2'd0, cancel_q[0]} + {2'd0, cancel_q[1]} +
                           {2'd0, ret_egress_q[0]} + {2'd0, ret_egress_q[1]} + {2'd0, egress_left_q};
  wire [2:0] rsp0_back = {2'd0, cancel_q[0] & ~cancel_port_q[0]} + {2'd0, cancel_q[1] & ~cancel_port_q[1]} +
                         {2'd0, ret_rsp_q[0] & ~ret_rsp_port_q[0]} + {2'd0, ret_rsp_q[1] & ~ret_rsp_port_q[1]} +
                         {2'd0, rsp_left_q[0]};
  wire [2:0] rsp1_back = {2'd0, cancel_q[0] & cancel_port_q[0]} + {2'd0, cancel_q[1] & cancel_port_q[1]} +
                         {2'd0, ret_rsp_q[0] & ret_rsp_port_q[0]} + {2'd0, ret_rsp_q[1] & ret_rsp_port_q[1]} +
                         {2'd0, rsp_left_q[1]};
  wire [1:0] pend0_back = {1'b0, cancel_q[0]} + {1'b0, ret_pend_q[0]} + {1'b0, pend_freed_q[0]};
  wire [1:0] pend1_back = {1'b0, cancel_q[1]} + {1'b0, ret_pend_q[1]} + {1'b0, pend_freed_q[1]};
  wire [1:0] ctxq0_back = {1'b0, cancel_q[0]} + {1'b0, ret_ctxq_q[0]} + {1'b0, ctxq_drained_q[0]};
  wire [1:0] ctxq1_back = {1'b0, cancel_q[1]} + {1'b0, ret_ctxq_q[1]} + {1'b0, ctxq_drained_q[1]};
  wire [1:0] rdp0_back = {1'b0, ret_rdp_q[0]} + {1'b0, place_freed_q[0]};
  wire [1:0] rdp1_back = {1'b0, ret_rdp_q[1]} + {1'b0, place_freed_q[1]};

  // counts before this cycle's takes; the takes only pick one of them
  wire [6:0] miss_base = miss + {4'd0, miss_back} + {1'b0, release_count};
  wire [6:0] pend0_base = pend0 + {5'd0, pend0_back};
  wire [6:0] pend1_base = pend1 + {5'd0, pend1_back};
  wire [3:0] egress_base = egress + {1'b0, egress_back};
  wire [3:0] ctxq0_base = ctxq0 + {2'd0, ctxq0_back};
  wire [3:0] ctxq1_base = ctxq1 + {2'd0, ctxq1_back};
  wire [3:0] rsp0_base = rsp0 + {1'b0, rsp0_back};
  wire [3:0] rsp1_base = rsp1 + {1'b0, rsp1_back};
  wire [1:0] rdp0_base = rdp0 + rdp0_back;
  wire [1:0] rdp1_base = rdp1 + rdp1_back;

  wire [6:0] miss_less1 = miss_base - 7'd1;
  wire [6:0] miss_less2 = miss_base - 7'd2;
  wire [3:0] egress_less1 = egress_base - 4'd1;
  wire [3:0] egress_less2 = egress_base - 4'd2;
  wire [3:0] rsp0_less1 = rsp0_base - 4'd1;
  wire [3:0] rsp0_less2 = rsp0_base - 4'd2;
  wire [3:0] rsp1_less1 = rsp1_base - 4'd1;
  wire [3:0] rsp1_less2 = rsp1_base - 4'd2;

  wire [6:0] miss_next = (take0[0] & take1[0]) ? miss_less2 : ((take0[0] | take1[0]) ? miss_less1 : miss_base);
  wire [6:0] pend0_next = take0[1] ? pend0_base - 7'd1 : pend0_base;
  wire [6:0] pend1_next = take1[1] ? pend1_base - 7'd1 : pend1_base;
  wire [3:0] egress_next = (take0[2] & take1[2]) ? egress_less2 : ((take0[2] | take1[2]) ? egress_less1 : egress_base);
  wire [3:0] ctxq0_next = take0[3] ? ctxq0_base - 4'd1 : ctxq0_base;
  wire [3:0] ctxq1_next = take1[3] ? ctxq1_base - 4'd1 : ctxq1_base;
  wire [3:0] rsp0_next = (take0[4] & take1[4]) ? rsp0_less2 : ((take0[4] | take1[4]) ? rsp0_less1 : rsp0_base);
  wire [3:0] rsp1_next = (take0[5] & take1[5]) ? rsp1_less2 : ((take0[5] | take1[5]) ? rsp1_less1 : rsp1_base);
  wire [1:0] rdp0_next = take0[6] ? rdp0_base - 2'd1 : rdp0_base;
  wire [1:0] rdp1_next = take1[6] ? rdp1_base - 2'd1 : rdp1_base;

  always @(posedge clk) begin
    if (!rst_n) begin
      miss <= MISS_RESET;
      pend0 <= 7'd64;
      pend1 <= 7'd64;
      egress <= 4'd8;
      ctxq0 <= 4'd8;
      ctxq1 <= 4'd8;
      rsp0 <= 4'd8;
      rsp1 <= 4'd8;
      rdp0 <= 2'd2;
      rdp1 <= 2'd2;
    end else begin
      miss <= miss_next;
      pend0 <= pend0_next;
      pend1 <= pend1_next;
      egress <= egress_next;
      ctxq0 <= ctxq0_next;
      ctxq1 <= ctxq1_next;
      rsp0 <= rsp0_next;
      rsp1 <= rsp1_next;
      rdp0 <= rdp0_next;
      rdp1 <= rdp1_next;
    end
  end

  // availability
  // the flags are registered from the next counts, so the grants start from
  // flops; bank 1 is granted after bank 0, so a shared counter must cover
  // both takes
  reg miss_one;
  reg miss_two;
  reg egress_one;
  reg egress_two;
  reg rsp0_one;
  reg rsp0_two;
  reg rsp1_one;
  reg rsp1_two;
  reg pend0_one;
  reg pend1_one;
  reg ctxq0_one;
  reg ctxq1_one;
  reg rdp0_one;
  reg rdp1_one;

  always @(posedge clk) begin
    if (!rst_n) begin
      miss_one <= 1'b1;
      miss_two <= 1'b1;
      egress_one <= 1'b1;
      egress_two <= 1'b1;
      rsp0_one <= 1'b1;
      rsp0_two <= 1'b1;
      rsp1_one <= 1'b1;
      rsp1_two <= 1'b1;
      pend0_one <= 1'b1;
      pend1_one <= 1'b1;
      ctxq0_one <= 1'b1;
      ctxq1_one <= 1'b1;
      rdp0_one <= 1'b1;
      rdp1_one <= 1'b1;
    end else begin
      miss_one <= miss_next != 7'd0;
      miss_two <= miss_next[6:1] != 6'd0;
      egress_one <= egress_next != 4'd0;
      egress_two <= egress_next[3:1] != 3'd0;
      rsp0_one <= rsp0_next != 4'd0;
      rsp0_two <= rsp0_next[3:1] != 3'd0;
      rsp1_one <= rsp1_next != 4'd0;
      rsp1_two <= rsp1_next[3:1] != 3'd0;
      pend0_one <= pend0_next != 7'd0;
      pend1_one <= pend1_next != 7'd0;
      ctxq0_one <= ctxq0_next != 4'd0;
      ctxq1_one <= ctxq1_next != 4'd0;
      rdp0_one <= rdp0_next != 2'd0;
      rdp1_one <= rdp1_next != 2'd0;
    end
  end

  assign avail0[0] = miss_one;
  assign avail0[1] = pend0_one;
  assign avail0[2] = egress_one;
  assign avail0[3] = ctxq0_one;
  assign avail0[4] = rsp0_one;
  assign avail0[5] = rsp1_one;
  assign avail0[6] = rdp0_one;

  assign avail1[0] = miss_two | (miss_one & ~take0[0]);
  assign avail1[1] = pend1_one;
  assign avail1[2] = egress_two | (egress_one & ~take0[2]);
  assign avail1[3] = ctxq1_one;
  assign avail1[4] = rsp0_two | (rsp0_one & ~take0[4]);
  assign avail1[5] = rsp1_two | (rsp1_one & ~take0[5]);
  assign avail1[6] = rdp1_one;

  // status levels
  assign pend_full = (pend0 == 7'd0) | (pend1 == 7'd0);
  assign pend_near = (pend0 <= {1'b0, near_threshold}) | (pend1 <= {1'b0, near_threshold});
  assign miss_full = miss == 7'd0;
  assign miss_near = miss <= 7'd4;

endmodule

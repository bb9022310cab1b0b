// Two-flop synchronizer with no clear. It serves a level whose flops must
// keep following their input through a reset of the receiving side, such as
// the apb side's view of the core reset: both clocks run while either reset
// is asserted, so the output is right from the second clock edge after power
// up, whatever the order in which the resets are released.
module pru_sync_noclear #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule

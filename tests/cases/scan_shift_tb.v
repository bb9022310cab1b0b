`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHAINS = 17;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg on_pclk [0:CHAINS-1];
  integer cycles;
  integer log;

  pru dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 100 MHz, pclk 3 ns behind so that the two chain groups never share an edge
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 pclk = ~pclk;
  end

  // Each chain gets its own random stream on its own clock. A bit flips with a probability of
  // only 1/8, because the toggling of the functional logic behind the flops sets the run time.
  genvar c;
  generate
    for (c = 0; c < CHAINS; c = c + 1) begin : chain
      wire shift_clock = on_pclk[c] ? pclk : clk;
      integer seed = 1 + 7919 * c;
      integer cycle;

      // start after time zero, where shift_clock settles from x to 0 and would count as a falling edge
      initial begin
        #1;
        scan_in[c] = $random(seed) & 1;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
          @(negedge shift_clock);
          $fdisplay(log, "%0d %0d %b %b", c, cycle, scan_in[c], scan_out[c]);
          scan_in[c] = scan_in[c] ^ (($random(seed) & 7) == 0);
        end
      end
    end
  endgenerate

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: no +cycles");
      $finish;
    end
    $readmemb("clocks.mem", on_pclk);
    log = $fopen("shift.log", "w");
    #(10 * cycles + 40);
    $fclose(log);
    $display("scan_shift_tb: %0d cycles done", cycles);
    $finish;
  end

endmodule

module pru_ingress (
  input           clk,
  input           rst_n,
  input           test_mode,
  input           accept_enable,

  input           ing_valid,
  output          ing_ready,
  input  [63:0]   ing_hdr,
  input  [255:0]  ing_data,

  output          req_valid,
  output [15:0]   req_window,
  output [15:0]   req_tag,
  output [1:0]    req_slot,
  input           req_grant,
  input           cancel_valid,
  input  [1:0]    cancel_slot,

  input  [3:0]    slot_release,
  output [3:0]    slot_beat2,
  output [2047:0] slot_data,
  output          queue_full
);

  reg        ready_q;
  reg        expect_second;
  reg [1:0]  hold_slot;
  reg [1:0]  alloc_ptr;
  reg [1:0]  issue_ptr;
  reg [3:0]  issue_hot;
  reg [3:0]  busy;
  reg [3:0]  beat2;
  reg [3:0]  issued;
  reg [3:0]  cancelled;
  reg [15:0] window [0:3];
  reg [15:0] tag [0:3];

  // beat framing
  wire take = ing_valid & ing_ready;
  wire first_mark = ing_hdr[63];
  wire start_new = take & first_mark & ~expect_second;
  wire restart = take & first_mark & expect_second;
  wire second = take & ~first_mark & expect_second;
  wire [1:0] first_slot = expect_second ? hold_slot : alloc_ptr;

  wire [3:0] beat1_we;
  wire [3:0] beat2_we;
  wire [3:0] arm_first;
  wire [3:0] arm_second;
  wire [3:0] grant_hot;
  wire [3:0] cancel_hot;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      wire beat1_gclk;
      wire beat2_gclk;
      reg [255:0] beat1_data;
      reg [255:0] beat2_data;

      // The port's valid and first-beat mark arrive late in the cycle, so the
      // slot decode comes from registers alone and they meet it last.
      assign arm_first[s] = ing_ready & (first_slot == s);
      assign arm_second[s] = ing_ready & expect_second & (hold_slot == s);
      assign beat1_we[s] = (ing_valid & first_mark) & arm_first[s];
      assign beat2_we[s] = (ing_valid & ~first_mark) & arm_second[s];
      assign grant_hot[s] = req_grant & issue_hot[s];
      assign cancel_hot[s] = cancel_valid & (cancel_slot == s);

      pru_clock_gate u_beat1_gate (
        .clk     (clk),
        .en      (beat1_we[s]),
        .test_en (test_mode),
        .gclk    (beat1_gclk)
      );

      pru_clock_gate u_beat2_gate (
        .clk     (clk),
        .en      (beat2_we[s]),
        .test_en (test_mode),
        .gclk    (beat2_gclk)
      );

      // the header fields share the first beat's gate, so the handshake
      // reaches only the gate enables
      always @(posedge beat1_gclk) begin
        beat1_data <= ing_data;
        window[s] <= ing_hdr[15:0];
        tag[s] <= ing_hdr[31:16];
      end

      always @(posedge beat2_gclk) begin
        beat2_data <= ing_data;
      end

      assign slot_data[512*s +: 512] = {beat2_data, beat1_data};
    end
  endgenerate

  // slot state
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 4'd0;
      beat2 <= 4'd0;
      issued <= 4'd0;
      cancelled <= 4'd0;
    end else begin
      busy <= (busy & ~slot_release) | (start_new ? (4'd1 << alloc_ptr) : 4'd0);
      beat2 <= (beat2 & ~beat1_we) | beat2_we;
      issued <= ((issued | grant_hot) & ~cancel_hot) & ~beat1_we;
      cancelled <= (cancelled | cancel_hot) & ~beat1_we;
    end
  end

  // pointers
  // a cancelled request is always the youngest of the port, so the issue
  // pointer steps back to it
  always @(posedge clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      hold_slot <= 2'd0;
      alloc_ptr <= 2'd0;
      issue_ptr <= 2'd0;
      issue_hot <= 4'd1;
    end else begin
      if (start_new | restart) begin
        expect_second <= 1'b1;
      end else if (second) begin
        expect_second <= 1'b0;
      end
      if (start_new) begin
        hold_slot <= alloc_ptr;
        alloc_ptr <= alloc_ptr + 2'd1;
      end
      if (cancel_valid) begin
        issue_ptr <= cancel_slot;
        issue_hot <= 4'd1 << cancel_slot;
      end else if (req_grant) begin
        issue_ptr <= issue_ptr + 2'd1;
        issue_hot <= {issue_hot[2:0], issue_hot[3]};
      end
    end
  end

  // registered ready
  // slots freed in this cycle are seen one cycle later, which keeps the
  // release paths out of the ready flop's cone
  wire expect_next = start_new | restart | (expect_second & ~second);
  wire [1:0] alloc_next = alloc_ptr + {1'b0, start_new};
  wire [3:0] busy_next = busy | (start_new ? (4'd1 << alloc_ptr) : 4'd0);
  wire slot_free_next = ~busy_next[alloc_next];

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable & (expect_next | slot_free_next);
    end
  end

  // the enable flop also gates the output, so ready falls in the cycle the
  // enable clears rather than one cycle later
  assign ing_ready = ready_q & accept_enable & rst_n;

  // oldest slot not yet issued
  // the pointer is also kept one-hot, so each request field is an and-or
  // of registers rather than a decode and a mux
  reg [15:0] head_window;
  reg [15:0] head_tag;
  always @* begin : select_head
    integer i;
    head_window = 16'd0;
    head_tag = 16'd0;
    for (i = 0; i < 4; i = i + 1) begin
      head_window = head_window | (issue_hot[i] ? window[i] : 16'd0);
      head_tag = head_tag | (issue_hot[i] ? tag[i] : 16'd0);
    end
  end

  assign req_valid = |(issue_hot & busy & ~issued & (beat2 | ~cancelled));
  assign req_window = head_window;
  assign req_tag = head_tag;
  assign req_slot = issue_ptr;

  assign slot_beat2 = beat2;
  // Slots are taken in turn and NACKed or parked pastes free theirs out of order, so the
  // queue is full when the next slot in turn is busy, the condition that holds the
  // registered ready at 0 in the next cycle, when the status register shows it.
  assign queue_full = busy[alloc_ptr];

endmodule

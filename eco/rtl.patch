diff --git a/rtl/pru_apb.v b/rtl/pru_apb.v
--- a/rtl/pru_apb.v
+++ b/rtl/pru_apb.v
@@ -53,7 +53,7 @@ module pru_apb #(
   localparam [11:0] ADDR_TIME_LO = 12'h030;
   localparam [11:0] ADDR_TIME_HI = 12'h034;
 
-  localparam [31:0] ID_VALUE = 32'h5052_0100;
+  localparam [31:0] ID_VALUE = 32'h5052_0101;
   localparam [5:0]  MISS_ENTRIES_FIELD = MISS_ENTRIES;
 
   wire req_seen;
diff --git a/rtl/pru_ctx_update.v b/rtl/pru_ctx_update.v
--- a/rtl/pru_ctx_update.v
+++ b/rtl/pru_ctx_update.v
@@ -270,12 +270,30 @@ module pru_ctx_update #(
   wire [15:0] consumed = s5_context[119:104];
   wire [1:0]  fault = s5_context[121:120];
   wire        dirty = s5_context[122];
+  wire        low_flag = s5_context[123];
   wire        read_failed = s5_context[124];
 
   wire        no_credit = limit == consumed;
   wire        nack = ~window_valid | no_credit;
   wire [1:0]  fault_code = window_valid ? 2'd2 : 2'd1;
   wire        fault_change = nack & (fault != fault_code);
+
+  // low-credit warning, at most once per fetch of the context
+  // Available credit is below 4 when limit - consumed is 0 above bit 1. Each
+  // of those bits then needs a known carry into it, so the test is made bit
+  // by bit without a subtractor, which keeps the ECO small.
+  wire [15:0] same = ~(limit ^ consumed);
+  reg         few_left;
+  always @* begin : check_few_left
+    integer i;
+    few_left = (limit[1:0] >= consumed[1:0]) == same[2];
+    for (i = 3; i < 16; i = i + 1) begin
+      few_left = few_left & (same[i] == (same[i - 1] | limit[i - 1]));
+    end
+  end
+
+  wire        warn = ~nack & few_left & ~low_flag;
+
   wire [15:0] offset_step = offset + 16'd1;
   wire [15:0] offset_next = (offset_step == size) ? 16'd0 : offset_step;
   wire [15:0] consumed_next = consumed + 16'd1;
@@ -285,7 +303,7 @@ module pru_ctx_update #(
   wire [29:0] base_up = base_up_wide[29:0];
   wire [45:0] slot_address = {slot_low[16] ? base_up : base[45:16], slot_low[15:0]};
 
-  wire [127:0] acked = {s5_context[127:123], 1'b1, 2'd0, consumed_next, offset_next, s5_context[87:0]};
+  wire [127:0] acked = {s5_context[127:124], low_flag | few_left, 1'b1, 2'd0, consumed_next, offset_next, s5_context[87:0]};
   wire [127:0] refused = {s5_context[127:123], dirty | (fault_change & ~read_failed), fault_code, s5_context[119:0]};
 
   wire s5_hit = s5_act == A_HIT;
@@ -344,9 +362,12 @@ module pru_ctx_update #(
   assign clean_valid = s5_valid & s5_victim_read & ~(s5_vic_valid & dirty);
   assign clean_entry = s5_entry;
 
-  // fault record
-  assign record_valid = s5_valid & s5_hit & fault_change;
-  assign record_info = {2'd0, fault_code, 2'd0, 1'b0, s5_port, s5_window};
+  // fault and low-credit records
+  // A warning leaves as kind 0, which the fault log turns into kind 6. It
+  // comes only with an ack, whose fault code is 2, so clearing kind bit 1 is
+  // enough.
+  assign record_valid = s5_valid & s5_hit & (fault_change | warn);
+  assign record_info = {2'd0, fault_code[1] & ~warn, fault_code[0], 2'd0, 1'b0, s5_port, s5_window};
 
   // write queue push, merged with a queued entry of the same set and way
   wire [7:0] set5 = s5_window[8:1];
diff --git a/rtl/pru_fault_log.v b/rtl/pru_fault_log.v
--- a/rtl/pru_fault_log.v
+++ b/rtl/pru_fault_log.v
@@ -144,7 +144,11 @@ module pru_fault_log (
     end
   endgenerate
 
-  assign queue_out = queue_entry[queue_head];
+  // A bank sends its low-credit record as kind 0, which no source uses, to
+  // keep kind 6 out of the input stage and the queue. It is stored as kind 6.
+  wire [63:0] queue_record = queue_entry[queue_head];
+  wire        low_credit = queue_record[63:60] == 4'd0;
+  assign queue_out = {queue_record[63], queue_record[62:61] | {2{low_credit}}, queue_record[60:0]};
 
   // queue and log pointers
   always @(posedge clk) begin

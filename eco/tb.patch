diff --git a/tb/pru_tb.sv b/tb/pru_tb.sv
--- a/tb/pru_tb.sv
+++ b/tb/pru_tb.sv
@@ -307,6 +307,7 @@ module pru_tb;
       "apb_reset": test_apb_reset();
       "random": test_random();
       "regs": test_registers();
+      "low_credit": test_low_credit();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/pru_tb_model.sv b/tb/pru_tb_model.sv
--- a/tb/pru_tb_model.sv
+++ b/tb/pru_tb_model.sv
@@ -62,6 +62,17 @@ class pru_model extends pru_memory;
   int writeback_waiting [int];
   longint writeback_answered [int];
 
+  // The low-credit flag is set by the first ack after a fill that leaves two
+  // credits or fewer. Acks are counted per window in the order of responses
+  // and in the order of writes, and every write-back of a dirty context ends
+  // the flag's time, since a fill follows it before the next ack. A fill that
+  // follows no write-back comes after no ack, so it needs no boundary.
+  longint acks_answered [int];
+  longint acks_written [int];
+  longint writeback_acks [int][$];
+  longint low_set_ack [int];
+  longint low_maybe_ack [int];
+
   // fault log
   typedef struct packed {
     logic [3:0] kind;
@@ -72,7 +83,9 @@ class pru_model extends pru_memory;
   } record_expect_t;
 
   record_expect_t expected_records [$];
+  record_expect_t optional_records [$];
   logic [63:0] unmatched_records [$];
+  logic [63:0] drained_records [$];
   longint last_record_time;
   longint records_drained;
   int log_dropped_seen;
@@ -253,6 +266,11 @@ class pru_model extends pru_memory;
     window_read_error[window] = 0;
     write_offset[window] = value[103:88];
     write_consumed[window] = value[119:104];
+    acks_answered[window] = 0;
+    acks_written[window] = 0;
+    writeback_acks[window].delete();
+    low_set_ack[window] = -1;
+    low_maybe_ack[window] = -1;
   endfunction
 
   function void software_change(int window, bit valid, logic [15:0] limit);
@@ -423,6 +441,7 @@ class pru_model extends pru_memory;
                        serial, window, response_consumed[window], low, high, version_limit[version_key(window, high)]));
         return;
       end
+      expect_low_credit(serial, low, high);
       response_version[window] = ack_version;
       response_consumed[window] = response_consumed[window] + 1;
       response_fault[window] = 2'd0;
@@ -441,6 +460,58 @@ class pru_model extends pru_memory;
     end
   endfunction
 
+  // an ack's fill, numbered by the write-backs before it
+  function int fill_epoch(int window, longint ack);
+    int epoch;
+    epoch = 0;
+    foreach (writeback_acks[window][i])
+      if (writeback_acks[window][i] < ack)
+        epoch++;
+    return epoch;
+  endfunction
+
+  // a low-credit record for an ack, against every version that could have acked it
+  function void expect_low_credit(int serial, int low, int high);
+    int window;
+    longint ack;
+    logic [15:0] available;
+    bit any_few;
+    bit all_few;
+    bit set;
+    bit maybe;
+    record_expect_t record;
+    window = pastes[serial].window;
+    ack = ++acks_answered[window];
+    any_few = 0;
+    all_few = 1;
+    for (int v = low; v <= high; v++) begin
+      available = version_limit[version_key(window, v)] - response_consumed[window];
+      if (!version_valid[version_key(window, v)] || available == 0)
+        continue;
+      if (available <= 3)
+        any_few = 1;
+      else
+        all_few = 0;
+    end
+    all_few &= any_few;
+    set = low_set_ack[window] >= 0 && fill_epoch(window, low_set_ack[window]) == fill_epoch(window, ack);
+    maybe = low_maybe_ack[window] >= 0 && fill_epoch(window, low_maybe_ack[window]) == fill_epoch(window, ack);
+    if (set || !any_few)
+      return;
+    record = '{kind: 4'd6, window: 16'(window), port: 2'(pastes[serial].port), detail: 2'd0,
+               any_port: response_ports[window] == 2'b11};
+    if (all_few)
+      low_set_ack[window] = ack;
+    else
+      low_maybe_ack[window] = ack;
+    if (all_few && !maybe) begin
+      expected_records.push_back(record);
+    end else begin
+      optional_records.push_back(record);
+    end
+    reconcile_records();
+  endfunction
+
   // writes
   virtual function logic [15:0] writeback_window(logic [51:0] address, logic [63:0] strobe);
     for (int lane = 0; lane < 4; lane++)
@@ -498,6 +569,7 @@ class pru_model extends pru_memory;
     slot = int'(write_offset[window]) + 1;
     write_offset[window] = slot == window_slots[window] ? 16'd0 : 16'(slot);
     write_consumed[window] = write_consumed[window] + 1;
+    acks_written[window]++;
     key = int'(pastes[serial].port) * 65536 + window;
     if (last_written.exists(key) && last_written[key] > serial)
       fail($sformatf("port %0d paste %0d to window %h written after the later paste %0d", pastes[serial].port, serial,
@@ -541,8 +613,9 @@ class pru_model extends pru_memory;
     if (value[103:88] !== write_offset[window] || value[119:104] !== write_consumed[window])
       fail($sformatf("write-back of window %h has offset %h consumed %h, expected %h and %h", window, value[103:88],
                      value[119:104], write_offset[window], write_consumed[window]));
-    if (value[121:120] == 2'd3 || value[127:122] !== 6'd0)
+    if (value[121:120] == 2'd3 || value[127:124] !== 4'd0 || value[122] !== 1'b0)
       fail($sformatf("write-back of window %h has fault %0d and bits 127:122 %b", window, value[121:120], value[127:122]));
+    check_low_flag(window, value);
     writeback_waiting[window] = writeback_waiting.exists(window) ? writeback_waiting[window] + 1 : 1;
     if (window_read_error[window])
       fail($sformatf("write-back of window %h, whose context was taken after a read error", window));
@@ -554,6 +627,20 @@ class pru_model extends pru_memory;
     end
   endfunction
 
+  // The flag written back is set when an ack since the last write-back left
+  // two credits or fewer. The limit cached with the context is in the
+  // write-back's data, outside its strobes.
+  function void check_low_flag(int window, logic [127:0] value);
+    longint since;
+    logic [15:0] available;
+    since = writeback_acks[window].size() != 0 ? writeback_acks[window][$] : 0;
+    available = value[63:48] - value[119:104];
+    if (value[123] !== (acks_written[window] > since && available <= 2))
+      fail($sformatf("write-back of window %h has low-credit %b with %0d credits left after %0d acks since the last write-back",
+                     window, value[123], available, acks_written[window] - since));
+    writeback_acks[window].push_back(acks_written[window]);
+  endfunction
+
   virtual function void model_write_response(logic [3:0] id, logic [15:0] window);
     if (id != 4'd1 || !writeback_waiting.exists(int'(window)))
       return;
@@ -672,12 +759,32 @@ class pru_model extends pru_memory;
       if (found >= 0) begin
         expected_records.delete(found);
         unmatched_records.delete(i);
+        continue;
+      end
+      foreach (optional_records[j])
+        if (found < 0 && optional_records[j].kind == record[63:60] && optional_records[j].window == record[55:40]
+            && optional_records[j].detail == record[59:58]
+            && (optional_records[j].any_port || optional_records[j].port == record[57:56]))
+          found = j;
+      if (found >= 0) begin
+        optional_records.delete(found);
+        unmatched_records.delete(i);
       end else begin
         i++;
       end
     end
   endfunction
 
+  // an expected record that a full log dropped, as the test has seen
+  function bit forget_record(logic [3:0] kind, int window);
+    foreach (expected_records[i])
+      if (expected_records[i].kind == kind && expected_records[i].window == 16'(window)) begin
+        expected_records.delete(i);
+        return 1;
+      end
+    return 0;
+  endfunction
+
   function void model_record(logic [63:0] record);
     longint stamp;
     int port;
@@ -689,8 +796,11 @@ class pru_model extends pru_memory;
     if (stamp > cycle - core_release_cycle + 4)
       fail($sformatf("record %h is stamped %0d, after the %0d cycles since the core reset", record, stamp, cycle - core_release_cycle));
     last_record_time = stamp;
+    drained_records.push_back(record);
+    if (record[63:60] == 4'd6 && (record[59:58] !== 2'd0 || record[57] !== 1'b0))
+      fail($sformatf("low-credit record %h has detail %0d and port %0d", record, record[59:58], record[57:56]));
     case (record[63:60])
-      4'd1, 4'd2, 4'd3, 4'd4: begin
+      4'd1, 4'd2, 4'd3, 4'd4, 4'd6: begin
         unmatched_records.push_back(record);
         reconcile_records();
       end
@@ -744,6 +854,7 @@ class pru_model extends pru_memory;
     writeback_waiting.delete();
     writeback_answered.delete();
     expected_records.delete();
+    optional_records.delete();
     unmatched_records.delete();
     last_record_time = 0;
     status_log_active = 0;
diff --git a/tb/pru_tb_tests.sv b/tb/pru_tb_tests.sv
--- a/tb/pru_tb_tests.sv
+++ b/tb/pru_tb_tests.sv
@@ -319,7 +319,7 @@
     longint responses_before;
     longint released;
     logic [31:0] value;
-    watchdog_ns = 80000.0 * period_ns + 40000.0;
+    watchdog_ns = ($test$plusargs("low_credit") ? 180000.0 : 80000.0) * period_ns + 40000.0;
     power_up();
     reg_write(REG_CTRL, CTRL_ENABLE | CTRL_STATUS_LOG);
     model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);
@@ -537,6 +537,13 @@
     wait_irq(0, "once the log is drained");
     reg_write(REG_FAULT, 32'h3);
     settle_and_check();
+
+    // the low-credit revision's records in the same run, since the bench
+    // has no room for a run of their own
+    if ($test$plusargs("low_credit")) begin
+      low_credit_steps();
+      settle_and_check();
+    end
   endtask
 
   // every paste NACKed without a write, no second record, and the flush writes back the first NACK's fault alone
@@ -1099,10 +1106,10 @@
 
       // an access in the first cycle after the reset
       apb_access(0, REG_ID, 32'd0, value, error, completed, 1);
-      if (!completed || (error && value !== 32'd0) || (!error && value !== 32'h5052_0100))
+      if (!completed || (error && value !== 32'd0) || (!error && value !== 32'h5052_0101))
         fail($sformatf("first APB read after the core reset: completed %0d pslverr %0d data %h", completed, error, value));
       // the first read may end with pslverr; a later one is served normally (interface, core reset alone)
-      reg_expect(REG_ID, 32'h5052_0100);
+      reg_expect(REG_ID, 32'h5052_0101);
       reg_expect(REG_CTRL, 32'd0);
       reg_expect(REG_NEAR_FULL, 32'd8);
       reg_expect(REG_CTX_BASE_LO, 32'd0);
@@ -1243,8 +1250,8 @@
 
         // an access in the first cycle after the reset ends
         apb_access(0, REG_ID, 32'd0, value, error, completed, 1);
-        if (!completed || (mode == 0 && (error || value !== 32'h5052_0100)) || (error && value !== 32'd0)
-            || (!error && value !== 32'h5052_0100))
+        if (!completed || (mode == 0 && (error || value !== 32'h5052_0101)) || (error && value !== 32'd0)
+            || (!error && value !== 32'h5052_0101))
           fail($sformatf("first APB read after reset mode %0d step %0d: completed %0d pslverr %0d data %h", mode, step,
                          completed, error, value));
 
@@ -1472,7 +1479,7 @@
     reg_read(REG_STATUS, value);
     if (cycle - model.core_release_cycle < 250 && value !== 32'h2)
       fail($sformatf("STATUS reads %h during the tag clear, expected 2", value));
-    reg_expect(REG_ID, 32'h5052_0100);
+    reg_expect(REG_ID, 32'h5052_0101);
     reg_expect(REG_CTRL, 32'd0);
     reg_expect(REG_FAULT, 32'd0);
     reg_expect(REG_CTX_BASE_LO, 32'd0);
@@ -1523,12 +1530,12 @@
     reg_write(REG_PARAMS, 32'hffff_ffff, 1);
     reg_write(REG_TIME_LO, 32'hffff_ffff, 1);
     reg_write(REG_TIME_HI, 32'hffff_ffff, 1);
-    reg_expect(REG_ID, 32'h5052_0100);
+    reg_expect(REG_ID, 32'h5052_0101);
     reg_expect(REG_PARAMS, 32'(model.miss_entries), 32'hffff_ffc0);
     reg_expect(REG_STATUS, 32'h3);
     reg_expect(REG_FLUSH, 32'h0);
     reg_expect(REG_LOG_COUNT, 32'h0);
-    reg_expect(REG_ID | 12'h3, 32'h5052_0100);
+    reg_expect(REG_ID | 12'h3, 32'h5052_0101);
     reg_expect(REG_PARAMS | 12'h1, 32'(model.miss_entries), 32'hffff_ffc0);
 
     // the context base reaches the fetch address
@@ -1670,3 +1677,225 @@
     wait_quiet();
     settle_and_check();
   endtask
+
+  // low-credit records of one window among those drained since a mark
+  function automatic int low_credit_count(int window, int mark);
+    int count;
+    count = 0;
+    for (int i = mark; i < model.drained_records.size(); i++)
+      if (model.drained_records[i][63:60] == 4'd6 && model.drained_records[i][55:40] == 16'(window))
+        count++;
+    return count;
+  endfunction
+
+  task automatic check_low_credit(int window, int mark, int expected, string what);
+    drain_log();
+    if (low_credit_count(window, mark) != expected)
+      fail($sformatf("%0d low-credit records for window %h %s, expected %0d", low_credit_count(window, mark), window, what,
+                     expected));
+  endtask
+
+  // the flag as the last write-back left it in memory
+  task automatic check_flag_written(int window, bit expected, string what);
+    logic [127:0] value;
+    value = model.memory_context(window);
+    if (value[123] !== expected)
+      fail($sformatf("window %h written back with low-credit %b %s", window, value[123], what));
+  endtask
+
+  // the records of two windows drained since a mark, in log order
+  function automatic void records_of(int first, int second, int mark, ref logic [63:0] found [$]);
+    found.delete();
+    for (int i = mark; i < model.drained_records.size(); i++)
+      if (model.drained_records[i][55:40] == 16'(first) || model.drained_records[i][55:40] == 16'(second))
+        found.push_back(model.drained_records[i]);
+  endfunction
+
+  task automatic test_low_credit();
+    watchdog_ns = 100000.0 * period_ns + 40000.0;
+    power_up();
+    model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);
+    low_credit_steps();
+    settle_and_check();
+  endtask
+
+  // low-credit records and the flag in the context
+  task automatic low_credit_steps();
+    int window;
+    int other;
+    int mark;
+    int acked;
+    int serials [2];
+    longint writebacks;
+    logic [31:0] value;
+    logic [15:0] dropped;
+    logic [63:0] found [$];
+    drain_log();
+
+    // 3, 2, 1 and 0 credits left, one paste at a time: one record, at 2
+    window = window_id(0, 120, 64);
+    define_window(window, 1, 4, 8);
+    for (int left = 3; left >= 0; left--) begin
+      mark = model.drained_records.size();
+      void'(send(0, window));
+      wait_quiet();
+      check_low_credit(window, mark, left == 2, $sformatf("for the paste that left %0d credits", left));
+    end
+    mark = model.drained_records.size();
+    void'(send(0, window));
+    wait_quiet();
+    check_low_credit(window, mark, 0, "for a NACK with the flag set");
+
+    // the write-back carries the flag, and a fill clears it although memory holds it
+    writebacks = model.writeback_count;
+    flush_window(window);
+    wait_quiet();
+    if (model.writeback_count != writebacks + 1)
+      fail($sformatf("flush of window %h made %0d write-backs, expected 1", window, model.writeback_count - writebacks));
+    check_flag_written(window, 1, "after the flush");
+    model.software_raise(window, 2);
+    flush_window(window);
+    wait_quiet();
+    for (int left = 1; left >= 0; left--) begin
+      mark = model.drained_records.size();
+      void'(send(0, window));
+      wait_quiet();
+      check_low_credit(window, mark, left == 1, $sformatf("for the paste that left %0d credits after a refill", left));
+    end
+
+    // 3, 2, 1 and 0 credits left by the first paste after a fill
+    for (int credits = 4; credits >= 0; credits--) begin
+      window = window_id(1, 121 + credits, 64);
+      define_window(window, 1, credits, 8);
+      mark = model.drained_records.size();
+      void'(send(1, window));
+      wait_quiet();
+      check_low_credit(window, mark, credits >= 1 && credits <= 3, $sformatf("for a first paste with %0d credits", credits));
+    end
+
+    // a dirty write-back without the flag
+    window = window_id(0, 126, 64);
+    define_window(window, 1, 100, 8);
+    for (int i = 0; i < 3; i++)
+      void'(send(i % 2, window));
+    wait_quiet();
+    writebacks = model.writeback_count;
+    flush_window(window);
+    wait_quiet();
+    if (model.writeback_count != writebacks + 1)
+      fail($sformatf("flush of window %h made %0d write-backs, expected 1", window, model.writeback_count - writebacks));
+    check_flag_written(window, 0, "with 97 credits left");
+
+    // an evicted window takes its flag to memory, and its refill clears it;
+    // seven misses one at a time replace every way of the set
+    window = window_id(0, 127, 64);
+    define_window(window, 1, 3, 8);
+    mark = model.drained_records.size();
+    void'(send(0, window));
+    wait_quiet();
+    check_low_credit(window, mark, 1, "for the paste that left 2 credits before its eviction");
+    for (int t = 0; t < 7; t++) begin
+      other = window_id(0, 127, 65 + t);
+      define_window(other, 1, 100, 8);
+      void'(send(t % 2, other));
+      wait_quiet();
+    end
+    check_flag_written(window, 1, "after its eviction");
+    mark = model.drained_records.size();
+    void'(send(1, window));
+    wait_quiet();
+    check_low_credit(window, mark, 1, "for the paste that left 1 credit after its refill");
+
+    // both ports on one window: one record, whether the context comes from
+    // cycle 5, from the write queue or from the SRAM
+    for (int gap = 0; gap <= 4; gap++) begin
+      window = window_id(gap % 2, 130 + gap, 64);
+      define_window(window, 1, 7, 8);
+      void'(send(0, window));
+      wait_quiet();
+      mark = model.drained_records.size();
+      for (int i = 0; i < 4; i++) begin
+        void'(send(0, window, 0, gap));
+        void'(send(1, window, 0, gap));
+      end
+      wait_quiet();
+      check_low_credit(window, mark, 1, $sformatf("from both ports %0d cycles apart", gap));
+    end
+
+    // a record beside the other bank's NACK record in one cycle: bank 0 first, one time
+    window = window_id(0, 135, 64);
+    other = window_id(1, 135, 64);
+    define_window(window, 1, 4, 8);
+    define_window(other, 1, 1, 8);
+    void'(send(0, window));
+    void'(send(1, other));
+    wait_quiet();
+    drain_log();
+    mark = model.drained_records.size();
+    void'(send(0, window));
+    void'(send(1, other));
+    wait_quiet();
+    drain_log();
+    records_of(window, other, mark, found);
+    if (found.size() != 2 || found[0][63:60] != 4'd6 || found[0][55:40] != 16'(window) || found[1][63:60] != 4'd2
+        || found[1][39:0] != found[0][39:0])
+      fail($sformatf("records %p for a low-credit hit in bank 0 beside a NACK in bank 1", found));
+
+    // the last credit taken from both ports at once: the ack's record, then a
+    // NACK record a cycle later; the window is first cached with its 1 credit
+    window = window_id(1, 136, 64);
+    define_window(window, 0, 1, 8);
+    void'(send(0, window));
+    wait_quiet();
+    model.software_change(window, 1, model.version_limit[model.version_key(window, 0)]);
+    flush_window(window);
+    wait_quiet();
+    drain_log();
+    mark = model.drained_records.size();
+    serials[0] = send(0, window);
+    serials[1] = send(1, window);
+    wait_quiet();
+    drain_log();
+    records_of(window, window, mark, found);
+    acked = model.pastes[serials[0]].nacked ? 1 : 0;
+    if (model.pastes[serials[1 - acked]].nacked !== 1'b1 || model.pastes[serials[acked]].nacked !== 1'b0)
+      fail("pastes from both ports to a window with 1 credit were not one ack and one NACK");
+    else if (found.size() != 2 || found[0][63:60] != 4'd6 || found[0][57:56] != 2'(acked) || found[1][63:60] != 4'd2
+             || found[1][57:56] != 2'(1 - acked) || found[1][39:0] != found[0][39:0] + 1)
+      fail($sformatf("records %p for the last credit taken by port %0d and a NACK on the other port", found, acked));
+
+    // a record that finds the log full is dropped, and the flag stays set
+    reg_read(REG_LOG_COUNT, value);
+    dropped = value[31:16];
+    for (int i = 0; i < 256; i++)
+      void'(send(i % 2, window_id(i % 2, 140 + (i / 2) % 100, 72 + (i / 2) / 100)));
+    wait_quiet();
+    reg_expect(REG_LOG_COUNT, {dropped, 16'd256});
+    window = window_id(0, 137, 64);
+    define_window(window, 1, 3, 8);
+    void'(send(0, window));
+    wait_quiet();
+    void'(send(0, window));
+    wait_quiet();
+    reg_expect(REG_LOG_COUNT, {dropped + 16'd1, 16'd256});
+    if (!model.forget_record(4'd6, window))
+      fail($sformatf("bench: no low-credit record was expected for window %h", window));
+    flush_window(window);
+    wait_quiet();
+    check_flag_written(window, 1, "after its record was dropped");
+    mark = model.drained_records.size();
+    check_low_credit(window, mark, 0, "after the log was full");
+
+    // a flush that lands among both ports' pastes, with credits returned before it
+    window = window_id(1, 138, 64);
+    define_window(window, 1, 8, 8);
+    void'(send(0, window));
+    wait_quiet();
+    model.software_raise(window, 4);
+    for (int i = 0; i < 8; i++) begin
+      void'(send(0, window, 0, 12));
+      void'(send(1, window, 0, 12));
+    end
+    flush_window(window);
+    wait_quiet();
+  endtask

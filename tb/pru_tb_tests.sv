  int group [$];
  bit traffic_stop;
  int traffic_windows [$];
  int credit_windows [$];
  int credit_owner [int];
  int invalid_windows [$];

  // one paste to each window of the group, from alternate ports
  task automatic warm_group();
    foreach (group[i])
      void'(send(i % 2, group[i]));
    wait_quiet();
  endtask

  task automatic expect_status(int expected, string what);
    for (int p = 0; p < 2; p++)
      if (snd_status[p] !== 2'(expected))
        fail($sformatf("snd%0d_status is %0d, expected %0d %s", p, snd_status[p], expected, what));
  endtask

  task automatic wait_irq(bit level, string what);
    for (int i = 0; i < 5; i++)
      @(posedge pclk);
    #0.1;
    if (irq !== level)
      fail($sformatf("irq is %b, expected %b %s", irq, level, what));
  endtask

  // sustained workload over 512 consecutive windows, warm-up misses first
  task automatic test_workload();
    int passes;
    int warm_serials;
    longint warm_end;
    longint first_edge;
    longint last_edge;
    longint last_write;
    int beats;
    real throughput;
    watchdog_ns = 40000.0 * period_ns + 20000.0;
    power_up();
    model.set_slaves(100, 100, 100, 24, 24, 2, 2, 0);
    for (int w = 0; w < 512; w++)
      define_window(w, 1, 40000, 64);

    passes = 5;
    for (int k = 0; k < 512 * passes; k++) begin
      void'(send(0, k % 512));
      void'(send(1, (k + 257) % 512));
    end
    warm_serials = 2 * 512;
    wait_quiet(40000);

    warm_end = 0;
    last_write = 0;
    for (int s = 1; s < model.next_serial; s++) begin
      if (s <= warm_serials && longint'(model.pastes[s].write_cycle) > warm_end)
        warm_end = longint'(model.pastes[s].write_cycle);
      if (longint'(model.pastes[s].write_cycle) > last_write)
        last_write = longint'(model.pastes[s].write_cycle);
    end
    first_edge = warm_end + 200;
    last_edge = first_edge + 2400;
    if (last_edge + 50 > last_write)
      fail($sformatf("steady state too short: warm-up ended at cycle %0d, last write at %0d", warm_end, last_write));
    beats = 0;
    foreach (model.paste_write_cycles[i])
      if (model.paste_write_cycles[i] > first_edge && model.paste_write_cycles[i] <= last_edge)
        beats++;
    throughput = 64.0 * beats / (real'(last_edge - first_edge) * period_ns);
    foreach (model.ready_low_cycles[i])
      if (model.ready_low_cycles[i] > first_edge && model.ready_low_cycles[i] <= last_edge) begin
        fail($sformatf("ing_ready low at cycle %0d in the steady state", model.ready_low_cycles[i]));
        break;
      end
    $display("steady state: %0d paste beats in cycles %0d to %0d, warm-up ended at %0d", beats, first_edge, last_edge, warm_end);
    $display("FIGURE throughput_gbps %0.4f", throughput);
    if (throughput < 64.0 / period_ns - 1.0e-6)
      fail($sformatf("throughput %0.4f GB/s is below one paste beat a cycle", throughput));
    settle_and_check();
  endtask

  // isolated hits
  task automatic test_latency();
    int serial;
    int count;
    int pair [2];
    watchdog_ns = 40000.0 * period_ns + 20000.0;
    power_up();
    group.delete();
    for (int i = 0; i < 16; i++) begin
      group.push_back(window_id(i % 2, 10 + 7 * i, i));
      define_window(group[i], 1, 1000, 16);
    end
    warm_group();

    count = 48;
    for (int i = 0; i < count; i++) begin
      serial = send(i % 2, group[(i * 5) % 16]);
      model.pastes[serial].timed = 1;
      wait_quiet(2000);
    end
    if (model.latency_count != count)
      fail($sformatf("%0d of %0d timed hits were written", model.latency_count, count));
    $display("FIGURE hit_latency_cycles %0d", model.latency_max);
    if (model.latency_max > 7)
      fail($sformatf("hit latency %0d cycles exceeds 7", model.latency_max));

    // both ports taken at one edge: one write may leave a cycle later, still within 7
    for (int i = 0; i < 16; i++) begin
      pair[0] = send(0, group[i]);
      pair[1] = send(1, group[(i + 1 + 2 * (i % 4)) % 16]);
      wait_quiet(2000);
      for (int p = 0; p < 2; p++)
        if (model.pastes[pair[p]].write_cycle - model.pastes[pair[p]].first_cycle > 7)
          fail($sformatf("paste %0d taken with the other port's was written %0d cycles after its first beat", pair[p],
                         model.pastes[pair[p]].write_cycle - model.pastes[pair[p]].first_cycle));
    end

    slot_carries();
    settle_and_check();
  endtask

  // slot addresses whose base plus offset carries from every bit
  task automatic slot_carries();
    int window;
    logic [45:0] base;
    logic [15:0] low;
    for (int bank = 0; bank < 2; bank++) begin
      for (int j = 0; j < 16; j++) begin
        // a carry made at bit j only, which ripples through all the bits above it
        low = (16'hffff << j) | (16'(model.random_word()) & ~(16'hffff << j));
        base = {30'h0110_0000 + 30'(bank * 64 + j), low};
        if (j == 15)
          base[45:16] = '1;
        window = window_id(bank, 180 + j, 9);
        model.define_window_at(window, 1, 100, 0, base, 16'(1 << j) - 16'd1);
        for (int i = 0; i < 3; i++)
          void'(send(i % 2, window));
      end
      wait_quiet();

      // offsets that wrap at the end of a 65,536-slot and a 65,535-slot FIFO
      for (int k = 0; k < 4; k++) begin
        window = window_id(bank, 200 + k, 9);
        base = {30'h0120_0000 + 30'(bank * 64 + k), 16'(model.random_word())};
        if (k == 3)
          base = '1;
        model.define_window_at(window, 1, 100, k == 1 ? 65535 : 0, base, k == 1 ? 16'hfffd : 16'hfffe);
        for (int i = 0; i < 4; i++)
          void'(send(i % 2, window));
      end
      wait_quiet();
    end
  endtask

  // misses, replays and per-window order across both ports
  task automatic test_miss_order();
    int cold [$];
    int hot [$];
    int serial;
    int passed [$];
    int victims [4];
    int extra;
    int pair [2];
    int window;
    int window_list [$];
    watchdog_ns = 60000.0 * period_ns + 20000.0;
    power_up();

    // model.pastes to missing windows park while hits pass them
    for (int i = 0; i < 8; i++) begin
      cold.push_back(window_id(i % 2, 20 + i, 3));
      define_window(cold[i], 1, 1000, 16);
    end
    group.delete();
    for (int i = 0; i < 4; i++) begin
      hot.push_back(window_id(i % 2, 40 + i, 3));
      define_window(hot[i], 1, 1000, 16);
      group.push_back(hot[i]);
    end
    warm_group();
    model.set_slaves(100, 100, 100, 150, 220, 2, 6, 1);
    for (int i = 0; i < 24; i++) begin
      void'(send(0, cold[random_range(0, 7)]));
      void'(send(1, cold[random_range(0, 7)]));
      if (i % 3 == 2) begin
        passed.push_back(send(0, hot[random_range(0, 3)]));
        passed.push_back(send(1, hot[random_range(0, 3)]));
      end
    end
    wait_quiet();
    foreach (passed[i])
      if (model.pastes[passed[i]].write_cycle - model.pastes[passed[i]].first_cycle > 40)
        fail($sformatf("hit %0d waited %0d cycles behind model.pastes to missing windows", passed[i],
                       model.pastes[passed[i]].write_cycle - model.pastes[passed[i]].first_cycle));

    // a paste to the evicted window right after the miss, in each bank
    for (int bank = 0; bank < 2; bank++) begin
      group.delete();
      for (int t = 0; t < 4; t++) begin
        victims[t] = window_id(bank, 100 + bank, 5 + t);
        define_window(victims[t], 1, 1000, 16);
        group.push_back(victims[t]);
      end
      extra = window_id(bank, 100 + bank, 9);
      define_window(extra, 1, 1000, 16);
      model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);
      warm_group();
      warm_group();
      model.set_slaves(100, 100, 100, 10, 30, 30, 50, 0);
      void'(send(0, extra));
      for (int t = 0; t < 4; t++)
        void'(send(0, victims[t]));
      for (int t = 3; t >= 0; t--)
        void'(send(1, victims[t]));
      void'(send(1, extra));
      wait_quiet();
      for (int t = 0; t < 4; t++) begin
        void'(send(t % 2, victims[t]));
        void'(send(1 - t % 2, extra));
      end
      wait_quiet();
      for (int t = 0; t < 4; t++)
        flush_window(victims[t]);
      flush_window(extra);
      wait_quiet();
      for (int t = 0; t < 4; t++)
        void'(send(0, victims[t]));
      void'(send(1, extra));
      wait_quiet();
    end

    // five misses to one set, in both banks at once
    model.set_slaves(100, 100, 100, 80, 100, 5, 20, 0);
    group.delete();
    for (int bank = 0; bank < 2; bank++)
      for (int t = 0; t < 9; t++) begin
        define_window(window_id(bank, 200 + bank, 20 + t), 1, 1000, 8);
        group.push_back(window_id(bank, 200 + bank, 20 + t));
      end
    void'(send(0, group[0]));
    void'(send(0, group[1]));
    void'(send(0, group[2]));
    void'(send(1, group[3]));
    void'(send(1, group[4]));
    void'(send(0, group[9]));
    void'(send(0, group[10]));
    void'(send(1, group[11]));
    void'(send(1, group[12]));
    void'(send(1, group[13]));
    for (int t = 4; t >= 0; t--) begin
      void'(send(0, group[t]));
      void'(send(1, group[9 + t]));
    end
    wait_quiet();
    model.set_slaves(100, 100, 100, 10, 60, 0, 30, 1);
    for (int i = 0; i < 80; i++)
      void'(send(i % 2, group[random_range(0, 17)]));
    wait_quiet();
    for (int i = 0; i < 18; i += 5)
      flush_window(group[i]);
    foreach (group[i])
      void'(send(i % 2, group[i]));
    wait_quiet();

    // fills in both banks replaying model.pastes of one port
    model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);
    pair[0] = window_id(0, 8, 1);
    pair[1] = window_id(1, 8, 1);
    define_window(pair[0], 1, 1000, 32);
    define_window(pair[1], 1, 1000, 32);
    model.r_block = 1;
    for (int i = 0; i < 10; i++) begin
      void'(send(0, pair[0]));
      void'(send(0, pair[1]));
    end
    wait_ingress();
    cycles(60);
    model.r_block = 0;
    wait_quiet();

    // every miss entry busy while fills return
    model.set_slaves(100, 100, 100, 30, 90, 2, 10, 1);
    window_list.delete();
    for (int i = 0; i < 3 * model.miss_entries; i++) begin
      window = window_id(i % 2, 120 + (i / 2) % 100, 30 + (i / 2) / 100);
      define_window(window, 1, 100, 8);
      void'(send(i % 2, window));
      window_list.push_back(window);
    end
    wait_quiet();
    for (int i = 0; i < 40; i++)
      void'(send(i % 2, window_list[random_range(0, window_list.size() - 1)]));
    wait_quiet();

    // a new paste to a window just as its last parked paste replays
    model.set_slaves(100, 100, 100, 30, 30, 2, 2, 0);
    for (int d = 0; d < 24; d++) begin
      window = window_id(d % 2, 230 + d / 2, 40);
      define_window(window, 1, 100, 8);
      void'(send(d % 2, window));
      void'(send(d % 2, window, 0, 24 + d));
      void'(send(1 - d % 2, window, 0, 30 + d));
      wait_quiet();
    end
    settle_and_check();
  endtask

  // NACKs, the fault log, status and irq
  task automatic test_nack_log();
    int invalid0;
    int invalid1;
    int credit0;
    int credit1;
    int errored;
    int written;
    int window;
    int pair [2];
    longint responses_before;
    longint released;
    logic [31:0] value;
    watchdog_ns = 80000.0 * period_ns + 40000.0;
    power_up();
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_STATUS_LOG);
    model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);

    // invalid windows; one record each, the second shared by both ports
    invalid0 = window_id(0, 30, 1);
    invalid1 = window_id(1, 31, 2);
    define_window(invalid0, 0, 5, 8);
    define_window(invalid1, 0, 5, 8);
    for (int i = 0; i < 3; i++)
      void'(send(0, invalid0));
    void'(send(1, invalid1));
    void'(send(1, invalid1));
    void'(send(0, invalid1));
    wait_quiet();
    expect_status(3, "after NACKs on both ports");

    // irq follows the log count and its enable
    wait_irq(0, "with records held and CTRL.irq_en clear");
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_STATUS_LOG | CTRL_IRQ);
    wait_irq(1, "with records held and CTRL.irq_en set");
    drain_log();
    wait_irq(0, "once the log is drained");
    reg_expect(REG_FAULT, 32'h3);

    // fault flags clear per port
    reg_write(REG_FAULT, 32'h1);
    cycles(4);
    if (snd_status[0] !== 2'd0 || snd_status[1] !== 2'd3)
      fail($sformatf("status %0d and %0d after clearing the port 0 fault", snd_status[0], snd_status[1]));
    reg_expect(REG_FAULT, 32'h2);
    reg_write(REG_FAULT, 32'h0);
    reg_expect(REG_FAULT, 32'h2);
    reg_write(REG_FAULT, 32'h2);
    reg_expect(REG_FAULT, 32'h0);
    cycles(4);
    expect_status(0, "after clearing both faults");

    // creditless windows, with change-only records
    credit0 = window_id(0, 40, 3);
    credit1 = window_id(1, 41, 4);
    define_window(credit0, 1, 2, 8);
    define_window(credit1, 1, 0, 8);
    for (int i = 0; i < 5; i++)
      void'(send(0, credit0));
    void'(send(1, credit1));
    void'(send(1, credit1));
    wait_quiet();
    void'(send(0, credit0));
    wait_quiet();
    model.software_raise(credit0, 1);
    flush_window(credit0);
    void'(send(0, credit0));
    void'(send(0, credit0));
    wait_quiet();
    drain_log();
    reg_write(REG_FAULT, 32'h3);

    // replayed NACKs from both banks to one port, then creditless ones to the other
    pair[0] = window_id(0, 44, 3);
    pair[1] = window_id(1, 45, 3);
    define_window(pair[0], 0, 10, 8);
    define_window(pair[1], 0, 10, 8);
    model.r_block = 1;
    for (int i = 0; i < 32; i++) begin
      void'(send(0, pair[0]));
      void'(send(0, pair[1]));
    end
    wait_ingress();
    cycles(60);
    model.r_block = 0;
    wait_quiet();
    drain_log();
    reg_write(REG_FAULT, 32'h3);

    // the same to port 1 from invalid windows, so its responses queue up
    pair[0] = window_id(0, 42, 3);
    pair[1] = window_id(1, 43, 3);
    define_window(pair[0], 0, 10, 8);
    define_window(pair[1], 0, 10, 8);
    model.r_block = 1;
    for (int i = 0; i < 32; i++) begin
      void'(send(1, pair[0]));
      void'(send(1, pair[1]));
    end
    wait_ingress();
    cycles(60);
    responses_before = model.port_responses[1];
    released = cycle;
    model.r_block = 0;
    wait_quiet();
    if (model.port_responses[1] - responses_before != 64)
      fail($sformatf("port 1 gave %0d responses to 64 replayed NACKs", model.port_responses[1] - responses_before));
    if (model.port_last_response[1] - released > 128)
      fail($sformatf("bench: 64 replayed NACKs took %0d cycles, no faster than port 1 takes pastes",
                     model.port_last_response[1] - released));
    pair[0] = window_id(0, 46, 3);
    pair[1] = window_id(1, 47, 3);
    define_window(pair[0], 1, 1, 8);
    define_window(pair[1], 1, 0, 8);
    model.r_block = 1;
    for (int i = 0; i < 16; i++) begin
      void'(send(1, pair[0]));
      void'(send(1, pair[1]));
    end
    wait_ingress();
    cycles(60);
    model.r_block = 0;
    wait_quiet();
    drain_log();
    reg_write(REG_FAULT, 32'h3);
    replays_beside_hits(1, 100, 30, 0);
    replays_beside_hits(1, 100, 31, 3);
    replays_beside_hits(0, 100, 32, 0);

    // an invalid window streamed from one port after its fault is recorded, then flushed
    for (int bank = 0; bank < 2; bank++) begin
      window = window_id(bank, 48, 4);
      define_window(window, 0, 10, 8);
      void'(send(bank, window));
      wait_quiet();
      stream_invalid(bank, window);
    end
    drain_log();
    reg_write(REG_FAULT, 32'h3);

    // a fetch answered with an error installs an invalid context
    errored = window_id(0, 50, 5);
    define_window(errored, 1, 100, 8);
    model.read_error_address = {model.context_address(errored)[51:5], 5'd0};
    model.read_error_armed = 1;
    model.model_read_error(errored);
    void'(send(0, errored));
    void'(send(0, errored));
    wait_quiet();
    flush_window(errored);
    wait_quiet();
    model.resync_window(errored);
    void'(send(0, errored));
    void'(send(0, errored));
    wait_quiet();
    drain_log();

    // write errors on a paste and on a write-back
    written = window_id(1, 60, 6);
    define_window(written, 1, 100, 8);
    void'(send(1, written));
    wait_quiet();
    model.paste_error_armed = 1;
    void'(send(1, written));
    wait_quiet();
    model.writeback_error_armed = 1;
    flush_window(written);
    wait_quiet();
    drain_log();
    reg_write(REG_FAULT, 32'h3);
    cycles(4);

    // near-full and full from the miss entries
    model.r_block = 1;
    for (int k = 1; k <= model.miss_entries; k++) begin
      window = window_id(k % 2, 64 + k / 2, 7);
      define_window(window, 1, 100, 8);
      void'(send(0, window));
      cycles(30);
      expect_status(k == model.miss_entries ? 2 : (model.miss_entries - k <= 4 ? 1 : 0), $sformatf("with %0d misses outstanding", k));
    end
    reg_expect(REG_STATUS, 32'h0, 32'h2);
    model.r_block = 0;
    wait_quiet();
    expect_status(0, "once the fills have returned");

    // near-full from the pending entries of one bank
    reg_write(REG_NEAR_FULL, 32'd63);
    cycles(10);
    expect_status(0, "with 64 free pending entries and a threshold of 63");
    model.r_block = 1;
    window = window_id(0, 90, 8);
    define_window(window, 1, 100, 8);
    void'(send(1, window));
    cycles(30);
    expect_status(1, "with 63 free pending entries in bank 0 and a threshold of 63");
    model.r_block = 0;
    wait_quiet();
    reg_write(REG_NEAR_FULL, 32'd8);
    reg_expect(REG_NEAR_FULL, 32'd8);

    // full from the pending entries of one bank
    model.r_block = 1;
    window = window_id(0, 91, 8);
    define_window(window, 1, 1000, 128);
    for (int i = 0; i < 32; i++) begin
      void'(send(0, window));
      void'(send(1, window));
    end
    wait_ingress();
    cycles(60);
    expect_status(2, "with all 64 pending entries of bank 0 in use");
    model.r_block = 0;
    wait_quiet();
    expect_status(0, "after the replay of 64 parked model.pastes");
    drain_log();
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_IRQ);

    // more records than the log holds
    for (int i = 0; i < 270; i++)
      void'(send(i % 2, window_id(i % 2, 20 + (i / 2) % 200, 100 + (i / 2) / 200)));
    wait_quiet();
    wait_irq(1, "with the log full");
    reg_read(REG_LOG_COUNT, value);
    if (value[8:0] != 9'd256 || value[31:16] != 16'd14)
      fail($sformatf("LOG_COUNT %h after 270 records, expected 256 held and 14 dropped", value));
    drain_log();
    reg_expect(REG_LOG_COUNT, 32'h000e_0000);
    wait_irq(0, "once the log is drained");
    reg_write(REG_FAULT, 32'h3);
    settle_and_check();
  endtask

  // every paste NACKed without a write, no second record, and the flush writes back the first NACK's fault alone
  task automatic stream_invalid(int port, int window);
    logic [127:0] previous;
    logic [127:0] flushed;
    longint writes_before;
    longint writebacks_before;
    longint fetches_before;
    int serials [$];
    previous = model.memory_context(window);
    writes_before = model.aw_count;
    writebacks_before = model.writeback_count;
    fetches_before = model.ar_count;
    for (int i = 0; i < 12; i++)
      serials.push_back(send(port, window));
    wait_quiet();
    flush_window(window);
    wait_quiet();
    foreach (serials[i])
      if (!model.pastes[serials[i]].nacked)
        fail($sformatf("paste %0d to invalid window %h was not NACKed", serials[i], window));
    if (model.aw_count - writes_before != 1 || model.writeback_count - writebacks_before != 1)
      fail($sformatf("stream to invalid window %h and its flush made %0d writes, %0d of them write-backs, expected one write-back",
                     window, model.aw_count - writes_before, model.writeback_count - writebacks_before));
    if (model.ar_count - fetches_before != 1)
      fail($sformatf("flush of invalid window %h made %0d fetches", window, model.ar_count - fetches_before));
    flushed = model.memory_context(window);
    if (flushed[119:88] !== previous[119:88] || flushed[121:120] !== 2'd1 || flushed[127:122] !== 6'd0)
      fail($sformatf("invalid window %h written back as %h, was %h", window, flushed, previous));
  endtask

  // a port's hits wait for a miss entry and start just after its parked NACKs
  // begin to replay in both banks, which takes every response place of the port
  task automatic replays_beside_hits(int port, int set, int tag, int offset);
    int parked [4];
    int flushed [$];
    int hit;
    int window;
    int run;
    int longest;
    group.delete();
    hit = window_id(0, set + 60, tag);
    define_window(hit, 1, 1000, 64);
    group.push_back(hit);
    for (int k = 4; k < model.miss_entries; k++) begin
      window = window_id(k % 2, set + k, tag);
      define_window(window, 1, 100, 8);
      flushed.push_back(window);
      group.push_back(window);
    end
    warm_group();

    // every miss entry busy, fetches held
    for (int k = 0; k < 4; k++) begin
      parked[k] = window_id(k % 2, set + k, tag);
      define_window(parked[k], 0, 10, 8);
      model.read_held[model.context_address(parked[k])[51:5]] = 1;
    end
    foreach (flushed[k])
      model.read_held[model.context_address(flushed[k])[51:5]] = 1;
    for (int i = 0; i < 64; i++)
      void'(send(port, parked[i % 4]));
    wait_ingress();
    foreach (flushed[k])
      flush_window(flushed[k]);
    for (int i = 0; i < 48; i++)
      void'(send(port, hit));
    cycles(60);

    // replays first, then four flushes let go for the hits
    run = 0;
    longest = 0;
    for (int i = 0; i < 240; i++) begin
      if (i == 0)
        for (int k = 0; k < 4; k++)
          model.read_held.delete(model.context_address(parked[k])[51:5]);
      if (i == offset)
        for (int k = 0; k < 4; k++)
          model.read_held.delete(model.context_address(flushed[k])[51:5]);
      if (i == offset + 30)
        model.read_held.delete();
      @(posedge clk);
      run = rsp_valid[port] === 1'b1 ? run + 1 : 0;
      longest = run > longest ? run : longest;
    end
    if (longest < 12)
      fail($sformatf("bench: port %0d answered in at most %0d cycles in a row, so its response places were never all taken", port,
                     longest));
    wait_quiet();
    drain_log();
    reg_write(REG_FAULT, 32'h3);
  endtask

  // a flush of a window whose miss entry still waits for its victim's write response
  task automatic flush_behind_victim(int bank);
    int victims [4];
    int fifth;
    int serial;
    longint writebacks_before;
    for (int t = 0; t < 4; t++) begin
      victims[t] = window_id(bank, 70 + bank, 20 + t);
      define_window(victims[t], 1, 1000, 16);
      void'(send(t % 2, victims[t]));
    end
    fifth = window_id(bank, 70 + bank, 24);
    define_window(fifth, 1, 1000, 16);
    wait_quiet();

    // the fifth window's miss sends a dirty victim back, and its B is held
    writebacks_before = model.writeback_count;
    model.b_block = 1;
    serial = send(0, fifth);
    for (int i = 0; i < 2000 && !model.pastes[serial].responded; i++)
      @(posedge clk);
    if (!model.pastes[serial].responded)
      fail($sformatf("paste to window %h was not answered with the write responses held", fifth));
    if (model.writeback_count == writebacks_before)
      fail($sformatf("bench: the miss of window %h sent no victim back", fifth));
    flush_window(fifth);
    cycles(60);
    model.b_block = 0;
    wait_quiet();
    if (model.writeback_count - writebacks_before != 2)
      fail($sformatf("%0d write-backs for the victim of window %h and its flush, expected 2", model.writeback_count
                     - writebacks_before, fifth));
    void'(send(0, fifth));
    for (int t = 0; t < 4; t++)
      void'(send(1, victims[t]));
    void'(send(0, fifth));
    wait_quiet();
  endtask

  // credit return and flushes
  task automatic test_flush();
    int window;
    int late;
    int streamed [2];
    int uncached;
    int version;
    longint axi_before;
    logic [31:0] value;
    watchdog_ns = 80000.0 * period_ns + 40000.0;
    power_up();
    model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);

    // credits run out
    window = window_id(0, 33, 3);
    define_window(window, 1, 3, 8);
    for (int i = 0; i < 5; i++)
      void'(send(0, window));
    wait_quiet();

    // limit raised in memory, then flushed
    model.software_raise(window, 4);
    flush_window(window);
    for (int i = 0; i < 5; i++)
      void'(send(0, window));
    wait_quiet();

    // flushed, then the limit raised: the old limit stays until the next flush
    flush_window(window);
    wait_quiet();
    model.software_raise(window, 3);
    void'(send(0, window));
    void'(send(0, window));
    wait_quiet();
    flush_window(window);
    for (int i = 0; i < 4; i++)
      void'(send(0, window));
    wait_quiet();
    drain_log();
    reg_write(REG_FAULT, 32'h3);

    // a flush behind an outstanding miss, with model.pastes right after it
    late = window_id(1, 34, 4);
    define_window(late, 1, 2, 8);
    model.set_slaves(100, 100, 100, 300, 300, 20, 20, 0);
    void'(send(0, late));
    void'(send(0, late));
    cycles(40);
    model.software_raise(late, 5);
    version = model.window_versions[late] - 1;
    reg_write(REG_FLUSH, 32'(late));
    for (int i = 0; i < 6; i++)
      void'(send(0, late));
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, value);
      if (!value[2])
        break;
    end
    model.software_flush_done(late, version, cycle);
    wait_quiet();
    model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);
    for (int i = 0; i < 3; i++)
      void'(send(0, late));
    wait_quiet();
    drain_log();
    reg_write(REG_FAULT, 32'h3);

    // both ports stream to windows that are flushed under them
    streamed[0] = window_id(0, 35, 5);
    streamed[1] = window_id(1, 35, 5);
    group.delete();
    for (int b = 0; b < 2; b++) begin
      define_window(streamed[b], 1, 5000, 32);
      group.push_back(streamed[b]);
    end
    warm_group();
    model.set_slaves(100, 100, 100, 10, 30, 5, 25, 0);
    for (int i = 0; i < 300; i++) begin
      void'(send(0, streamed[i % 2], 0, random_range(0, 2)));
      void'(send(1, streamed[0], 0, random_range(0, 2)));
    end
    for (int j = 0; j < 4; j++)
      flush_window(streamed[j % 2]);
    wait_quiet();
    for (int i = 0; i < 20; i++) begin
      void'(send(0, streamed[i % 2]));
      void'(send(1, streamed[1 - i % 2]));
    end
    wait_quiet();

    // a flush of a window that is not cached makes no traffic
    uncached = window_id(0, 36, 6);
    define_window(uncached, 1, 100, 8);
    axi_before = model.aw_count + model.ar_count;
    flush_window(uncached);
    cycles(100);
    if (model.aw_count + model.ar_count != axi_before)
      fail("a flush of an uncached window made AXI traffic");

    for (int bank = 0; bank < 2; bank++)
      flush_behind_victim(bank);

    // a flush that waits for a miss entry is busy, and a second one is refused
    model.r_block = 1;
    for (int k = 0; k < model.miss_entries; k++) begin
      window = window_id(k % 2, 150 + k / 2, 9);
      define_window(window, 1, 100, 8);
      void'(send(0, window));
    end
    wait_ingress();
    cycles(60);
    version = model.window_versions[streamed[0]] - 1;
    reg_write(REG_FLUSH, 32'(streamed[0]));
    cycles(20);
    reg_expect(REG_STATUS, 32'h4, 32'h4);
    reg_write(REG_FLUSH, 32'(streamed[1]), 1);
    model.r_block = 0;
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, value);
      if (!value[2])
        break;
    end
    if (value[2])
      fail("flush stayed busy after the fills returned");
    model.software_flush_done(streamed[0], version, cycle);
    wait_quiet();
    for (int i = 0; i < 4; i++)
      void'(send(i % 2, streamed[i % 2]));
    settle_and_check();
  endtask

  // back-pressure on every channel
  task automatic test_backpressure();
    int hot [$];
    int cold [$];
    int shared [$];
    watchdog_ns = 80000.0 * period_ns + 20000.0;
    power_up();
    model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);
    group.delete();
    for (int i = 0; i < 16; i++) begin
      hot.push_back(window_id(i % 2, 2 + i, 1));
      define_window(hot[i], 1, 5000, 16);
      group.push_back(hot[i]);
    end
    warm_group();

    // awready and wready low for ten cycles mid-stream
    for (int i = 0; i < 300; i++) begin
      void'(send(0, hot[random_range(0, 15)]));
      void'(send(1, hot[random_range(0, 15)]));
    end
    cycles(100);
    model.aw_block = 1;
    cycles(10);
    model.aw_block = 0;
    cycles(100);
    model.w_block = 1;
    cycles(10);
    model.w_block = 0;
    cycles(100);
    model.aw_block = 1;
    model.w_block = 1;
    cycles(10);
    model.aw_block = 0;
    model.w_block = 0;
    cycles(60);
    model.b_block = 1;
    cycles(40);
    model.b_block = 0;
    wait_quiet();

    // random write readiness
    model.set_slaves(60, 50, 100, 20, 20, 0, 6, 0);
    for (int i = 0; i < 200; i++) begin
      void'(send(0, hot[random_range(0, 15)]));
      void'(send(1, hot[random_range(0, 15)]));
    end
    wait_quiet();

    // slow and reordered reads
    model.set_slaves(100, 100, 30, 5, 80, 0, 4, 1);
    for (int i = 0; i < 24; i++) begin
      cold.push_back(window_id(i % 2, 60 + i % 6, 10 + i / 6));
      define_window(cold[i], 1, 5000, 8);
    end
    for (int i = 0; i < 200; i++) begin
      void'(send(0, random_percent(50) ? cold[random_range(0, 23)] : hot[random_range(0, 15)]));
      void'(send(1, random_percent(50) ? cold[random_range(0, 23)] : hot[random_range(0, 15)]));
    end
    wait_quiet();

    // slow write responses behind write-backs of evicted windows
    model.set_slaves(100, 100, 100, 5, 30, 20, 60, 1);
    for (int i = 0; i < 28; i++) begin
      shared.push_back(window_id(i % 2, 80 + (i / 2) % 2, 20 + i / 4));
      define_window(shared[i], 1, 5000, 8);
    end
    for (int i = 0; i < 300; i++) begin
      void'(send(0, shared[random_range(0, 27)], 0, random_range(0, 1)));
      void'(send(1, shared[random_range(0, 27)], 0, random_range(0, 1)));
    end
    wait_quiet(40000);

    // replays while W is stalled
    model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);
    group.delete();
    for (int i = 0; i < 4; i++) begin
      group.push_back(window_id(i % 2, 11 + i, 2));
      define_window(group[i], 1, 1000, 16);
    end
    for (int round = 0; round < 2; round++) begin
      model.r_block = 1;
      for (int i = 0; i < 16; i++)
        void'(send(i % 2, group[i % 4]));
      wait_ingress();
      cycles(60);
      model.w_block = 1;
      if (round == 1)
        model.aw_block = 1;
      model.r_block = 0;
      cycles(40);
      model.w_block = 0;
      model.aw_block = 0;
      wait_quiet();
      for (int i = 0; i < 4; i++)
        flush_window(group[i]);
      wait_quiet();
    end

    // a paste parked just as the last parked paste of its window replays
    for (int round = 0; round < 2; round++)
      for (int delay = 0; delay < 7; delay++)
        park_beside_replay(delay % 2, 100 + 5 * (7 * round + delay), delay, round == 1);

    // NACKs free data-queue slots out of turn while AW is held
    for (int port = 0; port < 2; port++)
      ready_behind_nacks(port, 170 + 4 * port);
    settle_and_check();
  endtask

  // With AW held, three acked pastes to a cached window C fill slots 0 to 2: two leave for
  // the W and skid registers and the third waits in slot 2. Two pastes to an invalid window V
  // take slots 3 and 0 and are NACKed, which frees both out of turn. A sixth paste is then
  // offered for 100 cycles while AW stays held; the model's ready and status check runs in
  // every cycle (interface, Handshake and Sender status).
  task automatic ready_behind_nacks(int port, int set);
    int cached;
    int invalid;
    int serials [$];
    int waited;
    bit answered;
    model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);
    cached = window_id(port, set, 50);
    invalid = window_id(port, set + 1, 50);
    define_window(cached, 1, 1000, 16);
    define_window(invalid, 0, 5, 8);
    void'(send(port, cached));
    wait_quiet();

    model.aw_block = 1;
    for (int i = 0; i < 3; i++)
      serials.push_back(send(port, cached));
    for (int i = 0; i < 2; i++)
      serials.push_back(send(port, invalid));
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      answered = 1;
      foreach (serials[i])
        answered &= model.pastes[serials[i]].responded;
    end while (!answered && waited < 2000);
    if (!answered)
      fail($sformatf("port %0d: the five pastes with AW held were not all answered", port));
    reg_write(REG_FAULT, 32'(1 << port));
    cycles(4);
    void'(send(port, cached));
    cycles(100);
    model.aw_block = 0;
    wait_quiet();
  endtask

  // three replays wait for W, one in the W register and two in the bank's
  // replay data places, so the window's parked paste R waits; P parks beside
  // it as W is released
  task automatic park_beside_replay(int bank, int set, int delay, bit last_entry);
    int holders [3];
    int window;
    int crowd;
    model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);
    for (int i = 0; i < 3; i++) begin
      holders[i] = window_id(bank, set + i, 40);
      define_window(holders[i], 1, 1000, 16);
    end
    window = window_id(bank, set + 3, 40);
    define_window(window, 1, 1000, 16);
    crowd = window_id(bank, set + 4, 40);
    define_window(crowd, 1, 1000, 128);

    // R's fill is held until the holders' replays fill the W path
    model.w_block = 1;
    model.read_held[model.context_address(window)[51:5]] = 1;
    model.read_held[model.context_address(crowd)[51:5]] = 1;
    for (int i = 0; i < 3; i++)
      void'(send(0, holders[i]));
    void'(send(0, window));
    if (last_entry)
      for (int i = 0; i < 60; i++)
        void'(send(1, crowd));
    wait_ingress();
    cycles(60);
    model.read_held.delete(model.context_address(window)[51:5]);
    cycles(40);

    // the crowd leaves one pending entry free, which P takes
    if (last_entry) begin
      void'(send(1, crowd));
      void'(send(1, crowd));
      wait_ingress();
      cycles(10);
    end
    @(posedge clk);
    void'(send(0, window, 0, delay + 1));
    model.w_block = 0;
    cycles(60);
    model.read_held.delete();
    wait_quiet();
  endtask


  // stray beats, a core reset between the beats, and gaps between the beats
  task automatic test_beat_gap();
    int first;
    int second;
    int serial;
    int window;
    watchdog_ns = 60000.0 * period_ns + 40000.0;
    power_up();
    model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);
    first = window_id(0, 11, 1);
    second = window_id(1, 12, 1);
    define_window(first, 1, 5000, 32);
    define_window(second, 1, 5000, 32);
    group.delete();
    group.push_back(first);
    group.push_back(second);
    warm_group();

    // stray beats are dropped without a response
    void'(model.send_lone(0, first, model.KIND_LONE_SECOND));
    void'(send(0, first));
    void'(model.send_lone(1, second, model.KIND_LONE_FIRST));
    void'(send(1, second));
    void'(model.send_lone(0, second, model.KIND_LONE_FIRST));
    void'(send(0, first, 3));
    void'(model.send_lone(1, first, model.KIND_LONE_SECOND));
    void'(model.send_lone(1, first, model.KIND_LONE_SECOND));
    void'(send(1, first));
    wait_quiet();

    // enable cleared between the beats holds the first beat
    serial = send(0, first, 40);
    while (!model.pastes[serial].first_seen)
      @(posedge clk);
    reg_write(REG_CTRL, 32'd0);
    cycles(60);
    if (model.pastes[serial].accepted)
      fail("second beat was taken with CTRL.enable clear");
    reg_write(REG_CTRL, CTRL_ENABLE);
    wait_quiet();

    // core reset between the beats; the router goes on offering the second beat
    for (int i = 0; i < 20; i++)
      void'(send(1, second));
    serial = send(0, first, 30);
    while (!model.pastes[serial].first_seen)
      @(posedge clk);
    cycles(2);
    #(period_ns * 0.3);
    core_reset_pulse();
    program_unit();
    void'(send(0, first));
    void'(send(1, second));
    wait_quiet();

    // every gap from 0 to 12, on hits, misses and one window from both ports
    for (int g = 0; g <= 12; g++) begin
      void'(send(0, first, g));
      void'(send(1, second, 12 - g));
      void'(send(0, first));
      void'(send(1, second));
    end
    wait_quiet();
    for (int g = 0; g <= 12; g++) begin
      window = window_id(g % 2, 13 + g, 1);
      define_window(window, 1, 100, 8);
      void'(send(g % 2, window, g));
      void'(send(g % 2, window));
      void'(send(1 - g % 2, window, 12 - g));
    end
    wait_quiet();
    for (int g = 0; g <= 12; g++) begin
      void'(send(0, first, g));
      void'(send(1, first, 12 - g));
    end
    wait_quiet();
    settle_and_check();
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    int window_list [$];
    int window;
    int serial;
    longint waited;
    logic [31:0] value;
    bit error;
    bit completed;
    real asserted_at;
    watchdog_ns = 60000.0 * period_ns + 60000.0;
    power_up();
    model.set_slaves(100, 100, 100, 20, 40, 2, 8, 0);
    group.delete();
    for (int i = 0; i < 12; i++) begin
      window_list.push_back(window_id(i % 2, 70 + i, 1));
      define_window(window_list[i], 1, 5000, 16);
      group.push_back(window_list[i]);
    end
    warm_group();

    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 80; i++) begin
        void'(send(0, window_list[random_range(0, 11)]));
        if (round == 2) begin
          window = model.fresh_window(1, 77);
          define_window(window, 1, 100, 8);
          void'(send(1, window));
        end else begin
          void'(send(1, window_list[random_range(0, 11)]));
        end
      end
      cycles(40 + 13 * round);

      // an AW accepted with its W pending
      model.w_block = 1;
      waited = 0;
      while (model.aw_queue.size() <= model.w_queue.size() && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (model.aw_queue.size() <= model.w_queue.size())
        fail("no AW was accepted while W was held");
      cycles(round);

      // round 1 cuts an APB access with the core reset
      if (round == 1)
        fork
          begin
            apb_access(0, REG_NEAR_FULL, 32'd0, value, error, completed);
            if (!completed || apb_done_time - asserted_at > 41.0)
              fail("APB read cut by the core reset did not end within 4 pclk cycles");
            else if (!error && value !== 32'd8)
              fail($sformatf("APB read ended normally across the core reset with %h", value));
            else if (error && value !== 32'd0)
              fail($sformatf("APB read cut by the core reset returned %h with pslverr", value));
          end
        join_none
      #(period_ns * (0.11 + 0.3 * round) + (round == 1 ? 25.0 : 0.0));
      asserted_at = $realtime;
      core_reset_pulse();
      model.w_block = 0;

      // an access in the first cycle after the reset
      apb_access(0, REG_ID, 32'd0, value, error, completed, 1);
      if (!completed || (error && value !== 32'd0) || (!error && value !== 32'h5052_0100))
        fail($sformatf("first APB read after the core reset: completed %0d pslverr %0d data %h", completed, error, value));
      // the first read may end with pslverr; a later one is served normally (interface, core reset alone)
      reg_expect(REG_ID, 32'h5052_0100);
      reg_expect(REG_CTRL, 32'd0);
      reg_expect(REG_NEAR_FULL, 32'd8);
      reg_expect(REG_CTX_BASE_LO, 32'd0);
      program_unit();
      wait_quiet(20000);
      drain_log();
      check_idle_status();
    end

    // a core reset between the beats, with irq up; the router goes on offering the second beat
    window = window_id(0, 90, 1);
    define_window(window, 0, 10, 8);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_IRQ);
    void'(send(1, window));
    wait_quiet();
    wait_irq(1, "with a record held");
    for (int i = 0; i < 20; i++)
      void'(send(1, window_list[random_range(0, 11)]));
    serial = send(0, window_list[0], 30);
    while (!model.pastes[serial].first_seen)
      @(posedge clk);
    cycles(3);
    #(period_ns * 0.61);
    asserted_at = $realtime;
    fork
      core_reset_pulse();
      begin
        repeat (4)
          @(posedge pclk);
        #0.1;
        if (irq !== 1'b0)
          fail("irq still high 4 pclk cycles after the core reset");
      end
    join
    if (ing_valid[0] !== 1'b1 || ing_hdr[0][63] !== 1'b0)
      fail("bench: port 0 is not offering the second beat after the reset");
    program_unit();
    for (int i = 0; i < 4; i++)
      void'(send(i % 2, window_list[i]));
    wait_quiet(20000);
    settle_and_check();
  endtask

  // background traffic for the reset sweeps and the random mix
  task automatic traffic_source(int port, int idle_max);
    int window;
    while (!traffic_stop) begin
      if (model.ingress_queue[port].size() > 3 || !model.enable_allowed) begin
        @(posedge clk);
        continue;
      end
      if (credit_windows.size() != 0 && random_percent(20)) begin
        window = credit_windows[random_range(0, credit_windows.size() - 1)];
        if (credit_owner[window] != port)
          continue;
      end else if (invalid_windows.size() != 0 && random_percent(5)) begin
        window = invalid_windows[random_range(0, invalid_windows.size() - 1)];
      end else begin
        window = traffic_windows[random_range(0, traffic_windows.size() - 1)];
      end
      // a lone first beat is always followed by a whole paste, which discards it
      if (random_percent(2))
        void'(model.send_lone(port, window, random_percent(50) ? model.KIND_LONE_FIRST : model.KIND_LONE_SECOND));
      void'(send(port, window, random_percent(85) ? 0 : random_range(1, 4), random_percent(70) ? 0 : random_range(1, idle_max)));
    end
  endtask

  // apb and core resets cut into every cycle of an APB crossing
  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] near_full;
    logic [31:0] written;
    bit write;
    bit error;
    bit completed;
    bit finished_early;
    real asserted_at;
    real offset;
    int steps;
    watchdog_ns = 200000.0 * period_ns + 200000.0;
    power_up();
    model.set_slaves(90, 90, 80, 5, 40, 0, 10, 1);
    for (int i = 0; i < 40; i++) begin
      traffic_windows.push_back(window_id(i % 2, 150 + i % 10, 1 + i / 10));
      define_window(traffic_windows[i], 1, 60000, 16);
    end
    traffic_stop = 0;
    fork
      traffic_source(0, 6);
      traffic_source(1, 6);
    join_none
    near_full = 32'd8;
    steps = 24;

    for (int mode = 0; mode < 3; mode++)
      for (int step = 0; step < steps; step++) begin
        write = step % 2 == 0;
        written = 32'(random_range(0, 63));
        offset = 5.3 * step + 0.37;
        fork
          begin
            apb_access(write, REG_NEAR_FULL, written, value, error, completed);
          end
          begin
            wait (apb_psel);
            #(offset);
            asserted_at = $realtime;
            if (mode != 1)
              presetn = 1'b0;
            if (mode != 0)
              rst_n = 1'b0;
            #(reset_length());
            if (mode == 2 && step % 2 == 1) begin
              rst_n = 1'b1;
              #7.7;
            end else if (mode == 2) begin
              presetn = 1'b1;
              #7.7;
            end
            presetn = 1'b1;
            rst_n = 1'b1;
          end
        join
        if (!apb_idle() || presetn !== 1'b1 || rst_n !== 1'b1)
          wait (apb_issued == apb_finished && presetn && rst_n);

        // outcome of the cut access
        finished_early = completed && apb_done_time < asserted_at;
        // the acknowledge may already be on the APB side, so a normal end is allowed too
        if (mode == 1 && !finished_early) begin
          if (!completed || apb_done_time - asserted_at > 41.0)
            fail("APB access cut by the core reset did not end within 4 pclk cycles");
          if (error && !write && value !== 32'd0)
            fail($sformatf("APB read cut by the core reset returned %h", value));
        end
        if (completed && (finished_early || mode == 1) && !error && !write && value !== near_full)
          fail($sformatf("NEAR_FULL read %h across the reset, expected %h", value, near_full));

        // an access in the first cycle after the reset ends
        apb_access(0, REG_ID, 32'd0, value, error, completed, 1);
        if (!completed || (mode == 0 && (error || value !== 32'h5052_0100)) || (error && value !== 32'd0)
            || (!error && value !== 32'h5052_0100))
          fail($sformatf("first APB read after reset mode %0d step %0d: completed %0d pslverr %0d data %h", mode, step,
                         completed, error, value));

        // registers in clk keep their values through the APB reset alone
        reg_read(REG_NEAR_FULL, value);
        if (mode == 0) begin
          if (value !== near_full && !(write && value === written))
            fail($sformatf("NEAR_FULL %h after an APB reset cut a write of %h, was %h", value, written, near_full));
          near_full = value;
        end else begin
          if (value !== 32'd8)
            fail($sformatf("NEAR_FULL %h after a core reset", value));
          near_full = 32'd8;
          program_unit();
        end
        reg_write(REG_NEAR_FULL, near_full ^ 32'h1);
        reg_expect(REG_NEAR_FULL, near_full ^ 32'h1);
        near_full = near_full ^ 32'h1;
      end

    traffic_stop = 1;
    wait_quiet(20000);
    settle_and_check();
    reset_release_sweep();
  endtask

  // Both resets asserted together, presetn released at a random pclk phase and rst_n
  // released 0 to 50 ns later in 0.5 ns steps. A write of NEAR_FULL whose setup cycle is
  // the first pclk cycle after presetn rises must either end with pslverr 1 and leave
  // NEAR_FULL at its reset value 8, or end normally and set it (Interface, Resets).
  // distance from t to the nearest edge of clk or pclk, so that a reset edge never shares a
  // time step with a clock edge
  function automatic real edge_distance(real t);
    real half;
    real a;
    real b;
    half = period_ns / 2.0;
    a = t - half * $floor(t / half);
    b = (t - 3.37) - 5.0 * $floor((t - 3.37) / 5.0);
    a = a < half - a ? a : half - a;
    b = b < 5.0 - b ? b : 5.0 - b;
    return a < b ? a : b;
  endfunction

  task automatic reset_release_sweep();
    logic [31:0] value;
    bit error;
    bit completed;
    bit read_error;
    bit read_completed;
    real delay;
    real shortest;
    real longest;
    int refused;
    int served;
    refused = 0;
    served = 0;
    shortest = 1.0e9;
    longest = 0.0;
    for (int step = 0; step <= 100; step++) begin
      delay = 0.5 * step;
      wait (apb_issued == apb_finished);
      @(posedge pclk);
      #(0.05 + 0.01 * random_range(0, 980));
      while (edge_distance($realtime) < 0.02)
        #0.03;
      rst_n = 1'b0;
      presetn = 1'b0;
      #(reset_length());
      #(0.05 + 0.01 * random_range(0, 980));
      while (edge_distance($realtime) < 0.02)
        #0.03;
      presetn = 1'b1;
      while (edge_distance($realtime + delay) < 0.02)
        delay = delay + 0.03;
      fork
        begin
          #(delay);
          rst_n = 1'b1;
        end
        begin
          // E1, then the setup cycle from it (the master drives at the falling edge)
          @(posedge pclk);
          apb_access(1, REG_NEAR_FULL, 32'd36, value, error, completed);
        end
      join
      repeat (6)
        @(posedge pclk);
      apb_access(0, REG_NEAR_FULL, 32'd0, value, read_error, read_completed);
      if (!completed)
        fail($sformatf("reset release sweep, rst_n %0.1f ns after presetn: the NEAR_FULL write got no pready", delay));
      else if (!read_completed || read_error)
        fail($sformatf("reset release sweep, rst_n %0.1f ns after presetn: the NEAR_FULL read gave pslverr %0d",
                       delay, read_error));
      else if (error && value !== 32'd8)
        fail($sformatf("reset release sweep, rst_n %0.1f ns after presetn: a NEAR_FULL write refused with pslverr 1 took effect (reads %0d)",
                       delay, value));
      else if (!error && value !== 32'd36)
        fail($sformatf("reset release sweep, rst_n %0.1f ns after presetn: a NEAR_FULL write that ended normally left it at %0d",
                       delay, value));
      if (completed && error)
        refused++;
      else if (completed)
        served++;
      shortest = delay < shortest ? delay : shortest;
      longest = delay > longest ? delay : longest;
    end
    $display("reset release sweep: rst_n %0.2f to %0.2f ns after presetn, %0d writes refused, %0d served", shortest, longest,
             refused, served);
  endtask

  // random mix of everything
  task automatic test_random();
    int window;
    int action;
    int length;
    longint stop_cycle;
    bit core_reset_done;
    bit apb_reset_done;
    watchdog_ns = 120000.0 * period_ns + 100000.0;
    power_up(CTRL_ENABLE | CTRL_IRQ);
    model.set_slaves(random_range(70, 100), random_range(70, 100), random_range(50, 100), 3, 60, 0, 25, 1);
    for (int bank = 0; bank < 2; bank++)
      for (int set = 0; set < 12; set++)
        for (int tag = 0; tag < 6; tag++) begin
          window = window_id(bank, 3 * set + 1, tag + 1);
          action = random_range(0, 99);
          if (action < 70) begin
            define_window(window, 1, 60000, random_range(1, 40));
            traffic_windows.push_back(window);
          end else if (action < 80) begin
            define_window(window, 0, 10, 8);
            invalid_windows.push_back(window);
          end else begin
            define_window(window, 1, random_range(0, 6), random_range(1, 16));
            credit_windows.push_back(window);
            credit_owner[window] = random_range(0, 1);
          end
        end
    for (int i = 0; i < 40; i++) begin
      window = window_id(random_range(0, 1), random_range(100, 255), random_range(0, 127));
      if (!model.window_known.exists(window)) begin
        define_window(window, 1, 60000, 64);
        traffic_windows.push_back(window);
      end
    end

    length = 16000;
    stop_cycle = cycle + length;
    core_reset_done = 0;
    apb_reset_done = 0;
    traffic_stop = 0;
    fork
      traffic_source(0, 4);
      traffic_source(1, 4);
    join_none
    while (cycle < stop_cycle) begin
      cycles(random_range(50, 400));
      if (random_percent(30))
        burst(traffic_windows[random_range(0, traffic_windows.size() - 1)], random_range(6, 24));
      action = random_range(0, 99);
      if (!core_reset_done && cycle > stop_cycle - length / 2) begin
        core_reset_done = 1;
        #(period_ns * 0.37);
        core_reset_pulse();
        program_unit(CTRL_ENABLE | CTRL_IRQ);
      end else if (!apb_reset_done && cycle > stop_cycle - length / 4) begin
        apb_reset_done = 1;
        @(negedge pclk);
        #1.3;
        presetn = 1'b0;
        #(reset_length());
        presetn = 1'b1;
      end else if (action < 25) begin
        drain_log();
      end else if (action < 55 && credit_windows.size() != 0) begin
        window = credit_windows[random_range(0, credit_windows.size() - 1)];
        if (random_percent(50)) begin
          model.software_raise(window, random_range(1, 8));
          flush_window(window);
        end else begin
          flush_window(window);
          model.software_raise(window, random_range(1, 8));
        end
      end else if (action < 70) begin
        flush_window(traffic_windows[random_range(0, traffic_windows.size() - 1)]);
      end else if (action < 80) begin
        reg_write(REG_FAULT, 32'h3);
      end else if (action < 90) begin
        model.set_slaves(random_range(60, 100), random_range(60, 100), random_range(40, 100), 3, random_range(10, 80), 0,
                   random_range(0, 30), random_percent(70));
      end else begin
        reg_write(REG_NEAR_FULL, 32'(random_range(0, 63)));
      end
    end
    traffic_stop = 1;
    model.set_slaves(100, 100, 100, 10, 20, 2, 4, 0);
    wait_quiet(40000);
    settle_and_check();
    check_full_capacity();
    settle_and_check();
  endtask

  // both ports paste to one window
  task automatic burst(int window, int count);
    for (int i = 0; i < count; i++) begin
      void'(send(0, window));
      void'(send(1, window));
    end
  endtask

  function automatic int unused_window(int bank, int set);
    for (int tag = 127; tag > 0; tag--)
      if (!model.window_known.exists(window_id(bank, set, tag)))
        return window_id(bank, set, tag);
    return window_id(bank, set, 0);
  endfunction

  // every miss entry, pending entry, data-queue slot and egress slot is usable again
  task automatic check_full_capacity();
    int window;
    int stream [8];
    int serials [$];
    longint written [$];
    model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);
    reg_write(REG_FAULT, 32'h3);
    reg_write(REG_NEAR_FULL, 32'd63);
    cycles(10);
    expect_status(0, "with every pending entry free and a threshold of 63");

    // miss entries, one more outstanding at a time
    reg_write(REG_NEAR_FULL, 32'd0);
    model.r_block = 1;
    for (int k = 1; k <= model.miss_entries; k++) begin
      window = unused_window(k % 2, 200 + k / 2);
      define_window(window, 1, 100, 8);
      void'(send(0, window));
      cycles(30);
      expect_status(k == model.miss_entries ? 2 : (model.miss_entries - k <= 4 ? 1 : 0), $sformatf("with %0d misses outstanding", k));
    end
    model.r_block = 0;
    wait_quiet();

    // pending entries of each bank, with a threshold of 1
    reg_write(REG_NEAR_FULL, 32'd1);
    for (int bank = 0; bank < 2; bank++) begin
      window = unused_window(bank, 230);
      define_window(window, 1, 1000, 128);
      model.r_block = 1;
      for (int i = 0; i < 64; i++) begin
        void'(send(i % 2, window));
        if (i >= 61) begin
          wait_ingress();
          cycles(30);
          expect_status(i - 61, $sformatf("with %0d pending entries of bank %0d in use", i + 1, bank));
        end
      end
      model.r_block = 0;
      wait_quiet();
    end
    reg_write(REG_NEAR_FULL, 32'd8);

    // data queues, egress slots and response places carry one beat a cycle
    group.delete();
    for (int i = 0; i < 8; i++) begin
      stream[i] = unused_window(i % 2, 240 + i);
      define_window(stream[i], 1, 60000, 64);
      group.push_back(stream[i]);
    end
    warm_group();
    model.ready_low_cycles.delete();
    for (int k = 0; k < 200; k++) begin
      serials.push_back(send(0, stream[k % 8]));
      serials.push_back(send(1, stream[(k + 3) % 8]));
    end
    wait_quiet();
    for (int i = 40; i < 360; i++)
      written.push_back(model.pastes[serials[i]].write_cycle);
    written.sort();
    if (written[319] - written[0] != 319)
      fail($sformatf("320 pastes of a steady stream were written over %0d cycles", written[319] - written[0] + 1));
    foreach (model.ready_low_cycles[i])
      if (model.ready_low_cycles[i] > model.pastes[serials[40]].first_cycle
          && model.ready_low_cycles[i] <= model.pastes[serials[359]].first_cycle) begin
        fail($sformatf("ing_ready low at cycle %0d in a steady stream", model.ready_low_cycles[i]));
        break;
      end
  endtask

  // every register
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] time_low [2];
    longint started [2];
    longint ended [2];
    longint low_bound;
    longint high_bound;
    int window [2];
    logic [11:0] address;
    watchdog_ns = 60000.0 * period_ns + 80000.0;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #45.3;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (6)
      @(posedge pclk);

    // reset values, with the tag clear still running for the first read
    reg_read(REG_STATUS, value);
    if (cycle - model.core_release_cycle < 250 && value !== 32'h2)
      fail($sformatf("STATUS reads %h during the tag clear, expected 2", value));
    reg_expect(REG_ID, 32'h5052_0100);
    reg_expect(REG_CTRL, 32'd0);
    reg_expect(REG_FAULT, 32'd0);
    reg_expect(REG_CTX_BASE_LO, 32'd0);
    reg_expect(REG_CTX_BASE_HI, 32'd0);
    reg_expect(REG_NEAR_FULL, 32'd8);
    reg_expect(REG_LOG_COUNT, 32'd0);
    reg_expect(REG_LOG_LO, 32'd0);
    reg_expect(REG_LOG_HI, 32'd0);
    reg_read(REG_PARAMS, value);
    if (value[31:6] != 0 || value[5:0] < 16 || value[5:0] > 48)
      fail($sformatf("PARAMS reads %h", value));
    wait_init_done();
    reg_expect(REG_STATUS, 32'h3);
    if (ing_ready !== 2'b00)
      fail("ing_ready is high with CTRL.enable clear");

    // read-write fields, and bits outside them
    reg_write(REG_CTRL, 32'hffff_ffff);
    reg_expect(REG_CTRL, 32'h7);
    cycles(4);
    if (ing_ready !== 2'b11)
      fail($sformatf("ing_ready %b with CTRL.enable set", ing_ready));
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0);
    cycles(4);
    if (ing_ready !== 2'b00)
      fail($sformatf("ing_ready %b after CTRL.enable was cleared", ing_ready));
    reg_write(REG_NEAR_FULL, 32'hffff_ffff);
    reg_expect(REG_NEAR_FULL, 32'h3f);
    reg_write(REG_NEAR_FULL, 32'h15);
    reg_expect(REG_NEAR_FULL, 32'h15);
    reg_write(REG_NEAR_FULL, 32'h8);
    reg_write(REG_CTX_BASE_LO, 32'hffff_ffff);
    reg_expect(REG_CTX_BASE_LO, 32'hffff_ffc0);
    reg_write(REG_CTX_BASE_HI, 32'hffff_ffff);
    reg_expect(REG_CTX_BASE_HI, 32'h000f_ffff);
    reg_write(REG_CTX_BASE_LO, 32'h5a5a_5a7f);
    reg_expect(REG_CTX_BASE_LO, 32'h5a5a_5a40);
    reg_write(REG_CTX_BASE_HI, 32'h0000_a5a5);
    reg_expect(REG_CTX_BASE_HI, 32'h0000_a5a5);

    // read-only registers refuse writes and keep their values
    reg_write(REG_ID, 32'h0, 1);
    reg_write(REG_STATUS, 32'hffff_ffff, 1);
    reg_write(REG_LOG_COUNT, 32'hffff_ffff, 1);
    reg_write(REG_LOG_LO, 32'hffff_ffff, 1);
    reg_write(REG_LOG_HI, 32'hffff_ffff, 1);
    reg_write(REG_PARAMS, 32'hffff_ffff, 1);
    reg_write(REG_TIME_LO, 32'hffff_ffff, 1);
    reg_write(REG_TIME_HI, 32'hffff_ffff, 1);
    reg_expect(REG_ID, 32'h5052_0100);
    reg_expect(REG_PARAMS, 32'(model.miss_entries), 32'hffff_ffc0);
    reg_expect(REG_STATUS, 32'h3);
    reg_expect(REG_FLUSH, 32'h0);
    reg_expect(REG_LOG_COUNT, 32'h0);
    reg_expect(REG_ID | 12'h3, 32'h5052_0100);
    reg_expect(REG_PARAMS | 12'h1, 32'(model.miss_entries), 32'hffff_ffc0);

    // the context base reaches the fetch address
    program_unit();
    reg_expect(REG_CTX_BASE_LO, model.context_base[31:0]);
    reg_expect(REG_CTX_BASE_HI, {12'd0, model.context_base[51:32]});
    window[0] = window_id(0, 5, 5);
    window[1] = window_id(1, 6, 6);
    define_window(window[0], 0, 10, 8);
    define_window(window[1], 0, 10, 8);

    // fault flags are write-one-to-clear
    void'(send(0, window[0]));
    void'(send(1, window[1]));
    wait_quiet();
    reg_expect(REG_FAULT, 32'h3);
    reg_write(REG_FAULT, 32'h0);
    reg_expect(REG_FAULT, 32'h3);
    reg_write(REG_FAULT, 32'h1);
    reg_expect(REG_FAULT, 32'h2);
    reg_write(REG_FAULT, 32'hffff_fffe);
    reg_expect(REG_FAULT, 32'h0);

    // a write to LOG_HI removes nothing
    reg_expect(REG_LOG_COUNT, 32'h2);
    reg_write(REG_LOG_HI, 32'h0, 1);
    reg_expect(REG_LOG_COUNT, 32'h2);
    drain_log();
    reg_expect(REG_LOG_COUNT, 32'h0);
    reg_expect(REG_LOG_LO, 32'h0);
    reg_expect(REG_LOG_HI, 32'h0);
    reg_expect(REG_LOG_COUNT, 32'h0);

    // axi_idle falls with a fetch outstanding
    model.r_block = 1;
    window[0] = window_id(0, 7, 7);
    define_window(window[0], 1, 10, 8);
    void'(send(0, window[0]));
    cycles(40);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    model.r_block = 0;
    wait_quiet();
    reg_expect(REG_STATUS, 32'h3);

    // the time counter follows clk
    for (int i = 0; i < 2; i++) begin
      started[i] = cycle;
      reg_read(REG_TIME_LO, time_low[i]);
      ended[i] = cycle;
      reg_expect(REG_TIME_HI, 32'h0);
      if (i == 0)
        cycles(1000);
    end
    low_bound = started[1] - ended[0];
    high_bound = ended[1] - started[0];
    if (longint'(time_low[1] - time_low[0]) < low_bound || longint'(time_low[1] - time_low[0]) > high_bound)
      fail($sformatf("TIME advanced %0d over %0d to %0d clk cycles", time_low[1] - time_low[0], low_bound, high_bound));
    if (longint'(time_low[1]) > ended[1] - model.core_release_cycle)
      fail($sformatf("TIME reads %0d, %0d cycles after the core reset", time_low[1], ended[1] - model.core_release_cycle));

    // unmapped addresses read zero with pslverr and change nothing
    reg_write(REG_NEAR_FULL, 32'h2a);
    for (int a = 'h038; a < 'h100; a += 4) begin
      address = 12'(a);
      reg_expect(address, 32'h0, 32'hffff_ffff, 1);
      reg_write(address, 32'hffff_ffff, 1);
    end
    for (int a = 'h100; a < 'h1000; a += 'h104) begin
      address = 12'(a);
      reg_expect(address, 32'h0, 32'hffff_ffff, 1);
      reg_write(address, 32'hffff_ffff, 1);
    end
    reg_expect(12'hffc, 32'h0, 32'hffff_ffff, 1);
    reg_write(12'hffc, 32'hffff_ffff, 1);
    reg_expect(REG_CTRL, CTRL_ENABLE);
    reg_expect(REG_NEAR_FULL, 32'h2a);
    reg_expect(REG_CTX_BASE_LO, model.context_base[31:0]);
    reg_expect(REG_FAULT, 32'h0);
    settle_and_check();
  endtask

  // both ports streaming one window, and long replays
  task automatic test_same_window();
    int window;
    watchdog_ns = 60000.0 * period_ns + 20000.0;
    power_up();
    model.set_slaves(100, 100, 100, 20, 20, 2, 2, 0);

    // cached, then cold
    window = window_id(0, 5, 1);
    define_window(window, 1, 10000, 64);
    group.delete();
    group.push_back(window);
    warm_group();
    for (int i = 0; i < 100; i++) begin
      void'(send(0, window));
      void'(send(1, window));
    end
    wait_quiet();
    window = window_id(1, 6, 1);
    define_window(window, 1, 10000, 64);
    model.set_slaves(100, 100, 100, 40, 40, 2, 2, 0);
    for (int i = 0; i < 60; i++) begin
      void'(send(0, window));
      void'(send(1, window));
    end
    wait_quiet();

    // a replay of 40 parked model.pastes, then both ports streaming behind it
    for (int round = 0; round < 2; round++) begin
      window = window_id(round, 7, 1);
      define_window(window, 1, 10000, 64);
      model.r_block = 1;
      for (int i = 0; i < 20; i++) begin
        void'(send(0, window));
        void'(send(1, window));
      end
      wait_ingress();
      cycles(100);
      model.r_block = 0;
      if (round == 1)
        for (int i = 0; i < 40; i++) begin
          void'(send(0, window));
          void'(send(1, window));
        end
      wait_quiet();
    end

    // one window per bank from both ports, with write-backs under the stream
    model.set_slaves(100, 100, 100, 10, 30, 5, 20, 0);
    for (int i = 0; i < 150; i++) begin
      void'(send(0, window_id(i % 2, 7, 1)));
      void'(send(1, window_id(1 - i % 2, 7, 1)));
      if (i % 50 == 49) begin
        wait_ingress();
        flush_window(window_id(0, 7, 1));
      end
    end
    wait_quiet();
    settle_and_check();
  endtask

class pru_model extends pru_memory;

  // pastes, by serial number
  typedef struct packed {
    logic [15:0] window;
    logic [15:0] tag;
    logic port;
    logic [63:0] first_cycle;
    logic [63:0] write_cycle;
    logic [7:0] version_floor;
    logic first_seen;
    logic accepted;
    logic responded;
    logic nacked;
    logic written;
    logic dead;
    logic discarded;
    logic timed;
  } paste_t;

  paste_t pastes [int];
  int next_serial;
  int held [2];
  int tag_owner [int];
  bit unresolved [int];
  int miss_entries;

  // software's view of a window, one version per change of its fields
  bit window_known [int];
  logic [45:0] window_fifo [int];
  int window_slots [int];
  logic [7:0] window_owner [int];
  int window_versions [int];
  bit version_valid [int];
  logic [15:0] version_limit [int];
  int window_fetch_version [int];
  int window_flush_version [int];
  longint window_flush_cycle [int];

  // the unit's fields, in the order of responses and in the order of writes
  int response_version [int];
  logic [15:0] response_consumed [int];
  logic [1:0] response_fault [int];
  logic [1:0] response_ports [int];
  bit window_read_error [int];
  logic [15:0] write_offset [int];
  logic [15:0] write_consumed [int];

  // per port and window
  int response_queue [int][$];
  int last_written [int];
  bit read_outstanding [int];

  // fetches and write-backs since the last core reset, by window, set and
  // 32-byte pair; a fetch shows only its pair, so fetch credits are pooled
  // per pair
  bit window_used [int];
  bit window_flushed [int];
  int set_windows [int];
  int fetch_credit [int];
  int writeback_credit [int];
  int writeback_waiting [int];
  longint writeback_answered [int];

  // fault log
  typedef struct packed {
    logic [3:0] kind;
    logic [15:0] window;
    logic [1:0] port;
    logic [1:0] detail;
    logic any_port;
  } record_expect_t;

  record_expect_t expected_records [$];
  logic [63:0] unmatched_records [$];
  longint last_record_time;
  longint records_drained;
  int log_dropped_seen;

  // sender status
  typedef struct packed {
    logic [63:0] cycle;
    logic [1:0] value;
  } status_change_t;

  status_change_t status_changes [2][$];
  logic [1:0] status_seen [2];
  bit status_log_active;
  bit status_record_started [2];
  longint status_record_time [2];
  longint status_change_cycle [2];
  int fault_state [2];
  bit fault_clear_pending [2];
  bit fault_nack_during_clear [2];
  longint fault_set_cycle [2];
  longint fault_clear_cycle [2];
  bit enable_allowed;
  longint enable_off_cycle;
  bit ctrl_write_busy;
  longint enable_on_cycle;
  bit init_seen;
  bit ready_low_unshown [2];
  int core_reset_edges;
  real core_release_time;

  int fresh_tag = 64;

  // counts
  longint writeback_count;
  longint port_responses [2];
  longint port_last_response [2];

  // figures
  int latency_max;
  int latency_count;
  longint paste_write_cycles [$];
  longint ready_low_cycles [$];

  function new();
    super.new();
    next_serial = 1;
    held[0] = 0;
    held[1] = 0;
    miss_entries = 32;
    last_record_time = 0;
    records_drained = 0;
    log_dropped_seen = 0;
    status_log_active = 0;
    for (int p = 0; p < 2; p++) begin
      status_seen[p] = 2'd0;
      status_record_started[p] = 0;
      fault_state[p] = 0;
      fault_clear_pending[p] = 0;
      fault_nack_during_clear[p] = 0;
      fault_set_cycle[p] = 0;
      fault_clear_cycle[p] = 0;
    end
    enable_allowed = 0;
    enable_off_cycle = 0;
    ctrl_write_busy = 0;
    enable_on_cycle = -1;
    init_seen = 0;
    ready_low_unshown = '{0, 0};
    writeback_count = 0;
    for (int p = 0; p < 2; p++) begin
      port_responses[p] = 0;
      port_last_response[p] = -1;
    end
    latency_max = 0;
    latency_count = 0;
    core_reset_edges = 0;
    core_release_time = 0.0;
    for (int p = 0; p < 2; p++) begin
      ingress_state[p] = STATE_IDLE;
      ingress_count[p] = 0;
      ingress_handshake[p] = 0;
      ingress_beats[p] = 0;
      ingress_current[p] = '0;
      ingress_valid[p] = 1'b0;
      ingress_header[p] = '0;
      ingress_payload[p] = '0;
    end
  endfunction

  // payload of a paste, unique per serial number
  function logic [511:0] payload(int serial);
    logic [511:0] data;
    logic [31:0] x;
    data = '0;
    data[31:0] = serial;
    x = serial * 32'h9e37_79b1 ^ 32'h7f4a_7c15;
    for (int i = 1; i < 16; i++) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
      data[32*i +: 32] = x + i;
    end
    return data;
  endfunction

  function logic [15:0] tag_of(int serial);
    return 16'(serial * 40503);
  endfunction

  function int window_id(int bank, int set, int tag);
    return (tag << 9) | (set << 1) | bank;
  endfunction

  function logic [45:0] fifo_of(int window);
    return 46'h1000_0000_0000 | (46'(window) << 16);
  endfunction

  function int version_key(int window, int version);
    return window * 64 + version;
  endfunction

  // windows
  function void define_window(int window, bit valid, int credits, int slots);
    logic [15:0] consumed;
    logic [15:0] offset;
    logic [15:0] limit;
    if (window_known.exists(window))
      fail($sformatf("bench: window %h defined twice", window));
    consumed = 16'(random_word());
    offset = 16'(random_word() % slots);
    limit = consumed + 16'(credits);
    window_known[window] = 1;
    window_fifo[window] = fifo_of(window);
    window_slots[window] = slots;
    window_owner[window] = 8'(window);
    window_versions[window] = 1;
    version_valid[version_key(window, 0)] = valid;
    version_limit[version_key(window, 0)] = limit;
    memory_software_context(window, context_pack(fifo_of(window), valid, limit, 16'(slots), 8'(window), offset, consumed, 2'd0), 1);
    resync_window(window);
  endfunction

  // a window with its FIFO base and write offset chosen by the test
  function void define_window_at(int window, bit valid, int credits, int slots, logic [45:0] fifo, logic [15:0] offset);
    logic [15:0] consumed;
    logic [15:0] limit;
    if (window_known.exists(window))
      fail($sformatf("bench: window %h defined twice", window));
    consumed = 16'(random_word());
    limit = consumed + 16'(credits);
    window_known[window] = 1;
    window_fifo[window] = fifo;
    window_slots[window] = slots;
    window_owner[window] = 8'(window);
    window_versions[window] = 1;
    version_valid[version_key(window, 0)] = valid;
    version_limit[version_key(window, 0)] = limit;
    memory_software_context(window, context_pack(fifo, valid, limit, 16'(slots), 8'(window), offset, consumed, 2'd0), 1);
    resync_window(window);
  endfunction

  function void window_touch(int window);
    if (window_known.exists(window))
      return;
    window_known[window] = 1;
    window_fifo[window] = '0;
    window_slots[window] = 65536;
    window_owner[window] = '0;
    window_versions[window] = 1;
    version_valid[version_key(window, 0)] = 0;
    version_limit[version_key(window, 0)] = '0;
    resync_window(window);
  endfunction

  // the unit's state of a window restarts from memory after a core reset
  function void resync_window(int window);
    logic [127:0] value;
    value = memory_context(window);
    window_fetch_version[window] = window_versions[window] - 1;
    window_flush_version[window] = 0;
    window_flush_cycle[window] = -1;
    response_version[window] = window_versions[window] - 1;
    response_consumed[window] = value[119:104];
    response_fault[window] = value[121:120];
    response_ports[window] = 2'b00;
    window_read_error[window] = 0;
    write_offset[window] = value[103:88];
    write_consumed[window] = value[119:104];
  endfunction

  function void software_change(int window, bit valid, logic [15:0] limit);
    int version;
    logic [127:0] value;
    version = window_versions[window];
    if (version >= 64) begin
      fail($sformatf("bench: window %h changed too often", window));
      return;
    end
    version_valid[version_key(window, version)] = valid;
    version_limit[version_key(window, version)] = limit;
    window_versions[window] = version + 1;
    value = memory_context(window);
    value[46] = valid;
    value[63:48] = limit;
    memory_software_context(window, value, 0);
  endfunction

  function void software_raise(int window, int credits);
    int version;
    version = window_versions[window] - 1;
    software_change(window, version_valid[version_key(window, version)], version_limit[version_key(window, version)] + 16'(credits));
  endfunction

  // a flush seen issued at cycle done: later pastes see at least the version of its start
  function void software_flush_done(int window, int version, longint done);
    if (!window_known.exists(window))
      return;
    window_flush_version[window] = version;
    window_flush_cycle[window] = done;
  endfunction

  // pastes
  function int new_paste(int port, int window);
    int serial;
    serial = next_serial++;
    window_touch(window);
    pastes[serial] = '0;
    pastes[serial].window = 16'(window);
    pastes[serial].tag = tag_of(serial);
    pastes[serial].port = 1'(port);
    return serial;
  endfunction

  function void model_beat(int port, bit first, int serial);
    int window;
    int key;
    if (trace)
      $display("trace %0d: port %0d %s beat of paste %0d to %h", cycle, port, first ? "first" : "second", serial, pastes[serial].window);
    if (first) begin
      if (held[port] != 0)
        pastes[held[port]].discarded = 1;
      held[port] = serial;
      window = pastes[serial].window;
      pastes[serial].first_seen = 1;
      pastes[serial].first_cycle = cycle;
      if (window_flush_cycle[window] >= 0 && cycle > window_flush_cycle[window])
        pastes[serial].version_floor = 8'(window_flush_version[window]);
      return;
    end
    if (held[port] == 0) begin
      pastes[serial].discarded = 1;
      return;
    end
    if (held[port] != serial)
      fail($sformatf("bench: port %0d second beat of paste %0d after first beat of %0d", port, serial, held[port]));
    serial = held[port];
    held[port] = 0;
    window = pastes[serial].window;
    pastes[serial].accepted = 1;
    key = port * 65536 + window;
    note_window_used(window);
    response_queue[key].push_back(serial);
    tag_owner[port * 65536 + pastes[serial].tag] = serial;
    response_ports[window] |= 2'(1 << port);
    unresolved[serial] = 1;
  endfunction

  function void check_resolved(int serial);
    if (pastes[serial].responded && (pastes[serial].nacked || pastes[serial].written))
      unresolved.delete(serial);
  endfunction

  // responses
  function void model_response(int port, bit nack, logic [15:0] tag);
    int serial;
    int key;
    int window;
    int position;
    if (!tag_owner.exists(port * 65536 + tag)) begin
      fail($sformatf("port %0d response with tag %h that no paste carries", port, tag));
      return;
    end
    serial = tag_owner[port * 65536 + tag];
    if (trace)
      $display("trace %0d: port %0d %s for paste %0d", cycle, port, nack ? "NACK" : "ack", serial);
    if (pastes[serial].dead) begin
      fail($sformatf("port %0d response for paste %0d cut by a core reset", port, serial));
      return;
    end
    if (!pastes[serial].accepted || pastes[serial].discarded) begin
      fail($sformatf("port %0d response for paste %0d whose beats were not both accepted", port, serial));
      return;
    end
    if (pastes[serial].responded) begin
      fail($sformatf("port %0d second response for paste %0d", port, serial));
      return;
    end
    window = pastes[serial].window;
    key = port * 65536 + window;
    position = -1;
    foreach (response_queue[key][i])
      if (response_queue[key][i] == serial && position < 0)
        position = i;
    if (position != 0)
      fail($sformatf("port %0d response for paste %0d to window %h out of order (position %0d)", port, serial, window, position));
    if (position >= 0)
      response_queue[key].delete(position);
    resolve_outcome(serial, nack);
    pastes[serial].responded = 1;
    pastes[serial].nacked = nack;
    if (nack && pastes[serial].written)
      fail($sformatf("paste %0d was written and then NACKed", serial));
    if (nack) begin
      if (fault_clear_pending[port]) begin
        fault_nack_during_clear[port] = 1;
      end else begin
        fault_state[port] = 1;
        fault_set_cycle[port] = cycle;
      end
    end
    check_resolved(serial);
  endfunction

  // the outcome of a paste, against every version the unit can hold at that point
  function void resolve_outcome(int serial, bit nack);
    int window;
    int low;
    int high;
    int ack_version;
    int nack_version;
    logic [15:0] available;
    bit valid;
    logic [3:0] kind;
    window = pastes[serial].window;
    low = response_version[window];
    if (pastes[serial].version_floor > low)
      low = pastes[serial].version_floor;
    high = window_fetch_version[window] > low ? window_fetch_version[window] : low;
    ack_version = -1;
    nack_version = -1;
    if (window_read_error[window]) begin
      nack_version = low;
    end else begin
      for (int v = low; v <= high; v++) begin
        valid = version_valid[version_key(window, v)];
        available = version_limit[version_key(window, v)] - response_consumed[window];
        if (valid && available != 0 && ack_version < 0)
          ack_version = v;
        if ((!valid || available == 0) && nack_version < 0)
          nack_version = v;
      end
    end
    if (!nack) begin
      if (ack_version < 0) begin
        fail($sformatf("paste %0d to window %h acked with no credit or an invalid context (consumed %h, versions %0d..%0d, limit %h)",
                       serial, window, response_consumed[window], low, high, version_limit[version_key(window, high)]));
        return;
      end
      response_version[window] = ack_version;
      response_consumed[window] = response_consumed[window] + 1;
      response_fault[window] = 2'd0;
      return;
    end
    if (nack_version < 0) begin
      fail($sformatf("paste %0d to window %h NACKed with %0d credits and a valid context", serial, window,
                     version_limit[version_key(window, low)] - response_consumed[window]));
      return;
    end
    response_version[window] = nack_version;
    kind = (window_read_error[window] || !version_valid[version_key(window, nack_version)]) ? 4'd1 : 4'd2;
    if (response_fault[window] != kind[1:0]) begin
      response_fault[window] = kind[1:0];
      expect_record(kind, 16'(window), 2'(pastes[serial].port), response_ports[window] == 2'b11);
    end
  endfunction

  // writes
  virtual function logic [15:0] writeback_window(logic [51:0] address, logic [63:0] strobe);
    for (int lane = 0; lane < 4; lane++)
      if (strobe == (64'h1f << (16 * lane + 11)))
        return 16'((address + 52'(16 * lane) - context_base) >> 4);
    return 16'hffff;
  endfunction

  virtual function void model_write(logic [51:0] address, logic [3:0] id, logic [511:0] data, logic [63:0] strobe, longint when);
    if (id == 4'd0)
      model_paste_write(address, data, strobe, when);
    else if (id == 4'd1)
      model_writeback(address, data, strobe);
    else
      fail($sformatf("write with awid %0d", id));
  endfunction

  function void model_paste_write(logic [51:0] address, logic [511:0] data, logic [63:0] strobe, longint when);
    int serial;
    int window;
    int key;
    int slot;
    logic [51:0] expected;
    serial = int'(data[31:0]);
    if (!pastes.exists(serial) || data !== payload(serial)) begin
      fail($sformatf("W beat at %h matches no paste (first word %h)", address, data[31:0]));
      return;
    end
    if (strobe !== 64'hffff_ffff_ffff_ffff)
      fail($sformatf("paste %0d written with wstrb %h", serial, strobe));
    if (pastes[serial].dead) begin
      fail($sformatf("paste %0d cut by a core reset was written after it", serial));
      return;
    end
    if (pastes[serial].discarded) begin
      fail($sformatf("discarded beat of paste %0d was written", serial));
      return;
    end
    if (!pastes[serial].accepted)
      fail($sformatf("paste %0d written before its second beat was accepted", serial));
    if (pastes[serial].written) begin
      fail($sformatf("paste %0d written twice", serial));
      return;
    end
    if (pastes[serial].responded && pastes[serial].nacked)
      fail($sformatf("NACKed paste %0d was written", serial));
    window = pastes[serial].window;
    expected = {window_fifo[window], 6'd0} + {20'd0, write_offset[window], 6'd0};
    if (address !== expected) begin
      fail($sformatf("paste %0d to window %h written at %h, expected slot %0d at %h", serial, window, address,
                     write_offset[window], expected));
      if (address[51:6] - {20'd0, window_fifo[window]} < 46'(window_slots[window]))
        write_offset[window] = 16'(address[51:6] - window_fifo[window]);
    end
    slot = int'(write_offset[window]) + 1;
    write_offset[window] = slot == window_slots[window] ? 16'd0 : 16'(slot);
    write_consumed[window] = write_consumed[window] + 1;
    key = int'(pastes[serial].port) * 65536 + window;
    if (last_written.exists(key) && last_written[key] > serial)
      fail($sformatf("port %0d paste %0d to window %h written after the later paste %0d", pastes[serial].port, serial,
                     window, last_written[key]));
    last_written[key] = serial;
    pastes[serial].written = 1;
    pastes[serial].write_cycle = when;
    paste_write_cycles.push_back(when);
    if (pastes[serial].timed) begin
      latency_count++;
      if (int'(when - pastes[serial].first_cycle) > latency_max)
        latency_max = int'(when - pastes[serial].first_cycle);
    end
    check_resolved(serial);
  endfunction

  function void model_writeback(logic [51:0] address, logic [511:0] data, logic [63:0] strobe);
    int lane;
    int window;
    logic [127:0] value;
    lane = -1;
    for (int l = 0; l < 4; l++)
      if (strobe == (64'h1f << (16 * l + 11)))
        lane = l;
    if (lane < 0 || address[5:0] != 6'd0) begin
      fail($sformatf("context write-back at %h with wstrb %h", address, strobe));
      return;
    end
    if (address + 52'(16 * lane) < context_base || address + 52'(16 * lane) - context_base >= 52'h10_0000) begin
      fail($sformatf("context write-back at %h is outside the context table", address));
      return;
    end
    window = int'((address + 52'(16 * lane) - context_base) >> 4);
    window_touch(window);
    writeback_count++;
    value = data[128*lane +: 128];
    if ((data & ~({384'd0, {128{1'b1}}} << (128 * lane))) !== '0)
      fail($sformatf("write-back of window %h has data outside its 16 bytes", window));
    if (!window_read_error[window] && !software_fields_known(window, value))
      fail($sformatf("write-back of window %h carries software fields %h that memory never held", window, value[87:0]));
    if (value[103:88] !== write_offset[window] || value[119:104] !== write_consumed[window])
      fail($sformatf("write-back of window %h has offset %h consumed %h, expected %h and %h", window, value[103:88],
                     value[119:104], write_offset[window], write_consumed[window]));
    if (value[121:120] == 2'd3 || value[127:122] !== 6'd0)
      fail($sformatf("write-back of window %h has fault %0d and bits 127:122 %b", window, value[121:120], value[127:122]));
    writeback_waiting[window] = writeback_waiting.exists(window) ? writeback_waiting[window] + 1 : 1;
    if (window_read_error[window])
      fail($sformatf("write-back of window %h, whose context was taken after a read error", window));
    else if (!window_may_evict(window)) begin
      if (writeback_credit.exists(window) && writeback_credit[window] > 0)
        writeback_credit[window]--;
      else
        fail($sformatf("write-back of window %h with no flush written for it and no victim needed in its set", window));
    end
  endfunction

  virtual function void model_write_response(logic [3:0] id, logic [15:0] window);
    if (id != 4'd1 || !writeback_waiting.exists(int'(window)))
      return;
    writeback_waiting[int'(window)]--;
    writeback_answered[int'(window)] = cycle;
  endfunction

  // fetch and write-back accounting, exact in sets that never needed a victim
  function void note_window_used(int window);
    if (window_used.exists(window))
      return;
    window_used[window] = 1;
    set_windows[window & 'h1ff] = set_windows.exists(window & 'h1ff) ? set_windows[window & 'h1ff] + 1 : 1;
    fetch_credit[window >> 1] = fetch_credit.exists(window >> 1) ? fetch_credit[window >> 1] + 1 : 1;
  endfunction

  function bit window_may_evict(int window);
    return set_windows.exists(window & 'h1ff) && set_windows[window & 'h1ff] > 4;
  endfunction

  function void flush_written(int window);
    window_flushed[window] = 1;
    fetch_credit[window >> 1] = fetch_credit.exists(window >> 1) ? fetch_credit[window >> 1] + 1 : 1;
    writeback_credit[window] = writeback_credit.exists(window) ? writeback_credit[window] + 1 : 1;
  endfunction

  function int fetch_count_credit(int window);
    return fetch_credit.exists(window >> 1) ? fetch_credit[window >> 1] : 0;
  endfunction

  function void check_fetch(int pair_window);
    int partner;
    for (int w = pair_window; w <= pair_window + 1; w++) begin
      partner = w ^ 1;
      if ((writeback_waiting.exists(w) && writeback_waiting[w] > 0 || writeback_answered.exists(w) && writeback_answered[w] == cycle)
          && !window_used.exists(partner) && !window_flushed.exists(partner))
        fail($sformatf("context fetch of window %h while its write-back waits for the response", w));
    end
    if (window_may_evict(pair_window) || window_may_evict(pair_window + 1))
      return;
    if (fetch_count_credit(pair_window) == 0) begin
      fail($sformatf("context fetch of windows %h and %h, with neither missing nor flushed", pair_window, pair_window + 1));
      return;
    end
    fetch_credit[pair_window >> 1]--;
    if (fetch_credit[pair_window >> 1] == 0) begin
      writeback_credit.delete(pair_window);
      writeback_credit.delete(pair_window + 1);
    end
  endfunction

  function bit software_fields_known(int window, logic [127:0] value);
    if (value[45:0] !== window_fifo[window] || value[47] !== 1'b0 || value[79:64] !== 16'(window_slots[window])
        || value[87:80] !== window_owner[window])
      return 0;
    for (int v = 0; v < window_versions[window]; v++)
      if (value[46] === version_valid[version_key(window, v)] && value[63:48] === version_limit[version_key(window, v)])
        return 1;
    return 0;
  endfunction

  // reads
  virtual function void model_read(logic [51:0] address, logic [5:0] id);
    int window;
    if (address[4:0] != 5'd0)
      fail($sformatf("context fetch at %h is not 32-byte aligned", address));
    if (address < context_base || address - context_base >= 52'h10_0000) begin
      fail($sformatf("context fetch at %h is outside the context table", address));
      return;
    end
    if (int'(id) >= miss_entries)
      fail($sformatf("context fetch with arid %0d, beyond %0d miss entries", id, miss_entries));
    if (read_outstanding.exists(int'(id)))
      fail($sformatf("second context fetch with arid %0d before the first returned", id));
    read_outstanding[int'(id)] = 1;
    window = int'((address - context_base) >> 4) & 32'hfffe;
    check_fetch(window);
    for (int w = window; w <= window + 1; w++)
      if (window_known.exists(w))
        window_fetch_version[w] = window_versions[w] - 1;
  endfunction

  virtual function void model_read_done(logic [5:0] id);
    read_outstanding.delete(int'(id));
  endfunction

  function void model_read_error(int window);
    window_read_error[window] = 1;
    write_offset[window] = '0;
    write_consumed[window] = '0;
    response_consumed[window] = '0;
    response_fault[window] = 2'd0;
    expect_record(4'd4, 16'(window), 2'd0, 1'b0, 2'b10);
  endfunction

  // fault log records
  virtual function void expect_record(logic [3:0] kind, logic [15:0] window, logic [1:0] port, bit any_port,
                                      logic [1:0] detail = 2'd0);
    expected_records.push_back('{kind: kind, window: window, port: port, detail: detail, any_port: any_port});
    reconcile_records();
  endfunction

  function void reconcile_records();
    int i;
    int found;
    logic [63:0] record;
    i = 0;
    while (i < unmatched_records.size()) begin
      record = unmatched_records[i];
      found = -1;
      foreach (expected_records[j])
        if (found < 0 && expected_records[j].kind == record[63:60] && expected_records[j].window == record[55:40]
            && expected_records[j].detail == record[59:58]
            && (expected_records[j].any_port || expected_records[j].port == record[57:56]))
          found = j;
      if (found >= 0) begin
        expected_records.delete(found);
        unmatched_records.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function void model_record(logic [63:0] record);
    longint stamp;
    int port;
    status_change_t change;
    records_drained++;
    stamp = longint'(record[39:0]);
    if (stamp < last_record_time)
      fail($sformatf("record %h is older than the one before it (%0d)", record, last_record_time));
    if (stamp > cycle - core_release_cycle + 4)
      fail($sformatf("record %h is stamped %0d, after the %0d cycles since the core reset", record, stamp, cycle - core_release_cycle));
    last_record_time = stamp;
    case (record[63:60])
      4'd1, 4'd2, 4'd3, 4'd4: begin
        unmatched_records.push_back(record);
        reconcile_records();
      end
      4'd5: begin
        port = int'(record[57:56]);
        if (record[55:40] !== 16'd0)
          fail($sformatf("status record %h carries a window", record));
        if (port > 1 || status_changes[port].size() == 0) begin
          fail($sformatf("status record %h with no status change seen at the port", record));
          return;
        end
        change = status_changes[port].pop_front();
        if (record[59:58] !== change.value)
          fail($sformatf("status record %h shows status %0d, port %0d changed to %0d", record, record[59:58], port, change.value));
        if (status_record_started[port] && stamp - status_record_time[port] != longint'(change.cycle) - status_change_cycle[port])
          fail($sformatf("status record %h is %0d cycles after the one before, the port changed %0d cycles after", record,
                         stamp - status_record_time[port], longint'(change.cycle) - status_change_cycle[port]));
        status_record_started[port] = 1;
        status_record_time[port] = stamp;
        status_change_cycle[port] = longint'(change.cycle);
      end
      default:
        fail($sformatf("record %h has a reserved kind", record));
    endcase
  endfunction

  // core reset: everything in flight is lost, and the unit restarts from memory
  function void model_core_reset();
    if (trace)
      $display("trace %0d: core reset asserted at %0.3f ns", cycle, $realtime);
    foreach (unresolved[serial])
      pastes[serial].dead = 1;
    unresolved.delete();
    for (int p = 0; p < 2; p++) begin
      if (held[p] != 0)
        pastes[held[p]].dead = 1;
      held[p] = 0;
      status_changes[p].delete();
      status_record_started[p] = 0;
      fault_state[p] = 0;
      fault_clear_pending[p] = 0;
      fault_clear_cycle[p] = cycle + 8;
    end
    response_queue.delete();
    read_outstanding.delete();
    window_used.delete();
    window_flushed.delete();
    set_windows.delete();
    fetch_credit.delete();
    writeback_credit.delete();
    writeback_waiting.delete();
    writeback_answered.delete();
    expected_records.delete();
    unmatched_records.delete();
    last_record_time = 0;
    status_log_active = 0;
    enable_allowed = 0;
    enable_on_cycle = -1;
    init_seen = 0;
    core_release_cycle = -1;
    slaves_reset();
    foreach (window_known[w])
      resync_window(w);
  endfunction

  // status at the sender ports
  function void sample_status(bit reset, int port, logic [1:0] value);
    if (reset && core_reset_edges > 1 && value !== 2'd0)
      fail_once("status in reset", $sformatf("snd%0d_status is %0d during core reset", port, value));
    if (reset || core_release_cycle < 0 || cycle < core_release_cycle + 4) begin
      status_seen[port] = value;
      return;
    end
    if ($isunknown(value))
      fail_once("status unknown", $sformatf("snd%0d_status is unknown", port));
    if (value !== status_seen[port]) begin
      if (status_log_active)
        status_changes[port].push_back('{cycle: cycle, value: value});
      status_seen[port] = value;
    end
    if (fault_state[port] == 1 && !fault_clear_pending[port] && cycle > fault_set_cycle[port] + 3 && value != 2'd3)
      fail($sformatf("snd%0d_status is %0d, %0d cycles after a NACK on the port", port, value, cycle - fault_set_cycle[port]));
    if (fault_state[port] == 0 && !fault_clear_pending[port] && cycle > fault_clear_cycle[port] + 3 && value == 2'd3)
      fail($sformatf("snd%0d_status shows a fault, with no NACK since its flag was cleared", port));
  endfunction

  // Ready and status (interface, Handshake and Sender status): with CTRL.enable 1 and
  // STATUS.init_done 1, the port's ready falls only when its data queue is full, which the
  // status shows as 2 (or 3, a fault, above it) by the next cycle at the latest. Checked once
  // a CTRL write that sets the enable has completed, and not while another is in flight.
  function void sample_ready_status(bit reset, int port, logic ready, logic [1:0] status);
    bit steady;
    bit shown;
    steady = !reset && init_seen && enable_allowed && !ctrl_write_busy && enable_on_cycle >= 0
             && cycle > enable_on_cycle + 2;
    shown = status === 2'd2 || status === 2'd3;
    if (steady && ready_low_unshown[port] && !shown)
      fail_once($sformatf("ready status %0d", port),
                $sformatf("ing%0d_ready was 0 with CTRL.enable 1 and snd%0d_status is %0d, not 2, a cycle later", port,
                          port, status));
    ready_low_unshown[port] = steady && ready === 1'b0 && !shown;
  endfunction

  function void fault_clear_started(logic [1:0] ports);
    for (int p = 0; p < 2; p++)
      if (ports[p]) begin
        fault_clear_pending[p] = 1;
        fault_nack_during_clear[p] = 0;
      end
  endfunction

  function void fault_clear_finished(logic [1:0] ports);
    for (int p = 0; p < 2; p++)
      if (ports[p] && fault_clear_pending[p]) begin
        fault_clear_pending[p] = 0;
        fault_state[p] = fault_nack_during_clear[p] ? 2 : 0;
        fault_clear_cycle[p] = cycle;
      end
  endfunction

  // responses at the clk edge
  function void sample_response(bit reset, int port, logic valid, logic nack, logic [15:0] tag);
    if (reset)
      return;
    if ($isunknown(valid))
      fail_once("rsp unknown", $sformatf("snd%0d_rsp_valid is unknown", port));
    if (valid !== 1'b1)
      return;
    port_responses[port]++;
    port_last_response[port] = cycle;
    model_response(port, nack, tag);
  endfunction

  // ingress routers, which the core reset does not reach
  localparam int KIND_PASTE = 0;
  localparam int KIND_LONE_SECOND = 1;
  localparam int KIND_LONE_FIRST = 2;

  localparam int STATE_IDLE = 0;
  localparam int STATE_WAIT = 1;
  localparam int STATE_FIRST = 2;
  localparam int STATE_GAP = 3;
  localparam int STATE_SECOND = 4;

  typedef struct packed {
    logic [31:0] serial;
    logic [7:0] gap;
    logic [15:0] idle;
    logic [1:0] kind;
  } ingress_item_t;

  ingress_item_t ingress_queue [2][$];
  ingress_item_t ingress_current [2];
  int ingress_state [2];
  int ingress_count [2];
  bit ingress_handshake [2];
  longint ingress_beats [2];
  bit ingress_valid [2];
  logic [63:0] ingress_header [2];
  logic [255:0] ingress_payload [2];

  function int send(int port, int window, int gap = 0, int idle = 0);
    int serial;
    serial = new_paste(port, window);
    ingress_queue[port].push_back('{serial: serial, gap: 8'(gap), idle: 16'(idle), kind: 2'(KIND_PASTE)});
    return serial;
  endfunction

  function int send_lone(int port, int window, int kind);
    int serial;
    serial = new_paste(port, window);
    ingress_queue[port].push_back('{serial: serial, gap: 8'd0, idle: 16'd0, kind: 2'(kind)});
    return serial;
  endfunction

  function bit ingress_idle();
    return ingress_queue[0].size() == 0 && ingress_queue[1].size() == 0
           && ingress_state[0] == STATE_IDLE && ingress_state[1] == STATE_IDLE;
  endfunction

  function void sample_ingress(bit reset, int port, logic ready);
    if ($isunknown(ready) && !reset)
      fail_once("ready unknown", $sformatf("ing%0d_ready is unknown", port));
    if (ingress_valid[port] && ready !== 1'b1)
      ready_low_cycles.push_back(cycle);
    if (!reset && ready === 1'b1 && !enable_allowed && cycle > enable_off_cycle + 1)
      fail_once($sformatf("ready %0d", port), $sformatf("ing%0d_ready is 1 with CTRL.enable 0", port));
    if (!(ingress_valid[port] && ready === 1'b1))
      return;
    ingress_handshake[port] = 1;
    ingress_beats[port]++;
    if (!enable_allowed && cycle > enable_off_cycle + 3)
      fail($sformatf("ing%0d accepted a beat while CTRL.enable is 0", port));
    if (core_release_cycle < 0 || cycle < core_release_cycle + 256)
      fail($sformatf("ing%0d accepted a beat %0d cycles after the core reset, before the tag clear", port, cycle - core_release_cycle));
    model_beat(port, ingress_header[port][63], int'(ingress_current[port].serial));
  endfunction

  function void present(int port, bit first);
    logic [511:0] data;
    int serial;
    serial = int'(ingress_current[port].serial);
    data = payload(serial);
    ingress_valid[port] = 1'b1;
    if (first) begin
      ingress_header[port] = {1'b1, 31'(random_word()), pastes[serial].tag, pastes[serial].window};
      ingress_payload[port] = data[255:0];
    end else begin
      ingress_header[port] = {1'b0, 31'(random_word()), 32'(random_word())};
      ingress_payload[port] = data[511:256];
    end
  endfunction

  function void start_item(int port);
    if (ingress_current[port].kind == 2'(KIND_LONE_SECOND)) begin
      present(port, 0);
      ingress_state[port] = STATE_SECOND;
    end else begin
      present(port, 1);
      ingress_state[port] = STATE_FIRST;
    end
  endfunction

  // the router's beat for the next cycle, chosen at the falling edge
  function void drive_ingress(int port, output logic valid, output logic [63:0] header, output logic [255:0] data);
    bit hold;
    hold = 0;
    if (ingress_handshake[port]) begin
      ingress_handshake[port] = 0;
      if (ingress_state[port] == STATE_FIRST) begin
        if (ingress_current[port].kind == 2'(KIND_LONE_FIRST)) begin
          ingress_state[port] = STATE_IDLE;
          ingress_valid[port] = 1'b0;
        end else if (ingress_current[port].gap == 0) begin
          present(port, 0);
          ingress_state[port] = STATE_SECOND;
        end else begin
          ingress_valid[port] = 1'b0;
          ingress_count[port] = int'(ingress_current[port].gap);
          ingress_state[port] = STATE_GAP;
          hold = 1;
        end
      end else if (ingress_state[port] == STATE_SECOND) begin
        ingress_state[port] = STATE_IDLE;
        ingress_valid[port] = 1'b0;
      end
    end
    if (!hold)
      case (ingress_state[port])
        STATE_GAP: begin
          ingress_count[port]--;
          if (ingress_count[port] <= 0) begin
            present(port, 0);
            ingress_state[port] = STATE_SECOND;
          end
        end
        STATE_WAIT: begin
          ingress_count[port]--;
          if (ingress_count[port] <= 0)
            start_item(port);
        end
        STATE_IDLE: begin
          ingress_valid[port] = 1'b0;
          if (ingress_queue[port].size() != 0) begin
            ingress_current[port] = ingress_queue[port].pop_front();
            if (ingress_current[port].idle != 0) begin
              ingress_count[port] = int'(ingress_current[port].idle);
              ingress_state[port] = STATE_WAIT;
            end else begin
              start_item(port);
            end
          end
        end
        default: ;
      endcase
    valid = ingress_valid[port];
    header = ingress_header[port];
    data = ingress_payload[port];
  endfunction

  function int fresh_window(int bank, int set);
    fresh_tag = fresh_tag + 1;
    return window_id(bank, (set + fresh_tag / 128) % 256, fresh_tag % 128);
  endfunction

  function string summary();
    int accepted;
    int acked;
    int nacked;
    int written;
    int dead;
    int discarded;
    foreach (pastes[serial]) begin
      accepted += pastes[serial].accepted;
      acked += pastes[serial].responded && !pastes[serial].nacked;
      nacked += pastes[serial].responded && pastes[serial].nacked;
      written += pastes[serial].written;
      dead += pastes[serial].dead;
      discarded += pastes[serial].discarded;
    end
    return $sformatf("%0d pastes taken, %0d acked, %0d NACKed, %0d written, %0d cut by reset, %0d beats discarded; %0d AW, %0d AR, %0d records",
                     accepted, acked, nacked, written, dead, discarded, aw_count, ar_count, records_drained);
  endfunction

  function void dump_open();
    int shown;
    for (int p = 0; p < 2; p++)
      $display("  router %0d: state %0d, paste %0d, valid %b, mark %b, %0d queued", p, ingress_state[p],
               ingress_current[p].serial, ingress_valid[p], ingress_header[p][63], ingress_queue[p].size());
    shown = 0;
    foreach (unresolved[serial])
      if (shown++ < 8)
        $display("  paste %0d: port %0d window %h first beat at %0d, responded %0d nacked %0d written %0d", serial,
                 pastes[serial].port, pastes[serial].window, pastes[serial].first_cycle, pastes[serial].responded,
                 pastes[serial].nacked, pastes[serial].written);
    $display("  axi: %0d AW %0d W %0d B %0d R waiting, b busy %0d r busy %0d, %0d fetches open", aw_queue.size(),
             w_queue.size(), b_queue.size(), r_queue.size(), b_busy, r_busy, read_outstanding.size());
  endfunction

  function bit model_quiet();
    return unresolved.size() == 0;
  endfunction

  function void model_final_check();
    int shown;
    shown = 0;
    foreach (unresolved[serial]) begin
      if (shown < 5)
        fail($sformatf("paste %0d (port %0d, window %h) has %s", serial, pastes[serial].port, pastes[serial].window,
                       !pastes[serial].responded ? "no response" : "no write"));
      shown++;
    end
    foreach (unmatched_records[i])
      if (i < 5)
        fail($sformatf("record %h was not expected", unmatched_records[i]));
    if (expected_records.size() > log_dropped_seen)
      foreach (expected_records[i])
        if (i < 5)
          fail($sformatf("no record of kind %0d for window %h (port %0d), %0d dropped", expected_records[i].kind,
                         expected_records[i].window, expected_records[i].port, log_dropped_seen));
    for (int p = 0; p < 2; p++)
      if (status_changes[p].size() != 0 && log_dropped_seen == 0)
        fail($sformatf("port %0d status changed to %0d at cycle %0d with no status record", p, status_changes[p][0].value,
                       status_changes[p][0].cycle));
  endfunction

endclass

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FAULT = 12'h00c;
  localparam logic [11:0] REG_CTX_BASE_LO = 12'h010;
  localparam logic [11:0] REG_CTX_BASE_HI = 12'h014;
  localparam logic [11:0] REG_FLUSH = 12'h018;
  localparam logic [11:0] REG_NEAR_FULL = 12'h01c;
  localparam logic [11:0] REG_LOG_COUNT = 12'h020;
  localparam logic [11:0] REG_LOG_LO = 12'h024;
  localparam logic [11:0] REG_LOG_HI = 12'h028;
  localparam logic [11:0] REG_PARAMS = 12'h02c;
  localparam logic [11:0] REG_TIME_LO = 12'h030;
  localparam logic [11:0] REG_TIME_HI = 12'h034;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_IRQ = 32'h2;
  localparam logic [31:0] CTRL_STATUS_LOG = 32'h4;

  // apb master: one process serves every access in request order and checks its outcome
  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic check;
    logic expect_error;
    logic raw;
    logic now;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_issued;
  int apb_finished;
  logic [31:0] apb_result_data [int];
  bit apb_result_error [int];
  bit apb_result_completed [int];
  bit apb_done;
  logic [31:0] apb_sampled_data;
  bit apb_sampled_error;
  real apb_done_time;
  int apb_reset_edges;

  function automatic void sample_apb();
    apb_done = apb_psel && apb_penable && apb_pready === 1'b1;
    if (apb_done)
      apb_done_time = $realtime;
    apb_sampled_data = apb_prdata;
    apb_sampled_error = apb_pslverr;
    if (!presetn && apb_pready !== 1'b0)
      model.fail_once("pready in reset", "apb_pready is high while presetn is asserted");
    if (!presetn && apb_reset_edges > 0 && (apb_pslverr !== 1'b0 || apb_prdata !== 32'd0 || irq !== 1'b0))
      model.fail_once("apb outputs in reset", $sformatf("pslverr %b prdata %h irq %b during APB reset", apb_pslverr, apb_prdata, irq));
    if (presetn && !(apb_done && !apb_pwrite) && apb_prdata !== 32'd0)
      model.fail_once("prdata", $sformatf("apb_prdata is %h outside the last cycle of a read", apb_prdata));
    if (presetn && ($isunknown(apb_pready) || $isunknown(irq)))
      model.fail_once("apb unknown", $sformatf("apb_pready %b or irq %b is unknown", apb_pready, irq));
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
  endfunction

  task automatic apb_call(apb_request_t request, output logic [31:0] data, output bit error, output bit completed);
    int ticket;
    apb_requests.push_back(request);
    apb_issued++;
    ticket = apb_issued;
    wait (apb_finished >= ticket);
    data = apb_result_data[ticket];
    error = apb_result_error[ticket];
    completed = apb_result_completed[ticket];
    apb_result_data.delete(ticket);
    apb_result_error.delete(ticket);
    apb_result_completed.delete(ticket);
  endtask

  // one transfer; a request marked now starts its setup phase at once instead of at the next falling edge
  task automatic apb_transfer(apb_request_t request, output logic [31:0] data, output bit error, output bit completed,
                              output bit lenient);
    int waited;
    bit reset_seen;
    data = '0;
    error = 0;
    completed = 0;
    lenient = 0;
    reset_seen = 0;
    if (!request.now)
      @(negedge pclk);
    if (presetn) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.write ? request.data : 32'd0;
      @(negedge pclk);
      if (presetn) begin
        apb_penable = 1'b1;
        lenient = !rst_n || $realtime - model.core_release_time < 50.5;
        waited = 0;
        forever begin
          @(negedge pclk);
          if (!presetn)
            break;
          if (!rst_n)
            reset_seen = 1;
          if (apb_done) begin
            completed = 1;
            data = apb_sampled_data;
            error = apb_sampled_error;
            break;
          end
          waited++;
          if (waited > (reset_seen ? 400 : 32)) begin
            fail($sformatf("APB access to %h got no pready in %0d pclk cycles", request.address, waited));
            break;
          end
        end
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  initial begin : apb_master
    apb_request_t request;
    int ticket;
    logic [31:0] data;
    bit error;
    bit completed;
    bit lenient;
    apb_issued = 0;
    apb_finished = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    forever begin
      wait (apb_issued > apb_finished);
      request = apb_requests.pop_front();
      ticket = apb_finished + 1;
      if (!request.raw && request.write && request.address == REG_FAULT)
        model.fault_clear_started(request.data[1:0]);
      if (!request.raw && request.write && request.address == REG_CTRL && request.data[0])
        model.enable_allowed = 1;
      if (!request.raw && request.write && request.address == REG_CTRL)
        model.ctrl_write_busy = 1;
      if (!request.raw && request.write && request.address == REG_FLUSH)
        model.flush_written(int'(request.data[15:0]));
      apb_transfer(request, data, error, completed, lenient);
      if (model.trace && request.write)
        $display("trace %0d: APB write %h to %h, pslverr %0d", cycle, request.data, request.address, error);

      // an access that starts as the APB side sees the core leave reset may be refused
      if (!request.raw && completed && error && lenient && !request.expect_error) begin
        if (!request.write && data !== 32'd0)
          fail($sformatf("APB read of %h refused near a core reset returned %h", request.address, data));
        apb_transfer(request, data, error, completed, lenient);
      end

      if (!request.raw) begin
        if (request.write && request.address == REG_FAULT)
          model.fault_clear_finished(request.data[1:0]);
        if (request.write && request.address == REG_CTRL) begin
          model.ctrl_write_busy = 0;
          if (request.data[0] && completed && !error)
            model.enable_on_cycle = cycle;
          model.status_log_active = request.data[2] && rst_n;
          if (!request.data[0]) begin
            model.enable_allowed = 0;
            model.enable_off_cycle = cycle;
          end
        end
        if (completed && error != request.expect_error)
          fail($sformatf("APB %s %h gave pslverr %0d", request.write ? "write to" : "read of", request.address, error));
        if (completed && !request.write && $isunknown(data))
          fail($sformatf("APB read of %h gave unknown bits %h", request.address, data));
        if (completed && request.check && (data & request.mask) !== (request.data & request.mask))
          fail($sformatf("register %h reads %h, expected %h (mask %h)", request.address, data, request.data, request.mask));
      end
      apb_result_data[ticket] = data;
      apb_result_error[ticket] = error;
      apb_result_completed[ticket] = completed;
      apb_finished++;
    end
  end

  function automatic bit apb_idle();
    return apb_issued == apb_finished;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out, output bit error, output bit completed, input bit now = 0);
    apb_call('{write: write, address: address, data: data_in, mask: '0, check: 0, expect_error: 0, raw: 1, now: now},
             data_out, error, completed);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, bit expect_error = 0);
    logic [31:0] data;
    bit error;
    bit completed;
    apb_call('{write: 1, address: address, data: value, mask: '0, check: 0, expect_error: expect_error, raw: 0, now: 0},
             data, error, completed);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    bit error;
    bit completed;
    apb_call('{write: 0, address: address, data: '0, mask: '0, check: 0, expect_error: expect_error, raw: 0, now: 0},
             value, error, completed);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff, bit expect_error = 0);
    logic [31:0] data;
    bit error;
    bit completed;
    apb_call('{write: 0, address: address, data: expected, mask: mask, check: 1, expect_error: expect_error, raw: 0, now: 0},
             data, error, completed);
  endtask

  // waits
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ingress(int limit = 20000);
    int waited;
    waited = 0;
    while (!model.ingress_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("ingress routers could not deliver their pastes: ports held not ready");
        break;
      end
    end
  endtask

  // software steps, served one at a time by their own process
  localparam int STEP_QUIET = 1;
  localparam int STEP_INIT = 2;
  localparam int STEP_PROGRAM = 3;
  localparam int STEP_DRAIN = 4;
  localparam int STEP_FLUSH = 5;
  localparam int STEP_FLUSH_TAKEN = 6;
  localparam int STEP_IDLE_STATUS = 7;
  localparam int STEP_SETTLE = 8;

  typedef struct packed {
    logic [3:0] step;
    logic [31:0] first;
    logic [31:0] second;
  } software_request_t;

  software_request_t software_requests [$];
  int software_issued;
  int software_finished;

  task automatic software(int step, int first = 0, int second = 0);
    int ticket;
    software_requests.push_back('{step: 4'(step), first: 32'(first), second: 32'(second)});
    software_issued++;
    ticket = software_issued;
    wait (software_finished >= ticket);
  endtask

  task automatic wait_quiet(int limit = 20000);
    software(STEP_QUIET, limit);
  endtask

  task automatic wait_init_done();
    software(STEP_INIT);
  endtask

  task automatic program_unit(logic [31:0] control = CTRL_ENABLE);
    software(STEP_PROGRAM, control);
  endtask

  task automatic drain_log();
    software(STEP_DRAIN);
  endtask

  task automatic flush_window(int window);
    software(STEP_FLUSH, window);
  endtask

  task automatic wait_flush_taken(int window, int version);
    software(STEP_FLUSH_TAKEN, window, version);
  endtask

  task automatic check_idle_status();
    software(STEP_IDLE_STATUS);
  endtask

  task automatic settle_and_check(int limit = 20000);
    software(STEP_SETTLE, limit);
  endtask

  initial begin : software_server
    software_request_t request;
    software_issued = 0;
    software_finished = 0;
    forever begin
      wait (software_issued > software_finished);
      request = software_requests.pop_front();
      case (int'(request.step))
        STEP_QUIET: do_wait_quiet(int'(request.first));
        STEP_INIT: do_wait_init_done();
        STEP_PROGRAM: do_program_unit(request.first);
        STEP_DRAIN: do_drain_log();
        STEP_FLUSH: do_flush_window(int'(request.first));
        STEP_FLUSH_TAKEN: do_wait_flush_taken(int'(request.first), int'(request.second));
        STEP_IDLE_STATUS: do_check_idle_status();
        STEP_SETTLE: begin
          do_wait_quiet(int'(request.first));
          do_drain_log();
          do_check_idle_status();
          model.model_final_check();
        end
        default: fail($sformatf("bench: unknown software step %0d", request.step));
      endcase
      software_finished++;
    end
  end

  task automatic do_wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!(model.ingress_idle() && model.model_quiet() && model.slaves_idle() && !wr_awvalid && !wr_wvalid && !rd_arvalid)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("unit did not settle in %0d cycles: %0d pastes open, ingress idle %0d, axi idle %0d",
                       limit, model.unresolved.size(), model.ingress_idle(), model.slaves_idle()));
        $display("  ports: ready %b, status %0d %0d", ing_ready, snd_status[0], snd_status[1]);
        model.dump_open();
        break;
      end
    end
    cycles(40);
  endtask

  // software sequences
  task automatic do_wait_init_done();
    logic [31:0] value;
    bit done;
    done = 0;
    for (int i = 0; i < 200 && !done; i++) begin
      reg_read(REG_STATUS, value);
      done = value[0];
    end
    if (done)
      model.init_seen = 1;
    if (!done)
      fail("STATUS.init_done did not rise");
  endtask

  task automatic do_program_unit(logic [31:0] control);
    logic [31:0] value;
    do_wait_init_done();
    reg_read(REG_PARAMS, value);
    model.miss_entries = int'(value[5:0]);
    if (model.miss_entries < 16 || model.miss_entries > 48)
      fail($sformatf("PARAMS shows %0d miss entries", model.miss_entries));
    reg_write(REG_CTX_BASE_LO, model.context_base[31:0]);
    reg_write(REG_CTX_BASE_HI, {12'd0, model.context_base[51:32]});
    reg_write(REG_CTRL, control);
  endtask

  // both resets at power-up, then the unit programmed
  task automatic power_up(logic [31:0] control = CTRL_ENABLE);
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #62.3;
    presetn = 1'b1;
    #7.1;
    rst_n = 1'b1;
    repeat (6)
      @(posedge pclk);
    program_unit(control);
  endtask

  // minimum length: four cycles of both clocks
  function automatic real reset_length();
    return 4.0 * (period_ns > 10.0 ? period_ns : 10.0) + 0.05;
  endfunction

  task automatic core_reset_pulse(real length = 0.0);
    rst_n = 1'b0;
    #(length > 0.0 ? length : reset_length());
    rst_n = 1'b1;
  endtask

  task automatic do_drain_log();
    logic [31:0] count;
    logic [31:0] low;
    logic [31:0] high;
    int rounds;
    rounds = 0;
    forever begin
      reg_read(REG_LOG_COUNT, count);
      if (int'(count[31:16]) > model.log_dropped_seen)
        model.log_dropped_seen = int'(count[31:16]);
      if (count[8:0] > 256)
        fail($sformatf("LOG_COUNT shows %0d records", count[8:0]));
      if (count[8:0] == 0 || count[8:0] > 256 || rounds > 8)
        break;
      repeat (count[8:0]) begin
        reg_read(REG_LOG_LO, low);
        reg_read(REG_LOG_HI, high);
        model.model_record({high, low});
      end
      rounds++;
    end
  endtask

  // flush a window and wait until the unit has taken it in
  task automatic do_wait_flush_taken(int window, int version);
    logic [31:0] value;
    bit busy;
    busy = 1;
    for (int i = 0; i < 400 && busy; i++) begin
      reg_read(REG_STATUS, value);
      busy = value[2];
    end
    if (busy)
      fail($sformatf("flush of window %h stayed busy", window));
    else
      model.software_flush_done(window, version, cycle);
  endtask

  task automatic do_flush_window(int window);
    int version;
    version = model.window_known.exists(window) ? model.window_versions[window] - 1 : 0;
    reg_write(REG_FLUSH, 32'(window[15:0]));
    do_wait_flush_taken(window, version);
  endtask

  task automatic do_check_idle_status();
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (!value[0] || !value[1] || value[2])
      fail($sformatf("STATUS %h when idle: init_done, axi_idle and flush_busy should be 1, 1, 0", value));
    for (int p = 0; p < 2; p++) begin
      if (value[4+2*p +: 2] !== snd_status[p])
        fail($sformatf("STATUS shows port %0d status %0d, the port shows %0d", p, value[4+2*p +: 2], snd_status[p]));
      if (model.fault_state[p] == 0 && snd_status[p] != 2'd0)
        fail($sformatf("snd%0d_status is %0d with the unit idle", p, snd_status[p]));
    end
  endtask

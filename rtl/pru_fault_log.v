module pru_fault_log (
  input          clk,
  input          rst_n,
  input          test_mode,
  input  [5:0]   rec_valid,
  input  [143:0] rec_info,
  output [39:0]  time_now,
  input          pop,
  output [63:0]  head,
  output [8:0]   count,
  output [15:0]  dropped
);

  localparam SOURCES = 6;

  // time counter
  // the upper half steps on the lower half's carry to keep each incrementer short
  reg [19:0] time_low;
  reg [19:0] time_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      time_low <= 20'd0;
      time_high <= 20'd0;
    end else begin
      time_low <= time_low + 20'd1;
      if (&time_low) begin
        time_high <= time_high + 20'd1;
      end
    end
  end

  assign time_now = {time_high, time_low};

  // input stage, stamped with the cycle the record was offered
  reg [SOURCES-1:0] stage_valid;
  reg [143:0]       stage_info;
  reg [39:0]        stage_time;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= {SOURCES{1'b0}};
      stage_info <= 144'd0;
      stage_time <= 40'd0;
    end else begin
      stage_valid <= rec_valid;
      stage_info <= rec_info;
      stage_time <= time_now;
    end
  end

  // record queue state
  reg [2:0] queue_head;
  reg [2:0] queue_tail;
  reg [3:0] queue_count;
  reg [8:0] log_count;

  // room left for new records
  // the queue and the log share the 256 places, so a record is taken only
  // when it can still reach the log; both free counts and their comparison
  // are kept in registers, so the room is one select
  reg [3:0] queue_room;
  reg [8:0] log_room;
  reg       log_tight;
  wire [3:0] room = log_tight ? log_room[3:0] : queue_room;

  // rank of each offered record among this cycle's records
  reg [3*SOURCES-1:0] rank;
  reg [SOURCES-1:0]   accept;
  reg [2:0]           offered;
  reg [2:0]           taken;
  integer             source;

  always @(*) begin
    offered = 3'd0;
    taken = 3'd0;
    for (source = 0; source < SOURCES; source = source + 1) begin
      rank[3*source +: 3] = offered;
      accept[source] = stage_valid[source] & ({1'b0, offered} < room);
      offered = offered + {2'd0, stage_valid[source]};
      taken = taken + {2'd0, accept[source]};
    end
  end

  // log macro port, a prefetch read before a write
  reg        head_valid;
  reg        head_wait;
  reg [7:0]  write_pointer;
  reg [7:0]  read_pointer;
  wire       log_empty = (log_count == 9'd0);
  wire       queue_empty = (queue_count == 4'd0);
  wire       do_read = ~head_valid & ~head_wait & ~log_empty;
  wire       do_write = ~queue_empty & ~do_read;
  wire       do_pop = pop & head_valid;
  wire       bypass = do_write & log_empty;

  wire [63:0] queue_out;
  wire [63:0] macro_rdata;

  pru_sram_256x64 u_log (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (do_read | do_write),
    .we        (do_write),
    .addr      (do_write ? write_pointer : read_pointer),
    .wdata     (queue_out),
    .rdata     (macro_rdata)
  );

  // record queue entries
  wire [63:0] queue_entry [0:7];

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_queue
      reg [63:0] value;
      reg        load;
      reg [63:0] record;
      reg [2:0]  position;
      integer    offer;

      always @(*) begin
        load = 1'b0;
        record = 64'd0;
        position = 3'd0;
        for (offer = 0; offer < SOURCES; offer = offer + 1) begin
          position = queue_tail + rank[3*offer +: 3];
          if (accept[offer] && position == slot) begin
            load = 1'b1;
            record = {stage_info[24*offer +: 24], stage_time};
          end
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          value <= 64'd0;
        end else if (load) begin
          value <= record;
        end
      end

      assign queue_entry[slot] = value;
    end
  endgenerate

  assign queue_out = queue_entry[queue_head];

  // queue and log pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      log_count <= 9'd0;
    end else begin
      queue_tail <= queue_tail + taken;
      queue_head <= queue_head + {2'd0, do_write};
      queue_count <= queue_count + {1'b0, taken} - {3'd0, do_write};
      write_pointer <= write_pointer + {7'd0, do_write};
      read_pointer <= read_pointer + {7'd0, do_pop};
      log_count <= log_count + {8'd0, do_write} - {8'd0, do_pop};
    end
  end

  wire [3:0] queue_room_next = queue_room - {1'b0, taken} + {3'd0, do_write};
  wire [8:0] log_room_next = log_room - {6'd0, taken} + {8'd0, do_pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_room <= 4'd8;
      log_room <= 9'd256;
      log_tight <= 1'b0;
    end else begin
      queue_room <= queue_room_next;
      log_room <= log_room_next;
      log_tight <= log_room_next < {5'd0, queue_room_next};
    end
  end

  // head record
  reg [63:0] head_record;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_wait <= 1'b0;
      head_record <= 64'd0;
    end else begin
      head_wait <= do_read;
      if (do_pop) begin
        head_valid <= 1'b0;
        head_record <= 64'd0;
      end else if (bypass) begin
        head_valid <= 1'b1;
        head_record <= queue_out;
      end else if (head_wait) begin
        head_valid <= 1'b1;
        head_record <= macro_rdata;
      end
    end
  end

  // dropped records, saturating
  reg [2:0]  lost;
  reg [15:0] dropped_count;
  wire [16:0] dropped_sum = {1'b0, dropped_count} + {14'd0, lost};

  always @(posedge clk) begin
    if (!rst_n) begin
      lost <= 3'd0;
      dropped_count <= 16'd0;
    end else begin
      lost <= offered - taken;
      dropped_count <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
    end
  end

  assign head = head_record;
  assign count = log_count;
  assign dropped = dropped_count;

endmodule

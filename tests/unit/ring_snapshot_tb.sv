`timescale 1ps/1ps

module ring_snapshot_tb;

  localparam int COUNTERS = 6;
  localparam int CORE_PERIOD = 943;
  localparam int RING_PERIOD = 4000;
  localparam int REPLY_WAIT = 40;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SENT = 8'h04;

  // clocks
  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    #(CORE_PERIOD / 3);
    forever begin
      clk = 1'b1;
      #(CORE_PERIOD / 2);
      clk = 1'b0;
      #(CORE_PERIOD - CORE_PERIOD / 2);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PERIOD / 7);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD - RING_PERIOD / 2);
    end
  end

  // resets
  logic rst_n;
  logic ring_rst_n;
  logic ready_rst;
  logic rst;
  logic ring_rst;

  reset_control u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ready_rst(ready_rst),
    .rst(rst),
    .ring_rst(ring_rst)
  );

  // node under test
  logic [15:0] ring_in;
  logic [15:0] ring_out;
  logic        count_valid;
  logic [2:0]  count_reason;
  logic        count_external;
  logic        engine_busy;
  logic [1:0]  cull_mode;
  logic        winding;
  logic [8:0]  command_limit;
  logic        config_valid;

  ring_node #(
    .MULTIPLIERS(8)
  ) dut (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(1'b0),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .clk(clk),
    .rst(rst),
    .count_valid(count_valid),
    .count_reason(count_reason),
    .count_external(count_external),
    .engine_busy(engine_busy),
    .cull_mode(cull_mode),
    .winding(winding),
    .command_limit(command_limit),
    .config_valid(config_valid)
  );

  // error reporting
  int errors;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $realtime, message);
  endfunction

  // counter model
  logic [15:0] expected_count [COUNTERS];

  initial begin
    count_valid = 1'b0;
    count_reason = 3'd0;
    count_external = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      expected_count[index] = 16'd0;
    end
  end

  task automatic count_triangles(input logic [2:0] reason, input bit external, input int number);
    for (int k = 0; k < number; k++) begin
      @(negedge clk);
      count_valid = 1'b1;
      count_reason = reason;
      count_external = external;
      if (reason == 3'd0) begin
        expected_count[0]++;
        if (external) begin
          expected_count[1]++;
        end
      end else if (reason <= 3'd4) begin
        expected_count[reason + 1]++;
      end
    end
    @(negedge clk);
    count_valid = 1'b0;
    count_reason = 3'd0;
    count_external = 1'b0;
  endtask

  // busy model: the core takes engine_busy at each capture and the ring node copies it at
  // the completion of the round, or clears it in a ring reset
  logic model_busy_hold;
  logic model_busy;

  initial begin
    engine_busy = 1'b0;
    model_busy_hold = 1'b0;
    model_busy = 1'b0;
  end

  always @(posedge clk) begin
    if (dut.capture) begin
      model_busy_hold <= engine_busy;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      model_busy <= 1'b0;
    end else if (dut.complete) begin
      model_busy <= model_busy_hold;
    end
  end

  // ring traffic, one word per ring clock cycle
  typedef struct {
    logic [7:0]  address;
    logic [15:0] expected;
    logic [15:0] mask;
    bit          in_window;
    realtime     served;
  } read_t;

  logic [15:0] send_queue [$];
  read_t       served_reads [$];
  bit          reply_data_next;
  logic [15:0] reply_header;

  // set by a ring reset and cleared by the first completed handshake after it
  bit          window_open;
  int          cycles_since_reset;
  int          window_cycles_min;
  int          window_cycles_max;
  int          window_reads [COUNTERS];
  int          handshake_reads [COUNTERS];
  int          reads_queued;
  int          replies;
  int          busy_reads [2];
  int          busy_held_reads;
  int          busy_cleared_reads;
  bit          busy_before_reset;

  initial begin
    ring_in = '0;
    reply_data_next = 1'b0;
    window_open = 1'b0;
    cycles_since_reset = 0;
    window_cycles_min = 1000;
    window_cycles_max = 0;
    reads_queued = 0;
    replies = 0;
    busy_reads = '{0, 0};
    busy_held_reads = 0;
    busy_cleared_reads = 0;
    busy_before_reset = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      window_reads[index] = 0;
      handshake_reads[index] = 0;
    end
  end

  function automatic void check_reply(input logic [15:0] header, input logic [15:0] data);
    read_t read;
    string source;
    replies++;
    if (served_reads.size() == 0) begin
      fail($sformatf("reply %h %h to no served read", header, data));
      return;
    end
    read = served_reads.pop_front();
    if (header !== {3'b101, 5'd0, read.address}) begin
      fail($sformatf("read of %h came back with header %h", read.address, header));
    end
    if ((data & read.mask) !== (read.expected & read.mask)) begin
      source = read.in_window ? string'("after a ring reset, before its first round") : string'("snapshot");
      fail($sformatf("address %h served at %0t ps read %h, expected %h under mask %h (%s)", read.address, read.served,
                     data, read.expected, read.mask, source));
    end
  endfunction

  // values are sampled mid-cycle, so a read served at the next edge sees the
  // snapshot as it stands before a completion that takes effect at that edge.
  always @(negedge ring_clk) begin
    read_t read;
    int    index;

    if (ring_rst) begin
      reply_data_next = 1'b0;
    end else if (reply_data_next) begin
      check_reply(reply_header, ring_out);
      reply_data_next = 1'b0;
    end else if (ring_out[15]) begin
      reply_header = ring_out;
      reply_data_next = 1'b1;
    end

    // STATUS bit 0 is judged in the ring bench, bit 1 and the unused bits here
    if (dut.serving && !dut.serve_write && dut.serve_address == ADDRESS_STATUS) begin
      read.address = dut.serve_address;
      read.in_window = window_open;
      read.expected = {14'd0, model_busy, 1'b0};
      read.mask = 16'hFFFE;
      read.served = $realtime;
      served_reads.push_back(read);
      busy_reads[model_busy]++;
      if (model_busy != engine_busy) begin
        busy_held_reads++;
      end
      if (window_open && busy_before_reset) begin
        busy_cleared_reads++;
      end
    end else if (dut.serving && !dut.serve_write) begin
      index = int'(dut.serve_address) - int'(ADDRESS_SENT);
      if (index < 0 || index >= COUNTERS) begin
        fail($sformatf("served address %h is not a counter", dut.serve_address));
      end else begin
        read.address = dut.serve_address;
        read.in_window = window_open;
        read.expected = window_open ? 16'd0 : expected_count[index];
        read.mask = 16'hFFFF;
        read.served = $realtime;
        served_reads.push_back(read);
        if (window_open) begin
          window_reads[index]++;
        end else begin
          handshake_reads[index]++;
        end
      end
    end

    if (ring_rst) begin
      if (!window_open) begin
        busy_before_reset = model_busy;
      end
      window_open = 1'b1;
      cycles_since_reset = 0;
    end else if (window_open) begin
      cycles_since_reset++;
      if (dut.complete) begin
        window_open = 1'b0;
        window_cycles_min = cycles_since_reset < window_cycles_min ? cycles_since_reset : window_cycles_min;
        window_cycles_max = cycles_since_reset > window_cycles_max ? cycles_since_reset : window_cycles_max;
      end
    end

    ring_in = send_queue.size() > 0 ? send_queue.pop_front() : 16'h0000;
  end

  // directed steps run a quarter cycle after the rising edge, so that a word
  // they queue is driven at the next falling edge and sampled at the edge after.
  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_PERIOD / 4);
  endtask

  task automatic ring_cycles(input int cycles);
    repeat (cycles) begin
      ring_step();
    end
  endtask

  task automatic queue_read(input int index);
    send_queue.push_back({3'b100, 5'd0, ADDRESS_SENT + 8'(index)});
    send_queue.push_back(16'hdead);
    reads_queued++;
  endtask

  task automatic wait_for_replies();
    int waited;
    waited = 0;
    while (replies < reads_queued && waited < REPLY_WAIT) begin
      ring_step();
      waited++;
    end
    if (replies < reads_queued) begin
      fail($sformatf("%0d reads unanswered", reads_queued - replies));
      send_queue.delete();
      served_reads.delete();
      replies = reads_queued;
    end
  endtask

  task automatic queue_status_read();
    send_queue.push_back({3'b100, 5'd0, ADDRESS_STATUS});
    send_queue.push_back(16'hffff);
    reads_queued++;
  endtask

  task automatic read_all_counters();
    for (int index = 0; index < COUNTERS; index++) begin
      queue_read(index);
    end
    wait_for_replies();
  endtask

  // a ring reset alone. The reads are queued on the cycle that the reset
  // ends, so that the first is taken at the first edge that samples ring_in.
  task automatic ring_reset_and_read(input int first, input int offset);
    ring_rst_n = 1'b0;
    ring_cycles(4);
    #(offset);
    ring_rst_n = 1'b1;
    do begin
      ring_step();
    end while (ring_rst !== 1'b0);
    queue_read(first);
    queue_read((first + 1) % COUNTERS);
    queue_read((first + 2) % COUNTERS);
    wait_for_replies();
  endtask

  // engine_busy turned over in the cycle after a capture, then STATUS read before and
  // after the next round takes the new value
  task automatic busy_rounds(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      do begin
        @(negedge clk);
      end while (dut.capture !== 1'b1);
      @(negedge clk);
      engine_busy = !engine_busy;
      queue_status_read();
      wait_for_replies();
      ring_cycles(round % 9);
      queue_status_read();
      wait_for_replies();
    end
  endtask

  // STATUS read first after a ring reset, with engine_busy high before it and after it
  task automatic busy_ring_resets(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      engine_busy = 1'b1;
      ring_cycles(12 + round);
      ring_rst_n = 1'b0;
      ring_cycles(3);
      #((round * 457) % RING_PERIOD);
      ring_rst_n = 1'b1;
      do begin
        ring_step();
      end while (ring_rst !== 1'b0);
      queue_status_read();
      queue_read(round % COUNTERS);
      queue_status_read();
      wait_for_replies();
      ring_cycles(12);
      queue_status_read();
      wait_for_replies();
    end
  endtask

  int core_resets_seen;

  initial begin
    core_resets_seen = 0;
  end

  always @(posedge rst) begin
    core_resets_seen++;
  end

  initial begin
    errors = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(10 * RING_PERIOD + 123);
    ring_rst_n = 1'b1;
    #(3 * CORE_PERIOD + 77);
    rst_n = 1'b1;
    ring_cycles(30);
    read_all_counters();

    // distinct counts in every counter, and reasons 5 to 7 that count nothing
    count_triangles(3'd0, 1'b0, 3);
    count_triangles(3'd0, 1'b1, 2);
    count_triangles(3'd1, 1'b1, 3);
    count_triangles(3'd2, 1'b0, 4);
    count_triangles(3'd3, 1'b1, 6);
    count_triangles(3'd4, 1'b0, 7);
    count_triangles(3'd5, 1'b0, 1);
    count_triangles(3'd6, 1'b1, 1);
    count_triangles(3'd7, 1'b0, 1);
    ring_cycles(30);
    read_all_counters();
    for (int index = 0; index < COUNTERS; index++) begin
      if (expected_count[index] == 16'd0) begin
        fail($sformatf("counter %0d holds no count before the ring resets", index));
      end
    end

    // each counter read first after a ring reset, the reset at a different
    // phase of the handshake each time, then read again after a handshake
    for (int round = 0; round < 2 * COUNTERS; round++) begin
      count_triangles(3'(round % 5), round % 2 == 1, 1 + round % 3);
      ring_cycles(20 + round);
      queue_read(round % COUNTERS);
      wait_for_replies();
      ring_cycles(round % 8);
      ring_reset_and_read(round % COUNTERS, (round * 613) % RING_PERIOD);
      ring_cycles(20);
      read_all_counters();
    end

    // BUSY through the snapshot
    busy_rounds(24);
    busy_ring_resets(6);
    engine_busy = 1'b0;
    ring_cycles(20);
    queue_status_read();
    wait_for_replies();

    $display("FIGURE replies %0d", replies);
    $display("FIGURE window_cycles_min %0d", window_cycles_min);
    $display("FIGURE window_cycles_max %0d", window_cycles_max);
    for (int index = 0; index < COUNTERS; index++) begin
      $display("FIGURE counter_%0d reads_before_handshake %0d after %0d final %0d", index, window_reads[index],
               handshake_reads[index], expected_count[index]);
      if (window_reads[index] < 2 || handshake_reads[index] < 2 * COUNTERS) begin
        fail($sformatf("counter %0d was read %0d times before a handshake and %0d after", index,
                       window_reads[index], handshake_reads[index]));
      end
    end
    $display("FIGURE busy_reads zero %0d one %0d held_between_rounds %0d cleared_by_ring_reset %0d", busy_reads[0],
             busy_reads[1], busy_held_reads, busy_cleared_reads);
    if (busy_reads[0] < 10 || busy_reads[1] < 10 || busy_held_reads < 10 || busy_cleared_reads < 4) begin
      fail("too few STATUS reads of each BUSY value, held between rounds, or cleared by a ring reset");
    end
    if (core_resets_seen != 1) begin
      fail($sformatf("the core reset rose %0d times, expected once at power-up", core_resets_seen));
    end
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(50_000_000);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule

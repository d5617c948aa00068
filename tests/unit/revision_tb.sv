`timescale 1ps/1ps

module revision_tb;

  localparam int CORE_PERIOD = 943;
  localparam int RING_PERIOD = 4000;
  localparam int REPLY_WAIT = 20;
  localparam int BITS = 16;
`ifdef REVISION_VALUE
  localparam logic [15:0] REVISION_VALUE = `REVISION_VALUE;
`else
  localparam logic [15:0] REVISION_VALUE = 16'h0000;

  initial begin
    $display("BENCH FAIL: no expected REVISION value: build the bench with the define REVISION_VALUE");
    $fatal(1);
  end
`endif

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_LIMIT = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SIZE = 8'h03;
  localparam logic [7:0] ADDRESS_SENT = 8'h04;
  localparam logic [7:0] ADDRESS_FACING = 8'h09;
  localparam logic [7:0] ADDRESS_REVISION = 8'h0A;
  localparam logic [8:0] LIMIT_RESET = 9'd169;
  localparam logic [15:0] SIZE_VALUE = 16'h0058;

  // ring_clk cycles from the fall of ring_rst to the cycle in which a read whose
  // header was taken at the first edge after the reset is served
  localparam int FIRST_SERVE_CYCLE = 3;

  // read packets carry the inverse of the value, so that every bit must be replaced
  localparam logic [15:0] READ_WORD = ~REVISION_VALUE;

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
    .cull_mode(cull_mode),
    .winding(winding),
    .command_limit(command_limit),
    .config_valid(config_valid)
  );

  // error reporting
  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR at %0t ps: %s", $realtime, message);
    end
  endfunction

  // core traffic, so that the counters move while REVISION is read
  initial begin
    count_valid = 1'b0;
    count_reason = 3'd0;
    count_external = 1'b0;
  end

  always @(negedge clk) begin
    count_valid = $urandom_range(0, 3) == 0;
    count_reason = 3'($urandom_range(0, 7));
    count_external = $urandom_range(0, 1) == 1;
  end

  // the value at the read mux: right from power-up, at every edge of either clock,
  // and never changing, except while a tie output is forced
  bit forcing;
  int value_checks;

  initial begin
    forcing = 1'b0;
    value_checks = 0;
  end

  function automatic void check_value(input string when);
    value_checks++;
    if (!forcing && dut.revision_value !== REVISION_VALUE) begin
      fail($sformatf("REVISION value %b %s, expected %b", dut.revision_value, when, REVISION_VALUE));
    end
  endfunction

  initial begin
    #1;
    check_value("at power-up");
  end

  always @(dut.revision_value) begin
    if ($realtime > 1 && !forcing) begin
      fail($sformatf("REVISION value changed to %b", dut.revision_value));
    end
  end

  always @(posedge clk) begin
    check_value("at a core clock edge");
  end

  always @(posedge ring_clk) begin
    check_value("at a ring clock edge");
  end

  // tie cells of each bit, forced one at a time to the opposite level
  logic [BITS-1:0] force_high;
  logic [BITS-1:0] force_low;

  initial begin
    force_high = '0;
    force_low = '0;
  end

  for (genvar i = 0; i < BITS; i++) begin : tie
    always @(force_high[i]) begin
      if (force_high[i]) begin
        force dut.u_revision.g_bit[i].high = 1'b0;
      end else begin
        release dut.u_revision.g_bit[i].high;
      end
    end

    always @(force_low[i]) begin
      if (force_low[i]) begin
        force dut.u_revision.g_bit[i].low = 1'b1;
      end else begin
        release dut.u_revision.g_bit[i].low;
      end
    end
  end

  // register model and reply checks
  logic [2:0]  model_control;
  logic [8:0]  model_limit;
  logic [15:0] revision_expected;
  logic [15:0] last_status;
  int          revision_reads;
  int          other_reads;
  int          writes_served;
  int          passed_unserved;

  initial begin
    model_control = 3'd0;
    model_limit = LIMIT_RESET;
    revision_expected = REVISION_VALUE;
    last_status = 16'hffff;
    revision_reads = 0;
    other_reads = 0;
    writes_served = 0;
    passed_unserved = 0;
  end

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
  } packet_t;

  packet_t outstanding [$];

  function automatic void check_reply(input logic [15:0] header, input logic [15:0] data);
    packet_t     sent;
    bit          served;
    logic [15:0] header_expected;
    logic [7:0]  address;
    logic [15:0] expected;
    if (outstanding.size() == 0) begin
      fail($sformatf("reply %h %h to no packet", header, data));
      return;
    end
    sent = outstanding.pop_front();
    served = !sent.header[13] && sent.header[12:8] == 5'd0;
    header_expected = sent.header;
    if (served) begin
      header_expected[13] = 1'b1;
    end else if (!sent.header[13]) begin
      header_expected[12:8] = sent.header[12:8] - 5'd1;
    end
    if (header !== header_expected) begin
      fail($sformatf("packet %h came back with header %h, expected %h", sent.header, header, header_expected));
    end
    address = sent.header[7:0];
    if ((!served || sent.header[14]) && data !== sent.data) begin
      fail($sformatf("data word %h of the packet %h came back as %h", sent.data, sent.header, data));
    end
    if (!served) begin
      passed_unserved++;
      return;
    end
    if (sent.header[14]) begin
      writes_served++;
      if (address == ADDRESS_CONTROL) begin
        model_control = data[2:0];
      end else if (address == ADDRESS_LIMIT) begin
        model_limit = data[8:0];
      end
      return;
    end
    if (address == ADDRESS_REVISION) begin
      revision_reads++;
      if (data !== revision_expected) begin
        fail($sformatf("REVISION read %b, expected %b (bits %b differ)", data, revision_expected,
                       data ^ revision_expected));
      end
      return;
    end
    other_reads++;
    case (address)
      ADDRESS_CONTROL: expected = {13'd0, model_control};
      ADDRESS_LIMIT: expected = {7'd0, model_limit};
      ADDRESS_SIZE: expected = SIZE_VALUE;
      default: expected = 16'd0;
    endcase
    if (address == ADDRESS_STATUS) begin
      last_status = data;
    end else if (!(address >= ADDRESS_SENT && address <= ADDRESS_FACING) && data !== expected) begin
      fail($sformatf("read of address %h gave %h, expected %h", address, data, expected));
    end
  endfunction

  // ring traffic, one word per ring clock cycle, driven and sampled at the falling edge
  logic [15:0] send_queue [$];
  bit          reply_data_next;
  logic [15:0] reply_header;
  int          replies;
  int          since_ring_reset;
  int          first_cycle_reads;
  int          core_reset_reads;
  int          ring_resets;
  int          core_resets;

  initial begin
    ring_in = '0;
    reply_data_next = 1'b0;
    replies = 0;
    since_ring_reset = 0;
    first_cycle_reads = 0;
    core_reset_reads = 0;
    ring_resets = 0;
    core_resets = 0;
  end

  always @(negedge ring_clk) begin
    if (ring_rst === 1'b1) begin
      reply_data_next = 1'b0;
    end else if (reply_data_next) begin
      check_reply(reply_header, ring_out);
      replies++;
      reply_data_next = 1'b0;
    end else if (ring_out[15] === 1'b1) begin
      reply_header = ring_out;
      reply_data_next = 1'b1;
    end

    if (ring_rst !== 1'b0) begin
      since_ring_reset = 0;
      model_control = 3'd0;
      model_limit = LIMIT_RESET;
    end else begin
      since_ring_reset++;
    end

    if (dut.serving === 1'b1 && dut.serve_write === 1'b0 && dut.serve_address === ADDRESS_REVISION) begin
      if (since_ring_reset == FIRST_SERVE_CYCLE) begin
        first_cycle_reads++;
      end
      if (rst === 1'b1) begin
        core_reset_reads++;
      end
    end

    ring_in = send_queue.size() > 0 ? send_queue.pop_front() : 16'h0000;
  end

  // directed steps run a quarter cycle after the rising edge, so that a word
  // they queue is driven at the next falling edge and sampled at the edge after
  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_PERIOD / 4);
  endtask

  task automatic ring_cycles(input int cycles);
    repeat (cycles) begin
      ring_step();
    end
  endtask

  task automatic queue_packet(input bit write, input bit done, input int hops, input logic [7:0] address,
                            input logic [15:0] data);
    packet_t packet;
    packet.header = {1'b1, write, done, 5'(hops), address};
    packet.data = data;
    outstanding.push_back(packet);
    send_queue.push_back(packet.header);
    send_queue.push_back(packet.data);
  endtask

  task automatic queue_read(input logic [7:0] address);
    queue_packet(1'b0, 1'b0, 0, address, READ_WORD);
  endtask

  task automatic queue_write(input logic [7:0] address, input logic [15:0] data);
    queue_packet(1'b1, 1'b0, 0, address, data);
  endtask

  task automatic wait_for_replies();
    int waited;
    int limit;
    waited = 0;
    limit = 2 * outstanding.size() + REPLY_WAIT;
    while (outstanding.size() > 0 && waited < limit) begin
      ring_step();
      waited++;
    end
    if (outstanding.size() > 0) begin
      fail($sformatf("%0d packets unanswered", outstanding.size()));
      send_queue.delete();
      outstanding.delete();
    end
  endtask

  task automatic wait_status_clear();
    for (int poll = 0; poll < 12; poll++) begin
      queue_read(ADDRESS_STATUS);
      wait_for_replies();
      if (last_status === 16'd0) begin
        return;
      end
    end
    fail($sformatf("STATUS still %h", last_status));
  endtask

  // a ring reset, with the core reset alongside it or not, that cuts into reads in flight.
  // New reads are queued on the cycle that the ring reset ends, so that the first
  // is taken at the first edge that samples ring_in
  task automatic ring_reset_and_read(input int offset, input int in_flight, input int reads, input bit with_core);
    int reads_before;
    reads_before = first_cycle_reads;
    for (int k = 0; k < in_flight; k++) begin
      queue_read(ADDRESS_REVISION);
    end
    ring_cycles(in_flight);
    ring_rst_n = 1'b0;
    ring_resets++;
    if (with_core) begin
      rst_n = 1'b0;
      core_resets++;
    end
    ring_cycles(4);
    #(offset);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    do begin
      ring_step();
    end while (ring_rst !== 1'b0);

    // packets that the reset dropped are written off
    send_queue.delete();
    outstanding.delete();
    for (int k = 0; k < reads; k++) begin
      queue_read(ADDRESS_REVISION);
    end
    wait_for_replies();
    if (first_cycle_reads != reads_before + 1) begin
      fail("no REVISION read was served in the first cycle after the ring reset");
    end
  endtask

  // REVISION read back to back through a core reset, from before it starts to after it ends
  task automatic core_reset_and_read(input int hold);
    int reads_before;
    reads_before = core_reset_reads;
    for (int k = 0; k < 3 + hold / 4; k++) begin
      queue_read(ADDRESS_REVISION);
    end
    ring_cycles(1);
    #($urandom_range(0, RING_PERIOD));
    rst_n = 1'b0;
    core_resets++;
    #(hold * CORE_PERIOD + $urandom_range(0, CORE_PERIOD));
    rst_n = 1'b1;
    for (int k = 0; k < 6; k++) begin
      queue_read(ADDRESS_REVISION);
    end
    wait_for_replies();
    if (hold >= 8 && core_reset_reads == reads_before) begin
      fail($sformatf("no REVISION read was served during a core reset of %0d cycles", hold));
    end
  endtask

  task automatic write_then_read(input logic [7:0] address, input logic [15:0] data);
    queue_write(address, data);
    queue_read(ADDRESS_REVISION);
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // power-up, with reads from the first cycle after the ring reset while the core is still in reset
    ring_resets++;
    core_resets++;
    #(10 * RING_PERIOD + 123);
    ring_rst_n = 1'b1;
    do begin
      ring_step();
    end while (ring_rst !== 1'b0);
    for (int k = 0; k < 6; k++) begin
      queue_read(ADDRESS_REVISION);
    end
    wait_for_replies();
    if (first_cycle_reads != 1 || core_reset_reads < 6) begin
      fail($sformatf("after power-up %0d reads in the first cycle and %0d during the core reset", first_cycle_reads,
                     core_reset_reads));
    end
    rst_n = 1'b1;
    ring_cycles(20);
    wait_status_clear();

    // writes to REVISION, each followed at once by a read; STATUS stays clear
    write_then_read(ADDRESS_REVISION, ~REVISION_VALUE);
    write_then_read(ADDRESS_REVISION, 16'hffff);
    write_then_read(ADDRESS_REVISION, 16'h0000);
    write_then_read(ADDRESS_REVISION, REVISION_VALUE + 16'h0001);
    for (int i = 0; i < BITS; i++) begin
      write_then_read(ADDRESS_REVISION, REVISION_VALUE ^ (16'h0001 << i));
    end
    for (int k = 0; k < 8; k++) begin
      write_then_read(ADDRESS_REVISION, 16'($urandom()));
    end
    queue_read(ADDRESS_STATUS);
    queue_read(ADDRESS_CONTROL);
    queue_read(ADDRESS_LIMIT);
    wait_for_replies();
    if (last_status !== 16'd0) begin
      fail($sformatf("STATUS reads %h after writes to REVISION", last_status));
    end

    // writes to every other address, each followed at once by a read
    for (int address = 0; address < 256; address++) begin
      if (address != int'(ADDRESS_REVISION)) begin
        write_then_read(8'(address), address < 2 ? 16'(address + 2) : 16'hffff);
      end
      if (address % 16 == 15) begin
        wait_for_replies();
      end
    end
    queue_write(ADDRESS_LIMIT, 16'(LIMIT_RESET));
    queue_write(ADDRESS_CONTROL, 16'h0000);
    wait_for_replies();

    // every address read once: REVISION at 0x0A alone, 0 at unused addresses
    for (int address = 0; address < 256; address++) begin
      queue_read(8'(address));
      if (address % 16 == 15) begin
        wait_for_replies();
      end
    end

    // packets for other engines, and packets already served, pass with their data word
    for (int hops = 1; hops < 32; hops += 3) begin
      queue_packet(1'b0, 1'b0, hops, ADDRESS_REVISION, READ_WORD);
      queue_packet(1'b1, 1'b0, hops, ADDRESS_REVISION, 16'h0000);
    end
    queue_packet(1'b0, 1'b1, 0, ADDRESS_REVISION, READ_WORD);
    queue_packet(1'b1, 1'b1, 0, ADDRESS_REVISION, 16'h0000);
    wait_for_replies();

    // core resets of several lengths
    core_reset_and_read(1);
    core_reset_and_read(12);
    core_reset_and_read(60);

    // ring resets at every phase of a ring cycle and of the handshake, the last ones with
    // the core reset alongside
    for (int round = 0; round < 12; round++) begin
      ring_cycles(5 + round);
      ring_reset_and_read((round * 613) % RING_PERIOD, round % 4, 2 + round % 3, round >= 9);
      write_then_read(ADDRESS_CONTROL, 16'(round % 8));
      wait_for_replies();
    end

    // each tie cell forced to the other level: only the cell that drives its bit may change it
    forcing = 1'b1;
    for (int i = 0; i < BITS; i++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) begin
          force_high[i] = 1'b1;
          revision_expected = REVISION_VALUE & ~(16'h0001 << i);
        end else begin
          force_low[i] = 1'b1;
          revision_expected = REVISION_VALUE | (16'h0001 << i);
        end
        queue_read(ADDRESS_REVISION);
        wait_for_replies();
        force_high[i] = 1'b0;
        force_low[i] = 1'b0;
        revision_expected = REVISION_VALUE;
        ring_step();
      end
    end
    forcing = 1'b0;
    queue_read(ADDRESS_REVISION);
    wait_for_replies();

    $display("FIGURE replies %0d", replies);
    $display("FIGURE revision_reads %0d", revision_reads);
    $display("FIGURE other_reads %0d", other_reads);
    $display("FIGURE writes_served %0d", writes_served);
    $display("FIGURE passed_unserved %0d", passed_unserved);
    $display("FIGURE first_cycle_reads %0d", first_cycle_reads);
    $display("FIGURE core_reset_reads %0d", core_reset_reads);
    $display("FIGURE ring_resets %0d", ring_resets);
    $display("FIGURE core_resets %0d", core_resets);
    $display("FIGURE value_checks %0d", value_checks);
    if (first_cycle_reads != ring_resets) begin
      fail($sformatf("%0d of %0d ring resets had a REVISION read in their first cycle", first_cycle_reads,
                     ring_resets));
    end
    if (passed_unserved != 24 || writes_served < 280 || revision_reads < 150) begin
      fail("too few packets were checked");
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

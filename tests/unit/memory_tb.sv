`timescale 1ps/1ps

module memory_tb;

  localparam int CYCLES = 20000;

  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #500;
      clk = !clk;
    end
  end

  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $realtime, message);
    end
  endfunction

  // memories
  logic         vertex_enable;
  logic         vertex_write;
  logic [7:0]   vertex_address;
  logic [127:0] vertex_data;
  logic [127:0] vertex_read;
  logic         queue_enable;
  logic         queue_write;
  logic [7:0]   queue_address;
  logic [31:0]  queue_data;
  logic [31:0]  queue_read;
  logic         plane_enable;
  logic         plane_write;
  logic [5:0]   plane_address;
  logic [255:0] plane_data;
  logic [255:0] plane_read;

  sram_256x128 vertex_memory (
    .clk(clk),
    .scan_en(1'b0),
    .chip_enable(vertex_enable),
    .write_enable(vertex_write),
    .address(vertex_address),
    .write_data(vertex_data),
    .read_data(vertex_read)
  );

  sram_256x32 queue_memory (
    .clk(clk),
    .scan_en(1'b0),
    .chip_enable(queue_enable),
    .write_enable(queue_write),
    .address(queue_address),
    .write_data(queue_data),
    .read_data(queue_read)
  );

  sram_64x256 plane_memory (
    .clk(clk),
    .scan_en(1'b0),
    .chip_enable(plane_enable),
    .write_enable(plane_write),
    .address(plane_address),
    .write_data(plane_data),
    .read_data(plane_read)
  );

  // reference contents, and the word each read must return one cycle later
  logic [127:0] vertex_reference [256];
  logic [31:0]  queue_reference [256];
  logic [255:0] plane_reference [64];
  bit           vertex_known [256];
  bit           queue_known [256];
  bit           plane_known [64];
  logic [127:0] vertex_expected;
  logic [31:0]  queue_expected;
  logic [255:0] plane_expected;
  bit           vertex_check;
  bit           queue_check;
  bit           plane_check;
  int           reads_checked;
  int           old_word_reads;

  function automatic logic [255:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // a narrow address range makes writes and reads of one word meet often
  always @(negedge clk) begin
    if (vertex_check && vertex_read !== vertex_expected) begin
      fail($sformatf("sram_256x128 read %h, expected %h", vertex_read, vertex_expected));
    end
    if (queue_check && queue_read !== queue_expected) begin
      fail($sformatf("sram_256x32 read %h, expected %h", queue_read, queue_expected));
    end
    if (plane_check && plane_read !== plane_expected) begin
      fail($sformatf("sram_64x256 read %h, expected %h", plane_read, plane_expected));
    end
    reads_checked += int'(vertex_check) + int'(queue_check) + int'(plane_check);

    vertex_enable = $urandom_range(0, 2) != 0;
    vertex_write = $urandom_range(0, 1) == 1;
    vertex_address = 8'($urandom_range(0, 15)) | (8'($urandom_range(0, 1)) << 7);
    vertex_data = random_word();
    queue_enable = $urandom_range(0, 2) != 0;
    queue_write = $urandom_range(0, 1) == 1;
    queue_address = 8'($urandom_range(0, 15)) | (8'($urandom_range(0, 1)) << 7);
    queue_data = random_word();
    plane_enable = $urandom_range(0, 2) != 0;
    plane_write = $urandom_range(0, 1) == 1;
    plane_address = 6'($urandom_range(0, 7)) | (6'($urandom_range(0, 1)) << 5);
    plane_data = random_word();

    // a write cycle returns the old word; a disabled cycle holds the output
    if (vertex_enable) begin
      vertex_check = vertex_known[vertex_address];
      vertex_expected = vertex_reference[vertex_address];
      old_word_reads += int'(vertex_write && vertex_check);
      if (vertex_write) begin
        vertex_reference[vertex_address] = vertex_data;
        vertex_known[vertex_address] = 1'b1;
      end
    end
    if (queue_enable) begin
      queue_check = queue_known[queue_address];
      queue_expected = queue_reference[queue_address];
      if (queue_write) begin
        queue_reference[queue_address] = queue_data;
        queue_known[queue_address] = 1'b1;
      end
    end
    if (plane_enable) begin
      plane_check = plane_known[plane_address];
      plane_expected = plane_reference[plane_address];
      if (plane_write) begin
        plane_reference[plane_address] = plane_data;
        plane_known[plane_address] = 1'b1;
      end
    end
  end

  // clock gate, with enables that change at any time
  logic enable;
  logic test_enable;
  logic gated_clk;
  logic latched;
  logic gated_this_cycle;
  int   gated_edges;
  int   clock_edges;

  clock_gate gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  initial begin
    enable = 1'b0;
    test_enable = 1'b0;
    forever begin
      #($urandom_range(1, 1700));
      if ($realtime % 500 == 0) begin
        #1;
      end
      enable = $urandom_range(0, 1) == 1;
      test_enable = $urandom_range(0, 7) == 0;
    end
  end

  // the gate passes a high phase only when an enable was high as the clock
  // rose; the enables never change on a clock edge
  always @(posedge clk) begin
    latched = enable || test_enable;
    clock_edges++;
  end

  always @(gated_clk) begin
    if (gated_clk && !(clk && (enable || test_enable))) begin
      fail("gated_clk rises without a clock edge and an enable");
    end
    if (!gated_clk && clk) begin
      fail("gated_clk falls while clk is high");
    end
    gated_edges += int'(gated_clk);
    gated_this_cycle |= gated_clk;
  end

  always @(negedge clk) begin
    if (latched != gated_this_cycle) begin
      fail($sformatf("gated_clk pulsed %b in a cycle with the enable latched at %b", gated_this_cycle, latched));
    end
    gated_this_cycle = 1'b0;
  end

  initial begin
    errors = 0;
    reads_checked = 0;
    old_word_reads = 0;
    gated_edges = 0;
    clock_edges = 0;
    gated_this_cycle = 1'b0;
    latched = 1'b0;
    vertex_check = 1'b0;
    queue_check = 1'b0;
    plane_check = 1'b0;
    repeat (CYCLES) begin
      @(posedge clk);
    end
    $display("FIGURE reads_checked %0d", reads_checked);
    $display("FIGURE write_cycle_reads %0d", old_word_reads);
    $display("FIGURE gated_edges %0d of %0d", gated_edges, clock_edges);
    if (reads_checked < CYCLES || old_word_reads < 100 || gated_edges < CYCLES / 4 || gated_edges > CYCLES * 3 / 4) begin
      fail("too few checks");
    end
    if (errors > 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

`timescale 1ps/1ps

module reset_control_tb;

  localparam int CORE_PERIOD = 943;
  localparam int RING_PERIOD = 4000;
  localparam int PULSES = 400;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic ready_rst;
  logic rst;
  logic ring_rst;

  reset_control dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ready_rst(ready_rst),
    .rst(rst),
    .ring_rst(ring_rst)
  );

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

  int errors;
  int core_edges;
  int ring_edges;
  int ready_rises;
  int rst_rises;
  int ring_rises;

  // ready_rst and ring_rst must be the reset input as sampled two edges of
  // their clock earlier, and rst as sampled three edges earlier
  logic [2:0] core_sampled;
  logic [1:0] ring_sampled;
  logic       ready_before;
  logic       rst_before;
  logic       ring_before;
  bit         counting;
  bit         trace;
  int         trace_edge;

  initial begin
    errors = 0;
    core_edges = 0;
    ring_edges = 0;
    ready_rises = 0;
    rst_rises = 0;
    ring_rises = 0;
    counting = 1'b0;
    trace = 1'b0;
  end

  always @(negedge clk) begin
    if (core_edges >= 3) begin
      if (ready_rst !== core_sampled[1] || rst !== core_sampled[2]) begin
        errors++;
        $display("ERROR at %0t ps: ready_rst %b rst %b, expected %b %b", $realtime, ready_rst, rst, core_sampled[1],
                 core_sampled[2]);
      end
      if (rst !== ready_before) begin
        errors++;
        $display("ERROR at %0t ps: rst %b is not ready_rst of the cycle before", $realtime, rst);
      end
      if (counting) begin
        ready_rises += int'(ready_rst && !ready_before);
        rst_rises += int'(rst && !rst_before);
      end
    end
    ready_before = ready_rst;
    rst_before = rst;
  end

  always @(posedge clk) begin
    core_sampled = {core_sampled[1:0], !rst_n};
    core_edges++;
    if (trace) begin
      #1;
      $display("  clk edge %0d  rst_n %b  ready_rst %b  rst %b", trace_edge, rst_n, ready_rst, rst);
      trace_edge++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 2) begin
      if (ring_rst !== ring_sampled[1]) begin
        errors++;
        $display("ERROR at %0t ps: ring_rst %b, expected %b", $realtime, ring_rst, ring_sampled[1]);
      end
      if (counting) begin
        ring_rises += int'(ring_rst && !ring_before);
      end
    end
    ring_before = ring_rst;
  end

  always @(posedge ring_clk) begin
    ring_sampled = {ring_sampled[0], !ring_rst_n};
    ring_edges++;
  end

  // pulses that change half a cycle away from the edges
  task automatic core_pulse(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  task automatic ring_pulse(input int low_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (low_cycles) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(10 * RING_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(5 * RING_PERIOD);
    counting = 1'b1;

    // one assertion and release, traced at each rising edge
    $display("rst_n falls half a cycle before clk edge 1 and rises half a cycle before edge 5:");
    @(negedge clk);
    trace_edge = 1;
    trace = 1'b1;
    rst_n = 1'b0;
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (5) begin
      @(negedge clk);
    end
    trace = 1'b0;

    // pulses at any phase, some shorter than a cycle
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      fork
        core_pulse($urandom_range(1, 6));
        ring_pulse($urandom_range(1, 4));
      join
      #($urandom_range(0, 3 * RING_PERIOD));
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #($urandom_range(1, 2 * RING_PERIOD));
      rst_n = 1'b1;
      #($urandom_range(1, RING_PERIOD));
      ring_rst_n = 1'b1;
      #($urandom_range(5 * RING_PERIOD, 8 * RING_PERIOD));
    end

    $display("FIGURE ready_rst_pulses %0d", ready_rises);
    $display("FIGURE rst_pulses %0d", rst_rises);
    $display("FIGURE ring_rst_pulses %0d", ring_rises);
    if (ready_rises < PULSES || ring_rises < PULSES || ready_rises != rst_rises) begin
      errors++;
      $display("ERROR: too few reset pulses seen");
    end
    if (errors > 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

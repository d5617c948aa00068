`timescale 1ns / 1ps

module idle_tb;

  // halves of the 943 ps period, which the 1 ps step cannot split evenly
  localparam real CLK_LOW_NS = 0.472;
  localparam real CLK_HIGH_NS = 0.471;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_OFFSET_NS = 1.3;

  // both resets low from power-up, released together after this many ring_clk cycles
  localparam int RESET_RING_CYCLES = 8;

  // The window comes from the same plusargs as the simulator's activity
  // start, so the two agree. It must start well after the reset synchronizers.
  localparam int SETTLE_CYCLES_MIN = 200;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         vtx_ready;
  logic         cmd_ready;
  logic         pln_valid;
  logic [255:0] pln_data;
  logic         pln_external;
  logic [15:0]  ring_out;
  logic [15:0]  scan_out;

  initial begin
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  triangle_setup dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .vtx_valid(1'b0),
    .vtx_ready(vtx_ready),
    .vtx_slot(9'd0),
    .vtx_data(128'd0),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(32'd0),
    .pln_valid(pln_valid),
    .pln_ready(1'b1),
    .pln_data(pln_data),
    .pln_external(pln_external),
    .ring_in(16'd0),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  int clk_edges = 0;
  int release_edge = -1;
  bit in_window = 1'b0;
  int window_edges = 0;
  int beats = 0;
  int ring_words = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (in_window) begin
      window_edges++;
      beats += pln_valid !== 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (in_window) begin
      ring_words += ring_out !== 16'd0;
    end
  end

  initial begin
    longint window_start_ps;
    longint window_ps;
    int failures;

    if (!$value$plusargs("window_start_ps=%d", window_start_ps) || !$value$plusargs("window_ps=%d", window_ps)) begin
      $error("+window_start_ps and +window_ps are needed");
      $display("IDLE POWER FAIL");
      $finish;
    end

    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_edge = clk_edges;

    #(window_start_ps * 1ps - $realtime);
    in_window = 1'b1;
    $display("window from %0t to %0t, %0d clk edges after rst_n rose", $realtime, $realtime + window_ps * 1ps,
             clk_edges - release_edge);
    #(window_ps * 1ps);
    in_window = 1'b0;

    failures = 0;
    if (clk_edges - window_edges - release_edge < SETTLE_CYCLES_MIN) begin
      $display("the window starts %0d clk edges after reset, fewer than %0d", clk_edges - window_edges - release_edge,
               SETTLE_CYCLES_MIN);
      failures++;
    end
    $display("window: %0d clk edges, %0d beats offered, %0d ring words not idle", window_edges, beats, ring_words);
    failures += beats != 0 || ring_words != 0 || window_edges == 0;

    if (failures != 0) begin
      $error("the engine was not idle through the window");
      $display("IDLE POWER FAIL");
    end else begin
      $display("IDLE POWER PASS");
    end
    $finish;
  end

endmodule

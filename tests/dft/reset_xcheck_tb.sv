`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_OFFSET_NS = 1.3;

  // reset sequence: both pins low from power-up, released together after
  // RESET_RING_CYCLES ring_clk cycles (the manual asks for at least 4)
  localparam int RESET_RING_CYCLES = 8;

  // every control output must be known from KNOWN_AFTER edges of its own
  // clock after its reset pin rises, through the idle and triangle phases
  localparam int KNOWN_AFTER = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int TRIANGLE_CYCLES = 400;
  localparam int TAIL_CYCLES = 100;
  localparam int TRIANGLES = 4;
  localparam int BEATS = 3 * TRIANGLES;

  localparam int CORE_OUTPUTS = 4;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"vtx_ready", "cmd_ready", "pln_valid", "pln_external"};

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [8:0]   vtx_slot = '0;
  logic [127:0] vtx_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [31:0]  cmd_data = '0;
  logic         pln_valid;
  logic         pln_ready = 1'b1;
  logic [255:0] pln_data;
  logic         pln_external;
  logic [15:0]  ring_in = '0;
  logic [15:0]  ring_out;
  logic [15:0]  scan_out;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  triangle_setup dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_slot(vtx_slot),
    .vtx_data(vtx_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .pln_valid(pln_valid),
    .pln_ready(pln_ready),
    .pln_data(pln_data),
    .pln_external(pln_external),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // edge counts from power-up, and the edges at which the resets were released
  int clk_edges = 0;
  int ring_edges = 0;
  int core_release = -1;
  int ring_release = -1;

  always @(posedge clk) clk_edges++;
  always @(posedge ring_clk) ring_edges++;

  // the edge since which each output has been known, -1 while it is unknown
  int core_known_since [CORE_OUTPUTS] = '{default: -1};
  int ring_known_since = -1;
  int core_unknown_late [CORE_OUTPUTS];
  int ring_unknown_late;
  int beats = 0;
  int unknown_beats = 0;

  // outputs are sampled at the falling edge, half a period from either rising edge
  always @(negedge clk) begin
    logic [CORE_OUTPUTS-1:0] outputs;
    outputs = {pln_external, pln_valid, cmd_ready, vtx_ready};
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if ($isunknown(outputs[index])) begin
        if (core_release >= 0 && clk_edges >= core_release + KNOWN_AFTER) begin
          if (core_unknown_late[index] < 4) begin
            $display("%s is %b after clk edge %0d, %0d after rst_n rose", CORE_NAMES[index], outputs[index],
                     clk_edges, clk_edges - core_release);
          end
          core_unknown_late[index]++;
        end
        core_known_since[index] = -1;
      end else if (core_known_since[index] < 0) begin
        core_known_since[index] = clk_edges;
      end
    end
    if (pln_valid === 1'b1) begin
      beats++;
      if ($isunknown(pln_data)) begin
        unknown_beats++;
        $display("pln_data is unknown in beat %0d: %h", beats, pln_data);
      end
    end
  end

  always @(negedge ring_clk) begin
    if ($isunknown(ring_out)) begin
      if (ring_release >= 0 && ring_edges >= ring_release + KNOWN_AFTER) begin
        if (ring_unknown_late < 4) begin
          $display("ring_out is %b after ring_clk edge %0d, %0d after ring_rst_n rose", ring_out, ring_edges,
                   ring_edges - ring_release);
        end
        ring_unknown_late++;
      end
      ring_known_since = -1;
    end else if (ring_known_since < 0) begin
      ring_known_since = ring_edges;
    end
  end

  task automatic transfer_vertex(input logic [8:0] slot, input logic [127:0] data);
    @(negedge clk);
    vtx_valid = 1'b1;
    vtx_slot = slot;
    vtx_data = data;
    while (vtx_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    vtx_valid = 1'b0;
  endtask

  task automatic transfer_command(input logic [31:0] data);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = data;
    while (cmd_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  function automatic string known_from(int known_since);
    return known_since < 0 ? "unknown at the end" : $sformatf("known from edge %0d", known_since);
  endfunction

  // A small triangle, (0, 0), (1, 0), (0, 1) at z = 0.5 and w = 1, which is
  // not culled. It is sent several times so that the later commands wait in
  // the queue memory.
  localparam logic [31:0] ZERO = 32'h0000_0000;
  localparam logic [31:0] HALF = 32'h3f00_0000;
  localparam logic [31:0] ONE = 32'h3f80_0000;

  initial begin
    int failures;

    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_release = clk_edges;
    ring_release = ring_edges;

    repeat (IDLE_CYCLES) @(posedge clk);

    fork
      begin
        transfer_vertex(9'd0, {ONE, HALF, ZERO, ZERO});
        transfer_vertex(9'd1, {ONE, HALF, ZERO, ONE});
        transfer_vertex(9'd2, {ONE, HALF, ONE, ZERO});
        repeat (TRIANGLES) transfer_command({5'd0, 9'd2, 9'd1, 9'd0});
        wait (beats >= BEATS);
      end
      repeat (TRIANGLE_CYCLES) @(posedge clk);
    join_any
    disable fork;
    repeat (TAIL_CYCLES) @(posedge clk);

    failures = 0;
    $display("rst_n rose after clk edge %0d, ring_rst_n after ring_clk edge %0d", core_release, ring_release);
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      $display("%s: %s, unknown in %0d samples from clk edge %0d on", CORE_NAMES[index],
               known_from(core_known_since[index]), core_unknown_late[index], core_release + KNOWN_AFTER);
      failures += core_unknown_late[index] != 0 || core_known_since[index] < 0;
    end
    $display("ring_out: %s, unknown in %0d samples from ring_clk edge %0d on", known_from(ring_known_since),
             ring_unknown_late, ring_release + KNOWN_AFTER);
    failures += ring_unknown_late != 0 || ring_known_since < 0;
    $display("pln_data: %0d beats, %0d with unknown bits", beats, unknown_beats);
    if (beats != BEATS) begin
      $display("%0d triangles gave %0d beats, not %0d, so pln_data was not checked in full", TRIANGLES, beats, BEATS);
      failures++;
    end
    failures += unknown_beats != 0;

    if (failures != 0) begin
      $error("%0d of the checks found unknown values", failures);
      $display("RESET XCHECK FAIL");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(CLK_PERIOD_NS * (IDLE_CYCLES + TRIANGLE_CYCLES + TAIL_CYCLES) + RING_PERIOD_NS * (RESET_RING_CYCLES + 100));
    $error("watchdog: the run did not end");
    $display("RESET XCHECK FAIL");
    $finish;
  end

endmodule

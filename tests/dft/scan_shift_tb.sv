`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_BITS = LONGEST_CHAIN + 16;
  localparam int SHIFT_CYCLES = PATTERN_BITS + LONGEST_CHAIN;
  localparam int SHOWN_ERRORS = 4;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         vtx_ready;
  logic         cmd_ready;
  logic         pln_valid;
  logic [255:0] pln_data;
  logic         pln_external;
  logic [15:0]  ring_out;

  // shift mode: both clocks at 10 ns in phase
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

  triangle_setup dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit pattern [CHAINS][SHIFT_CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];

  initial begin
    int failed_chains;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = bit_index < PATTERN_BITS ? 1'($urandom) : 1'b0;
      end
    end

    // Edge e takes pattern bit e - 1 into the first flop, so after edge e a
    // chain of L flops shows bit e - L at scan_out. scan_in changes and
    // scan_out is sampled at the falling edge, half a period from either
    // rising edge.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle + 1 - CHAIN_LENGTH[chain];
        if (position < 0 || position >= PATTERN_BITS) begin
          continue;
        end
        expected = pattern[chain][position] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= SHOWN_ERRORS) begin
            $display("chain %0d: scan_out is %b after edge %0d, pattern bit %0d gives %b",
                     chain, scan_out[chain], cycle + 1, position, expected);
          end
        end
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] != PATTERN_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("%0d of %0d chains do not return the pattern", failed_chains, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (SHIFT_CYCLES + 100));
    $error("watchdog: the shift did not end");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule

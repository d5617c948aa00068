`timescale 1ps/1ps

module vertex_ready_tb;

  localparam int CORE_PERIOD = 833;
  localparam int RING_PERIOD = 4000;
  localparam int FILL_CYCLES = 20;

  // clocks
  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      clk = 1'b1;
      #(CORE_PERIOD - CORE_PERIOD / 2);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_PERIOD / 2);
      ring_clk = !ring_clk;
    end
  end

  // resets
  logic rst_n;
  logic ring_rst_n;
  logic ready_rst;
  logic rst;
  logic ring_rst;

  reset_control u_reset_control (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ready_rst(ready_rst),
    .rst(rst),
    .ring_rst(ring_rst)
  );

  // store under test
  logic         vtx_valid;
  logic         vtx_ready;
  logic [8:0]   vtx_slot;
  logic [127:0] vtx_data;
  logic         read_valid;
  logic [8:0]   read_slot;
  logic [1:0]   read_banks_next;
  logic [127:0] vertex_data;

  vertex_store u_vertex_store (
    .clk(clk),
    .rst(rst),
    .ready_rst(ready_rst),
    .scan_en(1'b0),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_slot(vtx_slot),
    .vtx_data(vtx_data),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_banks_next(read_banks_next),
    .vertex_data(vertex_data)
  );

  int errors;
  int first_cycle_transfers;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $realtime, message);
    end
  endfunction

  function automatic logic [127:0] random_vertex();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // bank 0 reads, in this cycle and announced for the next
  task automatic drive_reads(input bit now, input bit next);
    read_valid = now;
    read_slot = 9'd0;
    read_banks_next = {1'b0, next};
  endtask

  // Vertices of bank 0 are offered in every cycle while bank 0 is read, so
  // none can drain. Every input changes at the falling edge of clk.
  task automatic fill_bank0(input string name);
    bit taken;

    drive_reads(1'b1, 1'b1);
    vtx_valid = 1'b1;
    vtx_slot = 9'd64;
    vtx_data = random_vertex();
    repeat (FILL_CYCLES) begin
      if (u_vertex_store.buffered[0] == 2'd2) begin
        break;
      end
      taken = vtx_ready;
      @(negedge clk);
      if (taken) begin
        vtx_slot = vtx_slot + 9'd2;
        vtx_data = random_vertex();
      end
    end
    vtx_valid = 1'b0;

    if (u_vertex_store.buffered[0] != 2'd2) begin
      fail($sformatf("%s: bank 0 write buffer holds %0d vertices before the pulse, expected 2", name,
                     u_vertex_store.buffered[0]));
    end
  endtask

  // rst_n falls half a cycle before edge e1 and rises half a cycle after
  // e<spanned>, so the core logic leaves reset at e<spanned + 3>
  task automatic reset_pulse(input string name, input int spanned, input bit full, input logic [8:0] slot);
    int   last_edge;
    bit   expected_rst;
    bit   expected_ready;
    bit   taken;
    logic [127:0] data;

    last_edge = spanned + 3;
    if (!full && (u_vertex_store.buffered[0] != 2'd0 || u_vertex_store.buffered[1] != 2'd0)) begin
      fail($sformatf("%s: write buffers not empty before the pulse", name));
    end

    rst_n = 1'b0;
    for (int edge_index = 1; edge_index <= last_edge; edge_index++) begin
      @(negedge clk);
      if (edge_index == spanned) begin
        rst_n = 1'b1;
      end

      expected_rst = edge_index >= 3 && edge_index < last_edge;
      if (rst !== expected_rst) begin
        fail($sformatf("%s: rst %b after e%0d, expected %b", name, rst, edge_index, expected_rst));
      end

      // a full buffer holds vtx_ready low until the reset
      expected_ready = edge_index < 3 ? !full : edge_index == last_edge;
      if (vtx_ready !== expected_ready) begin
        if (edge_index == last_edge) begin
          fail($sformatf("%s: vtx_ready %b in the first cycle out of reset (after e%0d, %s), expected 1", name,
                         vtx_ready, edge_index, "the third edge after rst_n rises"));
        end else begin
          fail($sformatf("%s: vtx_ready %b after e%0d, expected %b", name, vtx_ready, edge_index, expected_ready));
        end
      end

      if (full && edge_index == 3 && u_vertex_store.buffered[0] != 2'd2) begin
        fail($sformatf("%s: bank 0 write buffer holds %0d vertices while rst is high, expected 2", name,
                       u_vertex_store.buffered[0]));
      end
    end

    // transfer in the first cycle out of reset, while bank 0 is read for the last time
    data = random_vertex();
    vtx_valid = 1'b1;
    vtx_slot = slot;
    vtx_data = data;
    drive_reads(full, 1'b0);
    taken = vtx_ready;
    @(negedge clk);
    vtx_valid = 1'b0;
    drive_reads(1'b0, 1'b0);
    if (taken) begin
      first_cycle_transfers++;
    end else begin
      fail($sformatf("%s: no vertex transferred in the first cycle out of reset", name));
    end

    // read back through the read port once the write buffers have drained
    repeat (4) begin
      @(negedge clk);
    end
    if (u_vertex_store.buffered[0] != 2'd0 || u_vertex_store.buffered[1] != 2'd0) begin
      fail($sformatf("%s: write buffers not empty before the read of slot %0d", name, slot));
    end
    read_banks_next[slot[0]] = 1'b1;
    @(negedge clk);
    read_valid = 1'b1;
    read_slot = slot;
    read_banks_next = 2'b00;
    @(negedge clk);
    read_valid = 1'b0;
    @(negedge clk);
    if (vertex_data !== data) begin
      fail($sformatf("%s: slot %0d reads %h, expected %h", name, slot, vertex_data, data));
    end
  endtask

  initial begin
    errors = 0;
    first_cycle_transfers = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    vtx_valid = 1'b0;
    vtx_slot = '0;
    vtx_data = '0;
    drive_reads(1'b0, 1'b0);

    // power-up
    #(5 * RING_PERIOD);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) begin
      @(negedge clk);
    end
    if (vtx_ready !== 1'b1) begin
      fail("vtx_ready is not 1 after the power-up reset");
    end

    // one edge, two vertices buffered
    fill_bank0("one-edge pulse, bank 0 full");
    reset_pulse("one-edge pulse, bank 0 full", 1, 1'b1, 9'd10);
    repeat (4) begin
      @(negedge clk);
    end

    // one edge, empty buffers
    reset_pulse("one-edge pulse, buffers empty", 1, 1'b0, 9'd21);
    repeat (4) begin
      @(negedge clk);
    end

    // two edges, two vertices buffered
    fill_bank0("two-edge pulse, bank 0 full");
    reset_pulse("two-edge pulse, bank 0 full", 2, 1'b1, 9'd30);

    $display("FIGURE first_cycle_transfers %0d", first_cycle_transfers);
    if (errors > 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

module memory_clock_check #(
  parameter string NAME = "memory"
) (
  input  logic       clk,
  input  logic       memory_clk,
  input  logic       scan_en,
  input  logic       access,
  input  logic       write,
  input  logic [7:0] address,
  output int         pulses,
  output int         access_cycles,
  output int         errors,
  output int         write_read_same,
  output int         write_read_other,
  output int         read_write_same,
  output int         read_write_other
);

  bit         armed;
  bit         expected;
  int         seen;
  bit         last_access;
  bit         last_scan;
  bit         last_write;
  logic [7:0] last_address;

  initial begin
    pulses = 0;
    access_cycles = 0;
    errors = 0;
    write_read_same = 0;
    write_read_other = 0;
    read_write_same = 0;
    read_write_other = 0;
    armed = 1'b0;
    expected = 1'b0;
    seen = 0;
    last_access = 1'b0;
    last_scan = 1'b0;
    last_write = 1'b0;
    last_address = '0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t ps: %s %s", $time, NAME, message);
    end
  endfunction

  always @(posedge memory_clk) begin
    if (!clk) begin
      fail("clock pin rose while clk was low");
    end
    seen++;
    pulses++;
  end

  // the gate latches its enable while clk is low, and every enable here is
  // settled by then, so the enable is sampled in mid-cycle
  always @(negedge clk) begin
    if (armed && seen != int'(expected)) begin
      fail($sformatf("clock pin pulsed %0d times at the edge after a cycle with ce_in %b and scan_en %b",
                     seen, last_access, last_scan));
    end

    // adjacent accesses, named for the directed cases that must reach them
    if (access === 1'b1 && last_access) begin
      if (last_write && write === 1'b0) begin
        if (address == last_address) begin
          write_read_same++;
        end else begin
          write_read_other++;
        end
      end
      if (!last_write && write === 1'b1) begin
        if (address == last_address) begin
          read_write_same++;
        end else begin
          read_write_other++;
        end
      end
    end

    access_cycles += int'(access === 1'b1);
    last_access = access === 1'b1;
    last_scan = scan_en === 1'b1;
    last_write = write === 1'b1;
    last_address = address;
    expected = access === 1'b1 || scan_en === 1'b1;
    seen = 0;
    armed = 1'b1;
  end

endmodule

package clock_gate_watch_pkg;

  bit    quiet;
  int    arithmetic_gates;
  int    other_gates;
  int    arithmetic_edges;
  string first_edge;

  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

// bound into every clock gate cell, so that no gate of the arithmetic escapes
// the idle check whatever its instance name
module clock_gate_watch (
  input logic GCLK
);

  bit    arithmetic;
  string path;

  initial begin
    path = $sformatf("%m");
    arithmetic = clock_gate_watch_pkg::contains(path, ".u_multiply_add_array.");
    if (arithmetic) begin
      clock_gate_watch_pkg::arithmetic_gates++;
    end else begin
      clock_gate_watch_pkg::other_gates++;
    end
  end

  always @(posedge GCLK) begin
    if (arithmetic && clock_gate_watch_pkg::quiet) begin
      if (clock_gate_watch_pkg::arithmetic_edges == 0) begin
        clock_gate_watch_pkg::first_edge = path;
      end
      clock_gate_watch_pkg::arithmetic_edges++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R clock_gate_watch u_watch (
  .GCLK(GCLK)
);

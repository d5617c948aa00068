module operand_store
  import schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 8
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic [interval(MULTIPLIERS)-1:0]          phase,
  input  logic                                      pipeline_active,
  input  logic [STORE_SOURCE-1:0][31:0]             direct,
  output logic [store_count(MULTIPLIERS)-1:0][31:0] store
);

  localparam int INTERVAL = interval(MULTIPLIERS);
  localparam int STORE = store_count(MULTIPLIERS);

  function automatic bit shifts_in(input int phase_number);
    for (int index = 0; index < STORE; index++) begin
      if (store_phase(MULTIPLIERS, index) == phase_number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // one clock gate per shift phase, open only while a triangle is in flight
  logic [INTERVAL-1:0] gated_clk;

  for (genvar index = 0; index < INTERVAL; index++) begin : gate
    if (shifts_in(index)) begin : used
      logic enable;

      assign enable = (phase[index] & pipeline_active) | rst;

      clock_gate u_clock_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk[index])
      );
    end else begin : unused
      assign gated_clk[index] = 1'b0;
    end
  end

  // value copies
  // the first copy of a value loads from its unit, the vertex read register
  // or the reciprocal, and each later copy from the one before it
  for (genvar index = 0; index < STORE; index++) begin : copy
    localparam int SOURCE = store_input(MULTIPLIERS, index);
    localparam int PHASE = store_phase(MULTIPLIERS, index);

    logic [31:0] value;
    logic [31:0] next;

    if (SOURCE < STORE_SOURCE) begin : first
      assign next = direct[SOURCE];
    end else begin : later
      assign next = store[SOURCE - STORE_SOURCE];
    end

    always_ff @(posedge gated_clk[PHASE]) begin
      value <= next;
    end

    assign store[index] = value;
  end

endmodule

module multiply_add_array
  import schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   frame_phase,
  input  logic         issue,
  input  logic [127:0] vertex_data,
  input  logic [1:0]   cull_mode,
  input  logic         winding,
  output logic         result_valid,
  output logic [767:0] result_planes,
  output logic         result_send,
  output logic         result_external,
  output logic [2:0]   result_reason
);

  localparam int ADDERS = adder_count(MULTIPLIERS);
  localparam int INTERVAL = interval(MULTIPLIERS);
  localparam int STORE = store_count(MULTIPLIERS);
  localparam int SOURCES = STORE_SOURCE + STORE;
  localparam int DET_ADDER = det_adder(MULTIPLIERS);
  localparam int RESULT_OFFSET = result_offset(MULTIPLIERS);

  // frame phase, one-hot
  // the register is loaded with the phase of the next cycle, which is 0 after
  // a reset as in the frame counter, so that no select or clock gate enable
  // waits for a decoder
  logic [INTERVAL-1:0] phase;

  for (genvar index = 0; index < INTERVAL; index++) begin : decode
    always_ff @(posedge clk) begin
      if (rst) begin
        phase[index] <= index == 0;
      end else begin
        phase[index] <= frame_phase == 4'((index + INTERVAL - 1) % INTERVAL);
      end
    end
  end

  // arithmetic in use
  // high in offsets 2 to RESULT_OFFSET - 1 after an issue, the cycles whose
  // closing edge loads a register of the arithmetic with a value of that
  // triangle; the count holds the cycles left after this one
  localparam int ACTIVE_LAST = RESULT_OFFSET - 1;
  localparam int ACTIVE_WIDTH = $clog2(ACTIVE_LAST + 1);

  logic [ACTIVE_WIDTH-1:0] active_count;
  logic                    pipeline_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_count <= '0;
      pipeline_active <= 1'b0;
    end else begin
      if (issue) begin
        active_count <= ACTIVE_WIDTH'(ACTIVE_LAST);
      end else if (active_count != '0) begin
        active_count <= active_count - 1'b1;
      end
      pipeline_active <= active_count > 1;
    end
  end

  // source bus
  logic [SOURCES-1:0][31:0]     source;
  logic [STORE_SOURCE-1:0][31:0] direct;
  logic [STORE-1:0][31:0]       store;
  logic [MULTIPLIERS-1:0][31:0] product;
  logic [ADDERS-1:0][31:0]      sum;
  logic [31:0]                  quotient;

  for (genvar index = 0; index < 4; index++) begin : vertex_source
    assign direct[VERTEX_SOURCE + index] = vertex_data[32 * index +: 32];
  end

  for (genvar index = 0; index < MAX_MULTIPLIERS; index++) begin : multiply_source
    if (index < MULTIPLIERS) begin : used
      assign direct[MULTIPLY_SOURCE + index] = product[index];
    end else begin : unused
      assign direct[MULTIPLY_SOURCE + index] = '0;
    end
  end

  for (genvar index = 0; index < MAX_ADDERS; index++) begin : add_source
    if (index < ADDERS) begin : used
      assign direct[ADD_SOURCE + index] = sum[index];
    end else begin : unused
      assign direct[ADD_SOURCE + index] = '0;
    end
  end

  assign direct[RECIPROCAL_SOURCE] = quotient;
  assign source[STORE_SOURCE-1:0] = direct;
  assign source[SOURCES-1:STORE_SOURCE] = store;

  operand_store #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_operand_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .phase(phase),
    .pipeline_active(pipeline_active),
    .direct(direct),
    .store(store)
  );

  // operand selects
  logic [MULTIPLIERS-1:0][31:0] multiply_a;
  logic [MULTIPLIERS-1:0][31:0] multiply_b;
  logic [ADDERS-1:0][31:0]      add_a;
  logic [ADDERS-1:0][31:0]      add_b;
  logic [ADDERS-1:0]            subtract;

  operand_crossbar #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_operand_crossbar (
    .clk(clk),
    .scan_en(scan_en),
    .phase(phase),
    .pipeline_active(pipeline_active),
    .source(source),
    .multiply_a(multiply_a),
    .multiply_b(multiply_b),
    .add_a(add_a),
    .add_b(add_b),
    .subtract(subtract)
  );

  // arithmetic units
  for (genvar index = 0; index < MULTIPLIERS; index++) begin : multiplier
    logic multiply_clk;

    clock_gate u_clock_gate_multiply (
      .clk(clk),
      .enable(pipeline_active),
      .test_enable(scan_en),
      .gated_clk(multiply_clk)
    );

    fp_multiply u_multiply (
      .clk(multiply_clk),
      .operand_a(multiply_a[index]),
      .operand_b(multiply_b[index]),
      .product(product[index])
    );
  end

  for (genvar index = 0; index < ADDERS; index++) begin : adder
    logic add_clk;

    clock_gate u_clock_gate_add (
      .clk(clk),
      .enable(pipeline_active),
      .test_enable(scan_en),
      .gated_clk(add_clk)
    );

    fp_add u_add (
      .clk(add_clk),
      .operand_a(add_a[index]),
      .operand_b(add_b[index]),
      .subtract(subtract[index]),
      .sum(sum[index])
    );
  end

  // the determinant goes straight from its adder to the reciprocal
  logic reciprocal_clk;

  clock_gate u_clock_gate_reciprocal (
    .clk(clk),
    .enable(pipeline_active),
    .test_enable(scan_en),
    .gated_clk(reciprocal_clk)
  );

  reciprocal u_reciprocal (
    .clk(reciprocal_clk),
    .divisor(sum[DET_ADDER]),
    .quotient(quotient)
  );

  // results
  logic [RESULTS-1:0][31:0] check;
  logic                     result_negative;

  // the edge planes leave with the sign of det taken out
  for (genvar index = 0; index < RESULTS; index++) begin : result
    if (index < 9) begin : edge_plane
      assign result_planes[32 * index +: 32] = source[result_source(MULTIPLIERS, index)] ^ {result_negative, 31'd0};
    end else begin : other_plane
      assign result_planes[32 * index +: 32] = source[result_source(MULTIPLIERS, index)];
    end
    assign check[index] = source[check_source(MULTIPLIERS, index)];
  end

  classifier #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_classifier (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .phase(phase),
    .pipeline_active(pipeline_active),
    .issue(issue),
    .vertex_data(vertex_data),
    .det(sum[DET_ADDER]),
    .quotient(quotient),
    .coefficient(check),
    .cull_mode(cull_mode),
    .winding(winding),
    .result_valid(result_valid),
    .result_send(result_send),
    .result_external(result_external),
    .result_negative(result_negative),
    .result_reason(result_reason)
  );

endmodule

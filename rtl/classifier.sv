module classifier
  import schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 8
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [interval(MULTIPLIERS)-1:0] phase,
  input  logic                             pipeline_active,
  input  logic                             issue,
  input  logic [127:0]                     vertex_data,
  input  logic [31:0]                      det,
  input  logic [31:0]                      quotient,
  input  logic [RESULTS-1:0][31:0]         coefficient,
  input  logic [1:0]                       cull_mode,
  input  logic                             winding,
  output logic                             result_valid,
  output logic                             result_send,
  output logic                             result_external,
  output logic                             result_negative,
  output logic [2:0]                       result_reason
);

  localparam int INTERVAL = interval(MULTIPLIERS);
  localparam int RESULT_OFFSET = result_offset(MULTIPLIERS);
  localparam int DET_OFFSET = det_offset(MULTIPLIERS);
  localparam int QUOTIENT_OFFSET = DET_OFFSET + RECIPROCAL_LATENCY;
  localparam int VERTEX_OFFSET = 4;
  localparam int DECIDE_OFFSET = RESULT_OFFSET - 1;

  // a flag taken at offset t shifts through its copies once per interval in
  // phase t, as in the operand store, and the decision reads the last copy
  localparam int ISSUE_COPIES = (DECIDE_OFFSET - 1) / INTERVAL + 1;
  localparam int VERTEX_COPIES = (DECIDE_OFFSET - VERTEX_OFFSET - 1) / INTERVAL + 1;
  localparam int DET_COPIES = (DECIDE_OFFSET - DET_OFFSET - 1) / INTERVAL + 1;
  localparam int QUOTIENT_COPIES = (DECIDE_OFFSET - QUOTIENT_OFFSET - 1) / INTERVAL + 1;

  localparam logic [2:0] REASON_SENT = 3'd0;
  localparam logic [2:0] REASON_NONFINITE = 3'd1;
  localparam logic [2:0] REASON_BEHIND = 3'd2;
  localparam logic [2:0] REASON_DEGENERATE = 3'd3;
  localparam logic [2:0] REASON_FACING = 3'd4;

  // issued triangles
  logic [ISSUE_COPIES-1:0] issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
    end else if (phase[0]) begin
      issued <= ISSUE_COPIES'({issued, issue});
    end
  end

  // vertex flags in offsets 2 to 4
  logic vertex_nonfinite;
  logic vertex_positive;
  logic gather_nonfinite;
  logic gather_any;
  logic gather_all;

  assign vertex_nonfinite = &vertex_data[30:23] | &vertex_data[62:55] | &vertex_data[94:87] | &vertex_data[126:119];
  assign vertex_positive = !vertex_data[127] && |vertex_data[126:119];

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      gather_nonfinite <= vertex_nonfinite;
      gather_any <= vertex_positive;
      gather_all <= vertex_positive;
    end else if (phase[3]) begin
      gather_nonfinite <= gather_nonfinite | vertex_nonfinite;
      gather_any <= gather_any | vertex_positive;
      gather_all <= gather_all & vertex_positive;
    end
  end

  logic [VERTEX_COPIES-1:0] input_nonfinite;
  logic [VERTEX_COPIES-1:0] any_positive;
  logic [VERTEX_COPIES-1:0] all_positive;
  logic                     vertex_clk;

  clock_gate u_clock_gate_vertex (
    .clk(clk),
    .enable(phase[VERTEX_OFFSET % INTERVAL] & pipeline_active),
    .test_enable(scan_en),
    .gated_clk(vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    input_nonfinite <= VERTEX_COPIES'({input_nonfinite, gather_nonfinite | vertex_nonfinite});
    any_positive <= VERTEX_COPIES'({any_positive, gather_any | vertex_positive});
    all_positive <= VERTEX_COPIES'({all_positive, gather_all & vertex_positive});
  end

  // determinant and reciprocal flags
  logic [DET_COPIES-1:0]      det_zero;
  logic [DET_COPIES-1:0]      det_nonfinite;
  logic [DET_COPIES-1:0]      det_negative;
  logic [QUOTIENT_COPIES-1:0] quotient_zero;
  logic                       det_clk;

  clock_gate u_clock_gate_det (
    .clk(clk),
    .enable(phase[DET_OFFSET % INTERVAL] & pipeline_active),
    .test_enable(scan_en),
    .gated_clk(det_clk)
  );

  always_ff @(posedge det_clk) begin
    det_zero <= DET_COPIES'({det_zero, det[30:23] == 8'd0});
    det_nonfinite <= DET_COPIES'({det_nonfinite, &det[30:23]});
    det_negative <= DET_COPIES'({det_negative, det[31]});
  end

  always_ff @(posedge clk) begin
    if (phase[QUOTIENT_OFFSET % INTERVAL]) begin
      quotient_zero <= QUOTIENT_COPIES'({quotient_zero, quotient[30:23] == 8'd0});
    end
  end

  // decision
  logic [RESULTS-1:0] coefficient_nonfinite;
  logic               front;
  logic               facing;
  logic [2:0]         reason;

  for (genvar index = 0; index < RESULTS; index++) begin : result_check
    assign coefficient_nonfinite[index] = &coefficient[index][30:23];
  end

  assign front = det_negative[DET_COPIES-1] == winding;
  assign facing = (cull_mode[0] && !front) || (cull_mode[1] && front);

  always_comb begin
    if (input_nonfinite[VERTEX_COPIES-1]) begin
      reason = REASON_NONFINITE;
    end else if (!any_positive[VERTEX_COPIES-1]) begin
      reason = REASON_BEHIND;
    end else if (det_zero[DET_COPIES-1]) begin
      reason = REASON_DEGENERATE;
    end else if (det_nonfinite[DET_COPIES-1] || |coefficient_nonfinite || quotient_zero[QUOTIENT_COPIES-1]) begin
      reason = REASON_NONFINITE;
    end else if (facing) begin
      reason = REASON_FACING;
    end else begin
      reason = REASON_SENT;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= phase[DECIDE_OFFSET % INTERVAL] && issued[ISSUE_COPIES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_send <= 1'b0;
      result_external <= 1'b0;
      result_reason <= REASON_SENT;
    end else if (phase[DECIDE_OFFSET % INTERVAL]) begin
      result_send <= reason == REASON_SENT;
      result_external <= any_positive[VERTEX_COPIES-1] && !all_positive[VERTEX_COPIES-1];
      result_reason <= reason;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[DECIDE_OFFSET % INTERVAL]) begin
      result_negative <= det_negative[DET_COPIES-1];
    end
  end

endmodule

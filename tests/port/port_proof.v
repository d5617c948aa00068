module port_proof (
  input         rst,
  input         ready_rst,
  input         issue,
  input [3:0]   issue_hold,
  input         result_valid,
  input [767:0] result_planes,
  input         result_send,
  input         result_external,
  input         pln_ready
);

  // each cycle takes two solver steps, clk high and then clk low
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // inputs change only in the step in which clk rises
  wire [781:0] inputs = {rst, ready_rst, issue, issue_hold, result_valid, result_planes, result_send,
                         result_external, pln_ready};
  reg  [781:0] past_inputs;
  reg          first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
    past_inputs <= inputs;
  end

  always @* begin
    if (!first_step && !clk) begin
      assume (inputs == past_inputs);
    end
  end

  port_miter miter (
    .clk(clk), .rst(rst), .ready_rst(ready_rst), .issue(issue), .issue_hold(issue_hold),
    .result_valid(result_valid), .result_planes(result_planes), .result_send(result_send),
    .result_external(result_external), .pln_ready(pln_ready)
  );

endmodule

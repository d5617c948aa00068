module port_lockstep_tb;

  logic         clk = 1'b0;
  logic         rst;
  logic         ready_rst;
  logic         issue;
  logic [3:0]   issue_hold;
  logic         result_valid;
  logic [767:0] result_planes;
  logic         result_send;
  logic         result_external;
  logic         pln_ready;

  logic         valid_gate;
  logic         valid_two;
  logic [255:0] data_gate;
  logic [255:0] data_two;
  logic         external_gate;
  logic         external_two;
  logic         culled_gate;
  logic         culled_two;
  logic         freed_gate;
  logic         freed_two;
  logic         busy_gate;
  logic         busy_two;

  plane_buffer gate_port (
    .clk(clk), .rst(rst), .ready_rst(ready_rst), .scan_en(1'b0), .issue(issue), .issue_hold(issue_hold),
    .result_valid(result_valid), .result_planes(result_planes), .result_send(result_send),
    .result_external(result_external), .pln_valid(valid_gate), .pln_ready(pln_ready), .pln_data(data_gate),
    .pln_external(external_gate), .credit_culled(culled_gate), .credit_freed(freed_gate), .beats_busy(busy_gate)
  );

  plane_buffer_two two_port (
    .clk(clk), .rst(rst), .ready_rst(ready_rst), .scan_en(1'b0), .issue(issue), .issue_hold(issue_hold),
    .result_valid(result_valid), .result_planes(result_planes), .result_send(result_send),
    .result_external(result_external), .pln_valid(valid_two), .pln_ready(pln_ready), .pln_data(data_two),
    .pln_external(external_two), .credit_culled(culled_two), .credit_freed(freed_two), .beats_busy(busy_two)
  );

  always #0.5 clk = !clk;

  int unsigned seed = 1;
  int cycles = 200000;
  int mismatches = 0;
  int transfers = 0;
  int stalls = 0;
  int pattern = 0;
  int left = 0;

  function automatic int unsigned draw(int unsigned below);
    return $urandom % below;
  endfunction

  // stimulus after each rising edge: triangles every few cycles, planes a
  // fixed delay later, and pln_ready in runs of random patterns
  int issued = 0;
  int results = 0;
  int wait_result = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    rst = 1'b1;
    ready_rst = 1'b1;
    issue = 1'b0;
    issue_hold = '0;
    result_valid = 1'b0;
    result_planes = '0;
    result_send = 1'b0;
    result_external = 1'b0;
    pln_ready = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    ready_rst = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      if (left == 0) begin
        pattern = draw(5);
        left = 1 + draw(200);
      end
      left--;
      case (pattern)
        0: pln_ready = 1'b1;
        1: pln_ready = draw(2) == 0;
        2: pln_ready = draw(8) != 0;
        3: pln_ready = draw(8) == 0;
        default: pln_ready = 1'b0;
      endcase
      result_valid = results < issued && draw(3) == 0;
      results += int'(result_valid);
      issue = draw(4) == 0 && issued - results < 12;
      issue_hold = 4'(draw(5));
      issued += int'(issue);
      result_send = draw(6) != 0;
      result_external = draw(2) == 0;
      for (int word = 0; word < 24; word++) begin
        result_planes[32*word +: 32] = $urandom;
      end
      rst = draw(20000) == 0;
      ready_rst = rst || draw(40000) == 0;
      if (rst) begin
        issued = 0;
        results = 0;
      end
    end
    $display("lockstep: %0d cycles, %0d transfers, %0d stalled cycles with a beat, %0d mismatches",
             cycles, transfers, stalls, mismatches);
    if (mismatches == 0 && transfers > cycles / 20 && stalls > cycles / 20) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
    end
    $finish;
  end

  // both ports compared before each rising edge, once out of the first reset
  bit compared = 1'b0;

  always @(negedge clk) begin
    if (!rst && !ready_rst) begin
      compared = 1'b1;
    end
    if (compared) begin
      if ({valid_gate, external_gate, data_gate, culled_gate, freed_gate, busy_gate}
          !== {valid_two, external_two, data_two, culled_two, freed_two, busy_two}) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("mismatch at %0t: valid %b/%b external %b/%b culled %b/%b freed %b/%b busy %b/%b data %s",
                   $time, valid_gate, valid_two, external_gate, external_two, culled_gate, culled_two,
                   freed_gate, freed_two, busy_gate, busy_two, data_gate === data_two ? "equal" : "differ");
        end
      end
      transfers += int'(valid_gate && pln_ready);
      stalls += int'(valid_gate && !pln_ready);
    end
  end

endmodule

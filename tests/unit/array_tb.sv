module array_tb
  import schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 6
);

  localparam int INTERVAL = interval(MULTIPLIERS);
  localparam int RESULT_OFFSET = result_offset(MULTIPLIERS);
  localparam int WIDTH = 40;
  localparam int FLAG_WORD = 12;
  localparam int PLANE_WORD = 15;
  localparam int NUMBER_WORD = 39;

  logic         clk;
  logic         rst;
  logic [3:0]   frame_phase;
  logic         issue;
  logic [127:0] vertex_data;
  logic [1:0]   cull_mode;
  logic         winding;
  logic         result_valid;
  logic [767:0] result_planes;
  logic         result_send;
  logic         result_external;
  logic [2:0]   result_reason;

  multiply_add_array #(
    .MULTIPLIERS(MULTIPLIERS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .frame_phase(frame_phase),
    .issue(issue),
    .vertex_data(vertex_data),
    .cull_mode(cull_mode),
    .winding(winding),
    .result_valid(result_valid),
    .result_planes(result_planes),
    .result_send(result_send),
    .result_external(result_external),
    .result_reason(result_reason)
  );

  initial begin
    clk = 1'b0;
    forever #500 clk = !clk;
  end

  // triangle records of the reference model
  logic [31:0] record [$][WIDTH];
  string       origin [$];

  task automatic read_records(input string path);
    int          file;
    int          line_number;
    int          expected;
    int          first;
    string       line;
    logic [31:0] words [WIDTH];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "array_tb: cannot open %s", path);
    end
    line_number = 0;
    expected = -1;
    first = record.size();
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if (line.len() < 9 * WIDTH - 1) begin
        $fatal(1, "array_tb: %s:%0d is not a record of %0d words", path, line_number, WIDTH);
      end
      for (int index = 0; index < WIDTH; index++) begin
        if ($sscanf(line.substr(9 * index, 9 * index + 7), "%h", words[index]) != 1) begin
          $fatal(1, "array_tb: %s:%0d word %0d is not hex", path, line_number, index);
        end
      end
      if (expected < 0) begin
        expected = int'(words[0]);
      end else begin
        if (words[NUMBER_WORD] != 32'(record.size() - first)) begin
          $fatal(1, "array_tb: %s:%0d holds record %0d out of order", path, line_number, words[NUMBER_WORD]);
        end
        record.push_back(words);
        origin.push_back($sformatf("%s record %0d", path, words[NUMBER_WORD]));
      end
    end
    $fclose(file);
    if (expected < 0 || record.size() - first != expected) begin
      $fatal(1, "array_tb: %s holds %0d records, its count says %0d", path, record.size() - first, expected);
    end
  endtask

  // the model's reason is for cull mode 0, and facing is the last rule before sending
  function automatic logic [2:0] expected_reason(input int triangle, input logic [1:0] mode, input logic front_winding);
    logic [31:0] flags;
    logic        front;
    flags = record[triangle][FLAG_WORD];
    front = flags[4] == front_winding;
    if (flags[2:0] == 3'd0 && ((mode[0] && !front) || (mode[1] && front))) begin
      return 3'd4;
    end
    return flags[2:0];
  endfunction

  // expected results by cycle
  int          issue_cycle [int];
  int          result_of [int];
  int          decide_of [int];
  logic [2:0]  mode_of [int];
  int          errors;
  int          checked;
  int          sent;
  int          culled [5];

  task automatic check(input int cycle);
    int          triangle;
    logic [2:0]  reason;
    logic [31:0] flags;
    if (!result_of.exists(cycle)) begin
      if (result_valid) begin
        $error("array_tb: result_valid in cycle %0d with no triangle due", cycle);
        errors++;
      end
      return;
    end
    triangle = result_of[cycle];
    result_of.delete(cycle);
    if (!result_valid) begin
      $error("array_tb: %s, issued in cycle %0d, has no result_valid in cycle %0d", origin[triangle], issue_cycle[triangle], cycle);
      errors++;
      return;
    end
    checked++;
    flags = record[triangle][FLAG_WORD];
    reason = expected_reason(triangle, mode_of[triangle][1:0], mode_of[triangle][2]);
    for (int index = 0; index < 24; index++) begin
      if (result_planes[32 * index +: 32] !== record[triangle][PLANE_WORD + index]) begin
        $error("array_tb: %s coefficient %0d is %08h, expected %08h", origin[triangle], index, result_planes[32 * index +: 32], record[triangle][PLANE_WORD + index]);
        errors++;
      end
    end
    if (result_reason !== reason || result_send !== (reason == 3'd0) || result_external !== flags[8]) begin
      $error("array_tb: %s with cull mode %0d winding %0d gives reason %0d send %0d external %0d, expected %0d %0d %0d", origin[triangle], mode_of[triangle][1:0], mode_of[triangle][2], result_reason, result_send, result_external, reason, reason == 3'd0, flags[8]);
      errors++;
    end
    sent += result_send;
    culled[reason]++;
  endtask

  // the bench plays the scheduler and the vertex store
  initial begin
    string       directory;
    int          gap;
    int          reset_at;
    int          cycle;
    int          next;
    int          last;
    int          phase;
    int          limit;
    int          dropped [$];
    logic        reset_before;
    logic        done;
    logic [2:0]  mode;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -10;
    end
    read_records({directory, "/triangles_special.hex"});
    read_records({directory, "/triangles_random.hex"});
    read_records({directory, "/triangles_workload.hex"});

    next = 0;
    last = -1;
    phase = 0;
    cycle = 0;
    done = 1'b0;
    reset_before = 1'b1;
    limit = 1000 + record.size() * INTERVAL * (100 + 2 * gap) / (100 - gap + 1);
    while (!done && cycle < limit) begin
      @(negedge clk);
      check(cycle);

      // reset and frame counter
      rst = cycle < 4 || (cycle >= reset_at && cycle < reset_at + 3);
      if (rst) begin
        dropped.delete();
        foreach (result_of[due]) begin
          if (due > cycle) begin
            dropped.push_back(due);
          end
        end
        foreach (dropped[index]) begin
          result_of.delete(dropped[index]);
        end
      end
      phase = reset_before ? 0 : (phase + 1) % INTERVAL;
      reset_before = rst;
      frame_phase = 4'(phase);

      // issue in frame phase 0, with random gaps
      issue = 1'b0;
      if (phase == 0 && !rst && next < record.size() && $urandom_range(99) >= gap) begin
        mode = 3'($urandom);
        issue = 1'b1;
        issue_cycle[next] = cycle;
        result_of[cycle + RESULT_OFFSET] = next;
        decide_of[cycle + RESULT_OFFSET - 1] = next;
        mode_of[next] = mode;
        last = next;
        next++;
      end

      // vertex n in offset n + 2, noise otherwise
      vertex_data = {$urandom, $urandom, $urandom, $urandom};
      if (last >= 0 && cycle - issue_cycle[last] >= 2 && cycle - issue_cycle[last] <= 4) begin
        for (int component = 0; component < 4; component++) begin
          vertex_data[32 * component +: 32] = record[last][4 * (cycle - issue_cycle[last] - 2) + component];
        end
      end

      // control register, held only in the cycle of the decision
      cull_mode = 2'($urandom);
      winding = 1'($urandom);
      if (decide_of.exists(cycle)) begin
        cull_mode = mode_of[decide_of[cycle]][1:0];
        winding = mode_of[decide_of[cycle]][2];
        decide_of.delete(cycle);
      end

      done = next == record.size() && result_of.size() == 0;
      cycle++;
    end

    if (!done) begin
      $error("array_tb: run ended with %0d of %0d triangles issued and %0d results outstanding", next, record.size(), result_of.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "array_tb: %0d errors at MULTIPLIERS %0d", errors, MULTIPLIERS);
    end
    $display("array_tb: MULTIPLIERS %0d, interval %0d, result offset %0d, gap %0d%%, %0d cycles", MULTIPLIERS, INTERVAL, RESULT_OFFSET, gap, cycle);
    $display("array_tb: %0d of %0d triangles checked: %0d sent, culled %0d non-finite, %0d behind, %0d degenerate, %0d facing", checked, record.size(), sent, culled[1], culled[2], culled[3], culled[4]);
    $display("BENCH PASS");
    $finish;
  end

endmodule

module port_lockstep_tb;
  import schedule_pkg::*;

  localparam int MULTIPLIERS = 8;
  localparam int INTERVAL = interval(MULTIPLIERS);
  localparam int RESULT_OFFSET = result_offset(MULTIPLIERS);
  localparam int ENTRIES = 64;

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

  logic         valid_release;
  logic         valid_grade;
  logic [255:0] data_release;
  logic [255:0] data_grade;
  logic         external_release;
  logic         external_grade;
  logic         culled_release;
  logic         culled_grade;
  logic         freed_release;
  logic         freed_grade;
  logic         busy_release;
  logic         busy_grade;

  plane_buffer_release release_port (
    .clk(clk), .rst(rst), .ready_rst(ready_rst), .scan_en(1'b0), .issue(issue), .issue_hold(issue_hold),
    .result_valid(result_valid), .result_planes(result_planes), .result_send(result_send),
    .result_external(result_external), .pln_valid(valid_release), .pln_ready(pln_ready), .pln_data(data_release),
    .pln_external(external_release), .credit_culled(culled_release), .credit_freed(freed_release),
    .beats_busy(busy_release)
  );

  plane_buffer grade_port (
    .clk(clk), .rst(rst), .ready_rst(ready_rst), .scan_en(1'b0), .issue(issue), .issue_hold(issue_hold),
    .result_valid(result_valid), .result_planes(result_planes), .result_send(result_send),
    .result_external(result_external), .pln_valid(valid_grade), .pln_ready(pln_ready), .pln_data(data_grade),
    .pln_external(external_grade), .credit_culled(culled_grade), .credit_freed(freed_grade), .beats_busy(busy_grade)
  );

  always #0.5 clk = !clk;

  int unsigned seed = 1;
  int cycles = 200000;
  int cycle = 0;

  function automatic int unsigned draw(int unsigned below);
    return $urandom % below;
  endfunction

  // scheduler model: frame counter, credits and issue at frame phase 0
  int frame_phase = 0;
  int credits = ENTRIES;
  bit credit_free = 1'b1;
  int issue_rate = 1;
  int traffic_left = 0;

  // array model: results in issue order, each at least one interval after
  // the one before, after a random latency up to the array's own
  int due [$];
  int last_result = -INTERVAL;

  // pln_ready patterns
  localparam int ALWAYS = 0;
  localparam int HALF = 1;
  localparam int MOSTLY = 2;
  localparam int SELDOM = 3;
  localparam int STALL = 4;
  localparam int TOGGLE = 5;

  int pattern = ALWAYS;
  int pattern_left = 0;

  // resets: the core alone, the ready flops alone, both together, and as
  // the reset pin gives them (the ready flops one cycle ahead at both ends)
  localparam int CORE = 0;
  localparam int READY = 1;
  localparam int BOTH = 2;
  localparam int PIN = 3;

  int reset_kind = CORE;
  int reset_length = 0;
  int reset_step = -1;
  int resets [4] = '{0, 0, 0, 0};
  int resets_in_stall [4] = '{0, 0, 0, 0};
  int first_accesses [4] = '{0, 0, 0, 0};
  int first_results = 0;

  // a scheduler model that gives out more credits than it has, not a mismatch
  int bench_errors = 0;

  // returns 1 in the first cycle after a reset
  function automatic bit drive_resets();
    rst = 1'b0;
    ready_rst = 1'b0;
    if (reset_step < 0 && draw(1500) == 0) begin
      reset_kind = draw(4);
      reset_length = 1 + (draw(4) == 0 ? draw(40) : draw(4));
      reset_step = 0;
      resets[reset_kind]++;
      resets_in_stall[reset_kind] += int'(valid_release && !pln_ready);
    end
    if (reset_step < 0) begin
      return 1'b0;
    end
    case (reset_kind)
      CORE: rst = reset_step < reset_length;
      READY: ready_rst = reset_step < reset_length;
      BOTH: begin
        rst = reset_step < reset_length;
        ready_rst = reset_step < reset_length;
      end
      default: begin
        ready_rst = reset_step < reset_length;
        rst = reset_step >= 1 && reset_step <= reset_length;
      end
    endcase
    if (rst || ready_rst) begin
      reset_step++;
      return 1'b0;
    end
    reset_step = -1;
    return 1'b1;
  endfunction

  task automatic drive_ready();
    if (pattern_left == 0) begin
      pattern = draw(6);
      pattern_left = pattern == STALL ? 1 + draw(700) : 1 + draw(300);
    end
    pattern_left--;
    case (pattern)
      ALWAYS: pln_ready = 1'b1;
      HALF: pln_ready = draw(2) == 0;
      MOSTLY: pln_ready = draw(8) != 0;
      SELDOM: pln_ready = draw(8) == 0;
      STALL: pln_ready = 1'b0;
      default: pln_ready = !pln_ready;
    endcase
  endtask

  task automatic drive_traffic(bit first);
    if (traffic_left == 0) begin
      issue_rate = draw(4);
      traffic_left = 1 + draw(500);
    end
    traffic_left--;

    // a result is due, or one is pulled in to land in the first cycle after a reset
    result_valid = due.size() > 0 && cycle - last_result >= INTERVAL && (due[0] <= cycle || first);
    if (result_valid) begin
      void'(due.pop_front());
      last_result = cycle;
      first_results += int'(first);
    end
    result_send = draw(6) != 0;
    result_external = draw(2) == 0;
    for (int word = 0; word < 24; word++) begin
      result_planes[32*word +: 32] = $urandom;
    end

    case (issue_rate)
      0: issue = draw(16) == 0;
      1: issue = draw(3) == 0;
      default: issue = 1'b1;
    endcase
    issue = (issue || first) && frame_phase == 0 && credit_free;
    issue_hold = 4'(draw(INTERVAL));
    if (issue) begin
      due.push_back(cycle + 1 + draw(RESULT_OFFSET));
    end
  endtask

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

    for (cycle = 0; cycle < cycles; cycle++) begin
      bit first;
      int next_credits;

      #0.1;
      drive_ready();
      first = drive_resets();
      if (first) begin
        pln_ready = 1'b1;
      end
      drive_traffic(first);
      if (first) begin
        first_accesses[reset_kind] += int'(issue || result_valid);
      end
      if (rst) begin
        due.delete();
      end

      // the scheduler's registers take the reference's credits at the edge
      @(negedge clk);
      next_credits = credits - int'(issue) + int'(culled_release) + int'(freed_release);
      @(posedge clk);
      if (rst) begin
        credits = ENTRIES;
        credit_free = 1'b1;
        frame_phase = 0;
      end else begin
        bench_errors += int'(next_credits < 0 || next_credits > ENTRIES);
        credits = next_credits;
        credit_free = next_credits != 0;
        frame_phase = frame_phase == INTERVAL - 1 ? 0 : frame_phase + 1;
      end
    end
    report();
    $finish;
  end

  // both ports compared before each rising edge, from the first edge of the first reset on
  int mismatches = 0;
  int unknowns = 0;
  int invalid_data = 0;
  int transfers = 0;
  int stalls = 0;
  int stall_run = 0;
  int longest_stall = 0;
  int toggled_transfers = 0;
  int fifo_full = 0;
  int credits_out = 0;
  int held_first [INTERVAL];
  int hold_of [128];
  bit waited [128];
  int writes_seen = 0;
  bit compared = 1'b0;

  initial begin
    foreach (held_first[hold]) begin
      held_first[hold] = 0;
    end
  end

  always @(negedge clk) begin
    if (compared) begin
      compare();
      measure();
    end
    compared = compared || (rst && ready_rst);
  end

  task automatic compare();
    bit differ;

    if ($isunknown({valid_release, external_release, culled_release, freed_release, busy_release,
                    valid_grade, external_grade, culled_grade, freed_grade, busy_grade})) begin
      unknowns++;
    end
    differ = {valid_release, external_release, culled_release, freed_release, busy_release}
             !== {valid_grade, external_grade, culled_grade, freed_grade, busy_grade};
    differ = differ || (valid_release === 1'b1 && data_release !== data_grade);
    invalid_data += int'(valid_release === 1'b0 && data_release !== data_grade);
    if (differ) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch in cycle %0d: rst %b ready_rst %b pln_ready %b issue %b result %b send %b | release/grade valid %b/%b external %b/%b culled %b/%b freed %b/%b busy %b/%b data %s",
                 cycle, rst, ready_rst, pln_ready, issue, result_valid, result_send, valid_release, valid_grade,
                 external_release, external_grade, culled_release, culled_grade, freed_release, freed_grade,
                 busy_release, busy_grade, data_release === data_grade ? "equal" : "differ");
      end
    end
  endtask

  task automatic measure();
    int head;

    transfers += int'(valid_release && pln_ready);
    stalls += int'(valid_release && !pln_ready);
    stall_run = valid_release && !pln_ready ? stall_run + 1 : 0;
    longest_stall = stall_run > longest_stall ? stall_run : longest_stall;
    toggled_transfers += int'(pattern == TOGGLE && valid_release && pln_ready);
    fifo_full += int'(release_port.fifo_count == 2'd3);
    credits_out += int'(credits == 0);

    // a first beat at the head of the fifo whose release has not come, by its hold
    if (rst) begin
      writes_seen = 0;
    end else begin
      head = int'(release_port.started);
      if (release_port.next_valid && release_port.next_first && release_port.released == release_port.started
          && !waited[head]) begin
        waited[head] = 1'b1;
        held_first[hold_of[head]]++;
      end
      if (release_port.write) begin
        hold_of[writes_seen] = int'(release_port.hold);
        waited[writes_seen] = 1'b0;
        writes_seen = (writes_seen + 1) % 128;
      end
    end
  endtask

  task automatic report();
    bit covered;

    $display("lockstep: seed %0d, %0d cycles, %0d transfers, %0d stalled cycles with a beat, %0d mismatches, %0d unknown",
             seed, cycles, transfers, stalls, mismatches, unknowns);
    $display("lockstep: longest stall %0d cycles, %0d transfers while pln_ready toggled, %0d cycles with the fifo full, %0d with no credit",
             longest_stall, toggled_transfers, fifo_full, credits_out);
    $display("lockstep: %0d cycles with pln_data different while pln_valid is 0", invalid_data);
    $display("lockstep: first beats held for their release by hold 1 to 4: %0d %0d %0d %0d",
             held_first[1], held_first[2], held_first[3], held_first[4]);
    $display("lockstep: resets (core alone, ready alone, both, as from the pin): %0d %0d %0d %0d, in a stall %0d %0d %0d %0d",
             resets[CORE], resets[READY], resets[BOTH], resets[PIN],
             resets_in_stall[CORE], resets_in_stall[READY], resets_in_stall[BOTH], resets_in_stall[PIN]);
    $display("lockstep: transfers in the first cycle after a reset: %0d %0d %0d %0d, %0d of them results",
             first_accesses[CORE], first_accesses[READY], first_accesses[BOTH], first_accesses[PIN], first_results);

    covered = transfers > cycles / 10 && stalls > cycles / 10 && longest_stall >= 300 && toggled_transfers > 0
              && fifo_full > 0 && credits_out > 0 && bench_errors == 0;
    for (int hold = 1; hold < INTERVAL; hold++) begin
      covered = covered && held_first[hold] > 0;
    end
    for (int kind = CORE; kind <= PIN; kind++) begin
      covered = covered && resets[kind] > 0 && resets_in_stall[kind] > 0 && first_accesses[kind] > 0;
    end
    if (!covered) begin
      $display("lockstep: the run fell short of its coverage, or the scheduler model went wrong (%0d)", bench_errors);
    end
    if (mismatches == 0 && unknowns == 0 && covered) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
    end
  endtask

endmodule

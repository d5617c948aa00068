module gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import setup_reference_pkg::*;
  import triangle_source_pkg::*;

  // schedule at eight multipliers
  localparam int INTERVAL = 5;
  localparam int LATENCY = 56;
  localparam int RESULT_OFFSET = LATENCY - INTERVAL - 3;
  localparam int IDLE_LIMIT = LATENCY + 10;

  localparam int SLOTS = 512;
  localparam int BURSTS = 40;
  localparam int MOST_TRIANGLES = 40;
  localparam int QUIET_CYCLES = 120;
  localparam int BURST_TIMEOUT = 20000;

  localparam real TEST_NS = 0.05;
  localparam real DRIVE_NS = 0.10;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_START_NS = 1.291;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_STALL = 4;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever begin
      #472ps;
      clk = 1'b1;
      #471ps;
      clk = 1'b0;
    end
  end

  initial begin
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // design under test
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [8:0]   vtx_slot = '0;
  logic [127:0] vtx_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [31:0]  cmd_data = '0;
  logic         pln_valid;
  logic         pln_ready = 1'b0;
  logic [255:0] pln_data;
  logic         pln_external;
  logic [15:0]  ring_in = '0;
  logic [15:0]  ring_out;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  triangle_setup dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_slot(vtx_slot),
    .vtx_data(vtx_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .pln_valid(pln_valid),
    .pln_ready(pln_ready),
    .pln_data(pln_data),
    .pln_external(pln_external),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // errors and the verdict
  int     errors = 0;
  string  first_error = "";
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 25) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(TEST_NS);
    end
  endtask

  // memory clock pins: 0 command queue, 1 and 2 vertex banks, 3 to 5 plane banks
  localparam int MEMORIES = 6;

  int memory_pulses [MEMORIES];
  int memory_accesses [MEMORIES];
  int memory_errors [MEMORIES];
  int write_read_same [MEMORIES];
  int write_read_other [MEMORIES];
  int read_write_same [MEMORIES];
  int read_write_other [MEMORIES];

  memory_clock_check #(.NAME("u_command_queue.u_queue")) command_queue_check (
    .clk(clk),
    .memory_clk(dut.u_command_queue.u_queue.u_ram.clk),
    .scan_en(scan_en),
    .access(dut.u_command_queue.u_queue.u_ram.ce_in),
    .write(dut.u_command_queue.u_queue.u_ram.we_in),
    .address(dut.u_command_queue.u_queue.u_ram.addr_in),
    .pulses(memory_pulses[0]),
    .access_cycles(memory_accesses[0]),
    .errors(memory_errors[0]),
    .write_read_same(write_read_same[0]),
    .write_read_other(write_read_other[0]),
    .read_write_same(read_write_same[0]),
    .read_write_other(read_write_other[0])
  );

  memory_clock_check #(.NAME("u_vertex_store.banks[0].u_bank")) vertex_bank_0_check (
    .clk(clk),
    .memory_clk(dut.u_vertex_store.banks[0].u_bank.u_ram.clk),
    .scan_en(scan_en),
    .access(dut.u_vertex_store.banks[0].u_bank.u_ram.ce_in),
    .write(dut.u_vertex_store.banks[0].u_bank.u_ram.we_in),
    .address(dut.u_vertex_store.banks[0].u_bank.u_ram.addr_in),
    .pulses(memory_pulses[1]),
    .access_cycles(memory_accesses[1]),
    .errors(memory_errors[1]),
    .write_read_same(write_read_same[1]),
    .write_read_other(write_read_other[1]),
    .read_write_same(read_write_same[1]),
    .read_write_other(read_write_other[1])
  );

  memory_clock_check #(.NAME("u_vertex_store.banks[1].u_bank")) vertex_bank_1_check (
    .clk(clk),
    .memory_clk(dut.u_vertex_store.banks[1].u_bank.u_ram.clk),
    .scan_en(scan_en),
    .access(dut.u_vertex_store.banks[1].u_bank.u_ram.ce_in),
    .write(dut.u_vertex_store.banks[1].u_bank.u_ram.we_in),
    .address(dut.u_vertex_store.banks[1].u_bank.u_ram.addr_in),
    .pulses(memory_pulses[2]),
    .access_cycles(memory_accesses[2]),
    .errors(memory_errors[2]),
    .write_read_same(write_read_same[2]),
    .write_read_other(write_read_other[2]),
    .read_write_same(read_write_same[2]),
    .read_write_other(read_write_other[2])
  );

  memory_clock_check #(.NAME("u_plane_buffer.banks[0].u_bank")) plane_bank_0_check (
    .clk(clk),
    .memory_clk(dut.u_plane_buffer.banks[0].u_bank.u_ram.clk),
    .scan_en(scan_en),
    .access(dut.u_plane_buffer.banks[0].u_bank.u_ram.ce_in),
    .write(dut.u_plane_buffer.banks[0].u_bank.u_ram.we_in),
    .address({2'b00, dut.u_plane_buffer.banks[0].u_bank.u_ram.addr_in}),
    .pulses(memory_pulses[3]),
    .access_cycles(memory_accesses[3]),
    .errors(memory_errors[3]),
    .write_read_same(write_read_same[3]),
    .write_read_other(write_read_other[3]),
    .read_write_same(read_write_same[3]),
    .read_write_other(read_write_other[3])
  );

  memory_clock_check #(.NAME("u_plane_buffer.banks[1].u_bank")) plane_bank_1_check (
    .clk(clk),
    .memory_clk(dut.u_plane_buffer.banks[1].u_bank.u_ram.clk),
    .scan_en(scan_en),
    .access(dut.u_plane_buffer.banks[1].u_bank.u_ram.ce_in),
    .write(dut.u_plane_buffer.banks[1].u_bank.u_ram.we_in),
    .address({2'b00, dut.u_plane_buffer.banks[1].u_bank.u_ram.addr_in}),
    .pulses(memory_pulses[4]),
    .access_cycles(memory_accesses[4]),
    .errors(memory_errors[4]),
    .write_read_same(write_read_same[4]),
    .write_read_other(write_read_other[4]),
    .read_write_same(read_write_same[4]),
    .read_write_other(read_write_other[4])
  );

  memory_clock_check #(.NAME("u_plane_buffer.banks[2].u_bank")) plane_bank_2_check (
    .clk(clk),
    .memory_clk(dut.u_plane_buffer.banks[2].u_bank.u_ram.clk),
    .scan_en(scan_en),
    .access(dut.u_plane_buffer.banks[2].u_bank.u_ram.ce_in),
    .write(dut.u_plane_buffer.banks[2].u_bank.u_ram.we_in),
    .address({2'b00, dut.u_plane_buffer.banks[2].u_bank.u_ram.addr_in}),
    .pulses(memory_pulses[5]),
    .access_cycles(memory_accesses[5]),
    .errors(memory_errors[5]),
    .write_read_same(write_read_same[5]),
    .write_read_other(write_read_other[5]),
    .read_write_same(read_write_same[5]),
    .read_write_other(read_write_other[5])
  );

  function automatic int total_memory_pulses();
    int total;
    total = 0;
    foreach (memory_pulses[memory]) begin
      total += memory_pulses[memory];
    end
    return total;
  endfunction

  // stimulus, repeatable from +seed
  TriangleSource source = new();

  typedef struct {
    logic [8:0]   slot;
    logic [127:0] data;
  } vertex_request_t;

  typedef struct {
    logic [31:0] data;
    int          vertices_needed;
  } command_request_t;

  typedef struct {
    logic [255:0] data;
    logic         external;
    int           triangle;
    int           number;
  } beat_t;

  vertex_request_t  vertex_requests [$];
  command_request_t command_requests [$];
  beat_t            expected_beats [$];
  bit               vertex_offering = 1'b0;
  bit               command_offering = 1'b0;
  int               vertices_pushed = 0;
  int               vertices_transferred = 0;
  int               commands_pushed = 0;
  int               commands_transferred = 0;
  int               command_gap_percent = 0;
  int               next_slot = 0;
  int               triangles_sent = 0;
  int               triangles_culled = 0;
  int               beats_checked = 0;

  // pln_ready
  int  ready_mode = READY_HIGH;
  int  ready_percent = 50;
  int  ready_burst_left = 0;
  bit  ready_toggle = 1'b0;
  int  stall_left = 0;

  function automatic void drive_vertex_port();
    if (!vertex_offering && vertex_requests.size() > 0) begin
      vertex_offering = 1'b1;
    end
    if (vertex_offering) begin
      vtx_valid = 1'b1;
      vtx_slot = vertex_requests[0].slot;
      vtx_data = vertex_requests[0].data;
    end else begin
      vtx_valid = 1'b0;
      vtx_slot = 9'(source.random32());
      vtx_data = {source.random32(), source.random32(), source.random32(), source.random32()};
    end
  endfunction

  function automatic void drive_command_port();
    if (!command_offering && command_requests.size() > 0) begin
      if (vertices_transferred >= command_requests[0].vertices_needed && !source.chance(command_gap_percent)) begin
        command_offering = 1'b1;
      end
    end
    if (command_offering) begin
      cmd_valid = 1'b1;
      cmd_data = command_requests[0].data;
    end else begin
      cmd_valid = 1'b0;
      cmd_data = source.random32();
    end
  endfunction

  function automatic void drive_plane_ready();
    case (ready_mode)
      READY_RANDOM: pln_ready = source.chance(ready_percent);
      READY_TOGGLE: begin
        ready_toggle = !ready_toggle;
        pln_ready = ready_toggle;
      end
      READY_BURSTS: begin
        if (ready_burst_left == 0) begin
          ready_burst_left = 1 + source.random_below(40);
          ready_toggle = !ready_toggle;
        end
        ready_burst_left--;
        pln_ready = ready_toggle;
      end
      READY_STALL: begin
        if (stall_left > 0) begin
          stall_left--;
        end
        pln_ready = stall_left == 0;
      end
      default: pln_ready = 1'b1;
    endcase
  endfunction

  bit driving = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #(DRIVE_NS);
    if (driving) begin
      drive_vertex_port();
      drive_command_port();
      drive_plane_ready();
    end
  end

  // one triangle: three fresh slots, taken in order, and its command
  function automatic void push_triangle(input int kind, input bit must_send);
    logic [2:0][127:0] vertices;
    setup_result_t     result;
    int                slots [3];
    vertex_request_t   vertex;
    command_request_t  command;
    beat_t             beat;

    for (int attempt = 0; attempt < 20; attempt++) begin
      vertices = source.make_triangle(kind);
      result = setup_triangle(vertices, 2'd0, 1'b0);
      if (!must_send || result.reason == 3'(REASON_SENT)) begin
        break;
      end
    end
    if (must_send && result.reason != 3'(REASON_SENT)) begin
      fail("bench: no sent triangle in 20 attempts");
    end

    for (int index = 0; index < 3; index++) begin
      slots[index] = next_slot;
      next_slot = (next_slot + 1) % SLOTS;
      vertex.slot = 9'(slots[index]);
      vertex.data = vertices[index];
      vertex_requests.push_back(vertex);
      vertices_pushed++;
    end
    command.data = {5'(source.random32()), 9'(slots[2]), 9'(slots[1]), 9'(slots[0])};
    command.vertices_needed = vertices_pushed;
    command_requests.push_back(command);

    if (result.reason == 3'(REASON_SENT)) begin
      for (int index = 0; index < 3; index++) begin
        beat.data = result.beats[index];
        beat.external = result.external;
        beat.triangle = commands_pushed;
        beat.number = index;
        expected_beats.push_back(beat);
      end
      triangles_sent++;
    end else begin
      triangles_culled++;
    end
    commands_pushed++;
  endfunction

  // port monitor, in the middle of each cycle
  longint     command_cycles [$];
  longint     last_command_cycle = -1;
  longint     last_beat_cycle = -1;
  longint     first_offer_cycle = -1;
  bit         beat_waiting = 1'b0;
  logic [255:0] held_data = '0;
  logic       held_external = 1'b0;
  bit         checking = 1'b0;
  int         active_cycles_checked = 0;

  function automatic void take_beat();
    beat_t wanted;
    if (expected_beats.size() == 0) begin
      fail($sformatf("beat %h with no beat outstanding (an extra or repeated beat)", pln_data));
      return;
    end
    wanted = expected_beats.pop_front();
    for (int word = 0; word < 8; word++) begin
      if (pln_data[32 * word +: 32] !== wanted.data[32 * word +: 32]) begin
        fail($sformatf("triangle %0d: coefficient %0d expected %h seen %h", wanted.triangle,
                       8 * wanted.number + word, wanted.data[32 * word +: 32],
                       pln_data[32 * word +: 32]));
        break;
      end
    end
    if (pln_external !== wanted.external) begin
      fail($sformatf("triangle %0d: pln_external expected %b seen %b", wanted.triangle, wanted.external,
                     pln_external));
    end
    beats_checked++;
    last_beat_cycle = cycle;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if (vtx_valid && vtx_ready) begin
        if (vertex_offering) begin
          void'(vertex_requests.pop_front());
          vertex_offering = 1'b0;
          vertices_transferred++;
        end else begin
          fail("bench: a vertex transferred that the bench did not offer");
        end
      end
      if (cmd_valid && cmd_ready) begin
        if (command_offering) begin
          void'(command_requests.pop_front());
          command_offering = 1'b0;
          commands_transferred++;
          command_cycles.push_back(cycle);
          last_command_cycle = cycle;
        end else begin
          fail("bench: a command transferred that the bench did not offer");
        end
      end

      if (beat_waiting) begin
        if (pln_valid !== 1'b1) begin
          fail("pln_valid fell before the offered beat was transferred");
        end else if (pln_data !== held_data || pln_external !== held_external) begin
          fail("pln_data or pln_external changed before the offered beat was transferred");
        end
      end
      if (pln_valid !== 1'b1 && pln_external !== 1'b0) begin
        fail("pln_external is 1 while pln_valid is 0");
      end
      if (pln_valid === 1'b1 && !beat_waiting && first_offer_cycle < 0) begin
        first_offer_cycle = cycle;
      end
      if (pln_valid === 1'b1 && pln_ready) begin
        take_beat();
      end
      beat_waiting = pln_valid === 1'b1 && !pln_ready;
      held_data = pln_data;
      held_external = pln_external;

      // a triangle issues at most I cycles after its transfer, its first value is
      // registered by the crossbar at offset 2, and its result leaves at offset R
      while (command_cycles.size() > 0 && command_cycles[0] + RESULT_OFFSET < cycle) begin
        void'(command_cycles.pop_front());
      end
      if (command_cycles.size() > 0 && command_cycles[0] + INTERVAL + 2 <= cycle) begin
        active_cycles_checked++;
        if (dut.u_multiply_add_array.pipeline_active !== 1'b1) begin
          fail($sformatf("pipeline_active is low %0d cycles after the transfer of a command",
                         cycle - command_cycles[0]));
        end
      end
    end
  end

  // idle checks
  bit     idle_window = 1'b0;
  int     idle_cycles_checked = 0;
  int     idle_windows = 0;
  longint idle_start = -1;
  longint active_fell = -1;
  bit     active_before = 1'b0;
  int     longest_fall = 0;

  always @(negedge clk) begin
    if (active_before && dut.u_multiply_add_array.pipeline_active === 1'b0) begin
      active_fell = cycle;
    end
    active_before = dut.u_multiply_add_array.pipeline_active === 1'b1;
    if (idle_window) begin
      idle_cycles_checked++;
      if (dut.u_multiply_add_array.pipeline_active !== 1'b0) begin
        fail($sformatf("pipeline_active is high %0d cycles after the last beat left, with no command pending",
                       cycle - idle_start));
      end
    end
  end

  // a burst of triangles from idle, checked beat by beat, and the idle gap after it
  task automatic run_burst(input int number, input int triangles, input int kind, input int mode);
    longint started;
    int     pulses;
    int     fall;

    ready_mode = mode;
    ready_percent = 30 + source.random_below(50);
    stall_left = 50 + source.random_below(400);
    command_gap_percent = source.chance(50) ? 0 : source.random_below(80);
    first_offer_cycle = -1;
    for (int triangle = 0; triangle < triangles; triangle++) begin
      push_triangle(triangle == triangles - 1 ? KIND_NORMAL : kind, triangle == triangles - 1);
    end

    started = cycle;
    while (vertex_requests.size() > 0 || command_requests.size() > 0 || vertex_offering || command_offering
           || expected_beats.size() > 0) begin
      step();
      if (cycle - started > BURST_TIMEOUT) begin
        fail($sformatf("burst %0d: %0d beats never arrived", number, expected_beats.size()));
        return;
      end
    end
    idle_start = last_beat_cycle;

    // a single uncontended triangle keeps the specified latency after a gap
    if (triangles == 1 && mode == READY_HIGH && first_offer_cycle - last_command_cycle != LATENCY) begin
      fail($sformatf("burst %0d: first beat offered %0d cycles after its command, specified %0d", number,
                     first_offer_cycle - last_command_cycle, LATENCY));
    end

    // pipeline_active must be low from here on, and is checked in every cycle of the gap
    while (cycle < idle_start + IDLE_LIMIT) begin
      step();
    end
    fall = int'(active_fell - last_command_cycle);
    if (fall > longest_fall) begin
      longest_fall = fall;
    end

    // then nothing in the arithmetic or the memories is clocked until the next burst
    pulses = total_memory_pulses();
    clock_gate_watch_pkg::arithmetic_edges = 0;
    idle_window = 1'b1;
    clock_gate_watch_pkg::quiet = 1'b1;
    step(QUIET_CYCLES + source.random_below(100));
    idle_window = 1'b0;
    clock_gate_watch_pkg::quiet = 1'b0;
    idle_windows++;
    if (total_memory_pulses() != pulses) begin
      fail($sformatf("burst %0d: memory clock pins pulsed %0d times while idle", number,
                     total_memory_pulses() - pulses));
    end
    if (clock_gate_watch_pkg::arithmetic_edges != 0) begin
      fail($sformatf("burst %0d: the arithmetic's gated clocks rose %0d times while idle, first at %s", number,
                     clock_gate_watch_pkg::arithmetic_edges, clock_gate_watch_pkg::first_edge));
    end
    note($sformatf("burst %0d: %0d triangles, ready mode %0d, last beat %0d cycles after the last command, pipeline_active low %0d cycles after it",
                   number, triangles, mode, idle_start - last_command_cycle, fall));
  endtask

  task automatic start_up();
    int waited;

    // both resets from time zero, released apart and off the clock edges
    repeat (32) @(posedge clk);
    #(0.317);
    ring_rst_n = 1'b1;
    repeat (7) @(posedge clk);
    #(0.213);
    rst_n = 1'b1;
    step();
    checking = 1'b1;
    driving = 1'b1;
    waited = 0;
    while (!cmd_ready) begin
      step();
      waited++;
      if (waited == 400) begin
        fail("cmd_ready never rose after reset");
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    int memory_failures;
    memory_failures = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      memory_failures += memory_errors[memory];
      $display("FIGURE memory %0d pulses %0d accesses %0d write_read %0d/%0d read_write %0d/%0d", memory,
               memory_pulses[memory], memory_accesses[memory], write_read_same[memory], write_read_other[memory],
               read_write_same[memory], read_write_other[memory]);
    end
    if (memory_failures > 0) begin
      fail($sformatf("%0d memory clock pulses out of place", memory_failures));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE triangles_sent %0d", triangles_sent);
    $display("FIGURE triangles_culled %0d", triangles_culled);
    $display("FIGURE beats_checked %0d", beats_checked);
    $display("FIGURE clock_gates_arithmetic %0d", clock_gate_watch_pkg::arithmetic_gates);
    $display("FIGURE clock_gates_other %0d", clock_gate_watch_pkg::other_gates);
    $display("FIGURE active_cycles_checked %0d", active_cycles_checked);
    $display("FIGURE idle_cycles_checked %0d in %0d gaps", idle_cycles_checked, idle_windows);
    $display("FIGURE pipeline_active_fall_after_command %0d", longest_fall);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $fatal(1, "BENCH FAIL");
    end
    wait (1'b0);
  endtask

  initial begin
    int seed;
    int triangles;
    int mode;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source.seed(seed);

    start_up();
    for (int burst = 0; burst < BURSTS; burst++) begin
      case (burst)
        0: run_burst(burst, 1, KIND_NORMAL, READY_HIGH);
        1: run_burst(burst, 3, KIND_MIXED, READY_HIGH);
        2: run_burst(burst, MOST_TRIANGLES, KIND_NORMAL, READY_HIGH);
        3: run_burst(burst, MOST_TRIANGLES, KIND_MIXED, READY_RANDOM);
        4: run_burst(burst, 30, KIND_MIXED, READY_TOGGLE);
        5: run_burst(burst, MOST_TRIANGLES, KIND_MIXED, READY_STALL);
        6: run_burst(burst, 1, KIND_NORMAL, READY_STALL);
        7: run_burst(burst, 20, KIND_MIXED, READY_BURSTS);
        8: run_burst(burst, 1, KIND_NORMAL, READY_HIGH);
        default: begin
          triangles = 1 + source.random_below(MOST_TRIANGLES);
          mode = source.random_below(READY_STALL + 1);
          run_burst(burst, triangles, KIND_MIXED, mode);
        end
      endcase
    end

    if (clock_gate_watch_pkg::arithmetic_gates == 0) begin
      fail("no clock gate found in the arithmetic, so its idle check saw nothing");
    end
    if (idle_cycles_checked < BURSTS * QUIET_CYCLES || active_cycles_checked < 1000 || beats_checked < 600) begin
      fail("too few checks");
    end
    finish_run();
  end

  initial begin
    longint limit;
    limit = 100000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #(real'(limit) * 0.943);
    fail($sformatf("watchdog: the run did not finish within %0d cycles", limit));
    finish_run();
  end

endmodule

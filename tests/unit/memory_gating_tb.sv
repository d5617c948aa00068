`timescale 1ps/1ps

module memory_gating_tb;

  localparam int INTERVAL = 5;
  localparam int DRIVE_PS = 100;
  localparam int PLANE_ENTRIES = 64;
  localparam int PLANE_RESULT_OFFSET = 12;
  localparam int STALL_CYCLES = 40;
  localparam int SCAN_CYCLES = 12;
  localparam int QUIET_CYCLES = 20;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_BURSTS = 4;

  logic   clk;
  longint cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    forever begin
      #500;
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(DRIVE_PS);
    end
  endtask

  // resets and frame phase, as the reset control and scheduler make them
  logic       rst;
  logic       ready_rst;
  logic       scan_en;
  logic [3:0] frame_phase;
  bit         checking;

  always @(posedge clk) begin
    if (rst) begin
      frame_phase <= '0;
    end else begin
      frame_phase <= frame_phase == 4'(INTERVAL - 1) ? 4'd0 : frame_phase + 4'd1;
    end
  end

  // vertex store
  logic         vtx_valid;
  logic         vtx_ready;
  logic [8:0]   vtx_slot;
  logic [127:0] vtx_data;
  logic         read_valid;
  logic [8:0]   read_slot;
  logic [127:0] vertex_data;

  vertex_store vertices (
    .clk(clk),
    .rst(rst),
    .ready_rst(ready_rst),
    .scan_en(scan_en),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_slot(vtx_slot),
    .vtx_data(vtx_data),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_banks_next(2'b11),
    .vertex_data(vertex_data)
  );

  // command queue
  logic        cmd_valid;
  logic        cmd_ready;
  logic [31:0] cmd_data;
  logic        issue;
  logic [1:0]  issued;
  logic        head_valid;
  logic [26:0] head_slots;
  logic [3:0]  head_hold;

  always @(posedge clk) begin
    issued <= rst ? 2'b00 : {issued[0], issue};
  end

  command_queue commands (
    .clk(clk),
    .rst(rst),
    .ready_rst(ready_rst),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .frame_phase(frame_phase),
    .command_limit(9'd169),
    .config_valid(1'b1),
    .issue(issue),
    .reads_done(issued[1]),
    .head_valid(head_valid),
    .head_slots(head_slots),
    .head_hold(head_hold)
  );

  // plane buffer
  logic         plane_issue;
  logic [3:0]   plane_hold;
  logic         result_valid;
  logic [767:0] result_planes;
  logic         result_send;
  logic         result_external;
  logic         pln_valid;
  logic         pln_ready;
  logic [255:0] pln_data;
  logic         pln_external;
  logic         credit_culled;
  logic         credit_freed;

  plane_buffer planes (
    .clk(clk),
    .rst(rst),
    .ready_rst(ready_rst),
    .scan_en(scan_en),
    .issue(plane_issue),
    .issue_hold(plane_hold),
    .result_valid(result_valid),
    .result_planes(result_planes),
    .result_send(result_send),
    .result_external(result_external),
    .pln_valid(pln_valid),
    .pln_ready(pln_ready),
    .pln_data(pln_data),
    .pln_external(pln_external),
    .credit_culled(credit_culled),
    .credit_freed(credit_freed)
  );

  // memory clock pins: 0 and 1 vertex banks, 2 command queue, 3 to 5 plane banks
  localparam int MEMORIES = 6;

  int memory_pulses [MEMORIES];
  int memory_accesses [MEMORIES];
  int memory_errors [MEMORIES];
  int write_read_same [MEMORIES];
  int write_read_other [MEMORIES];
  int read_write_same [MEMORIES];
  int read_write_other [MEMORIES];

  memory_clock_check #(.NAME("vertex bank 0")) vertex_bank_0_check (
    .clk(clk),
    .memory_clk(vertices.banks[0].u_bank.u_ram.clk),
    .scan_en(scan_en),
    .access(vertices.banks[0].u_bank.u_ram.ce_in),
    .write(vertices.banks[0].u_bank.u_ram.we_in),
    .address(vertices.banks[0].u_bank.u_ram.addr_in),
    .pulses(memory_pulses[0]),
    .access_cycles(memory_accesses[0]),
    .errors(memory_errors[0]),
    .write_read_same(write_read_same[0]),
    .write_read_other(write_read_other[0]),
    .read_write_same(read_write_same[0]),
    .read_write_other(read_write_other[0])
  );

  memory_clock_check #(.NAME("vertex bank 1")) vertex_bank_1_check (
    .clk(clk),
    .memory_clk(vertices.banks[1].u_bank.u_ram.clk),
    .scan_en(scan_en),
    .access(vertices.banks[1].u_bank.u_ram.ce_in),
    .write(vertices.banks[1].u_bank.u_ram.we_in),
    .address(vertices.banks[1].u_bank.u_ram.addr_in),
    .pulses(memory_pulses[1]),
    .access_cycles(memory_accesses[1]),
    .errors(memory_errors[1]),
    .write_read_same(write_read_same[1]),
    .write_read_other(write_read_other[1]),
    .read_write_same(read_write_same[1]),
    .read_write_other(read_write_other[1])
  );

  memory_clock_check #(.NAME("command queue")) command_queue_check (
    .clk(clk),
    .memory_clk(commands.u_queue.u_ram.clk),
    .scan_en(scan_en),
    .access(commands.u_queue.u_ram.ce_in),
    .write(commands.u_queue.u_ram.we_in),
    .address(commands.u_queue.u_ram.addr_in),
    .pulses(memory_pulses[2]),
    .access_cycles(memory_accesses[2]),
    .errors(memory_errors[2]),
    .write_read_same(write_read_same[2]),
    .write_read_other(write_read_other[2]),
    .read_write_same(read_write_same[2]),
    .read_write_other(read_write_other[2])
  );

  memory_clock_check #(.NAME("plane bank 0")) plane_bank_0_check (
    .clk(clk),
    .memory_clk(planes.banks[0].u_bank.u_ram.clk),
    .scan_en(scan_en),
    .access(planes.banks[0].u_bank.u_ram.ce_in),
    .write(planes.banks[0].u_bank.u_ram.we_in),
    .address({2'b00, planes.banks[0].u_bank.u_ram.addr_in}),
    .pulses(memory_pulses[3]),
    .access_cycles(memory_accesses[3]),
    .errors(memory_errors[3]),
    .write_read_same(write_read_same[3]),
    .write_read_other(write_read_other[3]),
    .read_write_same(read_write_same[3]),
    .read_write_other(read_write_other[3])
  );

  memory_clock_check #(.NAME("plane bank 1")) plane_bank_1_check (
    .clk(clk),
    .memory_clk(planes.banks[1].u_bank.u_ram.clk),
    .scan_en(scan_en),
    .access(planes.banks[1].u_bank.u_ram.ce_in),
    .write(planes.banks[1].u_bank.u_ram.we_in),
    .address({2'b00, planes.banks[1].u_bank.u_ram.addr_in}),
    .pulses(memory_pulses[4]),
    .access_cycles(memory_accesses[4]),
    .errors(memory_errors[4]),
    .write_read_same(write_read_same[4]),
    .write_read_other(write_read_other[4]),
    .read_write_same(read_write_same[4]),
    .read_write_other(read_write_other[4])
  );

  memory_clock_check #(.NAME("plane bank 2")) plane_bank_2_check (
    .clk(clk),
    .memory_clk(planes.banks[2].u_bank.u_ram.clk),
    .scan_en(scan_en),
    .access(planes.banks[2].u_bank.u_ram.ce_in),
    .write(planes.banks[2].u_bank.u_ram.we_in),
    .address({2'b00, planes.banks[2].u_bank.u_ram.addr_in}),
    .pulses(memory_pulses[5]),
    .access_cycles(memory_accesses[5]),
    .errors(memory_errors[5]),
    .write_read_same(write_read_same[5]),
    .write_read_other(write_read_other[5]),
    .read_write_same(read_write_same[5]),
    .read_write_other(read_write_other[5])
  );

  function automatic logic [255:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // vertex reference and the word each read must return two cycles later
  typedef struct {
    longint       at;
    int           slot;
    logic [127:0] data;
  } vertex_check_t;

  logic [127:0]  vertex_model [512];
  bit            vertex_known [512];
  vertex_check_t vertex_checks [$];
  int            vertex_reads_checked;
  int            vertex_transfers;

  always @(negedge clk) begin
    vertex_check_t entry;
    if (checking) begin
      while (vertex_checks.size() > 0 && vertex_checks[0].at == cycle) begin
        entry = vertex_checks.pop_front();
        if (vertex_data !== entry.data) begin
          fail($sformatf("vertex slot %0d read %h, expected %h", entry.slot, vertex_data, entry.data));
        end
        vertex_reads_checked++;
      end

      // a read sees the vertices transferred before its own cycle
      if (read_valid && vertex_known[read_slot]) begin
        entry.at = cycle + 2;
        entry.slot = int'(read_slot);
        entry.data = vertex_model[read_slot];
        vertex_checks.push_back(entry);
      end
      if (vtx_valid && vtx_ready) begin
        vertex_model[vtx_slot] = vtx_data;
        vertex_known[vtx_slot] = 1'b1;
        vertex_transfers++;
      end
    end
  end

  // command reference, in transfer order
  logic [26:0] command_model [$];
  int          commands_checked;
  bit          issue_allowed;

  always @(negedge clk) begin
    if (checking) begin
      if (issue) begin
        if (command_model.size() == 0) begin
          fail("a command issued with none outstanding");
        end else if (head_slots !== command_model[0]) begin
          fail($sformatf("head command %h, expected %h", head_slots, command_model[0]));
          void'(command_model.pop_front());
        end else begin
          void'(command_model.pop_front());
          commands_checked++;
        end
      end
      if (cmd_valid && cmd_ready) begin
        command_model.push_back(cmd_data[26:0]);
      end
    end
  end

  // issue only in frame phase 0, as the scheduler does, with credits left to the bench
  always @(posedge clk) begin
    #(DRIVE_PS);
    issue = !rst && frame_phase == 4'd0 && head_valid && issue_allowed;
  end

  // plane beats expected at the port, in order
  typedef struct {
    logic [255:0] data;
    logic         external;
  } beat_t;

  beat_t        plane_expected [$];
  int           plane_writes;
  int           beats_checked;
  int           plane_credits;
  bit           beat_waiting;
  logic [255:0] held_data;
  logic         held_external;

  always @(negedge clk) begin
    if (checking) begin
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
      if (pln_valid && pln_ready) begin
        if (plane_expected.size() == 0) begin
          fail($sformatf("beat %h with no beat outstanding", pln_data));
        end else begin
          if (pln_data !== plane_expected[0].data || pln_external !== plane_expected[0].external) begin
            fail($sformatf("beat %h external %b, expected %h external %b", pln_data, pln_external,
                           plane_expected[0].data, plane_expected[0].external));
          end
          void'(plane_expected.pop_front());
          beats_checked++;
        end
      end
      beat_waiting = pln_valid && !pln_ready;
      held_data = pln_data;
      held_external = pln_external;
      plane_credits += int'(credit_culled) + int'(credit_freed);
    end
  end

  // plane results, each a fixed number of cycles after its issue
  typedef struct {
    longint       at;
    logic [767:0] planes;
    logic         send;
    logic         external;
  } result_t;

  result_t pending_results [$];
  bit      plane_auto;
  int      issue_percent;
  int      ready_mode;
  int      ready_percent;
  int      ready_burst_left;
  bit      ready_toggle;

  function automatic result_t make_result(input longint at, input int send_percent);
    result_t result;
    result.at = at;
    result.planes = {random_word(), random_word(), random_word()};
    result.send = $urandom_range(0, 99) < send_percent;
    result.external = $urandom_range(0, 3) == 0;
    return result;
  endfunction

  function automatic void drive_result(input result_t result);
    beat_t beat;
    result_valid = 1'b1;
    result_planes = result.planes;
    result_send = result.send;
    result_external = result.external;
    plane_writes += int'(result.send);
    if (result.send) begin
      for (int index = 0; index < 3; index++) begin
        beat.data = result.planes[256 * index +: 256];
        beat.external = result.external;
        plane_expected.push_back(beat);
      end
    end
  endfunction

  function automatic void drive_plane_issue(input int hold);
    plane_issue = 1'b1;
    plane_hold = 4'(hold);
    plane_credits--;
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_LOW: pln_ready = 1'b0;
      READY_RANDOM: pln_ready = $urandom_range(0, 99) < ready_percent;
      READY_TOGGLE: begin
        ready_toggle = !ready_toggle;
        pln_ready = ready_toggle;
      end
      READY_BURSTS: begin
        if (ready_burst_left == 0) begin
          ready_burst_left = $urandom_range(1, 30);
          ready_toggle = !ready_toggle;
        end
        ready_burst_left--;
        pln_ready = ready_toggle;
      end
      default: pln_ready = 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    #(DRIVE_PS);
    drive_ready();
    if (plane_auto) begin
      plane_issue = 1'b0;
      result_valid = 1'b0;
      result_planes = {random_word(), random_word(), random_word()};
      result_send = $urandom_range(0, 1) == 1;
      result_external = $urandom_range(0, 1) == 1;
      if (pending_results.size() > 0 && pending_results[0].at == cycle) begin
        drive_result(pending_results.pop_front());
      end
      if (frame_phase == 4'd0 && plane_credits > 0 && $urandom_range(0, 99) < issue_percent) begin
        drive_plane_issue($urandom_range(0, INTERVAL - 1));
        pending_results.push_back(make_result(cycle + PLANE_RESULT_OFFSET, 80));
      end
    end
  end

  // vertex producer for random traffic
  bit vertex_auto;
  int vertex_percent;
  int read_percent;
  bit vertex_taken;

  always @(negedge clk) begin
    vertex_taken = vtx_valid && vtx_ready;
  end

  function automatic logic [8:0] nearby_slot();
    return 9'($urandom_range(0, 15)) | (9'($urandom_range(0, 1)) << 8);
  endfunction

  always @(posedge clk) begin
    #(DRIVE_PS);
    if (vertex_auto) begin
      if (!vtx_valid || vertex_taken) begin
        vtx_valid = $urandom_range(0, 99) < vertex_percent;
        vtx_slot = nearby_slot();
        vtx_data = 128'(random_word());
      end
      read_valid = $urandom_range(0, 99) < read_percent;
      read_slot = nearby_slot();
    end
  end

  // command producer
  bit command_auto;
  int command_percent;
  bit command_taken;

  always @(negedge clk) begin
    command_taken = cmd_valid && cmd_ready;
  end

  always @(posedge clk) begin
    #(DRIVE_PS);
    if (command_auto) begin
      if (!cmd_valid || command_taken) begin
        cmd_valid = $urandom_range(0, 99) < command_percent;
        cmd_data = $urandom();
      end
    end
  end

  // directed vertex cases, from a quiet store

  task automatic vertex_quiet();
    vtx_valid = 1'b0;
    read_valid = 1'b0;
    step(6);
    if (!vtx_ready) begin
      fail("bench: vtx_ready is low in a quiet vertex store");
    end
  endtask

  task automatic offer_vertex(input int slot, input logic [127:0] data);
    vtx_valid = 1'b1;
    vtx_slot = 9'(slot);
    vtx_data = data;
    if (!vtx_ready) begin
      fail($sformatf("bench: vtx_ready low for the directed write of slot %0d", slot));
    end
  endtask

  task automatic offer_read(input int slot);
    read_valid = 1'b1;
    read_slot = 9'(slot);
  endtask

  // bank write in cycle c + 1, then a read of the same bank in cycle c + 2
  task automatic write_then_read(input int written, input int read);
    vertex_quiet();
    offer_vertex(written, 128'(random_word()));
    step();
    vtx_valid = 1'b0;
    step();
    offer_read(read);
    step();
    read_valid = 1'b0;
    step(3);
  endtask

  // bank read in cycle c, then the write of the vertex transferred in cycle c
  task automatic read_then_write(input int written, input int read);
    vertex_quiet();
    offer_read(read);
    offer_vertex(written, 128'(random_word()));
    step();
    vtx_valid = 1'b0;
    read_valid = 1'b0;
    step();
    offer_read(written);
    step();
    read_valid = 1'b0;
    step(3);
  endtask

  task automatic test_vertex_store();
    vtx_valid = 1'b0;
    read_valid = 1'b0;
    for (int slot = 0; slot < 512; slot++) begin
      offer_vertex(slot, 128'(random_word()));
      step();
      vtx_valid = 1'b0;
      step(2);
    end
    for (int bank = 0; bank < 2; bank++) begin
      write_then_read(40 + bank, 40 + bank);
      write_then_read(42 + bank, 300 + bank);
      read_then_write(44 + bank, 44 + bank);
      read_then_write(46 + bank, 302 + bank);
    end
    vertex_quiet();

    read_percent = 50;
    vertex_percent = 60;
    vertex_auto = 1'b1;
    step(4000);
    vertex_auto = 1'b0;
    vertex_quiet();
  endtask

  // command queue: held issues fill the memory, then reads and writes interleave

  task automatic test_command_queue();
    command_percent = 70;
    issue_allowed = 1'b0;
    command_auto = 1'b1;
    step(60);
    for (int round = 0; round < 30; round++) begin
      issue_allowed = 1'b1;
      step($urandom_range(5, 60));
      issue_allowed = $urandom_range(0, 1) == 1;
      step($urandom_range(5, 60));
    end
    command_auto = 1'b0;
    cmd_valid = 1'b0;
    issue_allowed = 1'b1;
    for (int waited = 0; command_model.size() > 0 || head_valid; waited++) begin
      if (waited == 3000) begin
        fail($sformatf("%0d commands never issued", command_model.size()));
        break;
      end
      step();
    end
    step(INTERVAL);
  endtask

  // plane buffer directed cases

  task automatic wait_planes_drained(input int limit);
    for (int waited = 0; plane_expected.size() > 0 || pending_results.size() > 0 || pln_valid; waited++) begin
      if (waited == limit) begin
        fail($sformatf("%0d beats were never delivered", plane_expected.size()));
        return;
      end
      step();
    end
    step(4);
  endtask

  task automatic plane_idle();
    plane_issue = 1'b0;
    result_valid = 1'b0;
  endtask

  task automatic issue_and_write(input int hold, input int delay);
    drive_plane_issue(hold);
    step();
    plane_issue = 1'b0;
    step(delay - 1);
    drive_result(make_result(cycle, 100));
    step();
    result_valid = 1'b0;
  endtask

  // two triangles meet pln_ready low: the port register holds the first beat,
  // the fifo the next three, and the memories stay gated until pln_ready rises
  task automatic stall_case();
    int start_pulses [MEMORIES];
    int accesses [MEMORIES];

    ready_mode = READY_LOW;
    plane_idle();
    step();
    issue_and_write(2, 3);
    step(1);
    issue_and_write(0, 3);
    step(12);
    if (pln_valid !== 1'b1) begin
      fail("no beat offered with pln_ready low");
    end
    start_pulses = memory_pulses;
    accesses = memory_accesses;
    step(STALL_CYCLES);
    for (int memory = 3; memory < MEMORIES; memory++) begin
      if (memory_pulses[memory] != start_pulses[memory] || memory_accesses[memory] != accesses[memory]) begin
        fail($sformatf("plane bank %0d clocked %0d times while pln_ready was low", memory - 3,
                       memory_pulses[memory] - start_pulses[memory]));
      end
    end
    if (plane_expected.size() != 6) begin
      fail($sformatf("%0d beats outstanding after the stall, expected 6", plane_expected.size()));
    end
    ready_mode = READY_HIGH;
    wait_planes_drained(40);
  endtask

  // a full buffer: the third beat of the second triangle is read, and its
  // entry is written again in the next cycle
  task automatic full_buffer_case();
    int waited;
    logic [5:0] second_entry;

    second_entry = 6'(plane_writes + 1);
    ready_mode = READY_LOW;
    plane_idle();
    step();
    for (int triangle = 0; triangle <= PLANE_ENTRIES; triangle++) begin
      issue_and_write(0, 2);
      step(INTERVAL - 3);
    end
    drive_plane_issue(0);
    step();
    plane_issue = 1'b0;
    step(INTERVAL);
    ready_mode = READY_HIGH;

    waited = 0;
    forever begin
      @(negedge clk);
      if (planes.banks[2].u_bank.u_ram.ce_in && !planes.banks[2].u_bank.u_ram.we_in
          && planes.banks[2].u_bank.u_ram.addr_in == second_entry) begin
        break;
      end
      waited++;
      if (waited == 20) begin
        fail($sformatf("the third beat of entry %0d was never read", second_entry));
        break;
      end
    end
    @(posedge clk);
    #(DRIVE_PS);
    drive_result(make_result(cycle, 100));
    step();
    result_valid = 1'b0;
    wait_planes_drained(PLANE_ENTRIES * 3 + 40);
  endtask

  task automatic test_plane_buffer();
    stall_case();
    stall_case();
    full_buffer_case();
    if (plane_credits != PLANE_ENTRIES) begin
      fail($sformatf("%0d plane credits returned of %0d", plane_credits, PLANE_ENTRIES));
    end

    issue_percent = 90;
    plane_auto = 1'b1;
    for (int round = 0; round < 20; round++) begin
      ready_mode = $urandom_range(READY_HIGH, READY_BURSTS);
      ready_percent = $urandom_range(20, 80);
      step(200);
    end
    issue_percent = 0;
    ready_mode = READY_HIGH;
    wait_planes_drained(PLANE_ENTRIES * 3 + 100);
    plane_auto = 1'b0;
    plane_idle();
  endtask

  // every memory stays unclocked while nothing reaches it, and is clocked in
  // every cycle of scan shift
  task automatic test_idle_and_scan();
    int start_pulses [MEMORIES];

    step(4);
    start_pulses = memory_pulses;
    step(QUIET_CYCLES);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (memory_pulses[memory] != start_pulses[memory]) begin
        fail($sformatf("memory %0d clocked %0d times while idle", memory, memory_pulses[memory] - start_pulses[memory]));
      end
    end

    checking = 1'b0;
    start_pulses = memory_pulses;
    scan_en = 1'b1;
    step(SCAN_CYCLES);
    scan_en = 1'b0;
    step(2);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (memory_pulses[memory] != start_pulses[memory] + SCAN_CYCLES) begin
        fail($sformatf("memory %0d clocked %0d times in %0d cycles of scan_en", memory,
                       memory_pulses[memory] - start_pulses[memory], SCAN_CYCLES));
      end
    end
  endtask

  initial begin
    int memory_failures;

    errors = 0;
    checking = 1'b0;
    rst = 1'b1;
    ready_rst = 1'b1;
    scan_en = 1'b0;
    vtx_valid = 1'b0;
    vtx_slot = '0;
    vtx_data = '0;
    read_valid = 1'b0;
    read_slot = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    issue = 1'b0;
    issue_allowed = 1'b0;
    plane_issue = 1'b0;
    plane_hold = '0;
    result_valid = 1'b0;
    result_planes = '0;
    result_send = 1'b0;
    result_external = 1'b0;
    pln_ready = 1'b0;
    plane_credits = PLANE_ENTRIES;
    plane_writes = 0;
    plane_auto = 1'b0;
    vertex_auto = 1'b0;
    command_auto = 1'b0;
    ready_mode = READY_LOW;
    ready_burst_left = 0;
    ready_toggle = 1'b0;
    vertex_reads_checked = 0;
    vertex_transfers = 0;
    commands_checked = 0;
    beats_checked = 0;
    beat_waiting = 1'b0;
    for (int slot = 0; slot < 512; slot++) begin
      vertex_known[slot] = 1'b0;
    end

    step(6);
    ready_rst = 1'b0;
    step();
    rst = 1'b0;
    step();
    checking = 1'b1;

    fork
      test_vertex_store();
      test_command_queue();
      test_plane_buffer();
    join
    test_idle_and_scan();

    memory_failures = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      memory_failures += memory_errors[memory];
      $display("FIGURE memory %0d pulses %0d accesses %0d write_read %0d/%0d read_write %0d/%0d", memory,
               memory_pulses[memory], memory_accesses[memory], write_read_same[memory], write_read_other[memory],
               read_write_same[memory], read_write_other[memory]);
    end
    $display("FIGURE vertex_reads_checked %0d", vertex_reads_checked);
    $display("FIGURE commands_checked %0d", commands_checked);
    $display("FIGURE beats_checked %0d", beats_checked);
    if (memory_failures > 0) begin
      fail($sformatf("%0d memory clock pulses out of place", memory_failures));
    end

    // the directed cases must have reached the memories as planned
    for (int memory = 0; memory < 2; memory++) begin
      if (write_read_same[memory] == 0 || write_read_other[memory] == 0 || read_write_same[memory] == 0
          || read_write_other[memory] == 0) begin
        fail($sformatf("vertex bank %0d missed an adjacent read and write case", memory));
      end
    end
    if (write_read_other[2] == 0 || read_write_other[2] == 0) begin
      fail("the command queue memory missed an adjacent read and write case");
    end
    if (write_read_same[3] == 0 || write_read_other[3] + write_read_other[4] + write_read_other[5] == 0
        || read_write_same[5] == 0 || read_write_other[3] + read_write_other[4] + read_write_other[5] == 0) begin
      fail("the plane banks missed an adjacent read and write case");
    end
    if (vertex_reads_checked < 1500 || commands_checked < 200 || beats_checked < 1000) begin
      fail("too few checks");
    end

    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

  initial begin
    #(1000 * 200000);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $fatal(1, "BENCH FAIL");
  end

endmodule

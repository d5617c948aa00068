module triangle_setup_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import setup_reference_pkg::*;
  import triangle_source_pkg::*;

  // interface and schedule figures
  localparam int SLOTS = 512;
  localparam int DEFAULT_LIMIT = 169;
  localparam int LARGEST_LIMIT = 256;
  localparam int PLANE_BUFFER_TRIANGLES = 64;
  localparam int RING_STAGES = 2;
  localparam int HANDSHAKE_USE_CYCLES = 10;
  localparam int HANDSHAKE_STATUS_CYCLES = 13;
  localparam int HANDSHAKE_COUNT_CYCLES = 11;
  localparam int CONFIG_COPY_CYCLES = 10;
  localparam int READY_CLOSE_EDGES = 3;
  localparam int READY_OPEN_EDGES = 3;
  localparam int RING_DROP_TO = 2;
  localparam int RING_ZERO_FROM = 3;
  localparam int RING_ZERO_TO = 3;
  localparam int WRITE_BUFFER_DEPTH = 2;

  // the output FIFO reads the oldest triangle's third beat while pln_ready is low
  localparam int STALL_EXTRA_TRIANGLES = 1;

  // rounding allowances of the edge sign check: 2^-22, 2^-21 and 2^-120
  localparam real EDGE_ROW_ALLOWANCE = 2.384185791015625e-7;
  localparam real EDGE_DET_ALLOWANCE = 4.76837158203125e-7;
  localparam real EDGE_FLUSH_ALLOWANCE = 7.52316384526264e-37;

  // bench timing inside each cycle, on the core clock as a share of its period
  localparam real TEST_FRACTION = 0.0625;
  localparam real DRIVE_FRACTION = 0.125;
  localparam real RESET_FRACTION = 0.25;

  // ring clock
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_START_NS = 1.291;
  localparam real RING_TEST_NS = 0.5;
  localparam real RING_RELEASE_NS = 0.731;
  localparam real RING_DRIVE_NS = 1.0;

  // a vertex accepted this close before a core reset may still sit in a write buffer
  localparam int WRITE_BUFFER_CYCLES = 16;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_TWO_IN_THREE = 4;
  localparam int READY_BURSTS = 5;
  localparam int READY_COUNTED = 6;

  localparam int STYLE_LIST = 0;
  localparam int STYLE_STRIP = 1;
  localparam int STYLE_FAN = 2;
  localparam int STYLE_INDEXED = 3;
  localparam int STYLE_MIXED = 4;

  localparam int FATE_OPEN = 0;
  localparam int FATE_SENT = 1;
  localparam int FATE_CULLED = 2;
  localparam int FATE_LOST = 3;

  localparam int TAG_OLD = 0;
  localparam int TAG_NEW = 1;
  localparam int TAG_ANY = 2;
  localparam int TAG_MIDDLE = 3;

  function automatic int specified_latency(int multipliers);
    case (multipliers)
      4: return 62;
      5: return 62;
      6: return 59;
      7: return 57;
      8: return 56;
      default: return -1;
    endcase
  endfunction

  // clocks

  real period_ns = 0.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  int total_ps = 0;
  int high_ps = 0;

  // The core period has no default, because the bench is run at more than one. Its ring
  // bounds hold only while three core periods fit in one ring period.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("no core clock period: run the bench with +period_ns=<ns>");
      finish_run();
    end
    if (3.0 * period_ns >= RING_PERIOD_NS) begin
      fail($sformatf("+period_ns=%0g: the ring bounds need three core periods within one ring period of %0g ns",
                     period_ns, RING_PERIOD_NS));
      finish_run();
    end
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = total_ps / 2;
    forever begin
      #((total_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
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

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic vtx_valid = 1'b0;
  logic vtx_ready;
  logic [8:0] vtx_slot = '0;
  logic [127:0] vtx_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [31:0] cmd_data = '0;
  logic pln_valid;
  logic pln_ready = 1'b0;
  logic [255:0] pln_data;
  logic pln_external;
  logic [15:0] ring_in = '0;
  logic [15:0] ring_out;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  int errors = 0;
  string first_error = "";
  string test_name = "";
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 25)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s, first: %s", errors, test_name, first_error);
    end
    $finish;
    wait (1'b0);
  endtask

  // stimulus, repeatable from +seed

  TriangleSource source = new();

  function automatic int unsigned random32();
    return source.random32();
  endfunction

  function automatic int random_below(int bound);
    return source.random_below(bound);
  endfunction

  function automatic bit chance(int percent);
    return source.chance(percent);
  endfunction

  function automatic logic [127:0] front_vertex();
    return source.front_vertex();
  endfunction

  // vertex slots as the engine should hold them

  logic [127:0] slot_value [SLOTS];
  logic [127:0] slot_other [SLOTS];
  bit slot_written [SLOTS];
  bit slot_uncertain [SLOTS];
  bit slot_reserved [SLOTS];
  int slot_last_command [SLOTS];

  typedef struct {
    longint at;
    int slot;
    logic [127:0] earlier;
    bit was_written;
  } write_log_t;

  write_log_t write_log [$];

  // producer state and the request queues of the core ports

  typedef struct {
    logic [8:0] slot;
    logic [127:0] data;
    longint not_before;
    int previous_user;
  } vertex_request_t;

  typedef struct {
    logic [31:0] data;
    longint not_before;
    int vertices_needed;
  } command_request_t;

  vertex_request_t vertex_requests [$];
  command_request_t command_requests [$];
  bit vertex_offering = 1'b0;
  bit command_offering = 1'b0;
  bit auto_drive = 1'b1;
  int vertex_gap_percent = 0;
  int command_gap_percent = 0;
  int producer_depth = 1;
  bit producer_paused = 1'b0;

  int commands_pushed = 0;
  int commands_transferred = 0;
  int vertices_pushed = 0;
  int vertices_transferred = 0;
  int rule_floor = 0;
  int producer_limit = DEFAULT_LIMIT;
  int limit_target = DEFAULT_LIMIT;
  int limit_settle_at = -1;
  int allocation_pointer = 0;
  int previous_slots [3] = '{-1, -1, -1};
  int recent_named [$];
  int recent_triples [logic [26:0]];
  logic [26:0] triple_order [$];
  longint allocation_wraps = 0;

  function automatic bit slot_free(int slot);
    int user;
    user = slot_last_command[slot];
    if (user < 0 || user < rule_floor)
      return 1'b1;
    return commands_transferred >= user + producer_limit + 1;
  endfunction

  function automatic bit vertex_rule_met(vertex_request_t request);
    if (request.previous_user < 0 || request.previous_user < rule_floor)
      return 1'b1;
    return commands_transferred >= request.previous_user + producer_limit + 1;
  endfunction

  // bank -1 takes a slot in either bank
  function automatic int take_free_slot(int bank = -1);
    int slot;
    for (int n = 0; n < SLOTS; n++) begin
      slot = (allocation_pointer + n) % SLOTS;
      if ((bank < 0 || slot % 2 == bank) && !slot_reserved[slot] && slot_free(slot)) begin
        if (slot < allocation_pointer || slot == SLOTS - 1)
          allocation_wraps++;
        allocation_pointer = (slot + 1) % SLOTS;
        slot_reserved[slot] = 1'b1;
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic int free_slots();
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (!slot_reserved[slot] && slot_free(slot))
        count++;
    return count;
  endfunction

  function automatic void push_vertex(int slot, logic [127:0] data, longint not_before = 0);
    vertex_request_t request;
    request.slot = 9'(slot);
    request.data = data;
    request.not_before = not_before;
    request.previous_user = slot_last_command[slot];
    vertex_requests.push_back(request);
    vertices_pushed++;
  endfunction

  function automatic void push_command(int slot0, int slot1, int slot2, longint not_before = 0);
    command_request_t request;
    int named [3];
    named = '{slot0, slot1, slot2};
    request.data = {5'(random32()), 9'(slot2), 9'(slot1), 9'(slot0)};
    request.not_before = not_before;
    request.vertices_needed = vertices_pushed;
    command_requests.push_back(request);
    recent_triples[request.data[26:0]] = commands_pushed;
    triple_order.push_back(request.data[26:0]);
    while (triple_order.size() > 300)
      recent_triples.delete(triple_order.pop_front());
    foreach (named[i]) begin
      slot_last_command[named[i]] = commands_pushed;
      slot_reserved[named[i]] = 1'b0;
      recent_named.push_back(named[i]);
    end
    while (recent_named.size() > 9)
      void'(recent_named.pop_front());
    previous_slots = named;
    commands_pushed++;
  endfunction

  // test steps happen just after a rising edge, before the drivers move
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(TEST_FRACTION * period_ns);
    end
  endtask

  task automatic wait_for_room();
    int waited;
    waited = 0;
    while (command_requests.size() > producer_depth || producer_paused) begin
      step();
      waited++;
      if (waited == 200000) begin
        fail("producer waited 200000 cycles for the command port");
        finish_run();
      end
    end
  endtask

  // one triangle from the producer; fresh vertices go to slots that the reuse rule frees
  task automatic push_triangle(int style, int kind, longint not_before = 0);
    logic [2:0][127:0] content;
    int slots [3];
    bit fresh [3];
    bit mixed;
    int waited;

    wait_for_room();
    content = source.make_triangle(kind);
    mixed = style == STYLE_MIXED;
    if (mixed) begin
      case (random_below(20))
        0, 1, 2, 3, 4, 5, 6, 7, 8, 9: style = STYLE_LIST;
        10, 11, 12, 13: style = STYLE_STRIP;
        14, 15, 16: style = STYLE_FAN;
        default: style = STYLE_INDEXED;
      endcase
    end
    if (style != STYLE_LIST && (previous_slots[0] < 0 || recent_named.size() < 3))
      style = STYLE_LIST;

    // a mix never waits for slots: with none free it names vertices already in place
    if (mixed && recent_named.size() >= 3 && free_slots() < 3)
      style = STYLE_INDEXED;

    fresh = '{1'b1, 1'b1, 1'b1};
    case (style)
      STYLE_STRIP: begin
        slots[0] = previous_slots[1];
        slots[1] = previous_slots[2];
        fresh[0] = 1'b0;
        fresh[1] = 1'b0;
      end
      STYLE_FAN: begin
        slots[0] = previous_slots[0];
        slots[1] = previous_slots[2];
        fresh[0] = 1'b0;
        fresh[1] = 1'b0;
      end
      STYLE_INDEXED: begin
        // a repeat of a recent triple would send beats that two triangles share, which
        // leaves the scoreboard no way to tell them apart around a configuration change
        for (int attempt = 0; attempt < 20; attempt++) begin
          for (int i = 0; i < 3; i++) begin
            slots[i] = recent_named[random_below(recent_named.size())];
            fresh[i] = 1'b0;
          end
          if (!recent_triples.exists({9'(slots[2]), 9'(slots[1]), 9'(slots[0])}))
            break;
        end
        if (recent_triples.exists({9'(slots[2]), 9'(slots[1]), 9'(slots[0])})) begin
          style = STYLE_STRIP;
          slots[0] = previous_slots[1];
          slots[1] = previous_slots[2];
          fresh[2] = 1'b1;
        end
      end
      default: ;
    endcase

    foreach (slots[i]) begin
      if (!fresh[i])
        continue;
      waited = 0;
      slots[i] = take_free_slot();
      while (slots[i] < 0) begin
        step();
        waited++;
        if (waited == 200000) begin
          fail("producer found no slot that the reuse rule frees in 200000 cycles");
          finish_run();
        end
        slots[i] = take_free_slot();
      end
      push_vertex(slots[i], content[i]);
    end
    push_command(slots[0], slots[1], slots[2], not_before);
  endtask

  // a command that names slots already written, with no vertex of its own
  task automatic push_indexed(int slot0, int slot1, int slot2, longint not_before = 0);
    wait_for_room();
    push_command(slot0, slot1, slot2, not_before);
  endtask

  task automatic prefill_slots();
    int waited;
    for (int slot = 0; slot < SLOTS; slot++) begin
      while (!slot_free(slot)) begin
        step();
      end
      push_vertex(slot, front_vertex());
    end
    waited = 0;
    while (vertex_requests.size() > 0 || vertex_offering) begin
      step();
      waited++;
      if (waited == 20000) begin
        fail("vertex port did not take the prefill");
        finish_run();
      end
    end
  endtask

  // port drivers, a little after each rising edge

  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_burst_left = 0;
  bit ready_toggle = 1'b0;
  int ready_pattern = 0;
  int ready_beats = 0;

  function automatic void drive_vertex_port();
    if (!vertex_offering && vertex_requests.size() > 0) begin
      if (cycle >= vertex_requests[0].not_before && vertex_rule_met(vertex_requests[0])
          && !chance(vertex_gap_percent))
        vertex_offering = 1'b1;
    end
    if (vertex_offering) begin
      vtx_valid = 1'b1;
      vtx_slot = vertex_requests[0].slot;
      vtx_data = vertex_requests[0].data;
    end else begin
      vtx_valid = 1'b0;
      vtx_slot = 9'(random32());
      vtx_data = {random32(), random32(), random32(), random32()};
    end
  endfunction

  function automatic void drive_command_port();
    if (!command_offering && command_requests.size() > 0) begin
      if (cycle >= command_requests[0].not_before && vertices_transferred >= command_requests[0].vertices_needed
          && !chance(command_gap_percent))
        command_offering = 1'b1;
    end
    if (command_offering) begin
      cmd_valid = 1'b1;
      cmd_data = command_requests[0].data;
    end else begin
      cmd_valid = 1'b0;
      cmd_data = random32();
    end
  endfunction

  function automatic void drive_plane_ready();
    case (ready_mode)
      READY_LOW: pln_ready = 1'b0;
      READY_TOGGLE: begin
        ready_toggle = !ready_toggle;
        pln_ready = ready_toggle;
      end
      READY_RANDOM: pln_ready = chance(ready_percent);
      READY_TWO_IN_THREE: begin
        ready_pattern = (ready_pattern + 1) % 3;
        pln_ready = ready_pattern != 2;
      end
      READY_COUNTED: pln_ready = ready_beats > 0;
      READY_BURSTS: begin
        if (ready_burst_left == 0) begin
          ready_burst_left = 1 + random_below(40);
          ready_toggle = !ready_toggle;
        end
        ready_burst_left--;
        pln_ready = ready_toggle;
      end
      default: pln_ready = 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #(DRIVE_FRACTION * period_ns);
    if (auto_drive) begin
      drive_vertex_port();
      drive_command_port();
    end
    drive_plane_ready();
  end

  // expected triangles, in command order

  typedef struct packed {
    logic [2:0][127:0] vertices;
    setup_result_t result;
    logic [1:0] tag;
  } alternative_t;

  class Expected;
    int index;
    longint accepted;
    logic [26:0] slots;
    alternative_t alternatives [$];
  endclass

  typedef struct {
    longint accepted;
    longint issue;
    logic [26:0] slots;
    bit maybe_sent;
    int fate;
    longint closed;
    longint offered;
    logic [3:0] tags;
    bit latency_checked;
  } command_record_t;

  Expected expected [$];
  int culled_unclosed [$];
  Expected current;
  command_record_t records [int];
  int current_alternative = 0;
  int current_beat = 0;
  int stray_beats = 0;
  int oldest_open = 0;

  // configuration as the core uses it: {winding, cull mode}
  logic [2:0] config_now = 3'd0;
  logic [2:0] config_old = 3'd0;
  logic [2:0] config_new = 3'd0;
  logic [2:0] config_middle = 3'd0;
  bit config_window = 1'b0;
  bit config_three = 1'b0;
  int config_level = 0;
  int middle_shown = 0;
  int window_resolved [$];
  int core_limit = DEFAULT_LIMIT;

  // counts of resolved triangles since the last core reset
  int count_sent = 0;
  int count_external = 0;
  int count_nonfinite = 0;
  int count_behind = 0;
  int count_degenerate = 0;
  int count_facing = 0;
  int triangles_checked = 0;
  int triangles_lost = 0;

  // latency and frame phases
  int multipliers = 0;
  int interval = 0;
  int expected_latency = -1;
  int result_offset = -1;
  int measured_latency = -1;
  int latency_checks = 0;
  longint phase_origin = 0;
  int first_command_since_reset = 0;
  int phase_accepted [16];
  int phase_alone [16];
  int phase_in_array [16];

  // plane port
  longint last_ready_low = 0;
  longint beat_offered = 0;
  bit beat_waiting = 1'b0;
  logic [255:0] held_data = '0;
  logic held_external = 1'b0;
  longint last_transfer = 0;

  bit checking = 1'b0;
  int late_writes = 0;
  longint last_command_cycle = -10;
  Expected last_command;

  function automatic logic [2:0] config_of(logic [1:0] tag);
    if (tag == 2'(TAG_OLD))
      return config_old;
    if (tag == 2'(TAG_NEW))
      return config_new;
    if (tag == 2'(TAG_MIDDLE))
      return config_middle;
    return config_now;
  endfunction

  // order of the configurations in a window: old, then the first of two writes, then the last
  function automatic int tag_level(logic [1:0] tag);
    if (tag == 2'(TAG_MIDDLE))
      return 1;
    if (tag == 2'(TAG_NEW))
      return 2;
    return 0;
  endfunction

  function automatic alternative_t make_alternative(logic [2:0][127:0] vertices, logic [1:0] tag);
    alternative_t alternative;
    logic [2:0] setting;
    setting = config_of(tag);
    alternative.vertices = vertices;
    alternative.tag = tag;
    alternative.result = setup_triangle(vertices, setting[1:0], setting[2]);
    return alternative;
  endfunction

  function automatic void add_alternatives(Expected entry, logic [2:0][127:0] vertices);
    if (config_window) begin
      entry.alternatives.push_back(make_alternative(vertices, 2'(TAG_OLD)));
      if (config_three)
        entry.alternatives.push_back(make_alternative(vertices, 2'(TAG_MIDDLE)));
      entry.alternatives.push_back(make_alternative(vertices, 2'(TAG_NEW)));
    end else begin
      entry.alternatives.push_back(make_alternative(vertices, 2'(TAG_ANY)));
    end
  endfunction

  // once a triangle has shown a configuration, no later one may use an older one
  function automatic bit tag_allowed(logic [1:0] tag);
    return tag == 2'(TAG_ANY) || tag_level(tag) >= config_level;
  endfunction

  // culled triangles leave nothing at the port, so any two culled alternatives look alike
  function automatic bit same_outcome(alternative_t first, alternative_t second);
    if (first.result.reason != 3'(REASON_SENT) && second.result.reason != 3'(REASON_SENT))
      return 1'b1;
    return first.result.reason == second.result.reason && first.result.beats == second.result.beats
           && first.result.external == second.result.external;
  endfunction

  function automatic bit record_gone(command_record_t record, longint at);
    if (record.fate == FATE_LOST)
      return 1'b1;
    if (record.fate == FATE_SENT || record.fate == FATE_CULLED)
      return record.closed >= 0 && record.closed < at;
    return 1'b0;
  endfunction

  function automatic int latency_for_windows();
    return expected_latency > 0 ? expected_latency : 100;
  endfunction

  function automatic int frame_phase(longint at);
    return int'((at - phase_origin) % interval);
  endfunction

  function automatic longint next_issue_cycle(longint after);
    longint at;
    at = after + 1;
    while (frame_phase(at) != 0)
      at++;
    return at;
  endfunction

  // issue model: the first cycle of frame phase 0 after the transfer and after the
  // previous issue, with a plane buffer credit free
  function automatic bit surely_issued(int index, longint at);
    command_record_t record;
    if (index < first_command_since_reset || !records.exists(index))
      return 1'b1;
    record = records[index];
    if (record.fate == FATE_LOST)
      return 1'b1;
    if (record.issue >= 0)
      return record.issue <= at;
    if (record.offered >= 0 && record.offered <= at)
      return 1'b1;
    return record.fate == FATE_CULLED && record.closed >= 0 && record.closed <= at;
  endfunction

  function automatic bit holds_credit(int index, longint at);
    command_record_t record;
    record = records[index];
    if (record.fate == FATE_LOST)
      return 1'b0;
    if (record.closed >= 0 && record.closed < at && (record.fate == FATE_SENT || record.fate == FATE_CULLED))
      return 1'b0;
    if (!record.maybe_sent && record.issue >= 0 && at > record.issue + result_offset)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint predict_issue(int index, longint at);
    longint base;
    int held;
    if (interval <= 0 || result_offset < 0)
      return -1;
    base = at;
    if (index > first_command_since_reset) begin
      if (records[index - 1].issue >= 0) begin
        if (records[index - 1].issue > base)
          base = records[index - 1].issue;
      end else if (!surely_issued(index - 1, at)) begin
        return -1;
      end
    end
    held = 0;
    for (int j = oldest_open; j < index; j++)
      if (holds_credit(j, at))
        held++;
    if (held + 1 > PLANE_BUFFER_TRIANGLES)
      return -1;
    return next_issue_cycle(base);
  endfunction

  // the last cycle up to at in which the plane buffer held no planes, or -1 when unknown
  function automatic longint plane_buffer_empty_at(int index, longint at);
    longint block_start;
    longint written;
    bit found;
    command_record_t record;
    found = 1'b0;
    block_start = at + 1;
    for (int j = index - 1; j >= first_command_since_reset; j--) begin
      record = records[j];
      if (record.fate != FATE_SENT)
        continue;
      if (record.issue < 0 || record.closed < 0)
        return found ? block_start - 1 : -1;
      written = record.issue + result_offset;
      if (written > at)
        continue;
      if (!found) begin
        if (record.closed < at)
          return at;
        found = 1'b1;
        block_start = written;
      end else if (record.closed >= block_start - 1) begin
        block_start = written;
      end else begin
        return block_start - 1;
      end
    end
    if (!found)
      return at;
    return block_start - 1;
  endfunction

  function automatic void accept_command(logic [31:0] data);
    Expected entry;
    command_record_t record;
    logic [8:0] named [3];
    logic [127:0] choice [3][2];
    int choices [3];
    logic [2:0][127:0] vertices;

    entry = new();
    entry.index = commands_transferred;
    entry.accepted = cycle;
    entry.slots = data[26:0];
    for (int i = 0; i < 3; i++) begin
      named[i] = data[9 * i +: 9];
      if (!slot_written[named[i]])
        fail($sformatf("bench producer error: command %0d names slot %0d, whose content is not known",
                       entry.index, named[i]));
      choice[i][0] = slot_value[named[i]];
      choice[i][1] = slot_other[named[i]];
      choices[i] = slot_uncertain[named[i]] ? 2 : 1;
    end
    for (int a = 0; a < choices[0]; a++)
      for (int b = 0; b < choices[1]; b++)
        for (int c = 0; c < choices[2]; c++) begin
          vertices = {choice[2][c], choice[1][b], choice[0][a]};
          add_alternatives(entry, vertices);
        end

    record.accepted = cycle;
    record.issue = -1;
    record.slots = data[26:0];
    record.tags = 4'(1 << TAG_ANY);
    record.latency_checked = 1'b0;
    record.maybe_sent = 1'b0;
    foreach (entry.alternatives[a])
      if (entry.alternatives[a].result.reason == 3'(REASON_SENT))
        record.maybe_sent = 1'b1;
    record.fate = FATE_OPEN;
    record.closed = -1;
    record.offered = -1;
    records[entry.index] = record;
    while (oldest_open < entry.index && records.exists(oldest_open) && record_gone(records[oldest_open], cycle))
      oldest_open++;
    record.issue = predict_issue(entry.index, cycle);
    records[entry.index] = record;
    note_reads(entry.index);
    if (interval > 0)
      phase_accepted[frame_phase(cycle)]++;

    expected.push_back(entry);
    last_command = entry;
    last_command_cycle = cycle;
  endfunction

  function automatic void record_vertex_write(logic [8:0] slot, logic [127:0] data);
    write_log_t entry;
    int existing;
    alternative_t changed;

    // the command of the previous cycle may read the slot before or after this write
    if (last_command_cycle == cycle - 1 && last_command != null && expected.size() > 0
        && expected[expected.size() - 1] == last_command) begin
      for (int i = 0; i < 3; i++) begin
        if (last_command.slots[9 * i +: 9] != slot)
          continue;
        existing = last_command.alternatives.size();
        for (int a = 0; a < existing; a++) begin
          changed = last_command.alternatives[a];
          changed.vertices[i] = data;
          last_command.alternatives.push_back(make_alternative(changed.vertices, changed.tag));
        end
        late_writes++;
      end
      if (last_command.alternatives.size() > 0)
        records[last_command.index].maybe_sent = 1'b0;
      foreach (last_command.alternatives[a])
        if (last_command.alternatives[a].result.reason == 3'(REASON_SENT))
          records[last_command.index].maybe_sent = 1'b1;
    end

    entry.at = cycle;
    entry.slot = int'(slot);
    entry.earlier = slot_value[slot];
    entry.was_written = slot_written[slot];
    write_log.push_back(entry);
    while (write_log.size() > 64)
      void'(write_log.pop_front());

    slot_value[slot] = data;
    slot_written[slot] = 1'b1;
    slot_uncertain[slot] = 1'b0;
  endfunction

  function automatic void count_result(int reason, logic external);
    case (reason)
      REASON_SENT: begin
        count_sent++;
        if (external)
          count_external++;
      end
      REASON_NONFINITE: count_nonfinite++;
      REASON_BEHIND: count_behind++;
      REASON_DEGENERATE: count_degenerate++;
      default: count_facing++;
    endcase
  endfunction

  function automatic void resolve(Expected entry, int choice);
    alternative_t chosen;
    command_record_t record;
    int lowest;
    chosen = entry.alternatives[choice];
    count_result(int'(chosen.result.reason), chosen.result.external);

    // the configurations that could have given this outcome; the oldest of them is the
    // least that the core has surely reached
    record = records[entry.index];
    record.tags = '0;
    lowest = 3;
    foreach (entry.alternatives[a])
      if (tag_allowed(entry.alternatives[a].tag) && same_outcome(entry.alternatives[a], chosen)) begin
        record.tags[entry.alternatives[a].tag] = 1'b1;
        if (entry.alternatives[a].tag == 2'(TAG_ANY))
          lowest = 0;
        else if (tag_level(entry.alternatives[a].tag) < lowest)
          lowest = tag_level(entry.alternatives[a].tag);
      end
    if (lowest < 3 && lowest > config_level)
      config_level = lowest;
    if (lowest == tag_level(2'(TAG_MIDDLE)))
      middle_shown++;
    if (!record.tags[TAG_ANY])
      window_resolved.push_back(entry.index);
    if (chosen.result.reason == 3'(REASON_SENT)) begin
      record.fate = FATE_SENT;
    end else begin
      // a culled triangle is gone at its result cycle, or once a later triangle has a beat out
      record.fate = FATE_CULLED;
      record.closed = record.issue >= 0 ? record.issue + result_offset : -1;
      if (record.closed < 0)
        culled_unclosed.push_back(entry.index);
    end
    records[entry.index] = record;
    triangles_checked++;
  endfunction

  function automatic string describe(Expected entry, int choice);
    alternative_t alternative;
    alternative = entry.alternatives[choice];
    return $sformatf("triangle %0d (accepted cycle %0d, slots %0d %0d %0d, vertices %h %h %h, det %h, r %h, %s)",
                     entry.index, entry.accepted, entry.slots[8:0], entry.slots[17:9], entry.slots[26:18],
                     alternative.vertices[0], alternative.vertices[1], alternative.vertices[2],
                     alternative.result.det, alternative.result.r, reason_name(int'(alternative.result.reason)));
  endfunction

  function automatic void report_beat(Expected entry, int choice, int beat, logic [255:0] data, logic external);
    logic [255:0] wanted;
    wanted = entry.alternatives[choice].result.beats[beat];
    for (int q = 0; q < 8; q++)
      if (wanted[32 * q +: 32] != data[32 * q +: 32]) begin
        fail($sformatf("beat %0d of %s: coefficient %0d expected %h seen %h", beat, describe(entry, choice),
                       8 * beat + q, wanted[32 * q +: 32], data[32 * q +: 32]));
        return;
      end
    if (external != entry.alternatives[choice].result.external)
      fail($sformatf("beat %0d of %s: pln_external expected %0d seen %0d", beat, describe(entry, choice),
                     entry.alternatives[choice].result.external, external));
  endfunction

  function automatic bit uncontended(int index, output bit in_array);
    command_record_t record;
    longint empty_at;
    record = records[index];
    in_array = 1'b0;
    if (record.issue < 0 || interval <= 0)
      return 1'b0;
    if (index > first_command_since_reset) begin
      if (!surely_issued(index - 1, record.accepted))
        return 1'b0;
      if (records[index - 1].accepted > record.accepted - 3)
        return 1'b0;
    end
    empty_at = plane_buffer_empty_at(index, record.accepted);
    if (empty_at < 0 || last_ready_low >= empty_at)
      return 1'b0;
    for (int j = index - 1; j >= first_command_since_reset; j--) begin
      if (records[j].issue < 0 || records[j].issue + result_offset <= record.accepted)
        break;
      if (records[j].issue <= record.accepted)
        in_array = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic void close_culled(longint at);
    command_record_t record;
    foreach (culled_unclosed[n]) begin
      record = records[culled_unclosed[n]];
      if (record.closed < 0)
        record.closed = at;
      records[culled_unclosed[n]] = record;
    end
    culled_unclosed.delete();
  endfunction

  // a triangle that every allowed alternative culls is settled without waiting for a beat,
  // once its classification cycle has passed and no later configuration can reach it
  function automatic void resolve_culled_heads();
    Expected entry;
    int culled;
    bit sendable;
    while (expected.size() > 0) begin
      entry = expected[0];
      if (records[entry.index].issue < 0 || cycle < records[entry.index].issue + result_offset)
        return;
      culled = -1;
      sendable = 1'b0;
      foreach (entry.alternatives[a]) begin
        if (!tag_allowed(entry.alternatives[a].tag))
          continue;
        if (entry.alternatives[a].result.reason == 3'(REASON_SENT))
          sendable = 1'b1;
        else if (culled < 0)
          culled = a;
      end
      if (sendable || culled < 0)
        return;
      void'(expected.pop_front());
      resolve(entry, culled);
    end
  endfunction

  function automatic void start_triangle(Expected entry, int choice, longint offered);
    command_record_t record;
    int latency;
    int phase;
    bit in_array;
    close_culled(cycle);
    current = entry;
    current_alternative = choice;
    current_beat = 1;
    record = records[entry.index];
    record.offered = offered;
    records[entry.index] = record;
    latency = int'(offered - record.accepted);
    if (expected_latency >= 0 && latency < expected_latency) begin
      fail($sformatf("%s: first beat offered %0d cycles after its command, sooner than L = %0d",
                     describe(entry, choice), latency, expected_latency));
    end
    if (uncontended(entry.index, in_array)) begin
      latency_checks++;
      record.latency_checked = 1'b1;
      records[entry.index] = record;
      phase = frame_phase(record.accepted);
      if (in_array)
        phase_in_array[phase]++;
      else
        phase_alone[phase]++;
      if (measured_latency < 0)
        measured_latency = latency;
      if (latency != expected_latency)
        fail($sformatf("uncontended %s: first beat offered %0d cycles after its command, specified %0d%s",
                       describe(entry, choice), latency, expected_latency,
                       in_array ? " (an earlier triangle was in the array)" : ""));
    end
  endfunction

  function automatic void take_first_beat(logic [255:0] data, logic external, longint offered);
    Expected entry;
    int matched;
    int culled;
    int fallback;
    while (expected.size() > 0) begin
      entry = expected[0];
      matched = -1;
      culled = -1;
      fallback = -1;
      foreach (entry.alternatives[a]) begin
        if (!tag_allowed(entry.alternatives[a].tag))
          continue;
        if (entry.alternatives[a].result.reason == 3'(REASON_SENT)) begin
          if (fallback < 0)
            fallback = a;
          if (matched < 0 && entry.alternatives[a].result.beats[0] == data
              && entry.alternatives[a].result.external == external)
            matched = a;
        end else if (culled < 0) begin
          culled = a;
        end
      end
      void'(expected.pop_front());
      if (matched >= 0) begin
        resolve(entry, matched);
        start_triangle(entry, matched, offered);
        return;
      end
      if (culled >= 0) begin
        resolve(entry, culled);
        continue;
      end
      if (fallback < 0)
        fallback = 0;
      report_beat(entry, fallback, 0, data, external);
      resolve(entry, fallback);
      start_triangle(entry, fallback, offered);
      return;
    end
    fail($sformatf("a beat arrived with no triangle outstanding (stale or extra beat): %h", data));
    stray_beats = 2;
  endfunction

  // edge planes of every sent triangle, judged from the vertices alone

  logic [255:0] first_beat_data = '0;
  int edge_sign_checks = 0;
  int edge_sign_negative = 0;
  int edge_sign_external = 0;

  // a finite binary32 value as the engine reads it, so a subnormal is a zero
  function automatic real engine_real(logic [31:0] bits);
    if (bits[30:23] == 8'h00)
      return 0.0;
    return $bitstoreal({bits[31], 11'(int'(bits[30:23]) + 896), bits[22:0], 29'd0});
  endfunction

  // Each adjugate row times p0 + p1 + p2 is det, so an edge plane with the sign of det taken out
  // is |det| / W at the pixel (sum x / W, sum y / W) when W = sum w > 0, for external triangles
  // too. Rounding moves a coefficient by at most about 2u (u = 2^-24) of the magnitudes of its
  // two products, and det by about 5u of its own terms, which bounds |det| whenever rounding has
  // turned its sign. The allowance takes 4u and 8u of these, and 2^-120 for flushed products.
  function automatic void check_edge_signs(Expected entry, int choice, logic [255:0] beat, logic [31:0] last);
    logic [2:0][127:0] vertices;
    real x [3];
    real y [3];
    real w [3];
    real coefficient [9];
    real size_a [3];
    real size_b [3];
    real size_c [3];
    real sum_x;
    real sum_y;
    real sum_w;
    real magnitude;
    real det_terms;
    real value;
    real allowance;
    int j;
    int k;

    vertices = entry.alternatives[choice].vertices;
    sum_x = 0.0;
    sum_y = 0.0;
    sum_w = 0.0;
    magnitude = 1.0;
    for (int i = 0; i < 3; i++) begin
      x[i] = engine_real(vertices[i][31:0]);
      y[i] = engine_real(vertices[i][63:32]);
      w[i] = engine_real(vertices[i][127:96]);
      sum_x += x[i];
      sum_y += y[i];
      sum_w += w[i];
      magnitude += absolute(x[i]) + absolute(y[i]) + absolute(w[i]);
    end
    if (sum_w <= 0.0)
      return;
    for (int q = 0; q < 8; q++)
      coefficient[q] = engine_real(beat[32 * q +: 32]);
    coefficient[8] = engine_real(last);

    det_terms = 0.0;
    for (int i = 0; i < 3; i++) begin
      j = (i + 1) % 3;
      k = (i + 2) % 3;
      size_a[i] = absolute(y[j] * w[k]) + absolute(w[j] * y[k]);
      size_b[i] = absolute(w[j] * x[k]) + absolute(x[j] * w[k]);
      size_c[i] = absolute(x[j] * y[k]) + absolute(y[j] * x[k]);
      det_terms += absolute(x[i]) * size_a[i];
    end

    for (int i = 0; i < 3; i++) begin
      value = coefficient[3 * i] * (sum_x / sum_w) + coefficient[3 * i + 1] * (sum_y / sum_w) + coefficient[3 * i + 2];
      allowance = (EDGE_ROW_ALLOWANCE * (size_a[i] * absolute(sum_x) + size_b[i] * absolute(sum_y) + size_c[i] * sum_w)
                   + EDGE_DET_ALLOWANCE * det_terms + EDGE_FLUSH_ALLOWANCE * magnitude) / sum_w;
      if (value < -allowance) begin
        fail($sformatf("%s: edge plane %0d is %g at the centroid (%g, %g), below 0 by more than the allowance %g",
                       describe(entry, choice), i, value, sum_x / sum_w, sum_y / sum_w, allowance));
        break;
      end
    end
    edge_sign_checks++;
    if (entry.alternatives[choice].result.det[31])
      edge_sign_negative++;
    if (entry.alternatives[choice].result.external)
      edge_sign_external++;
  endfunction

  function automatic void take_beat(logic [255:0] data, logic external, longint offered);
    command_record_t record;
    last_transfer = cycle;
    if (stray_beats > 0) begin
      stray_beats--;
      fail($sformatf("a further beat of a stale or extra triangle: %h", data[63:0]));
      return;
    end
    if (current_beat == 0) begin
      first_beat_data = data;
      take_first_beat(data, external, offered);
      return;
    end
    if (data != current.alternatives[current_alternative].result.beats[current_beat]
        || external != current.alternatives[current_alternative].result.external)
      report_beat(current, current_alternative, current_beat, data, external);
    if (current_beat == 1)
      check_edge_signs(current, current_alternative, first_beat_data, data[31:0]);
    current_beat++;
    if (current_beat == 3) begin
      record = records[current.index];
      record.closed = cycle;
      records[current.index] = record;
      current_beat = 0;
    end
  endfunction

  // the tail of the queue once traffic has stopped: what is left produced no beat
  function automatic void resolve_trailing();
    Expected entry;
    int culled;
    while (expected.size() > 0) begin
      entry = expected.pop_front();
      culled = -1;
      foreach (entry.alternatives[a])
        if (culled < 0 && tag_allowed(entry.alternatives[a].tag) && entry.alternatives[a].result.reason != 3'(REASON_SENT))
          culled = a;
      if (culled < 0) begin
        fail($sformatf("no beat arrived for %s", describe(entry, 0)));
        culled = 0;
      end
      resolve(entry, culled);
    end
    close_culled(cycle);
  endfunction

  function automatic bit sent_outstanding();
    foreach (expected[e])
      foreach (expected[e].alternatives[a])
        if (expected[e].alternatives[a].result.reason == 3'(REASON_SENT) && tag_allowed(expected[e].alternatives[a].tag))
          return 1'b1;
    return current_beat != 0;
  endfunction

  function automatic bit surely_sent_outstanding();
    bit all_sent;
    foreach (expected[e]) begin
      all_sent = 1'b1;
      foreach (expected[e].alternatives[a])
        if (tag_allowed(expected[e].alternatives[a].tag) && expected[e].alternatives[a].result.reason != 3'(REASON_SENT))
          all_sent = 1'b0;
      if (all_sent)
        return 1'b1;
    end
    return current_beat != 0;
  endfunction

  // engine busy (STATUS bit 1) as the ports show it

  localparam int BUSY_SET = 0;
  localparam int BUSY_CLEAR = 1;
  localparam int BUSY_EITHER = 2;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // the first round after a ring reset ends well within this many ring cycles of the rise
  localparam int RING_CLEAR_CYCLES = 12;

  typedef struct {
    longint data_edge;
    logic busy;
    string situation;
  } status_read_t;

  typedef struct {
    bit core;
    realtime fell;
    realtime rose;
    longint fell_cycle;
    longint rose_cycle;
  } reset_span_t;

  status_read_t status_reads [$];
  reset_span_t reset_spans [$];
  longint core_flushes [$];
  bit lost_sent [int];
  string status_situation = "other";
  string situations [$];
  int situation_set [string];
  int situation_clear [string];
  int situation_either [string];
  int busy_set_reads = 0;
  int busy_clear_reads = 0;
  int busy_either_reads = 0;
  int ring_clear_reads = 0;
  longint busy_from [];
  longint busy_sure [];
  longint busy_maybe [];

  function automatic bit surely_sent(Expected entry);
    bit sent;
    sent = 1'b0;
    foreach (entry.alternatives[a]) begin
      if (!tag_allowed(entry.alternatives[a].tag))
        continue;
      if (entry.alternatives[a].result.reason != 3'(REASON_SENT))
        return 1'b0;
      sent = 1'b1;
    end
    return sent;
  endfunction

  // core reset as seen from the ports

  localparam int RESET_RUNNING = 0;
  localparam int RESET_ENTERING = 1;
  localparam int RESET_HELD = 2;
  localparam int RESET_LEAVING = 3;

  int core_reset_state = RESET_RUNNING;
  longint core_reset_fell = 0;
  longint core_reset_rose = 0;
  realtime core_reset_rose_time = 0;
  int core_resets = 0;
  realtime command_ready_deadline = 0;
  bit awaiting_command_ready = 1'b0;
  bit first_vertex_pending = 1'b0;
  bit first_command_pending = 1'b0;
  bit first_beat_pending = 1'b0;
  bit require_first_transfers = 1'b0;
  int first_cycle_vertices = 0;
  int first_cycle_commands = 0;
  int first_cycle_beats = 0;
  int ring_control = 0;
  int ring_limit = DEFAULT_LIMIT;
  int double_writes = 0;

  always @(negedge rst_n) begin
    core_reset_fell = cycle;
    core_resets++;
  end

  always @(posedge rst_n) begin
    core_reset_rose = cycle;
    core_reset_rose_time = $realtime;
  end

  // vertex store banks and the outstanding count behind the ready flops
  int bank_fill [2] = '{0, 0};
  bit bank_model_valid = 1'b0;
  int bank_quiet = 0;
  logic [1:0] bank_reads [longint];
  logic [1:0] bank_late_reads [longint];
  logic [1:0] transfer_banks [4] = '{2'b00, 2'b00, 2'b00, 2'b00};
  int unknown_issues [$];
  int open_reads [$];
  bit vtx_ready_before = 1'b0;
  bit cmd_ready_before = 1'b0;
  bit command_model_active = 1'b0;
  bit limit_window = 1'b0;
  int vertex_ready_checks = 0;
  int command_ready_checks = 0;

  function automatic void mark_read(longint at, logic [8:0] slot, bit late);
    logic [1:0] banks;
    banks = bank_reads.exists(at) ? bank_reads[at] : 2'b00;
    banks[slot[0]] = 1'b1;
    bank_reads[at] = banks;
    if (late) begin
      banks = bank_late_reads.exists(at) ? bank_late_reads[at] : 2'b00;
      banks[slot[0]] = 1'b1;
      bank_late_reads[at] = banks;
    end
  endfunction

  function automatic void note_reads(int index);
    command_record_t record;
    record = records[index];
    open_reads.push_back(index);
    if (record.issue < 0) begin
      unknown_issues.push_back(index);
      return;
    end
    mark_read(record.issue, record.slots[8:0], 1'b0);
    mark_read(record.issue + 1, record.slots[17:9], 1'b1);
    mark_read(record.issue + 2, record.slots[26:18], 1'b1);
  endfunction

  // the command's vertex reads have surely ended by the end of cycle at
  function automatic bit reads_done_by(int index, longint at);
    command_record_t record;
    if (index < first_command_since_reset || !records.exists(index))
      return 1'b1;
    record = records[index];
    if (record.fate == FATE_LOST)
      return 1'b1;
    if (record.issue >= 0)
      return record.issue + 2 <= at;
    if (record.offered >= 0)
      return record.offered - result_offset - 1 <= at;
    return record.fate == FATE_CULLED && record.closed >= 0 && record.closed - result_offset - 1 <= at;
  endfunction

  function automatic void reset_ready_models();
    bank_fill = '{0, 0};
    bank_model_valid = 1'b1;
    bank_quiet = 0;
    bank_reads.delete();
    bank_late_reads.delete();
    transfer_banks = '{2'b00, 2'b00, 2'b00, 2'b00};
    unknown_issues.delete();
    open_reads.delete();
    command_model_active = 1'b0;
  endfunction

  // vtx_ready and cmd_ready of this cycle from what happened up to the previous one
  function automatic void predict_ready();
    logic [1:0] read;
    logic [1:0] late;
    logic [1:0] arrival;
    int fill;
    bit possible;
    int drain;
    bit vertex_ready;
    bit command_ready;
    int count;
    bit known;
    int kept [$];

    foreach (unknown_issues[n])
      if (!reads_done_by(unknown_issues[n], cycle - 2))
        kept.push_back(unknown_issues[n]);
    unknown_issues = kept;
    while (open_reads.size() > 0 && reads_done_by(open_reads[0], cycle - 3))
      void'(open_reads.pop_front());

    read = bank_reads.exists(cycle - 1) ? bank_reads[cycle - 1] : 2'b00;
    arrival = transfer_banks[(cycle - 2) % 4];
    for (int bank = 0; bank < 2; bank++) begin
      if (read[bank])
        bank_fill[bank] = bank_fill[bank] + arrival[bank];
      else if (bank_fill[bank] > 0)
        bank_fill[bank] = bank_fill[bank] - 1 + arrival[bank];
    end
    bank_reads.delete(cycle - 1);
    bank_late_reads.delete(cycle - 1);
    if (unknown_issues.size() > 0)
      bank_model_valid = 1'b0;
    bank_quiet = arrival != 0 ? 0 : bank_quiet + 1;
    if (!bank_model_valid && unknown_issues.size() == 0 && bank_quiet >= 8) begin
      bank_model_valid = 1'b1;
      bank_fill = '{0, 0};
    end

    if (bank_model_valid) begin
      late = bank_late_reads.exists(cycle) ? bank_late_reads[cycle] : 2'b00;
      vertex_ready = 1'b1;
      for (int bank = 0; bank < 2; bank++) begin
        fill = bank_fill[bank];
        if (fill > WRITE_BUFFER_DEPTH)
          fail($sformatf("bank %0d took a vertex with its write buffer full (%0d entries)", bank, fill));
        possible = frame_phase(cycle) == 0 || late[bank];
        drain = (fill > 0 && !possible) ? 1 : 0;
        if (fill - drain + int'(vtx_ready_before) > 1)
          vertex_ready = 1'b0;
      end
      vertex_ready_checks++;
      if (vtx_ready !== vertex_ready)
        fail($sformatf("vtx_ready is %b, the write buffer rule gives %b (buffers %0d and %0d, frame phase %0d)",
                       vtx_ready, vertex_ready, bank_fill[0], bank_fill[1], frame_phase(cycle)));
    end

    if (command_model_active && !limit_window) begin
      count = 0;
      known = 1'b1;
      foreach (open_reads[n]) begin
        if (records[open_reads[n]].accepted > cycle - 2 || reads_done_by(open_reads[n], cycle - 1))
          continue;
        if (records[open_reads[n]].issue < 0) begin
          known = 1'b0;
          break;
        end
        count++;
      end
      if (known) begin
        command_ready = frame_phase(cycle) != interval - 3 && count + int'(cmd_ready_before) < core_limit;
        command_ready_checks++;
        if (cmd_ready !== command_ready)
          fail($sformatf("cmd_ready is %b, the command rule gives %b (%0d outstanding, limit %0d, frame phase %0d)",
                         cmd_ready, command_ready, count, core_limit, frame_phase(cycle)));
      end
    end
    if (cmd_ready)
      command_model_active = 1'b1;
    vtx_ready_before = vtx_ready;
    cmd_ready_before = cmd_ready;
  endfunction

  function automatic int limit_in_effect(int value);
    return value > LARGEST_LIMIT ? LARGEST_LIMIT : value;
  endfunction

  function automatic void flush_core();
    command_record_t record;
    core_flushes.push_back(core_reset_fell);
    foreach (expected[e])
      if (surely_sent(expected[e]))
        lost_sent[expected[e].index] = 1'b1;
    if (current_beat != 0)
      lost_sent[current.index] = 1'b1;
    triangles_lost += expected.size() + (current_beat != 0 ? 1 : 0);
    for (int j = oldest_open; j < commands_transferred; j++)
      if (records.exists(j) && records[j].fate == FATE_OPEN) begin
        record = records[j];
        record.fate = FATE_LOST;
        records[j] = record;
      end
    if (current_beat != 0 && records.exists(current.index)) begin
      record = records[current.index];
      record.fate = FATE_LOST;
      records[current.index] = record;
    end
    expected.delete();
    culled_unclosed.delete();
    current_beat = 0;
    stray_beats = 0;
    beat_waiting = 1'b0;
    count_sent = 0;
    count_external = 0;
    count_nonfinite = 0;
    count_behind = 0;
    count_degenerate = 0;
    count_facing = 0;
    config_now = 3'(ring_control);
    config_window = 1'b0;
    config_three = 1'b0;
    config_level = 0;
    core_limit = limit_in_effect(ring_limit);
    if (core_limit > 0)
      producer_limit = core_limit;
    limit_settle_at = -1;
    rule_floor = commands_transferred;
    first_command_since_reset = commands_transferred;
    oldest_open = commands_transferred;
    reset_ready_models();
    bank_model_valid = 1'b0;

    // vertices accepted shortly before the reset may have been dropped from a write buffer
    foreach (write_log[n]) begin
      if (write_log[n].at < core_reset_fell - WRITE_BUFFER_CYCLES)
        continue;
      if (!write_log[n].was_written) begin
        slot_written[write_log[n].slot] = 1'b0;
      end else if (!slot_uncertain[write_log[n].slot]) begin
        slot_uncertain[write_log[n].slot] = 1'b1;
        slot_other[write_log[n].slot] = write_log[n].earlier;
      end
    end
    write_log.delete();
  endfunction

  // the ready flops close at the third rising edge after rst_n falls and open at the
  // third after it rises, which starts frame phase 0
  function automatic void observe_core_reset();
    if (core_reset_state == RESET_RUNNING && !rst_n)
      core_reset_state = RESET_ENTERING;
    if (core_reset_state == RESET_ENTERING && cycle - core_reset_fell >= READY_CLOSE_EDGES) begin
      flush_core();
      core_reset_state = RESET_HELD;
    end
    if (core_reset_state == RESET_HELD && rst_n && core_reset_rose > core_reset_fell)
      core_reset_state = RESET_LEAVING;
    if (core_reset_state == RESET_LEAVING && !rst_n)
      core_reset_state = RESET_HELD;
    if (core_reset_state == RESET_LEAVING && cycle - core_reset_rose >= READY_OPEN_EDGES) begin
      core_reset_state = RESET_RUNNING;
      phase_origin = cycle;
      reset_ready_models();
      if (vtx_ready !== 1'b1)
        fail($sformatf("vtx_ready is %b in the third cycle after rst_n rose, the first cycle out of reset",
                       vtx_ready));
      awaiting_command_ready = 1'b1;
      command_ready_deadline = core_reset_rose_time + CONFIG_COPY_CYCLES * RING_PERIOD_NS + 2.0 * period_ns;
      first_vertex_pending = 1'b1;
      first_command_pending = 1'b1;
      first_beat_pending = 1'b1;
      vtx_ready_before = vtx_ready;
      cmd_ready_before = cmd_ready;
      return;
    end

    if (core_reset_state == RESET_HELD || core_reset_state == RESET_LEAVING) begin
      if (vtx_ready !== 1'b0 || cmd_ready !== 1'b0 || pln_valid !== 1'b0)
        fail($sformatf("core reset: vtx_ready %b cmd_ready %b pln_valid %b, all must be 0 (rst_n fell in cycle %0d)",
                       vtx_ready, cmd_ready, pln_valid, core_reset_fell));
      return;
    end

    if (core_reset_state == RESET_RUNNING) begin
      if (awaiting_command_ready) begin
        if (cmd_ready) begin
          awaiting_command_ready = 1'b0;
        end else if ($realtime > command_ready_deadline && ring_rst_n && core_limit > 0) begin
          fail($sformatf("cmd_ready still 0 %0d ring cycles after rst_n rose", CONFIG_COPY_CYCLES));
          awaiting_command_ready = 1'b0;
        end
      end
      if (interval > 0)
        predict_ready();
    end
  endfunction

  function automatic void observe_first_transfers();
    if (core_reset_state != RESET_RUNNING)
      return;
    if (first_vertex_pending && vtx_ready) begin
      first_vertex_pending = 1'b0;
      if (vtx_valid)
        first_cycle_vertices++;
      else if (require_first_transfers)
        fail("bench: no vertex was offered in the first cycle of vtx_ready after the reset");
    end
    if (first_command_pending && cmd_ready) begin
      first_command_pending = 1'b0;
      if (cmd_valid)
        first_cycle_commands++;
      else if (require_first_transfers)
        fail("bench: no command was offered in the first cycle of cmd_ready after the reset");
    end
    if (first_beat_pending && pln_valid) begin
      first_beat_pending = 1'b0;
      if (pln_ready)
        first_cycle_beats++;
    end
  endfunction

  // core port monitor, in the middle of each cycle

  function automatic void observe_vertex_port();
    transfer_banks[cycle % 4] = 2'b00;
    if (vtx_valid && vtx_ready) begin
      transfer_banks[cycle % 4][vtx_slot[0]] = 1'b1;
      if (vertex_offering) begin
        if (vertex_requests.size() == 0 || vertex_requests[0].slot != vtx_slot)
          fail("bench: vertex driver out of step");
        else
          void'(vertex_requests.pop_front());
        vertex_offering = 1'b0;
      end
      record_vertex_write(vtx_slot, vtx_data);
      vertices_transferred++;
    end
  endfunction

  function automatic void observe_command_port();
    if (cmd_valid && cmd_ready) begin
      if (command_offering) begin
        if (command_requests.size() == 0 || command_requests[0].data != cmd_data)
          fail("bench: command driver out of step");
        else
          void'(command_requests.pop_front());
        command_offering = 1'b0;
      end
      accept_command(cmd_data);
      commands_transferred++;
      if (limit_settle_at >= 0 && commands_transferred >= limit_settle_at) begin
        producer_limit = limit_target;
        limit_settle_at = -1;
      end
    end
  endfunction

  function automatic void observe_plane_port();
    if (beat_waiting) begin
      if (!pln_valid)
        fail("pln_valid fell before the offered beat was transferred");
      else if (pln_data != held_data || pln_external != held_external)
        fail("pln_data or pln_external changed before the offered beat was transferred");
    end
    if (!pln_valid && pln_external !== 1'b0)
      fail("pln_external is 1 while pln_valid is 0");
    if (pln_valid && !beat_waiting)
      beat_offered = cycle;
    if (!pln_ready)
      last_ready_low = cycle;
    if (pln_valid && pln_ready) begin
      if (ready_beats > 0)
        ready_beats--;
      take_beat(pln_data, pln_external, beat_offered);
    end
    beat_waiting = pln_valid && !pln_ready;
    held_data = pln_data;
    held_external = pln_external;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      observe_core_reset();
      observe_first_transfers();
      observe_vertex_port();
      observe_command_port();
      observe_plane_port();
      resolve_culled_heads();
    end
  end

  // register ring

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] LIMIT = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] SIZE = 8'h03;
  localparam logic [7:0] SENT = 8'h04;
  localparam logic [7:0] EXTERNAL = 8'h05;
  localparam logic [7:0] CULLED_NONFINITE = 8'h06;
  localparam logic [7:0] CULLED_BEHIND = 8'h07;
  localparam logic [7:0] CULLED_DEGENERATE = 8'h08;
  localparam logic [7:0] CULLED_FACING = 8'h09;
  localparam logic [7:0] REVISION = 8'h0A;

`ifdef REVISION_VALUE
  localparam logic [15:0] REVISION_VALUE = `REVISION_VALUE;
`else
  localparam logic [15:0] REVISION_VALUE = 16'h0000;

  initial begin
    fail("no expected REVISION value: build the bench with the define REVISION_VALUE");
    finish_run();
  end
`endif

  class RingTransaction;
    int id;
    logic [15:0] header;
    logic [15:0] word;
    longint header_edge;
    longint data_edge;
    bit done;
    bit served;
    bit dropped;
    logic [15:0] header_out;
    logic [15:0] value;
    string situation;
  endclass

  typedef struct {
    logic [15:0] word;
    int tag;
    longint sampled;
  } ring_word_t;

  logic [15:0] ring_words [$];
  int ring_word_tags [$];
  ring_word_t ring_sent [$];
  int ring_in_tag = -1;
  RingTransaction ring_open [int];
  int ring_next_id = 0;
  bit ring_checking = 1'b0;
  bit ring_after_header = 1'b0;
  bit ring_serving = 1'b0;
  bit ring_serving_write = 1'b0;
  logic [7:0] ring_address = '0;
  int ring_header_tag = -1;
  int ring_words_dropped = 0;

  // ring edges are counted from the first rising edge of ring_clk
  longint ring_edges = 0;
  longint ring_fell_edge = 0;
  longint ring_rose_edge = -1;
  bit ring_reset_low = 1'b1;
  int ring_resets = 0;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  always @(negedge ring_rst_n) begin
    ring_fell_edge = ring_edges;
    ring_reset_low = 1'b1;
    ring_resets++;
  end

  always @(posedge ring_rst_n) begin
    ring_rose_edge = ring_edges;
    ring_reset_low = 1'b0;
  end

  function automatic realtime ring_edge_time(longint number);
    return RING_START_NS + real'(number - 1) * RING_PERIOD_NS;
  endfunction

  function automatic realtime core_edge_time(longint number);
    return real'(total_ps - high_ps) / 1000.0 + real'(number - 1) * real'(total_ps) / 1000.0;
  endfunction

  always @(posedge ring_clk) begin
    ring_word_t sent;
    #(RING_DRIVE_NS);
    if (ring_words.size() > 0) begin
      ring_in = ring_words.pop_front();
      ring_in_tag = ring_word_tags.pop_front();
    end else begin
      ring_in = 16'd0;
      ring_in_tag = -1;
    end
    sent.word = ring_in;
    sent.tag = ring_in_tag;
    sent.sampled = ring_edges + 1;
    ring_sent.push_back(sent);
    if (ring_in_tag >= 0 && ring_open.exists(ring_in_tag)) begin
      if (ring_open[ring_in_tag].header_edge < 0)
        ring_open[ring_in_tag].header_edge = sent.sampled;
      else
        ring_open[ring_in_tag].data_edge = sent.sampled;
    end
  end

  task automatic ring_step(int count = 1);
    repeat (count) begin
      @(posedge ring_clk);
      #(RING_TEST_NS);
    end
  endtask

  function automatic void complete_ring(int tag, bit served, bit dropped, logic [15:0] header_out, logic [15:0] value);
    RingTransaction transaction;
    if (tag < 0 || !ring_open.exists(tag))
      return;
    transaction = ring_open[tag];
    transaction.done = 1'b1;
    transaction.served = served;
    transaction.dropped = dropped;
    transaction.header_out = header_out;
    transaction.value = value;
    ring_open.delete(tag);
  endfunction

  function automatic void check_register_read(logic [7:0] address, logic [15:0] value);
    case (address)
      CONTROL: if (value != 16'(ring_control))
        fail($sformatf("ring read of CONTROL gave %h, expected %h", value, 16'(ring_control)));
      LIMIT: if (value != 16'(ring_limit))
        fail($sformatf("ring read of LIMIT gave %h, expected %h", value, 16'(ring_limit)));
      STATUS: if (value[15:2] != 0)
        fail($sformatf("ring read of STATUS gave %h, unused bits must read 0", value));
      SIZE: begin
        if (value[15:8] != 0 || value[3:0] < 4 || value[3:0] > 8 || value[7:4] != 4'((39 + value[3:0] - 1) / value[3:0]))
          fail($sformatf("ring read of SIZE gave %h: M must be 4 to 8 and I = ceil(39 / M)", value));
        if (multipliers > 0 && (value[3:0] != 4'(multipliers) || value[7:4] != 4'(interval)))
          fail($sformatf("ring read of SIZE gave %h, earlier M %0d and I %0d", value, multipliers, interval));
      end
      REVISION: if (value !== REVISION_VALUE)
        fail($sformatf("ring read of REVISION gave %h, expected %h", value, REVISION_VALUE));
      SENT, EXTERNAL, CULLED_NONFINITE, CULLED_BEHIND, CULLED_DEGENERATE, CULLED_FACING: ;
      default: if (value != 0)
        fail($sformatf("ring read of unused address %h gave %h, expected 0", address, value));
    endcase
  endfunction

  function automatic void apply_register_write(logic [7:0] address, logic [15:0] value);
    if (address == CONTROL)
      ring_control = int'(value[2:0]);
    else if (address == LIMIT)
      ring_limit = int'(value[8:0]);
  endfunction

  function automatic void ring_reset_registers();
    ring_control = 0;
    ring_limit = DEFAULT_LIMIT;
    ring_after_header = 1'b0;
    ring_serving = 1'b0;
  endfunction

  // one ring word through the engine's two stages: seen is ring_out now
  function automatic void check_ring_word(logic [15:0] word, int tag, logic [15:0] seen);
    logic [15:0] wanted;
    if (ring_after_header) begin
      ring_after_header = 1'b0;
      if (ring_serving && !ring_serving_write) begin
        check_register_read(ring_address, seen);
        if (ring_address == STATUS)
          note_status_read(ring_header_tag, seen);
        complete_ring(ring_header_tag, 1'b1, 1'b0, 16'd0, seen);
      end else begin
        if (seen != word)
          fail($sformatf("ring data word %h came out as %h", word, seen));
        if (ring_serving)
          apply_register_write(ring_address, word);
        complete_ring(ring_header_tag, ring_serving, 1'b0, 16'd0, seen);
      end
      ring_serving = 1'b0;
      return;
    end

    if (word[15]) begin
      ring_after_header = 1'b1;
      ring_header_tag = tag;
      ring_serving = 1'b0;
      if (!word[13] && word[12:8] == 5'd0) begin
        wanted = word | 16'h2000;
        ring_serving = 1'b1;
        ring_serving_write = word[14];
        ring_address = word[7:0];
      end else if (!word[13]) begin
        wanted = {word[15:13], word[12:8] - 5'd1, word[7:0]};
      end else begin
        wanted = word;
      end
      if (seen != wanted)
        fail($sformatf("ring header %h came out as %h, expected %h", word, seen, wanted));
      if (ring_open.exists(tag))
        ring_open[tag].header_out = seen;
      return;
    end

    if (seen != word)
      fail($sformatf("ring word %h, not part of a packet, came out as %h", word, seen));
  endfunction

  // ring_out now shows the word sampled at the previous edge; words sampled from the
  // second edge after the fall of ring_rst_n to the second after its rise are dropped,
  // and ring_out is 0 from the third edge after the fall to the third after the rise
  always @(negedge ring_clk) begin
    ring_word_t source;
    bit zero;
    source.word = 16'd0;
    source.tag = -1;
    source.sampled = -1;
    while (ring_sent.size() > 0 && ring_sent[0].sampled < ring_edges - (RING_STAGES - 1))
      void'(ring_sent.pop_front());
    if (ring_sent.size() > 0 && ring_sent[0].sampled == ring_edges - (RING_STAGES - 1))
      source = ring_sent.pop_front();
    zero = ring_edges >= ring_fell_edge + RING_ZERO_FROM
           && (ring_reset_low || ring_edges <= ring_rose_edge + RING_ZERO_TO);
    if (ring_checking && ring_edges >= RING_ZERO_FROM) begin
      if (zero) begin
        ring_reset_registers();
        if (ring_out != 16'd0)
          fail($sformatf("ring_out is %h at ring edge %0d, inside the ring reset", ring_out, ring_edges));
        if (source.word != 16'd0 || source.tag >= 0) begin
          ring_words_dropped++;
          complete_ring(source.tag, 1'b0, 1'b1, 16'd0, 16'd0);
        end
      end else begin
        check_ring_word(source.word, source.tag, ring_out);
      end
    end
  end

  function automatic RingTransaction queue_packet(bit write, logic [7:0] address, logic [15:0] word, int hops = 0,
                                                 bit done = 1'b0);
    RingTransaction transaction;
    transaction = new();
    transaction.id = ring_next_id++;
    transaction.header = {1'b1, write, done, 5'(hops), address};
    transaction.word = word;
    transaction.situation = status_situation;
    transaction.header_edge = -1;
    transaction.data_edge = -1;
    ring_open[transaction.id] = transaction;
    ring_words.push_back(transaction.header);
    ring_word_tags.push_back(transaction.id);
    ring_words.push_back(word);
    ring_word_tags.push_back(transaction.id);
    return transaction;
  endfunction

  task automatic wait_ring(RingTransaction transaction);
    int waited;
    waited = 0;
    while (!transaction.done) begin
      @(negedge ring_clk);
      waited++;
      if (waited == 400) begin
        fail($sformatf("ring packet %h %h never came back", transaction.header, transaction.word));
        return;
      end
    end
    #(RING_TEST_NS);
  endtask

  task automatic ring_read_word(logic [7:0] address, logic [15:0] word, output logic [15:0] value);
    RingTransaction transaction;
    transaction = queue_packet(1'b0, address, word);
    wait_ring(transaction);
    if (transaction.done && !transaction.served)
      fail($sformatf("ring read of address %h was not served", address));
    value = transaction.value;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    ring_read_word(address, 16'(random32()), value);
  endtask

  // REVISION reads take the inverse as their data word, so that every bit must be replaced,
  // and draw nothing from the stimulus stream
  function automatic RingTransaction queue_revision_read();
    return queue_packet(1'b0, REVISION, ~REVISION_VALUE);
  endfunction

  function automatic void check_revision_reply(RingTransaction transaction, string where);
    if (!transaction.served || transaction.value !== REVISION_VALUE)
      fail($sformatf("REVISION read %s: served %0d value %h, expected %h", where, transaction.served,
                     transaction.value, REVISION_VALUE));
  endfunction

  task automatic check_revision(string where);
    RingTransaction transaction;
    transaction = queue_revision_read();
    wait_ring(transaction);
    check_revision_reply(transaction, where);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    RingTransaction transaction;
    transaction = queue_packet(1'b1, address, value);
    wait_ring(transaction);
    if (transaction.done && !transaction.served)
      fail($sformatf("ring write of address %h was not served", address));
  endtask

  task automatic wait_status_clear();
    logic [15:0] value;
    for (int attempt = 0; attempt < 24; attempt++) begin
      ring_read(STATUS, value);
      if (!value[0])
        return;
    end
    fail("STATUS bit 0 stayed 1: a configuration write did not reach the core clock");
  endtask

  // engine busy windows

  // both resets are held from power-up
  initial begin
    reset_span_t span;
    span.core = 1'b1;
    span.fell = 0.0;
    span.rose = -1.0;
    span.fell_cycle = -10;
    span.rose_cycle = -1;
    reset_spans.push_back(span);
    span.core = 1'b0;
    reset_spans.push_back(span);
  end

  function automatic void open_reset_span(bit core);
    reset_span_t span;
    span.core = core;
    span.fell = $realtime;
    span.rose = -1.0;
    span.fell_cycle = cycle;
    span.rose_cycle = -1;
    reset_spans.push_back(span);
  endfunction

  function automatic void close_reset_span(bit core);
    for (int k = reset_spans.size() - 1; k >= 0; k--)
      if (reset_spans[k].core == core) begin
        if (reset_spans[k].rose < 0.0) begin
          reset_spans[k].rose = $realtime;
          reset_spans[k].rose_cycle = cycle;
        end
        return;
      end
  endfunction

  always @(negedge rst_n)
    open_reset_span(1'b1);

  always @(posedge rst_n)
    close_reset_span(1'b1);

  always @(negedge ring_rst_n)
    open_reset_span(1'b0);

  always @(posedge ring_rst_n)
    close_reset_span(1'b0);

  function automatic void note_status_read(int tag, logic [15:0] value);
    status_read_t read;
    if (tag < 0 || !ring_open.exists(tag))
      return;
    read.data_edge = ring_open[tag].data_edge;
    read.busy = value[1];
    read.situation = ring_open[tag].situation;
    status_reads.push_back(read);
  endfunction

  // the first rising edge of clk at or after the moment
  function automatic longint first_core_edge(realtime moment);
    longint number;
    number = longint'((moment - core_edge_time(1)) * 1000.0 / real'(total_ps)) + 1;
    if (number < 1)
      number = 1;
    while (core_edge_time(number) < moment)
      number++;
    while (number > 1 && core_edge_time(number - 1) >= moment)
      number--;
    return number;
  endfunction

  // First, last sure and last possible clk edge at which each command is busy. A culled
  // triangle of unknown issue may leave R cycles after its earliest issue, and a core reset
  // ends every command at the last edge before the core logic is reset.
  function automatic void busy_spans();
    command_record_t record;
    longint flush_to;
    longint early;
    busy_from = new[commands_transferred];
    busy_sure = new[commands_transferred];
    busy_maybe = new[commands_transferred];
    for (int j = 0; j < commands_transferred; j++) begin
      busy_from[j] = NEVER;
      busy_sure[j] = -1;
      busy_maybe[j] = -1;
      if (!records.exists(j))
        continue;
      record = records[j];
      flush_to = NEVER;
      for (int k = 0; k < core_flushes.size(); k++)
        if (core_flushes[k] + READY_CLOSE_EDGES - 1 >= record.accepted) begin
          flush_to = core_flushes[k] + READY_CLOSE_EDGES;
          break;
        end
      early = record.accepted + result_offset + 2;
      if (early > flush_to)
        early = flush_to;
      busy_from[j] = record.accepted + 2;
      case (record.fate)
        FATE_SENT: begin
          busy_sure[j] = record.closed >= 0 ? record.closed + 1 : early;
          busy_maybe[j] = record.closed >= 0 ? record.closed + 1 : flush_to;
        end
        FATE_CULLED: begin
          if (record.issue >= 0) begin
            busy_sure[j] = record.issue + result_offset + 1;
            busy_maybe[j] = busy_sure[j];
          end else begin
            busy_sure[j] = early;
            busy_maybe[j] = record.closed >= 0 ? record.closed + 1 : flush_to;
          end
        end
        FATE_LOST: begin
          busy_sure[j] = lost_sent.exists(j) ? flush_to : early;
          busy_maybe[j] = flush_to;
        end
        default: begin
          busy_sure[j] = early < cycle ? early : cycle;
          busy_maybe[j] = flush_to;
        end
      endcase
    end
  endfunction

  // A window that meets a core reset reaches back to before it, because the snapshot is held
  // through the reset, and no capture falls while the core logic is reset. Near a ring reset
  // the cleared snapshot may be read.
  function automatic void judge_status_read(status_read_t read);
    realtime span;
    realtime starts;
    realtime ends;
    realtime stop;
    longint first_edge;
    longint last_edge;
    longint low;
    longint high;
    bit zero_allowed;
    bit any_possible;
    bit all_sure;
    bit none_maybe;
    bit possible [];
    bit sure [];
    bit maybe [];
    int category;

    span = real'(HANDSHAKE_COUNT_CYCLES + 1) * RING_PERIOD_NS;
    starts = ring_edge_time(read.data_edge - HANDSHAKE_COUNT_CYCLES);
    ends = ring_edge_time(read.data_edge + 1);
    for (int k = reset_spans.size() - 1; k >= 0; k--) begin
      if (!reset_spans[k].core)
        continue;
      stop = reset_spans[k].rose < 0.0 ? ends : core_edge_time(reset_spans[k].rose_cycle + READY_OPEN_EDGES + 1) + span;
      if (stop >= starts && reset_spans[k].fell - span < starts)
        starts = reset_spans[k].fell - span;
    end
    zero_allowed = 1'b0;
    foreach (reset_spans[k]) begin
      if (reset_spans[k].core)
        continue;
      stop = reset_spans[k].rose < 0.0 ? ends : reset_spans[k].rose + real'(RING_CLEAR_CYCLES) * RING_PERIOD_NS;
      if (reset_spans[k].fell <= ends && stop >= starts)
        zero_allowed = 1'b1;
    end

    first_edge = first_core_edge(starts);
    last_edge = first_core_edge(ends) - 1;
    possible = new[last_edge - first_edge + 1];
    sure = new[last_edge - first_edge + 1];
    maybe = new[last_edge - first_edge + 1];
    foreach (possible[n]) begin
      possible[n] = 1'b1;
      sure[n] = 1'b0;
      maybe[n] = 1'b0;
    end
    foreach (reset_spans[k]) begin
      if (!reset_spans[k].core)
        continue;
      low = reset_spans[k].fell_cycle + READY_CLOSE_EDGES + 1;
      high = reset_spans[k].rose_cycle < 0 ? NEVER : reset_spans[k].rose_cycle + READY_OPEN_EDGES;
      for (longint n = low > first_edge ? low : first_edge; n <= high && n <= last_edge; n++)
        possible[n - first_edge] = 1'b0;
    end
    foreach (busy_from[j]) begin
      if (busy_from[j] > last_edge || busy_maybe[j] < first_edge)
        continue;
      low = busy_from[j] > first_edge ? busy_from[j] : first_edge;
      for (longint n = low; n <= busy_maybe[j] && n <= last_edge; n++) begin
        maybe[n - first_edge] = 1'b1;
        if (n <= busy_sure[j])
          sure[n - first_edge] = 1'b1;
      end
    end

    any_possible = 1'b0;
    all_sure = 1'b1;
    none_maybe = 1'b1;
    foreach (possible[n]) begin
      if (!possible[n])
        continue;
      any_possible = 1'b1;
      if (!sure[n])
        all_sure = 1'b0;
      if (maybe[n])
        none_maybe = 1'b0;
    end

    if (any_possible && none_maybe)
      category = BUSY_CLEAR;
    else if (any_possible && all_sure && !zero_allowed)
      category = BUSY_SET;
    else
      category = BUSY_EITHER;
    if (category == BUSY_CLEAR && read.busy !== 1'b0)
      fail($sformatf("STATUS read with its data word at ring edge %0d (%s): BUSY reads %b, the engine was idle at every clk edge from %0d to %0d",
                     read.data_edge, read.situation, read.busy, first_edge, last_edge));
    if (category == BUSY_SET && read.busy !== 1'b1)
      fail($sformatf("STATUS read with its data word at ring edge %0d (%s): BUSY reads %b, the engine was busy at every clk edge from %0d to %0d",
                     read.data_edge, read.situation, read.busy, first_edge, last_edge));

    if (!situation_set.exists(read.situation)) begin
      situations.push_back(read.situation);
      situation_set[read.situation] = 0;
      situation_clear[read.situation] = 0;
      situation_either[read.situation] = 0;
    end
    case (category)
      BUSY_SET: begin
        busy_set_reads++;
        situation_set[read.situation]++;
      end
      BUSY_CLEAR: begin
        busy_clear_reads++;
        situation_clear[read.situation]++;
      end
      default: begin
        busy_either_reads++;
        situation_either[read.situation]++;
      end
    endcase
  endfunction

  // reads are judged once the fate of every command before them is known
  function automatic void judge_status_reads();
    if (status_reads.size() == 0)
      return;
    busy_spans();
    foreach (status_reads[n])
      judge_status_read(status_reads[n]);
    status_reads.delete();
  endfunction

  function automatic void report_status_reads();
    bit required;
    judge_status_reads();
    foreach (situations[n])
      note($sformatf("STATUS BUSY, %s: %0d reads busy throughout, %0d idle throughout, %0d either", situations[n],
                     situation_set[situations[n]], situation_clear[situations[n]], situation_either[situations[n]]));
    note($sformatf("STATUS BUSY: %0d reads busy throughout, %0d idle throughout, %0d either, %0d inside the clear after a ring reset",
                   busy_set_reads, busy_clear_reads, busy_either_reads, ring_clear_reads));
    required = test_name == "backpressure" || test_name == "core_reset" || test_name == "ring_reset" || test_name == "config";
    if (required && (busy_set_reads == 0 || busy_clear_reads == 0))
      fail($sformatf("STATUS BUSY was read in %0d windows busy throughout and %0d idle throughout, each must have one",
                     busy_set_reads, busy_clear_reads));
    if (test_name == "ring_reset" && ring_clear_reads == 0)
      fail("no counter was read between a ring reset and the first round after it, with a count before the reset");
  endfunction

  // STATUS reads with a fixed data word, which draw nothing from the stimulus stream
  task automatic poll_status(string situation, int count = 2);
    logic [15:0] value;
    string saved;
    saved = status_situation;
    status_situation = situation;
    repeat (count)
      ring_read_word(STATUS, 16'hFFFF, value);
    status_situation = saved;
  endtask

  // configuration changes, as the producer and the scoreboard follow them

  function automatic bit ambiguous_outstanding();
    foreach (expected[e])
      foreach (expected[e].alternatives[a])
        if (expected[e].alternatives[a].tag != 2'(TAG_ANY))
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic void refresh_maybe_sent(Expected entry);
    command_record_t record;
    record = records[entry.index];
    record.maybe_sent = 1'b0;
    foreach (entry.alternatives[a])
      if (entry.alternatives[a].result.reason == 3'(REASON_SENT))
        record.maybe_sent = 1'b1;
    records[entry.index] = record;
  endfunction

  // a triangle that one configuration sends and the other culls is settled by the beats
  // that follow it, or, when none follow, by pausing the producer until the engine is idle
  task automatic wait_config_settled();
    int waited;
    waited = 0;
    while (ambiguous_outstanding()) begin
      if (waited == 300)
        producer_paused = 1'b1;
      if (!surely_sent_outstanding() && !pln_valid && vertex_requests.size() == 0 && command_requests.size() == 0
          && cycle - last_command_cycle > latency_for_windows() + 200 && cycle - last_transfer > 200
          && last_command_classified())
        resolve_trailing();
      step();
      waited++;
      if (waited == 100000) begin
        fail("triangles classified around a configuration change were never resolved");
        break;
      end
    end
    producer_paused = 1'b0;
  endtask

  // the core may take the new value at any point from now on
  task automatic begin_config_change(logic [2:0] value, bit two_writes = 1'b0, logic [2:0] middle = 3'd0);
    int existing;
    wait_config_settled();
    config_old = config_now;
    config_middle = middle;
    config_new = value;
    config_window = 1'b1;
    config_three = two_writes;
    config_level = 0;
    window_resolved.delete();
    foreach (expected[e]) begin
      existing = expected[e].alternatives.size();
      for (int a = 0; a < existing; a++) begin
        expected[e].alternatives[a].tag = 2'(TAG_OLD);
        if (two_writes)
          expected[e].alternatives.push_back(make_alternative(expected[e].alternatives[a].vertices,
                                                              2'(TAG_MIDDLE)));
        expected[e].alternatives.push_back(make_alternative(expected[e].alternatives[a].vertices, 2'(TAG_NEW)));
      end
      refresh_maybe_sent(expected[e]);
    end
  endtask

  // Whether a configuration can be the one sampled in [starts, ends]: the old one until the
  // bound after the first write, the first written one from its data word to the bound after
  // the second, and the last one from its data word on.
  function automatic bit tag_possible(int tag, realtime starts, realtime ends, realtime middle_from,
                                      realtime middle_until, realtime new_from, realtime old_until);
    case (tag)
      TAG_OLD: return starts < old_until;
      TAG_MIDDLE: return config_three && ends > middle_from && starts < middle_until;
      TAG_NEW: return ends > new_from;
      default: return 1'b1;
    endcase
  endfunction

  // the classifier samples the configuration in offset R - 1 of its triangle
  function automatic void close_config_window(realtime middle_from, realtime middle_until, realtime new_from,
                                              realtime old_until);
    realtime starts;
    realtime ends;
    alternative_t kept [$];
    command_record_t record;
    bit possible;
    foreach (expected[e]) begin
      record = records[expected[e].index];
      if (record.issue < 0)
        continue;
      starts = core_edge_time(record.issue + result_offset - 1);
      ends = core_edge_time(record.issue + result_offset);
      kept.delete();
      foreach (expected[e].alternatives[a])
        if (tag_possible(int'(expected[e].alternatives[a].tag), starts, ends, middle_from, middle_until, new_from,
                         old_until))
          kept.push_back(expected[e].alternatives[a]);
      expected[e].alternatives = kept;
      refresh_maybe_sent(expected[e]);
    end
    foreach (window_resolved[n]) begin
      record = records[window_resolved[n]];
      if (record.issue < 0)
        continue;
      starts = core_edge_time(record.issue + result_offset - 1);
      ends = core_edge_time(record.issue + result_offset);
      possible = 1'b0;
      for (int tag = 0; tag < 4; tag++)
        if (record.tags[tag] && tag_possible(tag, starts, ends, middle_from, middle_until, new_from, old_until))
          possible = 1'b1;
      if (!possible)
        fail($sformatf("triangle %0d was classified with a configuration (tags %b) that the core could not hold then",
                       window_resolved[n], record.tags));
    end
    window_resolved.delete();
    config_now = config_new;
    config_window = 1'b0;
    config_three = 1'b0;
  endfunction

  // before the write's data word the core has the old value, from the bound after it the new one
  function automatic void end_config_change(realtime written, realtime taken);
    close_config_window(0.0, 0.0, written, taken);
  endfunction

  task automatic wait_until(realtime moment);
    while ($realtime < moment)
      step();
  endtask

  // a STATUS read whose data word comes 13 or more ring cycles after the write's reads 0
  task automatic check_status_clear(longint data_edge);
    RingTransaction read;
    while (ring_edges + 2 < data_edge + HANDSHAKE_STATUS_CYCLES)
      ring_step();
    read = queue_packet(1'b0, STATUS, 16'(random32()));
    wait_ring(read);
    if (read.data_edge < data_edge + HANDSHAKE_STATUS_CYCLES)
      fail("bench: STATUS read too early");
    if (!read.served || read.value[0])
      fail($sformatf("STATUS reads %h %0d ring cycles after a configuration write", read.value,
                     read.data_edge - data_edge));
  endtask

  // a STATUS read whose data word comes at most 3 ring cycles after the write's reads 1, because
  // the write is taken one cycle after its data word and a round ends 3 or more cycles after it starts
  task automatic check_status_set(int gap);
    RingTransaction write;
    RingTransaction read;
    write = queue_packet(1'b1, LIMIT, 16'(ring_limit));
    repeat (gap) begin
      ring_words.push_back(16'd0);
      ring_word_tags.push_back(-1);
    end
    read = queue_packet(1'b0, STATUS, 16'd0);
    wait_ring(read);
    if (read.data_edge != write.data_edge + 2 + gap)
      fail("bench: STATUS read not placed behind the LIMIT write");
    else if (!write.served || !read.served || !read.value[0])
      fail($sformatf("STATUS reads %h %0d ring cycles after a configuration write", read.value,
                     read.data_edge - write.data_edge));
    check_status_clear(write.data_edge);
  endtask

  task automatic set_control(logic [15:0] value);
    RingTransaction write;
    bit change;
    change = value[2:0] != config_now;
    if (change)
      begin_config_change(value[2:0]);
    write = queue_packet(1'b1, CONTROL, value);
    wait_ring(write);
    if (!write.served)
      fail("ring write of CONTROL was not served");
    wait_until(ring_edge_time(write.data_edge + HANDSHAKE_USE_CYCLES));
    if (change)
      end_config_change(ring_edge_time(write.data_edge), ring_edge_time(write.data_edge + HANDSHAKE_USE_CYCLES));
    check_status_clear(write.data_edge);
  endtask

  // two CONTROL writes in consecutive packets, the second header straight after the first
  // data word: triangles may take the first value or skip it, but never go back to an older one
  task automatic set_control_twice(logic [15:0] first, logic [15:0] second);
    RingTransaction first_write;
    RingTransaction second_write;
    logic [15:0] value;
    begin_config_change(second[2:0], 1'b1, first[2:0]);
    first_write = queue_packet(1'b1, CONTROL, first);
    second_write = queue_packet(1'b1, CONTROL, second);
    wait_ring(second_write);
    if (!first_write.served || !second_write.served)
      fail("ring writes of CONTROL in consecutive packets were not both served");
    if (second_write.header_edge != first_write.data_edge + 1)
      fail("bench: the second CONTROL write did not follow the first directly");
    wait_until(ring_edge_time(second_write.data_edge + HANDSHAKE_USE_CYCLES));
    close_config_window(ring_edge_time(first_write.data_edge),
                        ring_edge_time(second_write.data_edge + HANDSHAKE_USE_CYCLES),
                        ring_edge_time(second_write.data_edge),
                        ring_edge_time(first_write.data_edge + HANDSHAKE_USE_CYCLES));
    ring_read(CONTROL, value);
    if (value != 16'(second[2:0]))
      fail($sformatf("CONTROL reads %h after writes of %h and %h", value, first, second));
    check_status_clear(second_write.data_edge);
    double_writes++;
  endtask

  // the producer follows the larger of the old and new limit until the new one has
  // governed as many commands as the old one allowed
  task automatic set_limit(logic [15:0] value);
    RingTransaction write;
    int effective;
    effective = limit_in_effect(int'(value[8:0]));
    if (effective > producer_limit)
      producer_limit = effective;
    limit_settle_at = -1;
    limit_window = 1'b1;
    write = queue_packet(1'b1, LIMIT, value);
    wait_ring(write);
    if (!write.served)
      fail("ring write of LIMIT was not served");
    wait_until(ring_edge_time(write.data_edge + HANDSHAKE_USE_CYCLES));
    core_limit = effective;
    limit_window = 1'b0;
    if (effective > 0 && effective < producer_limit) begin
      limit_target = effective;
      limit_settle_at = commands_transferred + producer_limit;
    end
    check_status_clear(write.data_edge);
  endtask

  // waiting for the engine

  task automatic wait_ports_empty();
    int waited;
    waited = 0;
    while (vertex_requests.size() > 0 || command_requests.size() > 0 || vertex_offering || command_offering) begin
      step();
      waited++;
      if (waited == 200000) begin
        fail($sformatf("the ports did not take the queued requests: %0d vertices and %0d commands left",
                       vertex_requests.size(), command_requests.size()));
        return;
      end
    end
  endtask

  // the last command is classified R - 1 cycles after its issue; with its issue unknown,
  // the queue ahead of it drains at one command per interval
  function automatic bit last_command_classified();
    command_record_t record;
    int last;
    int backlog;
    last = commands_transferred - 1;
    if (last < first_command_since_reset || !records.exists(last))
      return 1'b1;
    record = records[last];
    if (record.fate == FATE_LOST)
      return 1'b1;
    if (record.issue >= 0)
      return cycle > record.issue + result_offset + 2;
    backlog = last - oldest_open + 2;
    return cycle > record.accepted + longint'(backlog) * interval + latency_for_windows() + 20;
  endfunction

  task automatic wait_idle(int quiet = 200);
    int waited;
    int margin;
    ready_mode = READY_HIGH;
    wait_ports_empty();
    margin = (latency_for_windows() > 0 ? latency_for_windows() : 100) + quiet;
    waited = 0;
    while (surely_sent_outstanding() || pln_valid || cycle - last_command_cycle <= margin
           || !last_command_classified() || (sent_outstanding() && cycle - last_transfer <= margin)) begin
      step();
      waited++;
      if (waited == 100000) begin
        fail($sformatf("traffic did not drain: %0d triangles outstanding", expected.size()));
        break;
      end
    end
    resolve_trailing();

    // every command has been classified, so its vertex reads are over and its slots free
    rule_floor = commands_transferred;
  endtask

  task automatic check_counters(string where);
    logic [15:0] value;
    int wanted [6];
    logic [7:0] address [6];
    string name [6];
    wait_idle();
    ring_step(HANDSHAKE_COUNT_CYCLES + 3);
    wanted = '{count_sent, count_external, count_nonfinite, count_behind, count_degenerate, count_facing};
    address = '{SENT, EXTERNAL, CULLED_NONFINITE, CULLED_BEHIND, CULLED_DEGENERATE, CULLED_FACING};
    name = '{"SENT", "EXTERNAL", "CULLED_NONFINITE", "CULLED_BEHIND", "CULLED_DEGENERATE", "CULLED_FACING"};
    for (int n = 0; n < 6; n++) begin
      ring_read(address[n], value);
      if (value != 16'(wanted[n]))
        fail($sformatf("%s: counter %s reads %0d, expected %0d", where, name[n], value, wanted[n] % 65536));
    end
    note($sformatf("%s: counters sent %0d external %0d non-finite %0d behind %0d degenerate %0d facing %0d", where,
                   count_sent, count_external, count_nonfinite, count_behind, count_degenerate, count_facing));
    judge_status_reads();
  endtask

  // start and end of every run

  task automatic start_up();
    logic [15:0] value;
    int waited;
    RingTransaction after_ring_reset [3];
    longint first_served;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_value[slot] = '0;
      slot_other[slot] = '0;
      slot_written[slot] = 1'b0;
      slot_uncertain[slot] = 1'b0;
      slot_reserved[slot] = 1'b0;
      slot_last_command[slot] = -1;
    end
    for (int phase = 0; phase < 16; phase++) begin
      phase_accepted[phase] = 0;
      phase_alone[phase] = 0;
      phase_in_array[phase] = 0;
    end

    // both resets from time zero, released apart and off the clock edges; outputs are
    // judged once the resets have reached them
    core_reset_state = RESET_HELD;
    repeat (READY_CLOSE_EDGES + 1) @(posedge clk);
    checking = 1'b1;
    ring_checking = 1'b1;
    repeat (28) @(posedge clk);

    // The ring reset ends before the ring driver moves in its ring cycle, so that the words
    // of the first packet below fall in the dropped edges whatever the core period.
    if ($realtime < ring_edge_time(ring_edges) + RING_RELEASE_NS) begin
      #(ring_edge_time(ring_edges) + RING_RELEASE_NS - $realtime);
    end else begin
      @(posedge ring_clk);
      #(RING_RELEASE_NS);
    end
    ring_rst_n = 1'b1;

    // REVISION back to back from the first ring edge after the rise; the words of the
    // first packet fall in the dropped edges
    foreach (after_ring_reset[n])
      after_ring_reset[n] = queue_revision_read();
    repeat (7) @(posedge clk);
    #(RESET_FRACTION * period_ns);
    rst_n = 1'b1;
    step();

    waited = 0;
    while (!cmd_ready) begin
      step();
      waited++;
      if (waited == 400) begin
        fail("cmd_ready never rose after the first reset");
        finish_run();
      end
    end

    ring_read(SIZE, value);
    multipliers = int'(value[3:0]);
    interval = int'(value[7:4]);
    if (interval < 4 || interval > 15) begin
      fail($sformatf("SIZE reads %h, no usable issue interval", value));
      finish_run();
    end
    expected_latency = specified_latency(multipliers);
    result_offset = expected_latency - interval - 3;
    note($sformatf("SIZE: %0d multipliers, interval %0d, specified latency %0d", multipliers, interval,
                   expected_latency));
    if (expected_latency < 0) begin
      fail($sformatf("the specification gives no latency for %0d multipliers", multipliers));
      finish_run();
    end

    // the ready predictors start in the next cycle
    vtx_ready_before = vtx_ready;
    cmd_ready_before = cmd_ready;
    bank_model_valid = 1'b0;
    bank_quiet = 0;

    wait_status_clear();
    ring_read(CONTROL, value);
    ring_read(LIMIT, value);
    for (logic [7:0] address = SENT; address <= CULLED_FACING; address++) begin
      ring_read(address, value);
      if (value != 0)
        fail($sformatf("counter at address %h reads %0d after reset", address, value));
    end

    // the reads above came back behind these
    first_served = -1;
    foreach (after_ring_reset[n]) begin
      if (!after_ring_reset[n].done || after_ring_reset[n].dropped)
        continue;
      check_revision_reply(after_ring_reset[n], "after the first ring reset");
      if (first_served < 0)
        first_served = after_ring_reset[n].header_edge;
    end
    if (first_served != ring_rose_edge + RING_DROP_TO + 1)
      fail($sformatf("the first REVISION read served after the first ring reset was sampled %0d edges after the rise",
                     first_served - ring_rose_edge));
  endtask

  // content of one run

  task automatic test_workload();
    int records_run;
    int first;
    int from;
    int to;
    real per_triangle;

    ready_mode = READY_HIGH;
    first = commands_pushed;
    run_case_file("tests/cases/triangles_workload.hex", records_run);
    for (int n = 0; n < 400; n++)
      push_triangle(STYLE_LIST, KIND_NORMAL);
    wait_idle();

    // issue interval in steady state, from the first beats
    from = first + 100;
    to = first + records_run + 350;
    while (from < to && (!records.exists(from) || records[from].offered < 0))
      from++;
    while (to > from && (!records.exists(to) || records[to].offered < 0))
      to--;
    if (to - from < 100) begin
      fail("too few triangles were sent to measure the issue interval");
      per_triangle = 0.0;
    end else begin
      per_triangle = real'(records[to].offered - records[from].offered) / real'(to - from);
    end
    $display("FIGURE cycles_per_triangle %0.2f", per_triangle);
    $display("FIGURE multipliers %0d", multipliers);
    if (per_triangle > real'(interval) + 0.01)
      fail($sformatf("triangle lists run at %0.2f cycles per triangle, the specified interval is %0d", per_triangle,
                     interval));

    latency_sweep();
    $display("FIGURE latency_cycles %0d", measured_latency);
    check_counters("workload");
  endtask

  function automatic longint cycle_at_phase(int phase, int ahead);
    longint at;
    at = cycle + ahead;
    while (int'((at - phase_origin) % interval) != phase)
      at++;
    return at;
  endfunction

  // uncontended triangles at every frame phase, alone and behind one in the array
  task automatic latency_sweep();
    longint first_at;
    longint second_at;
    int missing;
    for (int round = 0; round < 4; round++) begin
      for (int phase = 0; phase < interval; phase++) begin
        if (phase_alone[phase] > 0 && phase_in_array[phase] > 0)
          continue;
        wait_idle(20);
        push_triangle(STYLE_LIST, KIND_NORMAL, cycle_at_phase(phase, 6 + round));
        wait_idle(20);
        first_at = cycle_at_phase(random_below(interval), 6);
        second_at = first_at + interval + 3;
        while (int'((second_at - phase_origin) % interval) != phase)
          second_at++;
        second_at += round;
        push_triangle(STYLE_LIST, KIND_NORMAL, first_at);
        push_triangle(STYLE_LIST, KIND_NORMAL, second_at);
      end
    end
    wait_idle(20);

    missing = 0;
    for (int phase = 0; phase < interval; phase++) begin
      note($sformatf("frame phase %0d: %0d commands accepted, latency checked on %0d alone and %0d behind another",
                     phase, phase_accepted[phase], phase_alone[phase], phase_in_array[phase]));
      if (phase_accepted[phase] > 0 && (phase_alone[phase] == 0 || phase_in_array[phase] == 0))
        missing++;
    end
    if (missing > 0)
      fail($sformatf("latency not checked at %0d frame phases that accept commands", missing));
    if (latency_checks == 0)
      fail("no uncontended triangle was seen, so the latency was never checked");
  endtask

  task automatic test_backpressure();
    int modes [6];
    int percents [6];
    modes = '{READY_TOGGLE, READY_TWO_IN_THREE, READY_RANDOM, READY_RANDOM, READY_BURSTS, READY_RANDOM};
    percents = '{50, 50, 50, 85, 50, 20};
    prefill_slots();
    vertex_gap_percent = 25;
    command_gap_percent = 25;
    foreach (modes[m]) begin
      ready_mode = modes[m];
      ready_percent = percents[m];
      for (int n = 0; n < 220; n++)
        push_triangle(STYLE_MIXED, KIND_MIXED);
    end
    vertex_gap_percent = 0;
    command_gap_percent = 0;
    busy_segments();
    busy_sweep();
    check_counters("back-pressure");
  endtask

  // STATUS BUSY under a pln_ready stall, after the drain, in a stream of culled triangles and
  // with a lone triangle's third beat left in the port register
  task automatic busy_segments();
    logic [2:0][127:0] content;
    setup_result_t probe;
    RingTransaction read;
    int waited;

    wait_idle();
    ready_mode = READY_LOW;
    for (int n = 0; n < 60; n++)
      push_triangle(STYLE_LIST, KIND_NORMAL);
    wait_ports_empty();
    ring_step(HANDSHAKE_COUNT_CYCLES + 3);
    poll_status("pln_ready low, plane buffer holding triangles", 3);
    wait_idle();
    ring_step(HANDSHAKE_COUNT_CYCLES + 2);
    poll_status("drained", 3);

    for (int n = 0; n < 150; n++) begin
      push_triangle(STYLE_LIST, KIND_DEGENERATE);
      if (n >= 40 && n % 20 == 0) begin
        read = queue_packet(1'b0, STATUS, 16'hFFFF);
        read.situation = "culled triangles alone";
      end
    end
    wait_idle();
    ring_step(HANDSHAKE_COUNT_CYCLES + 2);
    poll_status("after the culled triangles");

    // the first two beats are taken once the FIFO holds the other two, then pln_ready stays low
    ready_mode = READY_LOW;
    do begin
      content = source.make_triangle(KIND_NORMAL);
      probe = setup_triangle(content, config_now[1:0], config_now[2]);
    end while (probe.reason != 3'(REASON_SENT));
    push_content(content);
    waited = 0;
    while (!pln_valid && waited < 1000) begin
      step();
      waited++;
    end
    if (!pln_valid)
      fail("bench: the lone triangle offered no beat");
    step(8);
    ready_beats = 2;
    ready_mode = READY_COUNTED;
    while (ready_beats > 0)
      step();
    ring_step(HANDSHAKE_COUNT_CYCLES + 3);
    poll_status("third beat in the port register");
    if (current_beat != 2 || !pln_valid)
      fail("bench: the lone triangle's third beat was not left in the port register");
    wait_idle();
    ring_step(HANDSHAKE_COUNT_CYCLES + 2);
    poll_status("after the third beat");
  endtask

  // BUSY from the transfer on: a lone sent triangle, transferred in frame phase 0 so that it
  // waits I cycles for its issue, is moved one core cycle at a time against the snapshot that
  // one STATUS read returns

  localparam int ROUND_CYCLES = 6;
  localparam int HALF_ROUND_CYCLES = 3;
  localparam int CAPTURE_EDGES = 3;

  // Where a round of six ring cycles is close to a whole number of frames, the snapshots
  // fall in a few frame phases only. Offsets that need another phase are left after this
  // many rounds.
  localparam int SWEEP_ROUNDS = 64;

  // A ring edge at which a handshake round ends, from STATUS bit 0 after a LIMIT write of
  // the value it holds. The bit clears at the end of the first round that starts two or more
  // edges after the write's data word. Reads fall on every second edge, so a second pass on
  // edges of the other parity fixes the edge.
  task automatic find_round_end(output longint round_end);
    RingTransaction write;
    RingTransaction reads [6];
    longint cleared [2];
    longint written;
    int agreeing;
    for (int pass = 0; pass < 2; pass++) begin
      ring_step();
      if (ring_words.size() > 0) begin
        fail("bench: the ring was not idle for the round search");
        round_end = -1;
        return;
      end
      written = ring_edges + 2;
      write = queue_packet(1'b1, LIMIT, 16'(ring_limit));
      if (pass == 1 && (written + 2 - cleared[0]) % 2 == 0) begin
        ring_words.push_back(16'd0);
        ring_word_tags.push_back(-1);
      end
      foreach (reads[n]) begin
        reads[n] = queue_packet(1'b0, STATUS, 16'hFFFF);
        reads[n].situation = "round search";
      end
      wait_ring(reads[5]);
      if (write.data_edge != written || !write.served)
        fail("bench: the LIMIT write of the round search was not placed");
      cleared[pass] = -1;
      foreach (reads[n])
        if (cleared[pass] < 0 && reads[n].served && !reads[n].value[0])
          cleared[pass] = reads[n].data_edge;
      if (!reads[0].served || !reads[0].value[0] || cleared[pass] < 0) begin
        fail($sformatf("STATUS bit 0 after a LIMIT write read %b at ring edge %0d and cleared at %0d", reads[0].value[0],
                       reads[0].data_edge - written, cleared[pass] - written));
        round_end = -1;
        return;
      end
    end

    // the end is at the first clear read or the edge before it, in both passes
    agreeing = 0;
    round_end = -1;
    for (longint candidate = cleared[1] - 1; candidate <= cleared[1]; candidate++)
      for (longint other = cleared[0] - 1; other <= cleared[0]; other++)
        if ((candidate - other) % ROUND_CYCLES == 0) begin
          agreeing++;
          round_end = candidate;
        end
    if (agreeing != 1) begin
      fail($sformatf("STATUS bit 0 cleared at ring edges %0d and %0d, which no single round of %0d edges explains",
                     cleared[0], cleared[1], ROUND_CYCLES));
      round_end = -1;
    end
  endtask

  task automatic busy_sweep();
    logic [2:0][127:0] content;
    setup_result_t probe;
    logic [26:0] slots;
    longint round_end;
    longint request_edge;
    longint capture;
    longint transfer_at;
    longint previous_closed;
    int planned;
    int first_offset;
    int last_offset;
    int offsets [$];
    int chosen;
    int offset;
    int index;
    int waited;
    int rounds;
    int lifetime;
    int count;
    int placed;
    int in_wait;
    bit read_busy;
    RingTransaction read;

    wait_idle();
    do begin
      content = source.make_triangle(KIND_NORMAL);
      probe = setup_triangle(content, config_now[1:0], config_now[2]);
    end while (probe.reason != 3'(REASON_SENT));
    push_content(content);
    wait_idle(20);
    slots = records[commands_transferred - 1].slots;
    previous_closed = records[commands_transferred - 1].closed;
    find_round_end(round_end);
    if (round_end < 0)
      return;

    // transfer offsets before the capture, two beyond the command's life at each end
    planned = expected_latency + 2;
    first_offset = -1;
    last_offset = planned + 3;
    for (int n = first_offset; n <= last_offset; n++)
      offsets.push_back(n);
    count = 0;
    placed = 0;
    in_wait = 0;
    lifetime = -1;

    while (offsets.size() > 0) begin
      // The request of a round rises three ring edges before its end, and the core captures
      // at its third edge after that. A round whose request edge meets a core edge is skipped.
      // The first round that captures after the last command has ended is taken, with the
      // largest offset left whose transfer falls in frame phase 0 after that end.
      chosen = -1;
      rounds = 0;
      while (chosen < 0 && rounds < SWEEP_ROUNDS) begin
        round_end += ROUND_CYCLES;
        if (ring_edge_time(round_end - 2) <= $realtime)
          continue;
        request_edge = round_end - HALF_ROUND_CYCLES;
        capture = first_core_edge(ring_edge_time(request_edge));
        if (core_edge_time(capture) - ring_edge_time(request_edge) < 0.001
            || ring_edge_time(request_edge) - core_edge_time(capture - 1) < 0.001)
          continue;
        capture += CAPTURE_EDGES - 1;
        if (capture < previous_closed + 2)
          continue;
        rounds++;
        foreach (offsets[n]) begin
          transfer_at = capture - offsets[n];
          if (transfer_at < cycle + 4 || transfer_at < previous_closed + 3 || frame_phase(transfer_at) != 0)
            continue;
          if (chosen < 0 || offsets[n] > offsets[chosen])
            chosen = n;
        end
      end
      if (chosen < 0)
        break;
      offset = offsets[chosen];
      offsets.delete(chosen);
      transfer_at = capture - offset;

      index = commands_transferred;
      push_indexed(int'(slots[8:0]), int'(slots[17:9]), int'(slots[26:18]), transfer_at);
      while (ring_edges < round_end - 1)
        ring_step();
      if (ring_edges != round_end - 1 || ring_words.size() > 0) begin
        fail("bench: the STATUS read of the busy sweep could not be placed");
        return;
      end
      read = queue_packet(1'b0, STATUS, 16'hFFFF);
      read.situation = "one command swept across a snapshot";
      wait_ring(read);
      if (read.data_edge != round_end + 1) begin
        fail("bench: the STATUS read of the busy sweep was not sampled at its planned edge");
        return;
      end

      waited = 0;
      while (!records.exists(index) || records[index].closed < 0) begin
        step();
        waited++;
        if (waited == 2000) begin
          fail($sformatf("busy sweep: command %0d sent no third beat", index));
          return;
        end
      end
      if (records[index].accepted != transfer_at)
        fail($sformatf("busy sweep: command %0d was transferred in cycle %0d, planned in %0d", index,
                       records[index].accepted, transfer_at));
      previous_closed = records[index].closed;

      // Busy from the edge after the transfer to the edge of the third beat's transfer. A
      // synchronizer that goes metastable may move the capture one core edge later, so the
      // first and the last offset of the span may read either value.
      lifetime = int'(records[index].closed - records[index].accepted);
      read_busy = read.value[1];
      placed++;
      if (read_busy)
        count++;
      if (offset >= 2 && offset <= interval + 1)
        in_wait++;
      if (offset >= 2 && offset <= lifetime && !read_busy)
        fail($sformatf("busy sweep: BUSY reads 0 in the snapshot taken %0d core cycles after the transfer, %0d before the third beat",
                       offset - 1, lifetime + 1 - offset));
      if (offset <= 0 && read_busy)
        fail($sformatf("busy sweep: BUSY reads 1 in the snapshot taken %0d core cycles before the transfer", 1 - offset));
      if (offset >= lifetime + 2 && read_busy)
        fail($sformatf("busy sweep: BUSY reads 1 in the snapshot taken %0d core cycles after the third beat",
                       offset - lifetime - 1));
    end

    note($sformatf("busy sweep: BUSY read 1 at %0d of %0d transfer offsets (%0d to %0d), the command lived %0d cycles, %0d offsets left",
                   count, placed, first_offset, last_offset, lifetime, offsets.size()));
    if (in_wait == 0)
      fail("busy sweep: no snapshot fell between a transfer and its issue");
    else if (offsets.size() == 0 && (count < lifetime - 1 || count > lifetime + 1))
      fail($sformatf("busy sweep: BUSY read 1 at %0d offsets of the transfer, the command lived %0d cycles", count,
                     lifetime));
  endtask

  // special values and every cull reason

  localparam int SPECIAL_TRIANGLES = 37;

  task automatic push_content(logic [2:0][127:0] content, longint not_before = 0);
    int slots [3];
    int waited;
    wait_for_room();
    for (int i = 0; i < 3; i++) begin
      slots[i] = take_free_slot();
      waited = 0;
      while (slots[i] < 0) begin
        step();
        waited++;
        if (waited == 200000) begin
          fail("producer found no free slot");
          finish_run();
        end
        slots[i] = take_free_slot();
      end
      push_vertex(slots[i], content[i]);
    end
    push_command(slots[0], slots[1], slots[2], not_before);
  endtask

  task automatic test_special();
    setup_result_t probe;
    int reasons [5];
    int negative_before;
    logic [2:0] settings [8];

    // the bench's own reference must cull the reciprocal underflow case
    probe = setup_triangle(source.special_triangle(0), 2'd0, 1'b0);
    if (probe.reason != 3'(REASON_NONFINITE) || probe.r[30:0] != 0 || probe.det[30:23] == 8'hFF)
      fail($sformatf("bench reference: the reciprocal underflow case gives det %h r %h, %s", probe.det, probe.r,
                     reason_name(int'(probe.reason))));
    probe = setup_triangle(source.special_triangle(32), 2'd0, 1'b0);
    if (probe.reason != 3'(REASON_NONFINITE) || probe.beats[2][95:64] != 32'h7F80_0000)
      fail($sformatf("bench reference: the 1/w overflow case gives wa %h, %s", probe.beats[2][95:64],
                     reason_name(int'(probe.reason))));
    probe = setup_triangle(source.special_triangle(33), 2'd0, 1'b0);
    if (probe.det != 32'hBF80_0000 || probe.beats[1][31:0] != 32'h8000_0000
        || probe.beats[0] != {32'h8000_0000, 32'h3F80_0000, 32'h8000_0000, 32'h3F80_0000, 32'h8000_0000,
                              32'h3F80_0000, 32'hBF80_0000, 32'hBF80_0000})
      fail($sformatf("bench reference: the unit triangle of det -1 gives det %h and edge planes %h %h", probe.det,
                     probe.beats[0], probe.beats[1][31:0]));
    reasons = '{0, 0, 0, 0, 0};
    for (int n = 0; n < SPECIAL_TRIANGLES; n++) begin
      probe = setup_triangle(source.special_triangle(n), 2'd3, 1'b0);
      reasons[probe.reason]++;
    end
    for (int reason = 1; reason < 5; reason++)
      if (reason != REASON_FACING && reasons[reason] == 0)
        fail($sformatf("bench: no special triangle is culled as %s", reason_name(reason)));

    settings = '{3'b000, 3'b001, 3'b010, 3'b011, 3'b100, 3'b101, 3'b110, 3'b111};
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    foreach (settings[s]) begin
      negative_before = edge_sign_negative;
      set_control(16'(settings[s]));
      for (int n = 0; n < SPECIAL_TRIANGLES; n++)
        push_content(source.special_triangle(n));
      for (int n = 0; n < 16; n++)
        push_triangle(STYLE_LIST, n % 2 == 0 ? KIND_NORMAL : KIND_EXTERNAL);
      for (int n = 0; n < 16; n++)
        push_triangle(STYLE_MIXED, KIND_RANDOM_BITS);
      check_counters($sformatf("special values, cull mode %0d winding %0d", settings[s][1:0], settings[s][2]));
      if ((settings[s] == 3'b000 || settings[s] == 3'b101) && edge_sign_negative == negative_before)
        fail($sformatf("no triangle of det < 0 had its edge signs checked with cull mode %0d winding %0d",
                       settings[s][1:0], settings[s][2]));
      ready_mode = READY_RANDOM;
    end
    if (count_facing == 0 || count_nonfinite == 0 || count_behind == 0 || count_degenerate == 0 || count_external == 0)
      fail("the special-value run missed a cull reason or the external flag");
  endtask

  // background traffic for the reset and configuration runs

  bit traffic_on = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_kind = KIND_MIXED;

  task automatic start_traffic(int kind);
    traffic_kind = kind;
    traffic_on = 1'b1;
    traffic_running = 1'b1;
    fork
      begin
        while (traffic_on)
          push_triangle(STYLE_MIXED, traffic_kind);
        traffic_running = 1'b0;
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running)
      step();
  endtask

  // a command offered, and vertices queued deep enough that vtx_valid is still held
  // after the transfers of the cycles before the ready flops close
  task automatic top_up_vertices();
    int slot;
    vertex_request_t request;
    while (vertex_requests.size() < 4 * READY_CLOSE_EDGES) begin
      slot = random_below(SLOTS);
      while (!slot_written[slot] || slot_reserved[slot] || slot_uncertain[slot])
        slot = random_below(SLOTS);

      // rewriting a slot with the value it holds cannot change what a command reads
      request.slot = 9'(slot);
      request.data = slot_value[slot];
      request.not_before = 0;
      request.previous_user = -1;
      vertex_requests.push_back(request);
      vertices_pushed++;
    end
  endtask

  // the producer pauses until its vertices are in, so that the commands queued behind are
  // all ready to offer; then spare commands and vertices keep both valids held across the
  // cycles before the ready flops close and into the first cycles after the reset
  task automatic hold_both_ports();
    int named [3];
    int waited;
    producer_paused = 1'b1;
    waited = 0;
    while (vertex_requests.size() > 0 || vertex_offering) begin
      step();
      waited++;
      if (waited == 2000) begin
        fail("bench: the vertex requests did not drain before a reset");
        return;
      end
    end
    while (command_requests.size() < 3 * READY_CLOSE_EDGES) begin
      for (int i = 0; i < 3; i++) begin
        named[i] = random_below(SLOTS);
        while (!slot_written[named[i]] || slot_reserved[named[i]])
          named[i] = random_below(SLOTS);
      end
      push_command(named[0], named[1], named[2]);
    end
    top_up_vertices();
  endtask

  task automatic core_reset_pulse(int hold_cycles, bit probe_ring, logic [15:0] sent_before = 16'hFFFF);
    logic [15:0] value;
    logic [15:0] again;
    RingTransaction transaction;
    RingTransaction revision;
    RingTransaction status;
    longint fell;
    #(period_ns * (0.05 + 0.003 * random_below(100)));
    rst_n = 1'b0;
    fell = cycle;
    if (probe_ring) begin
      // the ring node keeps its registers and its last snapshot of the counters and BUSY
      revision = queue_revision_read();
      status = queue_packet(1'b0, STATUS, 16'hFFFF);
      status.situation = "during a core reset";
      ring_read(CONTROL, value);
      check_revision_reply(revision, "during a core reset");
      if (value != 16'(ring_control))
        fail($sformatf("CONTROL read during a core reset gave %h, expected %h", value, ring_control));
      if (sent_before != 16'hFFFF) begin
        ring_read(SENT, value);
        ring_step(HANDSHAKE_COUNT_CYCLES + 3);
        ring_read(SENT, again);
        if (value < sent_before || again != value)
          fail($sformatf("SENT read during a core reset gave %0d and then %0d, the last read before it %0d", value,
                         again, sent_before));
      end
    end
    while (cycle - fell < hold_cycles)
      step();
    #(period_ns * (0.05 + 0.003 * random_below(100)));
    rst_n = 1'b1;
    // an access on the ring in its first cycle after the core reset ends
    transaction = queue_packet(1'b0, CONTROL, 16'(random32()));
    revision = queue_revision_read();
    wait_ring(transaction);
    if (!transaction.served || transaction.value != 16'(ring_control))
      fail($sformatf("ring read just after a core reset: served %0d value %h, expected %h", transaction.served,
                     transaction.value, ring_control));
    wait_ring(revision);
    check_revision_reply(revision, "just after a core reset");
    while (core_reset_state != RESET_RUNNING)
      step();
    producer_paused = 1'b0;
    note($sformatf("core reset %0d: held %0d cycles, %0d triangles lost", core_resets, hold_cycles, triangles_lost));
  endtask

  // the cycle, after the given one, in which an issued triangle is classified (offset R - 1)
  function automatic longint classified_after(longint after);
    for (int j = first_command_since_reset; j < commands_transferred; j++)
      if (records.exists(j) && records[j].fate != FATE_LOST && records[j].issue >= 0
          && records[j].issue + result_offset - 1 > after)
        return records[j].issue + result_offset - 1;
    return -1;
  endfunction

  task automatic test_core_reset();
    logic [15:0] first_read;
    logic [15:0] second_read;
    longint classified;
    prefill_slots();
    set_control(16'h0001);
    require_first_transfers = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    start_traffic(KIND_MIXED);

    // in full traffic
    step(600);
    poll_status("traffic");
    hold_both_ports();
    core_reset_pulse(12, 1'b1);
    step(500);

    // during a pln_ready stall, once the plane buffer is full and nothing more is classified;
    // the queue ahead can take up to LIMIT intervals to reach that point
    ready_mode = READY_LOW;
    step(600);
    ring_read(SENT, first_read);
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_step(HANDSHAKE_COUNT_CYCLES + 3);
      ring_read(SENT, second_read);
      if (second_read == first_read)
        break;
      first_read = second_read;
    end
    if (first_read != second_read)
      fail($sformatf("SENT still moving (%0d) long after pln_ready was held low", second_read));
    hold_both_ports();
    core_reset_pulse(90, 1'b1, second_read);
    step(150);
    ready_mode = READY_RANDOM;
    step(600);

    // a short reset with pln_ready high, and one straight after
    ready_mode = READY_HIGH;
    hold_both_ports();
    core_reset_pulse(3, 1'b0);
    step(40);
    hold_both_ports();
    core_reset_pulse(8, 1'b1);
    step(400);

    // resets of one cycle, each in the cycle in which a triangle is classified
    require_first_transfers = 1'b0;
    for (int n = 0; n < 4; n++) begin
      classified = classified_after(cycle + READY_CLOSE_EDGES + 2);
      if (classified < 0) begin
        fail("bench: no triangle with a known issue cycle to time a short reset on");
        break;
      end
      while (cycle < classified - READY_CLOSE_EDGES)
        step();
      core_reset_pulse(1, 1'b0);
      step(300);
    end
    require_first_transfers = 1'b1;

    stop_traffic();
    check_counters("after core resets");
    if (first_cycle_vertices < 4 || first_cycle_commands < 4)
      fail($sformatf("first-cycle transfers after reset: %0d vertices and %0d commands, 4 of each expected",
                     first_cycle_vertices, first_cycle_commands));
    note($sformatf("first-cycle transfers after core resets: %0d vertices, %0d commands, %0d beats",
                   first_cycle_vertices, first_cycle_commands, first_cycle_beats));

    // a reset in traffic with nothing sent after it, then one with the engine idle, each read
    // once the window has left the reset
    require_first_transfers = 1'b0;
    ready_mode = READY_RANDOM;
    start_traffic(KIND_MIXED);
    step(400);
    stop_traffic();
    wait_ports_empty();
    core_reset_pulse(20, 1'b1);
    ring_step(2 * HANDSHAKE_COUNT_CYCLES + 4);
    poll_status("after a core reset, nothing sent");
    wait_idle();
    poll_status("idle");
    core_reset_pulse(20, 1'b1);
    ring_step(2 * HANDSHAKE_COUNT_CYCLES + 4);
    poll_status("idle after a core reset");
    check_counters("after core resets with nothing sent after them");
  endtask

  localparam int FIRST_CONTROL = 0;
  localparam int FIRST_REVISION = 1;
  localparam int FIRST_COUNTERS = 2;

  task automatic ring_reset_pulse(int hold_edges, int first_read);
    RingTransaction during;
    RingTransaction early;
    RingTransaction first;
    RingTransaction control;
    RingTransaction revision;
    RingTransaction second;
    RingTransaction status;
    RingTransaction counter;
    RingTransaction cleared;
    logic [15:0] sent_before;
    int commands_before;
    int polls;
    realtime fell;
    if (first_read == FIRST_COUNTERS)
      ring_read_word(SENT, 16'hFFFF, sent_before);
    begin_config_change(3'b000);
    if (DEFAULT_LIMIT > producer_limit)
      producer_limit = DEFAULT_LIMIT;
    limit_settle_at = -1;
    limit_window = 1'b1;

    // both pin changes fall in the middle of a ring cycle
    ring_step();
    #(0.2 + 0.01 * random_below(80));
    ring_rst_n = 1'b0;
    fell = $realtime;
    commands_before = commands_transferred;
    ring_step(3);
    during = queue_packet(1'b0, CONTROL, 16'(random32()));
    ring_step(hold_edges);
    #(0.01 * random_below(40));
    ring_rst_n = 1'b1;

    // from the first edge after the rise: two words dropped, then the first word taken,
    // a read of CONTROL, of REVISION or of SENT and STATUS, both served before the first
    // round after the reset can end
    early = queue_packet(1'b0, CONTROL, 16'(random32()));
    if (first_read == FIRST_COUNTERS) begin
      counter = queue_packet(1'b0, SENT, 16'hFFFF);
      cleared = queue_packet(1'b0, STATUS, 16'hFFFF);
      cleared.situation = "first packets after a ring reset";
      first = counter;
    end
    if (first_read == FIRST_REVISION) begin
      revision = queue_revision_read();
      control = queue_packet(1'b0, CONTROL, 16'(random32()));
      first = revision;
    end else begin
      control = queue_packet(1'b0, CONTROL, 16'(random32()));
      revision = queue_revision_read();
      if (first_read == FIRST_CONTROL)
        first = control;
    end
    second = queue_packet(1'b0, LIMIT, 16'(random32()));
    wait_ring(second);
    if (!during.done || during.served)
      fail("a ring packet sent during the ring reset was not dropped");
    if (early.header_edge != ring_rose_edge + 1 || !early.dropped)
      fail($sformatf("the packet sampled at the first and second edges after the ring reset was %s",
                     early.dropped ? "dropped but not timed as planned" : "not dropped"));
    if (first.header_edge != ring_rose_edge + RING_DROP_TO + 1 || !first.served)
      fail($sformatf("the packet sampled from the third edge after the ring reset: edge %0d, served %0d",
                     first.header_edge - ring_rose_edge, first.served));
    if (!control.served || control.value != 16'd0)
      fail($sformatf("CONTROL read after the ring reset: served %0d value %h", control.served, control.value));
    check_revision_reply(revision, "after a ring reset");
    if (!second.served || second.value != 16'(DEFAULT_LIMIT))
      fail($sformatf("LIMIT read after the ring reset gave %h", second.value));
    if (traffic_on && commands_transferred == commands_before)
      fail("no command was accepted while the ring was in reset");

    // the snapshot is cleared, so counters and BUSY read 0 until the first round ends
    if (first_read == FIRST_COUNTERS) begin
      if (cleared.header_edge != counter.data_edge + 1)
        fail("bench: the STATUS read did not follow the SENT read directly");
      if (!counter.served || !cleared.served || counter.value != 16'd0 || cleared.value != 16'h0001)
        fail($sformatf("SENT and STATUS as the first packets after a ring reset read %h and %h, expected 0000 and 0001 (SENT was %0d before)",
                       counter.value, cleared.value, sent_before));
      if (sent_before != 16'd0)
        ring_clear_reads++;
    end

    // the core keeps its configuration until the first round after the reset
    polls = 0;
    status = queue_packet(1'b0, STATUS, 16'(random32()));
    wait_ring(status);
    while (status.value[0] && polls < 40) begin
      status = queue_packet(1'b0, STATUS, 16'(random32()));
      wait_ring(status);
      polls++;
    end
    if (status.value[0])
      fail("STATUS bit 0 stayed 1 after a ring reset");
    end_config_change(fell, ring_edge_time(status.data_edge + 1));
    core_limit = DEFAULT_LIMIT;
    limit_window = 1'b0;
    note($sformatf("ring reset %0d: %0d commands accepted meanwhile, STATUS clear after %0d reads", ring_resets,
                   commands_transferred - commands_before, polls + 1));
  endtask

  task automatic test_ring_reset();
    logic [15:0] value;
    prefill_slots();
    set_control(16'h0005);
    set_limit(16'd100);
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    start_traffic(KIND_MIXED);

    step(500);
    poll_status("traffic");
    ring_reset_pulse(6, FIRST_CONTROL);
    ring_read(LIMIT, value);
    if (value != 16'(DEFAULT_LIMIT))
      fail($sformatf("LIMIT reads %0d after a ring reset", value));
    ring_read(CONTROL, value);
    if (value != 16'd0)
      fail($sformatf("CONTROL reads %h after a ring reset", value));
    step(500);

    set_control(16'h0003);
    step(300);
    ready_mode = READY_LOW;
    step(700);
    poll_status("pln_ready low");
    ring_reset_pulse(9, FIRST_REVISION);
    step(100);
    ready_mode = READY_RANDOM;
    step(600);

    // counters and STATUS as the first packets after a ring reset, in traffic and idle
    ring_reset_pulse(7, FIRST_COUNTERS);
    step(300);
    poll_status("traffic");
    stop_traffic();
    wait_idle();
    poll_status("idle");
    ring_reset_pulse(5, FIRST_COUNTERS);
    ring_step(HANDSHAKE_COUNT_CYCLES + RING_CLEAR_CYCLES);
    poll_status("idle after a ring reset");
    check_counters("after ring resets");
  endtask

  task automatic test_config();
    logic [15:0] value;
    logic [15:0] previous;
    RingTransaction transaction;
    logic [2:0] settings [7];
    logic [15:0] revision_writes [4];
    int start;

    revision_writes = '{~REVISION_VALUE, 16'hFFFF, 16'h0000, REVISION_VALUE + 16'h0001};

    // register map
    ring_read(8'h0B, value);
    ring_read(8'h0F, value);
    ring_read(8'h10, value);
    ring_read(8'h7F, value);
    ring_read(8'h80, value);
    ring_read(8'hFF, value);
    ring_write(8'h20, 16'hFFFF);
    ring_read(8'h20, value);
    ring_write(8'h0B, 16'hFFFF);
    ring_read_word(8'h0B, ~REVISION_VALUE, value);

    // REVISION ignores writes, which reach neither STATUS nor the configuration
    check_revision("before any write");
    foreach (revision_writes[n]) begin
      ring_write(REVISION, revision_writes[n]);
      ring_read_word(STATUS, 16'hFFFF, value);
      if (value != 16'd0)
        fail($sformatf("STATUS reads %h after a write of %h to REVISION", value, revision_writes[n]));
      check_revision($sformatf("after a write of %h to it", revision_writes[n]));
    end
    ring_read_word(CONTROL, 16'hFFFF, value);
    ring_read_word(LIMIT, 16'hFFFF, value);

    ring_write(SENT, 16'h1234);
    ring_write(SIZE, 16'h0000);
    ring_write(STATUS, 16'hFFFF);
    ring_read(SENT, value);
    if (value != 0)
      fail($sformatf("SENT reads %0d after a write to it", value));
    ring_read(SIZE, value);
    ring_read(STATUS, value);
    set_limit(16'hFE00 | 16'(DEFAULT_LIMIT));
    ring_read(LIMIT, value);
    set_control(16'hFFF8);
    ring_read(CONTROL, value);

    // STATUS straight after a write, at every point of the handshake round
    for (int gap = 0; gap < 2; gap++)
      for (int shift = 0; shift < 8; shift++) begin
        ring_step(shift);
        check_status_set(gap);
      end

    // packets for engines further down the ring pass with their hop count decreased
    for (int hops = 1; hops < 32; hops += 5) begin
      transaction = queue_packet(1'b1, CONTROL, 16'h0003, hops);
      wait_ring(transaction);
      if (transaction.served)
        fail($sformatf("a packet with hop count %0d was served", hops));
    end
    transaction = queue_packet(1'b1, CONTROL, 16'h0003, 0, 1'b1);
    wait_ring(transaction);
    if (transaction.served)
      fail("a packet already done was served again");
    for (int n = 0; n < 12; n++) begin
      ring_words.push_back(16'(random32()) & 16'h7FFF);
      ring_word_tags.push_back(-1);
    end
    transaction = queue_packet(1'b0, LIMIT, 16'hFFFF, 3);
    transaction = queue_packet(1'b0, CONTROL, 16'h8000);
    wait_ring(transaction);
    ring_read(CONTROL, value);

    // cull mode and winding changed in mid-traffic
    prefill_slots();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    start_traffic(KIND_MIXED);
    settings = '{3'b001, 3'b010, 3'b011, 3'b101, 3'b110, 3'b100, 3'b000};
    previous = 0;
    foreach (settings[s]) begin
      step(300);
      set_control(16'(settings[s]));
      ring_read(SENT, value);
      if (value < previous)
        fail($sformatf("SENT went down from %0d to %0d", previous, value));
      previous = value;
    end

    // outstanding-command limit changed in mid-traffic
    set_limit(16'd40);
    step(500);
    set_limit(16'd8);
    step(500);
    set_limit(16'd169);
    step(500);
    stop_traffic();
    wait_idle();

    // with pln_ready low, the engine takes the plane buffer's triangles and N more
    for (int round = 0; round < 2; round++) begin
      set_limit(round == 0 ? 16'd40 : 16'd3);
      ready_mode = READY_LOW;
      stall_fill(limit_in_effect(round == 0 ? 40 : 3));
      ready_mode = READY_HIGH;
      wait_idle();
    end

    // a limit of 0 stops the command port
    set_limit(16'd0);
    start = commands_transferred;
    producer_depth = 10;
    for (int n = 0; n < 5; n++)
      push_sent_indexed();
    step(400);
    if (commands_transferred != start)
      fail($sformatf("%0d commands accepted with LIMIT 0", commands_transferred - start));
    set_limit(16'd169);
    producer_depth = 1;
    check_counters("after configuration changes");
  endtask

  // an indexed triangle over vertices already in place that the current mode sends
  task automatic push_sent_indexed();
    int named [3];
    setup_result_t probe;
    for (int attempt = 0; attempt < 50; attempt++) begin
      for (int i = 0; i < 3; i++)
        named[i] = random_below(SLOTS);
      if (!slot_written[named[0]] || !slot_written[named[1]] || !slot_written[named[2]])
        continue;
      if (slot_uncertain[named[0]] || slot_uncertain[named[1]] || slot_uncertain[named[2]])
        continue;
      probe = setup_triangle({slot_value[named[2]], slot_value[named[1]], slot_value[named[0]]}, config_now[1:0],
                             config_now[2]);
      if (probe.reason == 3'(REASON_SENT))
        break;
    end
    push_indexed(named[0], named[1], named[2]);
  endtask

  // pln_ready is low: count what the engine takes before cmd_ready stays low
  task automatic stall_fill(int limit);
    int start;
    int accepted;
    longint quiet_since;
    start = commands_transferred;
    producer_depth = 600;
    for (int n = 0; n < PLANE_BUFFER_TRIANGLES + STALL_EXTRA_TRIANGLES + limit + 20; n++)
      push_sent_indexed();
    quiet_since = cycle;
    accepted = 0;
    while (cycle - quiet_since < 400) begin
      step();
      if (commands_transferred - start != accepted) begin
        accepted = commands_transferred - start;
        quiet_since = cycle;
      end
    end
    if (accepted != PLANE_BUFFER_TRIANGLES + STALL_EXTRA_TRIANGLES + limit)
      fail($sformatf("with pln_ready low and LIMIT %0d the engine took %0d commands, expected %0d", limit, accepted,
                     PLANE_BUFFER_TRIANGLES + STALL_EXTRA_TRIANGLES + limit));
    else
      note($sformatf("stall with limit %0d: %0d commands taken", limit, accepted));
    producer_depth = 1;
  endtask

  task automatic test_slots();
    int first;
    int taken;
    longint quiet_since;
    first = commands_pushed;
    ready_mode = READY_LOW;
    fork
      for (int n = 0; n < 900; n++)
        push_triangle(STYLE_LIST, KIND_NORMAL);
    join_none

    // the buffer fills, then N more commands, then the producer waits on cmd_ready
    quiet_since = cycle;
    taken = 0;
    while (cycle - quiet_since < 400) begin
      step();
      if (commands_transferred - first != taken) begin
        taken = commands_transferred - first;
        quiet_since = cycle;
      end
    end
    if (taken != PLANE_BUFFER_TRIANGLES + STALL_EXTRA_TRIANGLES + DEFAULT_LIMIT)
      fail($sformatf("a triangle list with pln_ready low stopped after %0d commands, expected %0d", taken,
                     PLANE_BUFFER_TRIANGLES + STALL_EXTRA_TRIANGLES + DEFAULT_LIMIT));
    note($sformatf("triangle list stalled after %0d commands, slot pointer wrapped %0d times", taken,
                   allocation_wraps));

    ready_mode = READY_HIGH;
    step(1500);
    ready_mode = READY_LOW;
    step(1200);
    ready_mode = READY_BURSTS;
    while (commands_transferred - first < 900)
      step();
    wait_idle();
    if (allocation_wraps < 4)
      fail($sformatf("the triangle list went round the 512 slots only %0d times", allocation_wraps));
    check_counters("triangle list through all slots");
  endtask

  task automatic test_burst();
    int start;
    int longest;
    int run;
    prefill_slots();
    ready_mode = READY_HIGH;
    producer_depth = 1000;
    start = commands_transferred;
    for (int n = 0; n < 600; n++)
      push_sent_indexed();

    // cmd_valid stays high until the limit holds cmd_ready low
    longest = 0;
    run = 0;
    while (command_requests.size() > 0) begin
      step();
      if (cmd_valid && cmd_ready) begin
        run++;
        if (run > longest)
          longest = run;
      end else if (!cmd_valid) begin
        fail("bench: cmd_valid fell during the burst");
      end else begin
        run = 0;
      end
    end
    note($sformatf("burst: longest run of consecutive accepted commands %0d", longest));
    wait_idle();

    // culled triangles return their credits in their result cycle, so a mix can stall too
    prefill_slots();
    ready_mode = READY_LOW;
    producer_depth = 1;
    start_traffic(KIND_MIXED);
    step(1500);
    ready_mode = READY_TWO_IN_THREE;
    step(1500);
    stop_traffic();
    wait_idle();

    // limits above 256 act as 256
    producer_depth = 1000;
    ready_mode = READY_LOW;
    stall_fill(DEFAULT_LIMIT);
    start = commands_transferred;
    set_limit(16'd300);
    stall_fill_more(start, LARGEST_LIMIT - DEFAULT_LIMIT);
    ready_mode = READY_HIGH;
    wait_idle();
    set_limit(16'd169);
    producer_depth = 1;
    check_counters("command bursts");
  endtask

  task automatic stall_fill_more(int start, int more);
    int accepted;
    longint quiet_since;
    producer_depth = 600;
    for (int n = 0; n < more + 20; n++)
      push_sent_indexed();
    quiet_since = cycle;
    accepted = 0;
    while (cycle - quiet_since < 400) begin
      step();
      if (commands_transferred - start != accepted) begin
        accepted = commands_transferred - start;
        quiet_since = cycle;
      end
    end
    if (accepted != more)
      fail($sformatf("after raising LIMIT the stalled engine took %0d more commands, expected %0d", accepted, more));
  endtask

  // configuration transfers from the ring

  task automatic test_transfer();
    logic [15:0] pairs [8][2];
    int start;
    prefill_slots();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    start_traffic(KIND_NORMAL);

    // CONTROL written twice in a row, also back to the value it had
    pairs = '{'{16'h0001, 16'h0002}, '{16'h0006, 16'h0002}, '{16'h0001, 16'h0005}, '{16'h0002, 16'h0005},
              '{16'h0000, 16'h0006}, '{16'h0001, 16'h0006}, '{16'h0005, 16'h0001}, '{16'h0000, 16'h0001}};
    foreach (pairs[n]) begin
      step(150 + 37 * n);
      ring_step(n % 4);
      set_control_twice(pairs[n][0], pairs[n][1]);
    end
    set_control(16'h0000);
    stop_traffic();
    wait_idle();

    // a core reset alone takes the ring's LIMIT, and the queue follows it from the first
    // cycle in which cmd_ready is 1
    set_limit(16'd3);
    start_traffic(KIND_NORMAL);
    step(300);
    hold_both_ports();
    core_reset_pulse(12, 1'b1);
    step(400);
    stop_traffic();
    wait_idle();
    core_reset_pulse(5, 1'b0);
    ready_mode = READY_LOW;
    stall_fill(3);
    ready_mode = READY_HIGH;
    wait_idle();

    // with LIMIT 0, cmd_ready stays 0 after a core reset, so it never opens on the reset value
    set_limit(16'd0);
    start = commands_transferred;
    producer_depth = 10;
    for (int n = 0; n < 5; n++)
      push_sent_indexed();
    core_reset_pulse(7, 1'b0);
    for (int n = 0; n < 400; n++) begin
      step();
      if (cmd_ready)
        fail("cmd_ready is 1 after a core reset with LIMIT 0");
    end
    if (commands_transferred != start)
      fail($sformatf("%0d commands accepted after a core reset with LIMIT 0", commands_transferred - start));
    set_limit(16'd169);
    producer_depth = 1;
    check_counters("after configuration transfers");
    note($sformatf("%0d double CONTROL writes, %0d triangles classified with the first of the two values",
                   double_writes, middle_shown));
  endtask

  // plane buffer alignment: a triangle whose hold still runs when the next one is written
  task automatic test_alignment();
    longint first_at;
    longint second_at;
    int first;
    int pairs;
    int skipped;
    ready_mode = READY_HIGH;
    pairs = 0;
    skipped = 0;
    for (int phase = interval - 1; phase >= 0; phase--) begin
      for (int offset = 0; offset < interval; offset++) begin
        // the second command comes in the frame after the first one's issue, three or more
        // cycles after it and never in the phase in which cmd_ready is 0
        if (phase == interval - 3 || interval - phase + offset < 3 || offset == interval - 3) begin
          skipped++;
          continue;
        end
        wait_idle(20);
        first_at = cycle_at_phase(phase, 12);
        second_at = first_at + interval - phase + offset;
        first = commands_transferred;
        push_content(source.make_triangle(KIND_NORMAL), first_at);
        push_content(source.make_triangle(KIND_NORMAL), second_at);
        wait_idle(20);
        pairs++;
        for (int index = first; index < first + 2; index++) begin
          if (!records.exists(index) || records[index].accepted != (index == first ? first_at : second_at))
            fail($sformatf("alignment: command %0d was not transferred in its planned cycle", index));
          else if (!records[index].latency_checked)
            fail($sformatf("alignment: the latency of command %0d (frame phase %0d) was not checked", index,
                           frame_phase(records[index].accepted)));
        end
        if (records.exists(first + 1) && records[first + 1].issue != records[first].issue + interval)
          fail($sformatf("alignment: commands %0d and %0d issued %0d cycles apart", first, first + 1,
                         records[first + 1].issue - records[first].issue));
      end
    end
    note($sformatf("alignment: %0d pairs at I = %0d, %0d transfer cycles left out", pairs, interval, skipped));
    check_counters("plane buffer alignment");
  endtask

  // transfers placed by hand: a vertex write meeting a command that names its slot

  function automatic void manual_vertex(int slot, logic [127:0] data);
    vtx_valid = 1'b1;
    vtx_slot = 9'(slot);
    vtx_data = data;
    vertices_pushed++;
  endfunction

  function automatic void manual_command(int slot0, int slot1, int slot2);
    int named [3];
    named = '{slot0, slot1, slot2};
    cmd_valid = 1'b1;
    cmd_data = {5'(random32()), 9'(slot2), 9'(slot1), 9'(slot0)};
    foreach (named[i]) begin
      slot_last_command[named[i]] = commands_pushed;
      slot_reserved[named[i]] = 1'b0;
    end
    commands_pushed++;
  endfunction

  function automatic void manual_idle();
    vtx_valid = 1'b0;
    cmd_valid = 1'b0;
    vtx_slot = 9'(random32());
    vtx_data = {random32(), random32(), random32(), random32()};
    cmd_data = random32();
  endfunction

  task automatic wait_ready(bit need_vertex, bit need_command);
    int waited;
    waited = 0;
    while ((need_vertex && !vtx_ready) || (need_command && !cmd_ready)) begin
      step();
      waited++;
      if (waited == 20000) begin
        fail("vtx_ready or cmd_ready stayed low for 20000 cycles");
        finish_run();
      end
    end
  endtask

  task automatic free_target(output int slot);
    slot = take_free_slot();
    while (slot < 0) begin
      step();
      slot = take_free_slot();
    end
  endtask

  task automatic written_slot(int bank, output int slot);
    for (int attempt = 0; attempt < 10000; attempt++) begin
      slot = 2 * random_below(SLOTS / 2) + bank;
      if (slot_written[slot] && !slot_reserved[slot] && !slot_uncertain[slot])
        return;
    end
    fail($sformatf("bench: no written slot in bank %0d", bank));
    finish_run();
  endtask

  // the same cycle once more, with the new vertex read second behind a slot of its bank: the
  // triangle before reads that bank while vertices stream into it, so its write buffer still
  // holds one of them when the new vertex enters
  task automatic buffered_meeting(int bank, output bit placed);
    int streamed [$];
    int slot;
    int named [3];
    placed = 1'b0;
    wait_ready(1'b1, 1'b1);
    while (frame_phase(cycle) != interval - 2)
      step();
    for (int t = 0; t <= interval + 1; t++) begin
      if (t <= interval && vtx_ready) begin
        slot = take_free_slot(bank);
        if (slot >= 0) begin
          manual_vertex(slot, front_vertex());
          streamed.push_back(slot);
        end
      end
      if (t == 1 && cmd_ready) begin
        for (int i = 0; i < 3; i++)
          written_slot(bank, named[i]);
        manual_command(named[0], named[1], named[2]);
      end
      if (t == interval + 1 && vtx_ready && cmd_ready) begin
        slot = take_free_slot(bank);
        if (slot >= 0) begin
          written_slot(bank, named[0]);
          written_slot(random_below(2), named[2]);
          manual_vertex(slot, front_vertex());
          manual_command(named[0], slot, named[2]);
          streamed.push_back(slot);
          placed = 1'b1;
        end
      end
      step();
      manual_idle();
    end
    foreach (streamed[k])
      slot_reserved[streamed[k]] = 1'b0;
  endtask

  task automatic push_bank_triangle(int bank);
    logic [2:0][127:0] content;
    int slots [3];
    wait_for_room();
    content = source.make_triangle(KIND_NORMAL);
    for (int i = 0; i < 3; i++) begin
      slots[i] = take_free_slot(bank);
      if (slots[i] < 0) begin
        fail($sformatf("bench: no free slot in bank %0d", bank));
        finish_run();
      end
      push_vertex(slots[i], content[i]);
    end
    push_command(slots[0], slots[1], slots[2]);
  endtask

  task automatic test_hazard();
    int target;
    int other [2];
    int same_exact;
    int before_exact;
    int after_exact;
    int double_exact;
    int pattern;
    int buffered_exact;
    bit placed;
    prefill_slots();
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    wait_ports_empty();

    // the driver left the last vertex on the port, and a second transfer of it would put the
    // transfer count ahead of the producer's
    auto_drive = 1'b0;
    manual_idle();
    step();
    same_exact = 0;
    before_exact = 0;
    after_exact = 0;
    double_exact = 0;

    for (int n = 0; n < 480; n++) begin
      pattern = n % 4;
      free_target(target);
      for (int i = 0; i < 2; i++) begin
        other[i] = random_below(SLOTS);
        while (other[i] == target || slot_reserved[other[i]] || !slot_written[other[i]] || slot_uncertain[other[i]])
          other[i] = random_below(SLOTS);
      end
      case (pattern)
        0: begin
          // the same cycle: the command sees the new vertex
          wait_ready(1'b1, 1'b1);
          manual_vertex(target, front_vertex());
          manual_command(target, other[0], other[1]);
          step();
          manual_idle();
          same_exact++;
        end
        1: begin
          // one cycle before the command
          wait_ready(1'b1, 1'b0);
          manual_vertex(target, front_vertex());
          step();
          manual_idle();
          if (cmd_ready)
            before_exact++;
          wait_ready(1'b0, 1'b1);
          manual_command(other[0], target, other[1]);
          step();
          manual_idle();
        end
        2: begin
          // one cycle after the command: either vertex may be read
          wait_ready(1'b0, 1'b1);
          manual_command(other[0], other[1], target);
          step();
          manual_idle();
          if (vtx_ready) begin
            manual_vertex(target, front_vertex());
            after_exact++;
            step();
            manual_idle();
          end
        end
        default: begin
          // two writes to the slot, the second with the command
          wait_ready(1'b1, 1'b0);
          manual_vertex(target, front_vertex());
          step();
          manual_idle();
          wait_ready(1'b1, 1'b1);
          if (cycle == last_command_cycle + 2)
            double_exact++;
          manual_vertex(target, front_vertex());
          manual_command(target, target, other[0]);
          step();
          manual_idle();
        end
      endcase
      slot_reserved[target] = 1'b0;
      step(random_below(3));
    end

    // the meetings above leave a backlog of commands, and these need an empty queue
    wait_idle(20);
    ready_mode = READY_RANDOM;
    buffered_exact = 0;
    for (int n = 0; n < 40; n++) begin
      buffered_meeting(n % 2, placed);
      if (placed)
        buffered_exact++;
      step(random_below(3));
    end

    manual_idle();
    auto_drive = 1'b1;
    wait_idle();
    note($sformatf("vertex and command meetings: %0d same cycle, %0d one cycle before, %0d one cycle after, %0d double",
                   same_exact, before_exact, after_exact, double_exact));
    note($sformatf("%0d same-cycle meetings with the vertex read second from the write buffer", buffered_exact));
    if (buffered_exact < 20)
      fail("too few same-cycle meetings behind a busy write buffer");
    if (same_exact < 50 || before_exact < 50 || after_exact < 50)
      fail("too few exact meetings of a vertex write and a command naming its slot");
    if (late_writes < after_exact)
      fail("bench: writes one cycle after a command were not all seen");

    // triangle lists in one bank, whose reads find their vertices still in the write buffer
    for (int bank = 0; bank < 2; bank++) begin
      for (int n = 0; n < 60; n++)
        push_bank_triangle(bank);
      wait_idle();
    end
    check_counters("vertex and command meetings");
  endtask

  // the model's own vectors

  localparam int CASE_WIDTH = 40;
  localparam int CASE_RECORDS = 1024;

  logic [31:0] case_words [CASE_WIDTH * (CASE_RECORDS + 1)];

  task automatic run_case_file(string file, output int records_run);
    int count;
    logic [2:0][127:0] vertices;
    setup_result_t result;
    int base;
    logic [31:0] flags;
    for (int n = 0; n < CASE_WIDTH * (CASE_RECORDS + 1); n++)
      case_words[n] = 32'hDEAD_BEEF;
    $readmemh(file, case_words);
    count = int'(case_words[0]);
    records_run = 0;
    if (case_words[0] == 32'hDEAD_BEEF || count < 1 || count > CASE_RECORDS) begin
      fail($sformatf("case file %s could not be read (first word %h)", file, case_words[0]));
      return;
    end
    for (int record = 0; record < count; record++) begin
      base = CASE_WIDTH * (record + 1);
      if (case_words[base + 39] != 32'(record)) begin
        fail($sformatf("case file %s: record %0d is numbered %h", file, record, case_words[base + 39]));
        return;
      end
      for (int i = 0; i < 3; i++)
        vertices[i] = {case_words[base + 4 * i + 3], case_words[base + 4 * i + 2], case_words[base + 4 * i + 1],
                       case_words[base + 4 * i]};

      // the model and the bench reference must agree before the engine is judged
      result = setup_triangle(vertices, 2'd0, 1'b0);
      flags = case_words[base + 12];
      if (result.reason != flags[2:0] || result.external != flags[8] || result.det != case_words[base + 13]
          || result.r != case_words[base + 14])
        fail($sformatf("%s record %0d: model gives reason %0d det %h r %h, bench reference %0d %h %h", file, record,
                       flags[2:0], case_words[base + 13], case_words[base + 14], result.reason, result.det, result.r));
      for (int c = 0; c < 24; c++)
        if (result.beats[c / 8][32 * (c % 8) +: 32] != case_words[base + 15 + c]) begin
          fail($sformatf("%s record %0d: coefficient %0d is %h in the model, %h in the bench reference", file,
                         record, c, case_words[base + 15 + c], result.beats[c / 8][32 * (c % 8) +: 32]));
          break;
        end
      push_content(vertices);
      records_run++;
    end
  endtask

  task automatic test_cases();
    int records_run;
    prefill_slots();
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    run_case_file("tests/cases/triangles_special.hex", records_run);
    note($sformatf("%0d special cases", records_run));
    check_counters("model special cases, no culling");
    set_control(16'h0003);
    ready_mode = READY_RANDOM;
    run_case_file("tests/cases/triangles_special.hex", records_run);
    check_counters("model special cases, both facings culled");
    set_control(16'h0000);
    ready_mode = READY_TWO_IN_THREE;
    run_case_file("tests/cases/triangles_random.hex", records_run);
    note($sformatf("%0d random cases", records_run));
    check_counters("model random cases");
  endtask

  // run selection and the watchdog

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source.seed(seed);

    start_up();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "special": test_special();
      "cases": test_cases();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "config": test_config();
      "slots": test_slots();
      "burst": test_burst();
      "hazard": test_hazard();
      "transfer": test_transfer();
      "alignment": test_alignment();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (triangles_checked == 0)
      fail("no triangle was checked");
    report_status_reads();
    note($sformatf("%0d triangles checked, %0d lost to resets, %0d uncontended latencies checked",
                   triangles_checked, triangles_lost, latency_checks));
    note($sformatf("ready rules checked in %0d cycles (vtx_ready) and %0d cycles (cmd_ready), %0d ring words dropped",
                   vertex_ready_checks, command_ready_checks, ring_words_dropped));
    note($sformatf("edge planes non-negative at the centroid on %0d sent triangles, %0d of det < 0 and %0d external",
                   edge_sign_checks, edge_sign_negative, edge_sign_external));
    finish_run();
  end

  initial begin
    longint limit;
    limit = 120000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    wait (total_ps > 0);
    #(real'(limit) * period_ns);
    fail($sformatf("watchdog: the run did not finish within %0d cycles", limit));
    finish_run();
  end

endmodule

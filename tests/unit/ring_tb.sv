`timescale 1ps/1ps

module ring_tb;

  localparam int NODES = 3;
  localparam int COUNTERS = 6;
  localparam int REPORT_LIMIT = 20;
  localparam int HISTORY = 1024;
  localparam logic [8:0] LIMIT_RESET = 9'd169;
`ifdef REVISION_VALUE
  localparam logic [15:0] REVISION_VALUE = `REVISION_VALUE;
`else
  localparam logic [15:0] REVISION_VALUE = 16'h0000;

  initial begin
    $display("BENCH FAIL: no expected REVISION value: build the bench with the define REVISION_VALUE");
    $fatal(1);
  end
`endif

  // bounds stated in the interface document, in ring clock cycles: from the
  // edge that samples a write's data word to the core using the value, from
  // there to the first read that returns STATUS 0, from the counts to the
  // edge that samples the data word of their read, from rst_n rising to
  // config_valid, and launch to launch. +bound_scale widens them for runs at
  // other clock ratios, which check the function alone.
  real ARRIVAL_BOUND = 10.0;
  real STATUS_BOUND = 13.0;
  real AGE_BOUND = 11.0;
  real VALID_BOUND = 10.0;
  real ROUND_BOUND = 8.0;
  real bound_scale;

  initial begin
    if ($value$plusargs("bound_scale=%f", bound_scale)) begin
      ARRIVAL_BOUND *= bound_scale;
      STATUS_BOUND *= bound_scale;
      AGE_BOUND *= bound_scale;
      VALID_BOUND *= bound_scale;
      ROUND_BOUND *= bound_scale;
    end
  end

  localparam int KIND_EXACT = 0;
  localparam int KIND_STATUS = 1;
  localparam int KIND_COUNTER = 2;

  typedef struct {
    int          kind;
    int          node;
    int          index;
    realtime     read_time;
    logic [11:0] ring_config;
    logic [11:0] core_config;
    logic        core_valid;
    realtime     write_time;
    logic        busy;
    logic        live_busy;
    bit          cleared;
  } tag_t;

  typedef struct {
    realtime start;
    realtime stop;
    bit      open;
    bit      ring;
  } stall_t;

  // clocks
  int unsigned core_period;
  int unsigned ring_period;
  int unsigned ring_low;
  logic        clk;
  logic        ring_clk;

  initial begin
    if (!$value$plusargs("core_ps=%d", core_period)) begin
      core_period = 943;
    end
    if (!$value$plusargs("ring_ps=%d", ring_period)) begin
      ring_period = 4000;
    end
    ring_low = ring_period - ring_period / 2;
    clk = 1'b0;
    ring_clk = 1'b0;
  end

  initial begin
    #(core_period / 3);
    forever begin
      clk = 1'b1;
      #(core_period / 2);
      clk = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  initial begin
    #(ring_period / 7);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2);
      ring_clk = 1'b0;
      #(ring_low);
    end
  end

  // resets
  logic rst_n;
  logic ring_rst_n;
  logic ready_rst;
  logic rst;
  logic ring_rst;

  reset_control u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ready_rst(ready_rst),
    .rst(rst),
    .ring_rst(ring_rst)
  );

  // ring of nodes
  logic [15:0]       ring [NODES+1];
  logic [15:0]       ring_in_word;

  assign ring[0] = ring_in_word;
  logic [NODES-1:0]  count_valid;
  logic [2:0]        count_reason [NODES];
  logic [NODES-1:0]  count_external;
  logic [NODES-1:0]  engine_busy;
  logic [1:0]        cull_mode [NODES];
  logic [NODES-1:0]  winding;
  logic [8:0]        command_limit [NODES];
  logic [NODES-1:0]  config_valid;

  logic [NODES-1:0]  probe_request;
  logic [NODES-1:0]  probe_acknowledge;
  logic [NODES-1:0]  probe_launch;
  logic [NODES-1:0]  probe_complete;
  logic [NODES-1:0]  probe_capture;
  logic [11:0]       probe_request_config [NODES];
  logic [95:0]       probe_counter_hold [NODES];
  logic [95:0]       probe_counter [NODES];

  for (genvar n = 0; n < NODES; n++) begin : node
    ring_node #(
      .MULTIPLIERS(4 + 2 * n)
    ) dut (
      .ring_clk(ring_clk),
      .ring_rst(ring_rst),
      .scan_en(1'b0),
      .ring_in(ring[n]),
      .ring_out(ring[n+1]),
      .clk(clk),
      .rst(rst),
      .count_valid(count_valid[n]),
      .count_reason(count_reason[n]),
      .count_external(count_external[n]),
      .engine_busy(engine_busy[n]),
      .cull_mode(cull_mode[n]),
      .winding(winding[n]),
      .command_limit(command_limit[n]),
      .config_valid(config_valid[n])
    );

    assign probe_request[n] = dut.request;
    assign probe_acknowledge[n] = dut.acknowledge;
    assign probe_launch[n] = dut.launch;
    assign probe_complete[n] = dut.complete;
    assign probe_capture[n] = dut.capture;
    assign probe_request_config[n] = dut.request_config;
    assign probe_counter_hold[n] = dut.counter_hold;
    assign probe_counter[n] = dut.counter;
  end

  // nothing is judged until both resets have acted
  logic judging;

  initial begin
    judging = 1'b0;
    wait (ring_rst === 1'b1);
    repeat (3) begin
      @(posedge ring_clk);
    end
    wait (rst === 1'b1);
    @(posedge clk);
    judging = 1'b1;
  end

  // error reporting
  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR at %0t ps: %s", $realtime, message);
    end
  endfunction

  // reset intervals, which stall the handshake
  stall_t stalls [$];
  logic   rst_seen;
  logic   ring_rst_seen;
  int     core_stall;
  int     ring_stall;
  realtime rst_n_rise;

  initial begin
    rst_seen = 1'b0;
    ring_rst_seen = 1'b0;
    core_stall = -1;
    ring_stall = -1;
    rst_n_rise = 0;
  end

  always @(rst) begin
    if (rst === 1'b1) begin
      stalls.push_back('{start: $realtime, stop: 0, open: 1'b1, ring: 1'b0});
      core_stall = stalls.size() - 1;
    end else if (core_stall >= 0) begin
      stalls[core_stall].stop = $realtime;
      stalls[core_stall].open = 1'b0;
    end
  end

  always @(posedge rst_n) begin
    rst_n_rise = $realtime;
  end

  always @(ring_rst) begin
    if (ring_rst === 1'b1) begin
      stalls.push_back('{start: $realtime, stop: 0, open: 1'b1, ring: 1'b1});
      ring_stall = stalls.size() - 1;
    end else if (ring_stall >= 0) begin
      stalls[ring_stall].stop = $realtime;
      stalls[ring_stall].open = 1'b0;
    end
  end

  // start of the window of span ps before moment, widened by every reset in it
  function automatic realtime window_start(input realtime moment, input realtime span);
    realtime start;
    realtime stop;
    start = moment - span;
    for (int k = stalls.size() - 1; k >= 0; k--) begin
      stop = stalls[k].open ? $realtime : stalls[k].stop;
      if (stop >= start && stalls[k].start - span < start) begin
        start = stalls[k].start - span;
      end
    end
    return start;
  endfunction

  function automatic bit ring_reset_between(input realtime from, input realtime to);
    realtime stop;
    for (int k = stalls.size() - 1; k >= 0; k--) begin
      stop = stalls[k].open ? $realtime : stalls[k].stop;
      if (stalls[k].ring && stop >= from && stalls[k].start <= to) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // histories, kept in circular buffers
  realtime     config_time [NODES][HISTORY];
  logic [11:0] config_value [NODES][HISTORY];
  int          config_size [NODES];
  realtime     count_time [NODES*COUNTERS][HISTORY];
  logic [15:0] count_value [NODES*COUNTERS][HISTORY];
  int          count_size [NODES*COUNTERS];

  initial begin
    for (int n = 0; n < NODES; n++) begin
      config_size[n] = 0;
    end
    for (int k = 0; k < NODES * COUNTERS; k++) begin
      count_size[k] = 0;
    end
  end

  function automatic void record_config(input int n, input realtime moment, input logic [11:0] value);
    if (config_size[n] == 0 || config_value[n][(config_size[n] - 1) % HISTORY] != value) begin
      config_time[n][config_size[n] % HISTORY] = moment;
      config_value[n][config_size[n] % HISTORY] = value;
      config_size[n]++;
    end
  endfunction

  function automatic void record_count(input int n, input int index, input realtime moment, input logic [15:0] value);
    int k;
    k = n * COUNTERS + index;
    if (count_size[k] == 0 || count_value[k][(count_size[k] - 1) % HISTORY] != value) begin
      count_time[k][count_size[k] % HISTORY] = moment;
      count_value[k][count_size[k] % HISTORY] = value;
      count_size[k]++;
    end
  endfunction

  // whether a history held value at some time in [from, to], and how long ago it last did
  function automatic bit config_held(input int n, input realtime from, input realtime to, input logic [11:0] value);
    int oldest;
    oldest = config_size[n] > HISTORY ? config_size[n] - HISTORY : 0;
    for (int k = config_size[n] - 1; k >= oldest; k--) begin
      if (config_time[n][k % HISTORY] <= to) begin
        if (config_value[n][k % HISTORY] == value) begin
          return 1'b1;
        end
        if (config_time[n][k % HISTORY] <= from) begin
          return 1'b0;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit count_held(input int n, input int index, input realtime from, input realtime to,
                                    input logic [15:0] value, output realtime age);
    realtime ended;
    int      line;
    int      oldest;
    ended = to;
    line = n * COUNTERS + index;
    oldest = count_size[line] > HISTORY ? count_size[line] - HISTORY : 0;
    for (int k = count_size[line] - 1; k >= oldest; k--) begin
      if (count_time[line][k % HISTORY] <= to) begin
        if (count_value[line][k % HISTORY] == value) begin
          age = to - ended;
          return 1'b1;
        end
        if (count_time[line][k % HISTORY] <= from) begin
          return 1'b0;
        end
        ended = count_time[line][k % HISTORY];
      end
    end
    return 1'b0;
  endfunction

  // figures
  real arrival_max;
  real status_max;
  real age_max;
  real valid_max;
  real round_max;
  real round_min;
  int  serves;
  int  reads_checked;
  int  status_reads;
  int  counter_reads;
  int  arrivals;
  int  launches;
  int  first_ring_accesses;
  int  core_resets;
  int  ring_resets;
  int  done_passed;
  int  status_pending_reads;

  initial begin
    errors = 0;
    arrival_max = 0;
    status_max = 0;
    age_max = 0;
    valid_max = 0;
    round_max = 0;
    round_min = 1.0e9;
    serves = 0;
    reads_checked = 0;
    status_reads = 0;
    counter_reads = 0;
    arrivals = 0;
    launches = 0;
    first_ring_accesses = 0;
    core_resets = 0;
    ring_resets = 0;
    done_passed = 0;
    status_pending_reads = 0;
  end

  // ring model, one register stage at the input and one at the output of each node
  logic [15:0] model_word [NODES];
  tag_t        model_word_tag [NODES];
  logic [15:0] model_out [NODES];
  tag_t        model_out_tag [NODES];
  logic        model_data_expected [NODES];
  logic        model_serving [NODES];
  logic        model_serve_write [NODES];
  logic [7:0]  model_address [NODES];
  logic [2:0]  model_control [NODES];
  logic [8:0]  model_limit [NODES];
  realtime     model_write_time [NODES];

  // BUSY as the snapshot should hold it: taken by the core at each capture, copied by the
  // ring node at completion and cleared by a ring reset
  logic        model_busy_hold [NODES];
  logic        model_busy [NODES];
  bit          busy_clear_window [NODES];
  bit          busy_before_reset [NODES];
  int          busy_reads [2];
  int          busy_held_reads;
  int          busy_core_reset_reads;
  int          busy_cleared_reads;
  int          busy_force;

  initial begin
    engine_busy = '0;
    busy_force = -1;
    busy_reads = '{0, 0};
    busy_held_reads = 0;
    busy_core_reset_reads = 0;
    busy_cleared_reads = 0;
    for (int n = 0; n < NODES; n++) begin
      model_busy_hold[n] = 1'b0;
      model_busy[n] = 1'b0;
      busy_clear_window[n] = 1'b0;
      busy_before_reset[n] = 1'b0;
    end
  end

  function automatic tag_t exact_tag();
    tag_t tag;
    tag.kind = KIND_EXACT;
    tag.node = 0;
    tag.index = 0;
    tag.read_time = 0;
    tag.ring_config = '0;
    tag.core_config = '0;
    tag.core_valid = 1'b0;
    tag.write_time = 0;
    tag.busy = 1'b0;
    tag.live_busy = 1'b0;
    tag.cleared = 1'b0;
    return tag;
  endfunction

  function automatic logic [11:0] core_config_of(input int n);
    return {command_limit[n], winding[n], cull_mode[n]};
  endfunction

  function automatic void model_reset_node(input int n, input realtime edge_time);
    model_word[n] = '0;
    model_word_tag[n] = exact_tag();
    model_out[n] = '0;
    model_out_tag[n] = exact_tag();
    model_data_expected[n] = 1'b0;
    model_serving[n] = 1'b0;
    model_control[n] = 3'd0;
    model_limit[n] = LIMIT_RESET;
    model_write_time[n] = edge_time;
    record_config(n, edge_time, {LIMIT_RESET, 3'd0});
  endfunction

  function automatic void model_step(input logic [15:0] word_in, input logic reset, input realtime edge_time);
    logic [15:0] in_word;
    tag_t        in_tag;
    logic        header;
    logic        serve;
    logic        forward;
    logic [15:0] next_out;
    tag_t        next_tag;
    int          multipliers;
    int          interval;
    for (int n = NODES - 1; n >= 0; n--) begin
      in_word = n == 0 ? word_in : model_out[n-1];
      in_tag = n == 0 ? exact_tag() : model_out_tag[n-1];
      if (reset) begin
        model_reset_node(n, edge_time);
        continue;
      end
      header = model_word[n][15] && !model_data_expected[n];
      serve = header && !model_word[n][13] && model_word[n][12:8] == 5'd0;
      forward = header && !model_word[n][13] && model_word[n][12:8] != 5'd0;
      next_out = model_word[n];
      next_tag = model_word_tag[n];
      if (model_serving[n] && !model_serve_write[n]) begin
        next_tag = exact_tag();
        multipliers = 4 + 2 * n;
        interval = (39 + multipliers - 1) / multipliers;
        case (model_address[n])
          8'h00: next_out = {13'd0, model_control[n]};
          8'h01: next_out = {7'd0, model_limit[n]};
          8'h02: begin
            next_out = 'x;
            next_tag.kind = KIND_STATUS;
            next_tag.busy = model_busy[n];
            next_tag.live_busy = engine_busy[n];
            next_tag.cleared = busy_clear_window[n] && busy_before_reset[n];
          end
          8'h03: next_out = {8'd0, 4'(interval), 4'(multipliers)};
          8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09: begin
            next_out = 'x;
            next_tag.kind = KIND_COUNTER;
            next_tag.index = int'(model_address[n]) - 4;
          end
          8'h0a: next_out = REVISION_VALUE;
          default: next_out = '0;
        endcase
        next_tag.node = n;
        next_tag.read_time = edge_time;
        next_tag.ring_config = {model_limit[n], model_control[n]};
        next_tag.core_config = core_config_of(n);
        next_tag.core_valid = config_valid[n];
        next_tag.write_time = model_write_time[n];
      end else if (serve) begin
        next_out[13] = 1'b1;
      end else if (forward) begin
        next_out[12:8] = model_word[n][12:8] - 5'd1;
      end
      if (serve) begin
        serves++;
      end
      if (header && model_word[n][13]) begin
        done_passed++;
      end
      if (model_serving[n] && model_serve_write[n]) begin
        if (model_address[n] == 8'h00) begin
          model_control[n] = model_word[n][2:0];
          model_write_time[n] = edge_time;
        end
        if (model_address[n] == 8'h01) begin
          model_limit[n] = model_word[n][8:0];
          model_write_time[n] = edge_time;
        end
        record_config(n, edge_time, {model_limit[n], model_control[n]});
      end
      model_data_expected[n] = header;
      model_serving[n] = serve;
      if (serve) begin
        model_serve_write[n] = model_word[n][14];
        model_address[n] = model_word[n][7:0];
      end
      model_out[n] = next_out;
      model_out_tag[n] = next_tag;
      model_word[n] = in_word;
      model_word_tag[n] = in_tag;
    end
  endfunction

  // a status read of 0 means the core holds the ring's configuration, and a 1
  // needs a write or a ring reset less than STATUS_BOUND cycles before
  function automatic void check_status(input tag_t tag, input logic [15:0] value);
    realtime from;
    status_reads++;
    if (value[15:2] != 14'd0) begin
      fail($sformatf("node %0d STATUS read %h has unused bits set", tag.node, value));
    end
    if (value[1] !== tag.busy) begin
      fail($sformatf("node %0d STATUS read %h, BUSY of the last snapshot is %b (engine_busy %b)", tag.node, value,
                     tag.busy, tag.live_busy));
    end
    busy_reads[tag.busy]++;
    if (tag.busy != tag.live_busy) begin
      busy_held_reads++;
    end
    if (tag.busy && rst) begin
      busy_core_reset_reads++;
    end
    if (tag.cleared) begin
      busy_cleared_reads++;
    end
    if (value[0] == 1'b0) begin
      if (tag.core_valid && tag.core_config != tag.ring_config) begin
        fail($sformatf("node %0d STATUS 0 while the core holds %h and the ring %h", tag.node, tag.core_config,
                       tag.ring_config));
      end
    end else begin
      from = window_start(tag.read_time, STATUS_BOUND * ring_period);
      if (tag.write_time <= from) begin
        fail($sformatf("node %0d STATUS 1 with no write since %0t ps", tag.node, tag.write_time));
      end
    end
    if (value[0] == 1'b1 && window_start(tag.read_time, tag.read_time - tag.write_time) == tag.write_time) begin
      status_pending_reads++;
      if ((tag.read_time - tag.write_time) / ring_period > status_max) begin
        status_max = (tag.read_time - tag.write_time) / ring_period;
      end
    end
  endfunction

  function automatic void check_counter(input tag_t tag, input logic [15:0] value);
    realtime from;
    realtime age;
    realtime plain_from;
    realtime sampled;
    counter_reads++;
    sampled = tag.read_time - ring_period;
    plain_from = sampled - AGE_BOUND * ring_period;
    from = window_start(sampled, AGE_BOUND * ring_period);
    if (count_held(tag.node, tag.index, from, sampled, value, age)) begin
      if (from == plain_from && age / ring_period > age_max) begin
        age_max = age / ring_period;
      end
    end else if (!(value == 16'd0 && ring_reset_between(from, sampled))) begin
      fail($sformatf("node %0d counter %0d read %0d, which it did not hold in the last %0.1f cycles", tag.node,
                     tag.index, value, (sampled - from) / ring_period));
    end
  endfunction

  // ring master
  logic [15:0] send_queue [$];
  logic [15:0] reply_queue [$];
  logic        reply_data_next;
  logic [15:0] reply_header;
  logic        random_ring_traffic;
  logic        previous_ring_rst;
  int          ring_cycle;

  initial begin
    random_ring_traffic = 1'b0;
    reply_data_next = 1'b0;
    previous_ring_rst = 1'b1;
    ring_cycle = 0;
    ring_in_word = '0;
    for (int n = 0; n < NODES; n++) begin
      model_reset_node(n, 0);
    end
  end

  function automatic logic [15:0] header_word(input bit write, input bit done, input int hops, input logic [7:0] address);
    return {1'b1, write, done, 5'(hops), address};
  endfunction

  function automatic void push_random_packet();
    int          hops;
    logic [7:0]  address;
    bit          write;
    logic [15:0] data;
    int          choice;
    hops = $urandom_range(0, NODES);
    if ($urandom_range(0, 19) == 0) begin
      hops = $urandom_range(0, 31);
    end
    choice = $urandom_range(0, 15);
    address = choice < 11 ? 8'(choice) : 8'($urandom_range(0, 255));
    write = $urandom_range(0, 3) == 0;
    data = 16'($urandom());
    send_queue.push_back(header_word(write, $urandom_range(0, 15) == 0, hops, address));
    send_queue.push_back(data);
  endfunction

  always @(negedge ring_clk) begin
    realtime edge_time;
    realtime from;
    logic [15:0] word;
    ring_cycle++;
    edge_time = $realtime + ring_low;

    // outputs of the last edge
    for (int n = 0; n < NODES && ring_rst_seen; n++) begin
      if (model_out_tag[n].kind == KIND_EXACT) begin
        if (ring[n+1] !== model_out[n]) begin
          fail($sformatf("node %0d ring_out %h, expected %h", n, ring[n+1], model_out[n]));
        end
      end else if (model_out_tag[n].node == n) begin
        reads_checked++;
        if (model_out_tag[n].kind == KIND_STATUS) begin
          check_status(model_out_tag[n], ring[n+1]);
        end else begin
          check_counter(model_out_tag[n], ring[n+1]);
        end
        model_out[n] = ring[n+1];
        model_out_tag[n] = exact_tag();
      end
    end

    // replies at the end of the ring
    if (ring_rst) begin
      reply_data_next = 1'b0;
    end else if (reply_data_next) begin
      reply_queue.push_back(reply_header);
      reply_queue.push_back(ring[NODES]);
      reply_data_next = 1'b0;
    end else if (ring[NODES][15]) begin
      reply_header = ring[NODES];
      reply_data_next = 1'b1;
    end

    // handshake round and completion checks
    for (int n = 0; n < NODES; n++) begin
      if (probe_launch[n]) begin
        launches++;
      end
    end

    // configuration reaches the core within the bound
    for (int n = 0; n < NODES && judging; n++) begin
      from = window_start($realtime, ARRIVAL_BOUND * ring_period);
      if (config_valid[n] && model_write_time[n] - ring_period < from && core_config_of(n) != {model_limit[n], model_control[n]}) begin
        fail($sformatf("node %0d core holds %h, ring %h since %0t ps", n, core_config_of(n),
                       {model_limit[n], model_control[n]}, model_write_time[n]));
      end
      if (!config_valid[n] && rst_n && rst_n_rise > 0 && $realtime - rst_n_rise > VALID_BOUND * ring_period
          && !ring_reset_between(rst_n_rise - 2 * ring_period, $realtime)) begin
        fail($sformatf("node %0d config_valid still 0, rst_n rose at %0t ps", n, rst_n_rise));
      end
    end

    // next word
    if (ring_rst) begin
      send_queue.delete();
    end else if (previous_ring_rst && random_ring_traffic) begin
      if (send_queue.size() == 0) begin
        push_random_packet();
      end
      first_ring_accesses++;
    end
    previous_ring_rst = ring_rst;
    ring_rst_seen = ring_rst_seen || ring_rst === 1'b1;
    if (random_ring_traffic && send_queue.size() == 0 && $urandom_range(0, 3) == 0) begin
      push_random_packet();
    end
    word = send_queue.size() > 0 ? send_queue.pop_front() : 16'h0000;
    ring_in_word = word;
    model_step(word, ring_rst, edge_time);

    // the snapshot's BUSY as of the next edge
    for (int n = 0; n < NODES; n++) begin
      if (ring_rst) begin
        if (!busy_clear_window[n]) begin
          busy_before_reset[n] = model_busy[n];
        end
        busy_clear_window[n] = 1'b1;
        model_busy[n] = 1'b0;
      end else if (probe_complete[n]) begin
        model_busy[n] = model_busy_hold[n];
        busy_clear_window[n] = 1'b0;
      end
    end
  end

  // launch to launch, away from resets
  realtime last_launch [NODES];

  always @(posedge ring_clk) begin
    realtime round;
    for (int n = 0; n < NODES; n++) begin
      if (probe_launch[n] && !ring_rst) begin
        round = ($realtime - last_launch[n]) / ring_period;
        if (last_launch[n] > 0 && window_start($realtime, $realtime - last_launch[n]) == last_launch[n]) begin
          round_max = round > round_max ? round : round_max;
          round_min = round < round_min ? round : round_min;
        end
        last_launch[n] = $realtime;
      end
    end
  end

  // the data on each side is stable around its capture
  realtime request_config_change [NODES];
  realtime counter_hold_change [NODES];
  int      captures_since_launch [NODES];

  for (genvar n = 0; n < NODES; n++) begin : watch
    always @(probe_request_config[n]) begin
      request_config_change[n] = $realtime;
    end
    always @(probe_counter_hold[n]) begin
      counter_hold_change[n] = $realtime;
    end
  end

  always @(posedge clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (probe_capture[n] && judging) begin
        if ($realtime - request_config_change[n] < 2 * core_period) begin
          fail($sformatf("node %0d core captures configuration changed %0t ps ago", n,
                         $realtime - request_config_change[n]));
        end
        captures_since_launch[n]++;
      end
    end
  end

  always @(posedge ring_clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (probe_complete[n] && judging) begin
        if ($realtime - counter_hold_change[n] < 2 * ring_period) begin
          fail($sformatf("node %0d ring captures counters changed %0t ps ago", n, $realtime - counter_hold_change[n]));
        end
        if (captures_since_launch[n] != 1) begin
          fail($sformatf("node %0d completes after %0d captures", n, captures_since_launch[n]));
        end
      end
      if (probe_launch[n]) begin
        captures_since_launch[n] = 0;
      end
    end
  end

  // configuration arriving in the core
  logic [11:0] seen_core_config [NODES];
  logic        seen_config_valid [NODES];
  logic        arrival_pending [NODES];
  logic [11:0] arrival_value [NODES];
  realtime     arrival_since [NODES];
  logic        rst_previous;
  logic        config_watch;

  initial begin
    rst_previous = 1'b1;
    config_watch = 1'b0;
    for (int n = 0; n < NODES; n++) begin
      seen_core_config[n] = {LIMIT_RESET, 3'd0};
      seen_config_valid[n] = 1'b0;
      arrival_pending[n] = 1'b0;
    end
  end

  always @(negedge clk) begin
    realtime change_time;
    realtime from;
    change_time = $realtime - (core_period - core_period / 2);
    for (int n = 0; n < NODES && config_watch; n++) begin
      if (rst_previous === 1'b1) begin
        arrival_pending[n] = 1'b0;
        if (config_valid[n] || core_config_of(n) != {LIMIT_RESET, 3'd0}) begin
          fail($sformatf("node %0d core configuration %h valid %b during core reset", n, core_config_of(n),
                         config_valid[n]));
        end
      end else if (core_config_of(n) != seen_core_config[n] || (config_valid[n] && !seen_config_valid[n])) begin
        from = window_start(change_time, ARRIVAL_BOUND * ring_period);
        if (!config_held(n, from, change_time, core_config_of(n))) begin
          fail($sformatf("node %0d core took %h, which the ring did not hold", n, core_config_of(n)));
        end
      end
      if (config_valid[n] && !seen_config_valid[n] && rst_n_rise > 0) begin
        if (!ring_reset_between(rst_n_rise - 2 * ring_period, change_time)) begin
          if ((change_time - rst_n_rise) / ring_period > valid_max) begin
            valid_max = (change_time - rst_n_rise) / ring_period;
          end
        end
      end
      if (arrival_pending[n] && core_config_of(n) == arrival_value[n]) begin
        arrival_pending[n] = 1'b0;
        if (window_start(change_time, change_time - arrival_since[n]) == arrival_since[n]) begin
          arrivals++;
          if ((change_time - arrival_since[n]) / ring_period > arrival_max) begin
            arrival_max = (change_time - arrival_since[n]) / ring_period;
          end
        end
      end
      seen_core_config[n] = core_config_of(n);
      seen_config_valid[n] = config_valid[n];
    end
    rst_previous = rst;
    config_watch = config_watch || (rst === 1'b1 && judging);
  end

  // start an arrival measurement at each write that changes the value
  always @(posedge ring_clk) begin
    #1;
    for (int n = 0; n < NODES; n++) begin
      if (model_write_time[n] == $realtime - 1 && {model_limit[n], model_control[n]} != core_config_of(n)) begin
        arrival_pending[n] = 1'b1;
        arrival_value[n] = {model_limit[n], model_control[n]};
        arrival_since[n] = model_write_time[n] - ring_period;
      end else if (model_write_time[n] == $realtime - 1) begin
        arrival_pending[n] = 1'b0;
      end
    end
  end

  // counter model
  logic             model_counted_valid [NODES];
  logic [2:0]       model_counted_reason [NODES];
  logic             model_counted_external [NODES];
  logic [15:0]      model_count [NODES][COUNTERS];
  int               count_density;

  initial begin
    count_density = 4;
    count_valid = '0;
    count_external = '0;
    for (int n = 0; n < NODES; n++) begin
      count_reason[n] = 3'd0;
      model_counted_valid[n] = 1'b0;
      model_counted_reason[n] = 3'd0;
      model_counted_external[n] = 1'b0;
      for (int index = 0; index < COUNTERS; index++) begin
        model_count[n][index] = 16'd0;
        record_count(n, index, 0, 16'd0);
      end
    end
  end

  always @(negedge clk) begin
    realtime edge_time;
    logic [COUNTERS-1:0] increment;
    edge_time = $realtime + (core_period / 2 + core_period % 2);
    for (int n = 0; n < NODES; n++) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (!rst_seen) begin
          break;
        end
        if (probe_counter[n][16*index +: 16] !== model_count[n][index]) begin
          fail($sformatf("node %0d counter %0d is %0d, expected %0d", n, index, probe_counter[n][16*index +: 16],
                         model_count[n][index]));
        end
      end
      increment[0] = model_counted_valid[n] && model_counted_reason[n] == 3'd0;
      increment[1] = model_counted_valid[n] && model_counted_reason[n] == 3'd0 && model_counted_external[n];
      increment[2] = model_counted_valid[n] && model_counted_reason[n] == 3'd1;
      increment[3] = model_counted_valid[n] && model_counted_reason[n] == 3'd2;
      increment[4] = model_counted_valid[n] && model_counted_reason[n] == 3'd3;
      increment[5] = model_counted_valid[n] && model_counted_reason[n] == 3'd4;
      for (int index = 0; index < COUNTERS; index++) begin
        if (rst) begin
          model_count[n][index] = 16'd0;
        end else if (increment[index]) begin
          model_count[n][index] = model_count[n][index] + 16'd1;
        end
        record_count(n, index, edge_time, model_count[n][index]);
      end
      count_valid[n] = count_density > 0 && $urandom_range(1, count_density) == 1;
      count_reason[n] = $urandom_range(0, 9) == 0 ? 3'($urandom_range(5, 7)) : 3'($urandom_range(0, 4));
      count_external[n] = $urandom_range(0, 1) == 1;
      model_counted_valid[n] = rst ? 1'b0 : count_valid[n];
      model_counted_reason[n] = count_reason[n];
      model_counted_external[n] = count_external[n];

      // engine_busy is 0 while the core is reset, as in the engine
      if (rst) begin
        engine_busy[n] = 1'b0;
      end else if (busy_force >= 0) begin
        engine_busy[n] = busy_force[0];
      end else if ($urandom_range(0, 15) == 0) begin
        engine_busy[n] = !engine_busy[n];
      end
      if (probe_capture[n]) begin
        model_busy_hold[n] = engine_busy[n];
      end
    end
    if (rst) begin
      rst_seen = 1'b1;
    end
  end

  // directed ring accesses
  task automatic ring_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic transact(input logic [15:0] header, input logic [15:0] data, output logic [15:0] reply_head,
                          output logic [15:0] reply_data);
    int waited;
    reply_queue.delete();
    send_queue.push_back(header);
    send_queue.push_back(data);
    waited = 0;
    while (reply_queue.size() < 2 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (reply_queue.size() < 2) begin
      fail($sformatf("no reply to %h %h", header, data));
      reply_head = 'x;
      reply_data = 'x;
    end else begin
      reply_head = reply_queue.pop_front();
      reply_data = reply_queue.pop_front();
    end
  endtask

  task automatic write_register(input int n, input logic [7:0] address, input logic [15:0] data);
    logic [15:0] head;
    logic [15:0] value;
    transact(header_word(1'b1, 1'b0, n, address), data, head, value);
    if (head !== header_word(1'b1, 1'b1, 0, address) || value !== data) begin
      fail($sformatf("write to node %0d address %h came back as %h %h", n, address, head, value));
    end
  endtask

  task automatic read_register(input int n, input logic [7:0] address, output logic [15:0] value);
    logic [15:0] head;
    transact(header_word(1'b0, 1'b0, n, address), 16'hdead, head, value);
    if (head !== header_word(1'b0, 1'b1, 0, address)) begin
      fail($sformatf("read of node %0d address %h came back with header %h", n, address, head));
    end
  endtask

  task automatic expect_register(input int n, input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    read_register(n, address, value);
    if (value !== expected) begin
      fail($sformatf("node %0d address %h read %h, expected %h", n, address, value, expected));
    end
  endtask

  // a write followed by back to back STATUS reads, the last of which must read 0
  task automatic write_and_poll(input int n, input logic [7:0] address, input logic [15:0] data);
    localparam int POLLS = 12;
    int waited;
    logic [15:0] head;
    logic [15:0] value;
    reply_queue.delete();
    send_queue.push_back(header_word(1'b1, 1'b0, n, address));
    send_queue.push_back(data);
    for (int k = 0; k < POLLS; k++) begin
      send_queue.push_back(header_word(1'b0, 1'b0, n, 8'h02));
      send_queue.push_back(16'h0000);
    end
    waited = 0;
    while (reply_queue.size() < 2 * POLLS + 2 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (reply_queue.size() < 2 * POLLS + 2) begin
      fail($sformatf("no reply to the STATUS polls of node %0d", n));
    end else begin
      head = reply_queue[0];
      value = reply_queue[1];
      if (head !== header_word(1'b1, 1'b1, 0, address) || value !== data) begin
        fail($sformatf("write to node %0d address %h came back as %h %h", n, address, head, value));
      end
      if (reply_queue[2 * POLLS + 1][0] !== 1'b0) begin
        fail($sformatf("node %0d STATUS bit 0 still set (%h) after %0d polls", n, reply_queue[2 * POLLS + 1], POLLS));
      end
    end
    if (core_config_of(n) != {model_limit[n], model_control[n]}) begin
      fail($sformatf("node %0d STATUS 0 but the core holds %h", n, core_config_of(n)));
    end
  endtask

  task automatic directed_registers();
    logic [15:0] head;
    logic [15:0] value;
    int multipliers;
    for (int n = 0; n < NODES; n++) begin
      multipliers = 4 + 2 * n;
      expect_register(n, 8'h00, 16'd0);
      expect_register(n, 8'h01, 16'd169);
      expect_register(n, 8'h03, {8'd0, 4'((39 + multipliers - 1) / multipliers), 4'(multipliers)});
      for (int address = 4; address < 10; address++) begin
        read_register(n, 8'(address), value);
      end
      expect_register(n, 8'h0a, REVISION_VALUE);
      expect_register(n, 8'h0b, 16'd0);
      expect_register(n, 8'hff, 16'd0);
    end
    for (int n = 0; n < NODES; n++) begin
      write_and_poll(n, 8'h00, 16'hfff0 | 16'(n + 1));
      expect_register(n, 8'h00, 16'(n + 1));
      write_and_poll(n, 8'h01, 16'hfe00 | 16'(200 + n));
      expect_register(n, 8'h01, 16'(200 + n));
      write_register(n, 8'h02, 16'hffff);
      write_register(n, 8'h03, 16'hffff);
      write_register(n, 8'h04, 16'hffff);
      write_register(n, 8'h09, 16'hffff);
      write_register(n, 8'h0a, 16'hffff);
      write_register(n, 8'h0a, 16'h0000);
      write_register(n, 8'h0b, 16'hffff);
      write_register(n, 8'hff, 16'hffff);
      expect_register(n, 8'h0a, REVISION_VALUE);
      expect_register(n, 8'h0b, 16'd0);
      expect_register(n, 8'h00, 16'(n + 1));
      expect_register(n, 8'h01, 16'(200 + n));
      write_and_poll(n, 8'h01, 16'd0);
      write_and_poll(n, 8'h01, 16'd511);
      write_and_poll(n, 8'h01, 16'd256);
      for (int mode = 0; mode < 8; mode++) begin
        write_and_poll(n, 8'h00, 16'(mode));
      end
    end

    // hop counts beyond the ring come back with the rest of the count
    for (int hops = NODES; hops < 32; hops++) begin
      transact(header_word(1'b0, 1'b0, hops, 8'h00), 16'h8123, head, value);
      if (head !== header_word(1'b0, 1'b0, hops - NODES, 8'h00) || value !== 16'h8123) begin
        fail($sformatf("hop count %0d came back as %h %h", hops, head, value));
      end
    end

    // done packets pass untouched, also with a hop count of 0
    for (int hops = 0; hops < 32; hops += 3) begin
      transact(header_word(1'b1, 1'b1, hops, 8'h00), 16'h0003, head, value);
      if (head !== header_word(1'b1, 1'b1, hops, 8'h00) || value !== 16'h0003) begin
        fail($sformatf("done packet with hop count %0d came back as %h %h", hops, head, value));
      end
    end
    for (int n = 0; n < NODES; n++) begin
      expect_register(n, 8'h00, 16'd7);
    end

    // back to back packets, with data words that look like headers
    send_queue.push_back(header_word(1'b1, 1'b0, 1, 8'h00));
    send_queue.push_back(16'hc002);
    send_queue.push_back(header_word(1'b0, 1'b0, 1, 8'h00));
    send_queue.push_back(16'ha000);
    send_queue.push_back(header_word(1'b1, 1'b0, 0, 8'h00));
    send_queue.push_back(16'h8001);
    send_queue.push_back(16'h8000);
    send_queue.push_back(16'h7fff);
    send_queue.push_back(header_word(1'b0, 1'b0, 2, 8'h03));
    send_queue.push_back(16'hffff);
    ring_cycles(4 * NODES + 12);
    expect_register(0, 8'h00, 16'd1);
    expect_register(1, 8'h00, 16'd2);
  endtask

  // core copies of one node's configuration, each new value once
  logic [11:0] copies [$];
  bit          copies_on;
  int          copy_node;
  int          consecutive_checked;
  int          consecutive_first_taken;

  initial begin
    copies_on = 1'b0;
    copy_node = 0;
    consecutive_checked = 0;
    consecutive_first_taken = 0;
  end

  always @(negedge clk) begin
    if (copies_on && (copies.size() == 0 || copies[copies.size() - 1] != core_config_of(copy_node))) begin
      copies.push_back(core_config_of(copy_node));
    end
  end

  // Two CONTROL writes in consecutive packets, the second header right after the first data
  // word. The core may skip the first value, but it never goes back to an older one, and it
  // ends on the second. A write back to the old value makes old and second alike.
  task automatic consecutive_writes();
    logic [2:0]  first;
    logic [2:0]  second;
    logic [2:0]  old;
    logic [2:0]  order [3];
    logic [8:0]  limit;
    int          level;
    int          next;
    for (int n = 0; n < NODES; n++) begin
      for (int k = 0; k < 12; k++) begin
        ring_cycles(20);
        old = model_control[n];
        limit = model_limit[n];
        first = 3'(old + 1 + k % 3);
        second = k % 2 == 0 ? old : 3'(first + 3);
        order = '{old, first, second};
        copy_node = n;
        copies.delete();
        copies_on = 1'b1;
        ring_cycles(k % 6);
        send_queue.push_back(header_word(1'b1, 1'b0, n, 8'h00));
        send_queue.push_back(16'(first));
        send_queue.push_back(header_word(1'b1, 1'b0, n, 8'h00));
        send_queue.push_back(16'(second));
        ring_cycles(4 + 2 * NODES + int'(ARRIVAL_BOUND) + 2);
        copies_on = 1'b0;
        level = 0;
        foreach (copies[c]) begin
          next = -1;
          for (int l = 2; l >= level; l--) begin
            if (copies[c] == {limit, order[l]}) begin
              next = l;
            end
          end
          if (next < 0) begin
            fail($sformatf("node %0d core went %h after writes of %h and %h to a CONTROL of %h", n, copies[c], first,
                           second, old));
            break;
          end
          if (next == 1 && level == 0) begin
            consecutive_first_taken++;
          end
          level = next;
        end
        if (core_config_of(n) != {limit, second}) begin
          fail($sformatf("node %0d core holds %h after writes of %h and %h", n, core_config_of(n), first, second));
        end
        consecutive_checked++;
      end
    end
  endtask

  // a core reset alone takes the ring's LIMIT, from the first cycle in which config_valid is 1
  task automatic limit_after_core_reset();
    bit seen [NODES];
    for (int n = 0; n < NODES; n++) begin
      write_and_poll(n, 8'h01, 16'(3 + n));
    end
    ring_cycles(4);
    rst_n = 1'b0;
    core_resets++;
    #(7 * core_period + 211);
    rst_n = 1'b1;
    seen = '{default: 1'b0};
    for (int cycle = 0; cycle < int'(VALID_BOUND) * ring_period / core_period + 8; cycle++) begin
      @(negedge clk);
      for (int n = 0; n < NODES; n++) begin
        if (config_valid[n] && !seen[n]) begin
          seen[n] = 1'b1;
          if (command_limit[n] != 9'(3 + n)) begin
            fail($sformatf("node %0d command_limit %0d when config_valid rose after a core reset, LIMIT is %0d", n,
                           command_limit[n], 3 + n));
          end
        end
      end
    end
    for (int n = 0; n < NODES; n++) begin
      if (!seen[n]) begin
        fail($sformatf("node %0d config_valid did not rise after a core reset", n));
      end
      write_and_poll(n, 8'h01, 16'd169);
    end
  endtask

  // resets at chosen points of node 0's handshake
  task automatic wait_for_phase(input int phase);
    logic request_before;
    logic acknowledge_before;
    bit   reached;
    reached = 1'b0;
    for (int k = 0; k < 200 && !reached; k++) begin
      request_before = probe_request[0];
      acknowledge_before = probe_acknowledge[0];
      @(negedge clk);
      case (phase)
        0: reached = !request_before && probe_request[0];
        1: reached = !acknowledge_before && probe_acknowledge[0];
        2: reached = request_before && !probe_request[0];
        default: reached = acknowledge_before && !probe_acknowledge[0];
      endcase
    end
  endtask

  task automatic ring_reset_pulse();
    #($urandom_range(0, 4 * core_period));
    ring_rst_n = 1'b0;
    ring_resets++;
    #($urandom_range(1, 6 * ring_period));
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    #($urandom_range(0, 4 * ring_period));
    rst_n = 1'b0;
    core_resets++;
    #($urandom_range(1, 30 * core_period));
    rst_n = 1'b1;
  endtask

  task automatic reset_storm(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      wait_for_phase(round % 4);
      if ((round / 4) % 2 == 0) begin
        ring_reset_pulse();
      end else begin
        core_reset_pulse();
      end
      ring_cycles($urandom_range(0, 30));
    end
  endtask

  // BUSY held high before each reset: a core reset alone leaves the snapshot until the
  // next round, and a ring reset alone clears it. Node 0 or 1 is read first after each ring
  // reset, because a read of node 2 may be served after its first round.
  task automatic busy_through_resets(input int rounds);
    logic [15:0] value;
    int n;
    for (int round = 0; round < rounds; round++) begin
      busy_force = 1;
      ring_cycles(20);
      #($urandom_range(1, ring_period / 2));
      rst_n = 1'b0;
      core_resets++;
      ring_cycles(2);
      for (int k = 0; k < NODES; k++) begin
        read_register(k, 8'h02, value);
      end
      #($urandom_range(1, ring_period / 2));
      rst_n = 1'b1;
      ring_cycles(20);
      for (int k = 0; k < NODES; k++) begin
        read_register(k, 8'h02, value);
      end

      n = round % 2;
      #($urandom_range(1, ring_period / 2));
      ring_rst_n = 1'b0;
      ring_resets++;
      ring_cycles(3);
      #($urandom_range(1, ring_period / 2));
      ring_rst_n = 1'b1;
      do begin
        @(negedge ring_clk);
      end while (ring_rst !== 1'b0);
      read_register(n, 8'h02, value);
      ring_cycles(20);
      read_register(n, 8'h02, value);
    end
    busy_force = -1;
  endtask

  // polling under traffic
  task automatic random_polls(input int count);
    logic [15:0] value;
    int n;
    for (int k = 0; k < count; k++) begin
      n = $urandom_range(0, NODES - 1);
      if ($urandom_range(0, 1) == 0) begin
        write_and_poll(n, 8'($urandom_range(0, 1)), 16'($urandom()));
      end else begin
        read_register(n, 8'($urandom_range(4, 10)), value);
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(10 * ring_period + 123);
    ring_rst_n = 1'b1;
    #(3 * core_period + 77);
    rst_n = 1'b1;
    ring_cycles(30);

    directed_registers();
    consecutive_writes();
    limit_after_core_reset();
    random_polls(200);

    // each reset alone, at every phase of the handshake, under traffic
    random_ring_traffic = 1'b1;
    reset_storm(160);
    random_ring_traffic = 1'b0;
    ring_cycles(40);
    random_polls(100);
    busy_through_resets(2 * NODES);

    // both resets together, then counters past a wrap
    fork
      ring_reset_pulse();
      core_reset_pulse();
    join
    ring_cycles(40);
    count_density = 1;
    #(70000 * core_period);
    count_density = 4;
    random_polls(50);
    random_ring_traffic = 1'b1;
    ring_cycles(2000);
    random_ring_traffic = 1'b0;
    ring_cycles(40);

    $display("FIGURE ring_period_ps %0d", ring_period);
    $display("FIGURE core_period_ps %0d", core_period);
    $display("FIGURE handshake_round_min_cycles %0.2f", round_min);
    $display("FIGURE handshake_round_max_cycles %0.2f", round_max);
    $display("FIGURE write_to_core_max_cycles %0.2f", arrival_max);
    $display("FIGURE write_to_status_pending_max_cycles %0.2f", status_max);
    $display("FIGURE counter_age_max_cycles %0.2f", age_max);
    $display("FIGURE core_reset_to_config_valid_max_cycles %0.2f", valid_max);
    $display("FIGURE served_packets %0d", serves);
    $display("FIGURE done_headers_passed %0d", done_passed);
    $display("FIGURE reads_checked %0d", reads_checked);
    $display("FIGURE status_reads %0d", status_reads);
    $display("FIGURE counter_reads %0d", counter_reads);
    $display("FIGURE arrivals_timed %0d", arrivals);
    $display("FIGURE status_pending_reads_timed %0d", status_pending_reads);
    $display("FIGURE launches %0d", launches);
    $display("FIGURE ring_resets %0d", ring_resets);
    $display("FIGURE core_resets %0d", core_resets);
    $display("FIGURE first_accesses_after_ring_reset %0d", first_ring_accesses);
    $display("FIGURE consecutive_control_writes %0d", consecutive_checked);
    $display("FIGURE consecutive_first_value_taken %0d", consecutive_first_taken);
    $display("FIGURE busy_reads zero %0d one %0d", busy_reads[0], busy_reads[1]);
    $display("FIGURE busy_reads_held_between_rounds %0d", busy_held_reads);
    $display("FIGURE busy_reads_one_in_core_reset %0d", busy_core_reset_reads);
    $display("FIGURE busy_reads_cleared_by_ring_reset %0d", busy_cleared_reads);
    if (arrival_max > ARRIVAL_BOUND || status_max >= STATUS_BOUND || age_max > AGE_BOUND || valid_max > VALID_BOUND
        || round_max > ROUND_BOUND) begin
      fail("a measured time exceeds its bound");
    end
    if (consecutive_checked < 3 * NODES || consecutive_first_taken == 0) begin
      fail("too few consecutive CONTROL writes were checked, or none had its first value taken");
    end
    if (arrivals < 50 || status_pending_reads < 50 || status_reads < 100 || counter_reads < 100 || ring_resets < 50 || core_resets < 50) begin
      fail("too few events were checked");
    end
    if (busy_reads[0] < 50 || busy_reads[1] < 50 || busy_held_reads < 50 || busy_core_reset_reads < 2 * NODES * NODES
        || busy_cleared_reads < 2 * NODES) begin
      fail("too few STATUS reads of each BUSY value, held between rounds or through a core reset, or cleared by a ring reset");
    end
    if (errors > 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000_000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule

module ring_node #(
  parameter int MULTIPLIERS = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,
  input  logic        clk,
  input  logic        rst,
  input  logic        count_valid,
  input  logic [2:0]  count_reason,
  input  logic        count_external,
  input  logic        engine_busy,
  output logic [1:0]  cull_mode,
  output logic        winding,
  output logic [8:0]  command_limit,
  output logic        config_valid
);

  localparam int INTERVAL = (39 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int COUNTERS = 6;
  localparam logic [8:0] LIMIT_RESET = 9'd169;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_LIMIT = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SIZE = 8'h03;
  localparam logic [7:0] ADDRESS_SENT = 8'h04;
  localparam logic [7:0] ADDRESS_EXTERNAL = 8'h05;
  localparam logic [7:0] ADDRESS_NONFINITE = 8'h06;
  localparam logic [7:0] ADDRESS_BEHIND = 8'h07;
  localparam logic [7:0] ADDRESS_DEGENERATE = 8'h08;
  localparam logic [7:0] ADDRESS_FACING = 8'h09;
  localparam logic [7:0] ADDRESS_REVISION = 8'h0A;

  localparam logic [2:0] REASON_SENT = 3'd0;
  localparam logic [2:0] REASON_NONFINITE = 3'd1;
  localparam logic [2:0] REASON_BEHIND = 3'd2;
  localparam logic [2:0] REASON_DEGENERATE = 3'd3;
  localparam logic [2:0] REASON_FACING = 3'd4;

  // ring input register
  logic [15:0] ring_word;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_word <= '0;
    end else begin
      ring_word <= ring_in;
    end
  end

  // packet decode
  logic       data_expected;
  logic       header;
  logic [4:0] hop_count;
  logic       serve;
  logic       forward;
  logic       serving;
  logic       serve_write;
  logic [7:0] serve_address;

  assign header = ring_word[15] && !data_expected;
  assign hop_count = ring_word[12:8];
  assign serve = header && !ring_word[13] && hop_count == 5'd0;
  assign forward = header && !ring_word[13] && hop_count != 5'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_expected <= 1'b0;
      serving <= 1'b0;
    end else begin
      data_expected <= header;
      serving <= serve;
    end
  end

  logic serve_clk;

  clock_gate u_clock_gate_serve (
    .clk(ring_clk),
    .enable(serve),
    .test_enable(scan_en),
    .gated_clk(serve_clk)
  );

  always_ff @(posedge serve_clk) begin
    serve_write <= ring_word[14];
    serve_address <= ring_word[7:0];
  end

  // configuration registers
  logic [2:0] control;
  logic [8:0] limit;
  logic       control_write;
  logic       limit_write;

  assign control_write = serving && serve_write && serve_address == ADDRESS_CONTROL;
  assign limit_write = serving && serve_write && serve_address == ADDRESS_LIMIT;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control <= 3'd0;
    end else if (control_write) begin
      control <= ring_word[2:0];
    end
  end

  logic limit_clk;

  clock_gate u_clock_gate_limit (
    .clk(ring_clk),
    .enable(limit_write | ring_rst),
    .test_enable(scan_en),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (ring_rst) begin
      limit <= LIMIT_RESET;
    end else begin
      limit <= ring_word[8:0];
    end
  end

  // handshake, ring side
  logic                      request;
  logic                      acknowledge;
  logic                      acknowledge_synced;
  logic                      launch;
  logic                      complete;
  logic [11:0]               request_config;
  logic [COUNTERS-1:0][15:0] counter_hold;
  logic [COUNTERS-1:0][15:0] snapshot;
  logic                      busy_hold;
  logic                      snapshot_busy;

  // after a ring reset the acknowledge reads as busy, so that the first
  // request waits until the core has been seen to drop an acknowledge that
  // may still answer a request from before the reset
  synchronizer #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  assign launch = !ring_rst && !request && !acknowledge_synced;
  assign complete = !ring_rst && request && acknowledge_synced;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // held stable from launch until the next launch
  logic request_clk;

  clock_gate u_clock_gate_request (
    .clk(ring_clk),
    .enable(launch),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_config <= {limit, control};
  end

  logic snapshot_clk;

  clock_gate u_clock_gate_snapshot (
    .clk(ring_clk),
    .enable(complete | ring_rst),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (ring_rst) begin
      snapshot <= '0;
      snapshot_busy <= 1'b0;
    end else begin
      snapshot <= counter_hold;
      snapshot_busy <= busy_hold;
    end
  end

  // write status
  logic write_pending;
  logic delivery_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      write_pending <= 1'b1;
      delivery_pending <= 1'b0;
    end else begin
      write_pending <= control_write || limit_write || (write_pending && !launch);
      if (launch) begin
        delivery_pending <= write_pending;
      end else if (complete) begin
        delivery_pending <= 1'b0;
      end
    end
  end

  // register read
  logic [15:0] revision_value;

  revision u_revision (
    .value(revision_value)
  );

  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (serve_address)
      ADDRESS_CONTROL: read_value[2:0] = control;
      ADDRESS_LIMIT: read_value[8:0] = limit;
      ADDRESS_STATUS: read_value[1:0] = {snapshot_busy, write_pending || delivery_pending};
      ADDRESS_SIZE: read_value[7:0] = {4'(INTERVAL), 4'(MULTIPLIERS)};
      ADDRESS_SENT: read_value = snapshot[0];
      ADDRESS_EXTERNAL: read_value = snapshot[1];
      ADDRESS_NONFINITE: read_value = snapshot[2];
      ADDRESS_BEHIND: read_value = snapshot[3];
      ADDRESS_DEGENERATE: read_value = snapshot[4];
      ADDRESS_FACING: read_value = snapshot[5];
      ADDRESS_REVISION: read_value = revision_value;
      default: read_value = '0;
    endcase
  end

  // ring output register
  logic [15:0] next_word;

  always_comb begin
    next_word = ring_word;
    if (serving && !serve_write) begin
      next_word = read_value;
    end else if (serve) begin
      next_word[13] = 1'b1;
    end else if (forward) begin
      next_word[12:8] = hop_count - 5'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out <= '0;
    end else begin
      ring_out <= next_word;
    end
  end

  // handshake, core side
  logic request_synced;
  logic capture;

  // the core reset stays off this synchronizer and the acknowledge, so that it
  // never withdraws an acknowledge that the ring side may already have seen.
  // captures wait until the reset ends
  synchronizer #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .data_in(request),
    .data_out(request_synced)
  );

  assign capture = request_synced && !acknowledge && !rst;

  always_ff @(posedge clk) begin
    acknowledge <= request_synced && (acknowledge || !rst);
  end

  logic config_clk;

  clock_gate u_clock_gate_config (
    .clk(clk),
    .enable(capture | rst),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cull_mode <= 2'd0;
      winding <= 1'b0;
      command_limit <= LIMIT_RESET;
      config_valid <= 1'b0;
    end else begin
      cull_mode <= request_config[1:0];
      winding <= request_config[2];
      command_limit <= request_config[11:3];
      config_valid <= 1'b1;
    end
  end

  // triangle counters
  logic                      counted_valid;
  logic [2:0]                counted_reason;
  logic                      counted_external;
  logic [COUNTERS-1:0]       increment;
  logic [COUNTERS-1:0][15:0] counter;

  always_ff @(posedge clk) begin
    if (rst) begin
      counted_valid <= 1'b0;
    end else begin
      counted_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    counted_reason <= count_reason;
    counted_external <= count_external;
  end

  assign increment[0] = counted_valid && counted_reason == REASON_SENT;
  assign increment[1] = counted_valid && counted_reason == REASON_SENT && counted_external;
  assign increment[2] = counted_valid && counted_reason == REASON_NONFINITE;
  assign increment[3] = counted_valid && counted_reason == REASON_BEHIND;
  assign increment[4] = counted_valid && counted_reason == REASON_DEGENERATE;
  assign increment[5] = counted_valid && counted_reason == REASON_FACING;

  for (genvar index = 0; index < COUNTERS; index++) begin : count
    logic [15:0] value;
    logic        counter_clk;

    clock_gate u_clock_gate_counter (
      .clk(clk),
      .enable(increment[index] | rst),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign counter[index] = value;
  end

  logic hold_clk;

  clock_gate u_clock_gate_counter_hold (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  // the engine's busy state travels with the counters, taken at the same edge
  always_ff @(posedge hold_clk) begin
    counter_hold <= counter;
    busy_hold <= engine_busy;
  end

endmodule

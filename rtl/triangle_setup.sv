module triangle_setup #(
  parameter int MULTIPLIERS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [8:0]   vtx_slot,
  input  logic [127:0] vtx_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_data,
  output logic         pln_valid,
  input  logic         pln_ready,
  output logic [255:0] pln_data,
  output logic         pln_external,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic ready_rst;
  logic rst;
  logic ring_rst;

  reset_control u_reset_control (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ready_rst(ready_rst),
    .rst(rst),
    .ring_rst(ring_rst)
  );

  // configuration and counters
  logic         result_valid;
  logic [767:0] result_planes;
  logic         result_send;
  logic         result_external;
  logic [2:0]   result_reason;
  logic [1:0]   cull_mode;
  logic         winding;
  logic [8:0]   command_limit;
  logic         config_valid;
  logic         commands_busy;
  logic         triangles_busy;
  logic         beats_busy;
  logic         engine_busy;

  // a command is in the engine from its transfer until it is culled or its
  // last beat has been transferred (STATUS bit 1)
  assign engine_busy = commands_busy || triangles_busy || beats_busy;

  ring_node #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .clk(clk),
    .rst(rst),
    .count_valid(result_valid),
    .count_reason(result_reason),
    .count_external(result_external),
    .engine_busy(engine_busy),
    .cull_mode(cull_mode),
    .winding(winding),
    .command_limit(command_limit),
    .config_valid(config_valid)
  );

  // front end
  logic        issue;
  logic [3:0]  frame_phase;
  logic [3:0]  issue_hold;
  logic        reads_done;
  logic        head_valid;
  logic [26:0] head_slots;
  logic [3:0]  head_hold;
  logic        read_valid;
  logic [8:0]  read_slot;
  logic [1:0]  read_banks_next;
  logic        credit_culled;
  logic        credit_freed;
  logic [127:0] vertex_data;

  command_queue #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_command_queue (
    .clk(clk),
    .rst(rst),
    .ready_rst(ready_rst),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .frame_phase(frame_phase),
    .command_limit(command_limit),
    .config_valid(config_valid),
    .issue(issue),
    .reads_done(reads_done),
    .head_valid(head_valid),
    .head_slots(head_slots),
    .head_hold(head_hold),
    .commands_busy(commands_busy)
  );

  scheduler #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_scheduler (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_slots(head_slots),
    .head_hold(head_hold),
    .credit_culled(credit_culled),
    .credit_freed(credit_freed),
    .issue(issue),
    .frame_phase(frame_phase),
    .issue_hold(issue_hold),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_banks_next(read_banks_next),
    .reads_done(reads_done),
    .triangles_busy(triangles_busy)
  );

  vertex_store u_vertex_store (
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
    .read_banks_next(read_banks_next),
    .vertex_data(vertex_data)
  );

  // arithmetic
  multiply_add_array #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_multiply_add_array (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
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

  // back end
  plane_buffer #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_plane_buffer (
    .clk(clk),
    .rst(rst),
    .ready_rst(ready_rst),
    .scan_en(scan_en),
    .issue(issue),
    .issue_hold(issue_hold),
    .result_valid(result_valid),
    .result_planes(result_planes),
    .result_send(result_send),
    .result_external(result_external),
    .pln_valid(pln_valid),
    .pln_ready(pln_ready),
    .pln_data(pln_data),
    .pln_external(pln_external),
    .credit_culled(credit_culled),
    .credit_freed(credit_freed),
    .beats_busy(beats_busy)
  );

  // scan chains are stitched by the layout flow
  assign scan_out = '0;

endmodule

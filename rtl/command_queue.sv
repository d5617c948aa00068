module command_queue
  import schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ready_rst,
  input  logic        scan_en,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  input  logic [3:0]  frame_phase,
  input  logic [8:0]  command_limit,
  input  logic        config_valid,
  input  logic        issue,
  input  logic        reads_done,
  output logic        head_valid,
  output logic [26:0] head_slots,
  output logic [3:0]  head_hold,
  output logic        commands_busy
);

  localparam int INTERVAL = interval(MULTIPLIERS);
  localparam logic [3:0] READ_PHASE = 4'(INTERVAL - 2);
  localparam logic [3:0] CLOSING_PHASE = 4'(INTERVAL - 4);
  localparam logic [8:0] QUEUE_SIZE = 9'd256;

  // input register
  logic        offered;
  logic        ready_seen;
  logic [26:0] input_slots;
  logic [3:0]  input_phase;
  logic        accepted;

  always_ff @(posedge clk) begin
    offered <= cmd_valid;
    input_slots <= cmd_data[26:0];
    input_phase <= frame_phase;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= cmd_ready;
    end
  end

  assign accepted = offered && ready_seen;

  // queue state
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [8:0]  stored;
  logic        read_pending;
  logic        head_full;
  logic [26:0] head_register_slots;
  logic [3:0]  head_register_hold;
  logic        queue_empty;
  logic        input_is_head;
  logic        to_head;
  logic        queue_write;
  logic        queue_read;
  logic [31:0] read_word;

  assign queue_empty = stored == 9'd0;

  // a command that finds everything ahead of it empty is the head straight
  // from the input register, so an uncontended command can issue in the
  // cycle after its transfer
  assign input_is_head = accepted && queue_empty && !read_pending && !head_full;

  assign head_valid = head_full || input_is_head;
  assign head_slots = head_full ? head_register_slots : input_slots;
  assign head_hold = head_full ? head_register_hold : input_phase;

  assign to_head = accepted && queue_empty && !read_pending && (!head_full || issue) && !(issue && input_is_head);
  assign queue_write = accepted && !to_head && !(issue && input_is_head);

  // the memory is read only in the reserved phase, in which the input
  // register is always empty because cmd_ready was low in the phase before
  assign queue_read = frame_phase == READ_PHASE && !queue_empty && !head_full;

  sram_256x32 u_queue (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(queue_write || queue_read),
    .write_enable(queue_write),
    .address(queue_write ? write_address : read_address),
    .write_data({5'd0, input_slots}),
    .read_data(read_word)
  );

  logic write_clk;
  logic read_clk;

  clock_gate u_clock_gate_write (
    .clk(clk),
    .enable(queue_write | rst),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  clock_gate u_clock_gate_read (
    .clk(clk),
    .enable(queue_read | rst),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 8'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_address <= '0;
    end else begin
      read_address <= read_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      stored <= stored + 9'(queue_write) - 9'(queue_read);
      read_pending <= queue_read;
    end
  end

  // a command waits in the input register, the queue memory, its read or the
  // head register until it issues
  assign commands_busy = accepted || !queue_empty || read_pending || head_full;

  // head register
  always_ff @(posedge clk) begin
    if (rst) begin
      head_full <= 1'b0;
    end else if (read_pending || to_head) begin
      head_full <= 1'b1;
    end else if (issue) begin
      head_full <= 1'b0;
    end
  end

  logic head_clk;

  clock_gate u_clock_gate_head (
    .clk(clk),
    .enable(read_pending || to_head),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_register_slots <= read_pending ? read_word[26:0] : input_slots;
  end

  // the hold is the frame phase of the transfer for a command that issues in
  // the first frame after it, and 0 for a command that waited behind another
  // or for a credit, which is late already
  always_ff @(posedge clk) begin
    if (read_pending) begin
      head_register_hold <= '0;
    end else if (to_head) begin
      head_register_hold <= head_full || frame_phase == 4'd0 ? 4'd0 : input_phase;
    end else if (frame_phase == 4'd0) begin
      head_register_hold <= '0;
    end
  end

  // outstanding commands, from transfer to the end of their vertex reads
  logic [8:0] outstanding;
  logic [8:0] limit;
  logic [9:0] projected;
  logic       ready_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 9'(accepted) - 9'(reads_done);
    end
  end

  assign limit = command_limit > QUEUE_SIZE ? QUEUE_SIZE : command_limit;

  // a transfer in this cycle is not known yet, so cmd_ready counts one
  // whenever it is high
  assign projected = 10'(outstanding) + 10'(accepted) + 10'(cmd_ready) - 10'(reads_done);

  assign ready_next = config_valid && !rst && projected < 10'(limit) && frame_phase != CLOSING_PHASE;

  always_ff @(posedge clk) begin
    if (ready_rst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ready_next;
    end
  end

endmodule

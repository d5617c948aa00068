module port_miter (
  input logic         clk,
  input logic         rst,
  input logic         ready_rst,
  input logic         issue,
  input logic [3:0]   issue_hold,
  input logic         result_valid,
  input logic [767:0] result_planes,
  input logic         result_send,
  input logic         result_external,
  input logic         pln_ready
);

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

  // state of the logic that the grade left as it was, and the read pointer
  // and count of started triangles, which each side keeps in its own way
  logic common_equal;

  always_comb begin
    common_equal = release_port.hold_queue == grade_port.hold_queue
                   && release_port.hold_push == grade_port.hold_push
                   && release_port.hold_pop == grade_port.hold_pop
                   && release_port.write_entry == grade_port.write_entry
                   && release_port.external == grade_port.external
                   && release_port.release_line == grade_port.release_line
                   && release_port.released == grade_port.released
                   && release_port.written == grade_port.written
                   && release_port.read_entry == grade_port.read_entry
                   && release_port.read_beat == grade_port.read_beat
                   && release_port.arriving == grade_port.arriving
                   && release_port.arriving_beat == grade_port.arriving_beat
                   && release_port.arriving_external == grade_port.arriving_external
                   && release_port.fifo_write == grade_port.fifo_write
                   && release_port.fifo_write_lap == grade_port.fifo_write_lap
                   && release_port.fifo_data == grade_port.fifo_data
                   && release_port.fifo_first == grade_port.fifo_first
                   && release_port.fifo_external == grade_port.fifo_external
                   && release_port.fifo_read == grade_port.fifo_read
                   && release_port.fifo_read_lap == grade_port.fifo_read_lap
                   && release_port.started == grade_port.started;
  end

  // both sides start alike and are reset together in the first cycle
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (common_equal);
      assume (rst && ready_rst);
    end
  end

  // helper invariants for the induction: the fifo holds at most three beats
  // with the one in flight, its pointers never take code 3 or pass each
  // other, and a head that stays in place keeps its data in the next-beat
  // register
  always_comb begin
    if (!first_cycle && !clk) begin
      assert (3'(release_port.fifo_count) + 3'(release_port.arriving) <= 3'd3);
      assert (release_port.fifo_write != 2'd3 && release_port.fifo_read != 2'd3);
      assert (release_port.fifo_write_lap == release_port.fifo_read_lap ? release_port.fifo_write >= release_port.fifo_read
              : release_port.fifo_write <= release_port.fifo_read);
      assert (grade_port.taken || grade_port.fifo_count == 2'd0 || grade_port.next_data_shown == grade_port.next_data);
    end
  end

  // outputs, before each rising edge
  always_comb begin
    if (!first_cycle && !clk) begin
      assert (common_equal);
      assert (valid_release == valid_grade);
      assert (external_release == external_grade);
      assert (culled_release == culled_grade);
      assert (freed_release == freed_grade);
      assert (busy_release == busy_grade);
      assert (!valid_release || data_release == data_grade);
    end
  end

  // Each memory's read data is one free value for both sides. That is sound
  // because the memory pins of the two sides are asserted equal.
  for (genvar bank = 0; bank < 3; bank++) begin : memory_pins
    always_comb begin
      assume (release_port.banks[bank].u_bank.read_data == grade_port.banks[bank].u_bank.read_data);
      if (!first_cycle && !clk) begin
        assert (release_port.banks[bank].u_bank.chip_enable == grade_port.banks[bank].u_bank.chip_enable);
        assert (release_port.banks[bank].u_bank.write_enable == grade_port.banks[bank].u_bank.write_enable);
        assert (release_port.banks[bank].u_bank.address == grade_port.banks[bank].u_bank.address);
        assert (release_port.banks[bank].u_bank.write_data == grade_port.banks[bank].u_bank.write_data);
      end
    end
  end

endmodule

module plane_buffer
  import schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         ready_rst,
  input  logic         scan_en,
  input  logic         issue,
  input  logic [3:0]   issue_hold,
  input  logic         result_valid,
  input  logic [767:0] result_planes,
  input  logic         result_send,
  input  logic         result_external,
  output logic         pln_valid,
  input  logic         pln_ready,
  output logic [255:0] pln_data,
  output logic         pln_external,
  output logic         credit_culled,
  output logic         credit_freed,
  output logic         beats_busy
);

  localparam int INTERVAL = interval(MULTIPLIERS);
  localparam int FIFO_DEPTH = 3;

  // holds of the triangles in the array, in issue order
  logic [3:0] hold_queue [16];
  logic [3:0] hold_push;
  logic [3:0] hold_pop;
  logic [3:0] hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_push <= '0;
      hold_pop <= '0;
    end else begin
      hold_push <= hold_push + 4'(issue);
      hold_pop <= hold_pop + 4'(result_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      hold_queue[hold_push] <= issue_hold;
    end
  end

  assign hold = hold_queue[hold_pop];

  // plane writes
  logic       write;
  logic [5:0] write_entry;
  logic [6:0] written;
  logic       external [64];

  assign write = result_valid && result_send;
  assign credit_culled = result_valid && !result_send;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_entry <= '0;
    end else if (write) begin
      write_entry <= write_entry + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      external[write_entry] <= result_external;
    end
  end

  // release of first beats
  // the token set at a write reaches bit 0 after hold cycles, one cycle
  // before the first beat may enter the port register
  logic [INTERVAL-1:0] release_line;
  logic [6:0]          released;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_line <= '0;
      released <= '0;
    end else begin
      release_line <= (release_line >> 1) | (write ? INTERVAL'(1) << hold : '0);
      released <= released + 7'(release_line[0]);
    end
  end

  // drain reads
  logic [5:0]   read_entry;
  logic [1:0]   read_beat;
  logic         read;
  logic         last_beat;
  logic [1:0]   fifo_count;
  logic         arriving;
  logic [1:0]   arriving_beat;
  logic         arriving_external;
  logic [255:0] bank_data [3];

  // a plane write takes every bank, so a drain read waits for the next cycle
  assign read = written != 7'd0 && !write && 3'(fifo_count) + 3'(arriving) < 3'(FIFO_DEPTH);
  assign last_beat = read && read_beat == 2'd2;
  assign credit_freed = last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      read_entry <= '0;
      read_beat <= '0;
    end else begin
      written <= written + 7'(write) - 7'(last_beat);
      if (last_beat) begin
        read_entry <= read_entry + 6'd1;
        read_beat <= '0;
      end else if (read) begin
        read_beat <= read_beat + 2'd1;
      end
    end
  end

  for (genvar beat = 0; beat < 3; beat++) begin : banks
    logic bank_read;

    assign bank_read = read && read_beat == 2'(beat);

    sram_64x256 u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .chip_enable(write || bank_read),
      .write_enable(write),
      .address(write ? write_entry : read_entry),
      .write_data(result_planes[256*beat +: 256]),
      .read_data(bank_data[beat])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arriving <= 1'b0;
    end else begin
      arriving <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      arriving_beat <= read_beat;
      arriving_external <= external[read_entry];
    end
  end

  // output fifo, written from the memory outputs in the cycle after the read
  logic [255:0] fifo_data [FIFO_DEPTH];
  logic         fifo_first [FIFO_DEPTH];
  logic         fifo_external [FIFO_DEPTH];
  logic [1:0]   fifo_write;
  logic         fifo_write_lap;
  logic [1:0]   fifo_read;
  logic         fifo_read_lap;
  logic [255:0] arriving_data;

  // two-bit indices into three entries: code 3 never occurs, and the default
  // arms give it a defined value for equivalence
  always_comb begin
    case (arriving_beat)
      2'd0: arriving_data = bank_data[0];
      2'd1: arriving_data = bank_data[1];
      default: arriving_data = bank_data[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_write_lap <= 1'b0;
    end else if (arriving) begin
      if (fifo_write == 2'(FIFO_DEPTH - 1)) begin
        fifo_write <= '0;
        fifo_write_lap <= !fifo_write_lap;
      end else begin
        fifo_write <= fifo_write + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : fifo_entry
    logic [255:0] beat_data;
    logic         beat_first;
    logic         beat_external;
    logic         entry_clk;

    clock_gate u_clock_gate_fifo (
      .clk(clk),
      .enable(arriving && fifo_write == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_data <= arriving_data;
      beat_first <= arriving_beat == 2'd0;
      beat_external <= arriving_external;
    end

    assign fifo_data[entry] = beat_data;
    assign fifo_first[entry] = beat_first;
    assign fifo_external[entry] = beat_external;
  end

  assign fifo_count = fifo_write_lap == fifo_read_lap ? fifo_write - fifo_read : 2'(FIFO_DEPTH) - fifo_read + fifo_write;

  // an empty fifo passes the arriving beat straight to the port register
  logic         next_valid;
  logic         next_first;
  logic         next_external;
  logic [255:0] next_data;
  logic [6:0]   started;
  logic         load;

  always_comb begin
    if (fifo_count != 2'd0) begin
      next_valid = 1'b1;
      case (fifo_read)
        2'd0: begin
          next_first = fifo_first[0];
          next_external = fifo_external[0];
          next_data = fifo_data[0];
        end
        2'd1: begin
          next_first = fifo_first[1];
          next_external = fifo_external[1];
          next_data = fifo_data[1];
        end
        default: begin
          next_first = fifo_first[2];
          next_external = fifo_external[2];
          next_data = fifo_data[2];
        end
      endcase
    end else begin
      next_valid = arriving;
      next_first = arriving_beat == 2'd0;
      next_external = arriving_external;
      next_data = arriving_data;
    end
  end

  assign load = next_valid && (!next_first || released != started) && !rst;

  // a beat read from the memory but not yet transferred at the port
  assign beats_busy = next_valid || pln_valid;

  // port register
  // pln_ready reaches only the enable of this gate, which clocks the port
  // register, the fifo read pointer and the count of started triangles
  logic port_clk;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(pln_ready || !pln_valid || ready_rst || rst),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (ready_rst) begin
      pln_valid <= 1'b0;
      pln_external <= 1'b0;
    end else begin
      pln_valid <= load;
      pln_external <= load && next_external;
    end
  end

  // the data register stays on port_clk: a second gate in series for it
  // deepened this branch, the tree clocked the port gate earlier, and the
  // path from pln_ready failed, for about 0.1 mW
  always_ff @(posedge port_clk) begin
    pln_data <= next_data;
  end

  always_ff @(posedge port_clk) begin
    if (rst) begin
      fifo_read <= '0;
      fifo_read_lap <= 1'b0;
      started <= '0;
    end else if (load) begin
      if (fifo_read == 2'(FIFO_DEPTH - 1)) begin
        fifo_read <= '0;
        fifo_read_lap <= !fifo_read_lap;
      end else begin
        fifo_read <= fifo_read + 2'd1;
      end
      started <= started + 7'(next_first);
    end
  end

endmodule

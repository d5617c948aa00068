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

  // port registers
  // The port shows one of two registers: the next beat, or the beat that it
  // showed in the cycle before. Registers that took pln_ready, and the rest
  // of the enable, at the last edge choose between them, so pln_ready reaches
  // only the D inputs of its copies and no clock gate. The read pointer and
  // the count of started triangles take a transfer one cycle late, from the
  // chosen register.
  localparam int COPIES = 16;
  localparam int SLICE = 256 / COPIES;

  logic [COPIES:0] ready_taken;
  logic [COPIES:0] refill_taken;
  logic [COPIES:0] choose;
  logic            refill;
  logic            next_taken;
  logic            next_first_taken;
  logic            next_shown;
  logic            next_external_shown;
  logic [255:0]    next_data_shown;
  logic            held_valid;
  logic            held_external;
  logic [255:0]    held_data;
  logic [1:0]      kept_read;
  logic            kept_read_lap;
  logic [6:0]      kept_started;
  logic            taken;
  logic            next_data_load;
  logic            held_data_load;
  logic            next_data_clk;
  logic            held_data_clk;

  // the port loads without pln_ready when it shows no beat or is reset
  assign refill = !pln_valid || ready_rst || rst;

  // the last copy serves the control bits, each other copy one slice of data
  always_ff @(posedge clk) begin
    ready_taken <= {(COPIES + 1){pln_ready}};
    refill_taken <= {(COPIES + 1){refill}};
  end

  assign choose = ready_taken | refill_taken;

  // The valid and external bits and the registers that record a load run on
  // the free clock. A first beat can wait at the head of the fifo for its
  // release, and its valid bit must rise then although the head is the same.
  always_ff @(posedge clk) begin
    if (ready_rst) begin
      next_shown <= 1'b0;
      next_external_shown <= 1'b0;
    end else begin
      next_shown <= load;
      next_external_shown <= load && next_external;
    end
    next_taken <= load;
    next_first_taken <= next_first;
  end

  always_ff @(posedge clk) begin
    held_valid <= pln_valid;
    held_external <= pln_external;
  end

  // next beat data, loaded when the fifo head advances or a beat arrives in an empty fifo
  assign next_data_load = taken || (fifo_count == 2'd0 && arriving) || rst;

  clock_gate u_next_data_gate (
    .clk(clk),
    .enable(next_data_load),
    .test_enable(scan_en),
    .gated_clk(next_data_clk)
  );

  always_ff @(posedge next_data_clk) begin
    next_data_shown <= next_data;
  end

  // held data, loaded when the port shows a beat of the next register
  assign held_data_load = (choose[COPIES] && next_shown) || rst;

  clock_gate u_held_data_gate (
    .clk(clk),
    .enable(held_data_load),
    .test_enable(scan_en),
    .gated_clk(held_data_clk)
  );

  always_ff @(posedge held_data_clk) begin
    held_data <= pln_data;
  end

  assign pln_valid = choose[COPIES] ? next_shown : held_valid;
  assign pln_external = choose[COPIES] ? next_external_shown : held_external;

  for (genvar copy = 0; copy < COPIES; copy++) begin : port_slice
    assign pln_data[SLICE*copy +: SLICE] = choose[copy] ? next_data_shown[SLICE*copy +: SLICE] : held_data[SLICE*copy +: SLICE];
  end

  // a beat was loaded and the port took it in place of the held one
  assign taken = choose[COPIES] && next_taken;

  always_comb begin
    fifo_read = kept_read;
    fifo_read_lap = kept_read_lap;
    started = kept_started;
    if (taken) begin
      if (kept_read == 2'(FIFO_DEPTH - 1)) begin
        fifo_read = '0;
        fifo_read_lap = !kept_read_lap;
      end else begin
        fifo_read = kept_read + 2'd1;
      end
      started = kept_started + 7'(next_first_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_read <= '0;
      kept_read_lap <= 1'b0;
      kept_started <= '0;
    end else begin
      kept_read <= fifo_read;
      kept_read_lap <= fifo_read_lap;
      kept_started <= started;
    end
  end

endmodule

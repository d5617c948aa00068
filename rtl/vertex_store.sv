module vertex_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         ready_rst,
  input  logic         scan_en,
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [8:0]   vtx_slot,
  input  logic [127:0] vtx_data,
  input  logic         read_valid,
  input  logic [8:0]   read_slot,
  input  logic [1:0]   read_banks_next,
  output logic [127:0] vertex_data
);

  // input register
  logic         offered;
  logic         ready_seen;
  logic [8:0]   input_slot;
  logic [127:0] input_data;
  logic         input_valid;

  always_ff @(posedge clk) begin
    offered <= vtx_valid;
    input_slot <= vtx_slot;
    input_data <= vtx_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= vtx_ready;
    end
  end

  assign input_valid = offered && ready_seen;

  // banks and their write buffers
  logic [1:0]   buffered [2];
  logic         oldest [2];
  logic [7:0]   buffer_address [2][2];
  logic [127:0] buffer_data [2][2];
  logic [1:0]   buffered_next [2];
  logic [127:0] bank_data [2];
  logic [1:0]   bank_read;
  logic [1:0]   room;
  logic [1:0]   match;
  logic         match_input;
  logic         read_bank;

  assign read_bank = read_slot[0];

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic        input_here;
    logic        drain;
    logic        direct;
    logic        enter;
    logic        tail;
    logic        write;
    logic [7:0]  write_address;
    logic [127:0] write_data;
    logic        sure_drain;

    assign bank_read[bank] = read_valid && read_bank == 1'(bank);
    assign input_here = input_valid && input_slot[0] == 1'(bank);

    // bank writes
    assign drain = !bank_read[bank] && buffered[bank] != 2'd0;
    assign direct = !bank_read[bank] && buffered[bank] == 2'd0 && input_here;
    assign enter = input_here && !direct;
    assign write = drain || direct;
    assign write_address = drain ? buffer_address[bank][oldest[bank]] : input_slot[8:1];
    assign write_data = drain ? buffer_data[bank][oldest[bank]] : input_data;
    assign tail = oldest[bank] ^ buffered[bank][0];

    sram_256x128 u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .chip_enable(bank_read[bank] || write),
      .write_enable(!bank_read[bank]),
      .address(bank_read[bank] ? read_slot[8:1] : write_address),
      .write_data(write_data),
      .read_data(bank_data[bank])
    );

    assign buffered_next[bank] = buffered[bank] - 2'(drain) + 2'(enter);

    always_ff @(posedge clk) begin
      if (rst) begin
        buffered[bank] <= '0;
        oldest[bank] <= 1'b0;
      end else begin
        buffered[bank] <= buffered_next[bank];
        oldest[bank] <= oldest[bank] ^ drain;
      end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : buffer_entry
      logic [7:0]   address;
      logic [127:0] data;
      logic         entry_clk;

      clock_gate u_clock_gate_buffer (
        .clk(clk),
        .enable(enter && tail == 1'(entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        address <= input_slot[8:1];
        data <= input_data;
      end

      assign buffer_address[bank][entry] = address;
      assign buffer_data[bank][entry] = data;
    end

    // room for a vertex transferred in the next cycle, even if a vertex is
    // transferred in this one and nothing drains after the next cycle
    assign sure_drain = buffered_next[bank] != 2'd0 && !read_banks_next[bank];
    assign room[bank] = buffered_next[bank] - 2'(sure_drain) + 2'(vtx_ready) <= 2'd1;
  end

  // The edge that ends rst empties the write buffers, but room still counts
  // their old entries, so the port opens at that edge regardless.
  always_ff @(posedge clk) begin
    if (ready_rst) begin
      vtx_ready <= 1'b0;
    end else begin
      vtx_ready <= rst || &room;
    end
  end

  // forwarding of buffered vertices to a read of the same slot
  logic [1:0] read_buffered;
  logic       read_oldest;
  logic [7:0] read_address;
  logic       forward;
  logic       forward_entry;

  assign read_buffered = buffered[read_bank];
  assign read_oldest = oldest[read_bank];
  assign read_address = read_slot[8:1];
  assign match_input = input_valid && input_slot == read_slot;
  assign match[0] = read_buffered != 2'd0 && buffer_address[read_bank][read_oldest] == read_address;
  assign match[1] = read_buffered == 2'd2 && buffer_address[read_bank][!read_oldest] == read_address;

  // the newest copy wins; a vertex in the input register enters the tail of
  // its buffer at the end of the read cycle
  always_comb begin
    forward = 1'b1;
    forward_entry = read_oldest;
    if (match_input) begin
      forward_entry = read_oldest ^ read_buffered[0];
    end else if (match[1]) begin
      forward_entry = !read_oldest;
    end else if (!match[0]) begin
      forward = 1'b0;
    end
  end

  // vertex read register
  logic read_done;
  logic forward_done;
  logic forward_bank;
  logic forward_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      forward_done <= forward;
      forward_bank <= read_bank;
      forward_index <= forward_entry;
    end
  end

  logic read_clk;

  clock_gate u_clock_gate_read (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    vertex_data <= forward_done ? buffer_data[forward_bank][forward_index] : bank_data[forward_bank];
  end

endmodule

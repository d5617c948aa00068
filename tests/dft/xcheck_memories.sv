// An unknown enable or address makes every word that it may have written
// unknown, and so does a read that it may have made. The models in tb/models
// take an unknown enable as 0, which would hide an unknown control at the
// memory pins.

module xcheck_memory #(
  parameter int WORDS = 256,
  parameter int BITS = 32
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic [BITS-1:0]          wd_in,
  output logic [BITS-1:0]          rd_out
);

  logic [BITS-1:0] memory [WORDS];

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ($isunknown(addr_in)) begin
        rd_out <= 'x;
      end else begin
        rd_out <= ce_in === 1'b1 ? memory[addr_in] : 'x;
      end

      if (we_in === 1'b1 && ce_in === 1'b1 && !$isunknown(addr_in)) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (int word = 0; word < WORDS; word++) begin
          if ($isunknown(addr_in) || word == addr_in) begin
            memory[word] <= 'x;
          end
        end
      end
    end
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  xcheck_memory #(.WORDS(256), .BITS(128)) u_memory (.*);

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  xcheck_memory #(.WORDS(256), .BITS(32)) u_memory (.*);

endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  xcheck_memory #(.WORDS(64), .BITS(256)) u_memory (.*);

endmodule

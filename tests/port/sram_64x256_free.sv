module sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // left undriven: the proof script makes it a free input in every step
  logic [255:0] free_data;

  assign read_data = free_data;

endmodule

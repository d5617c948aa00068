module sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // the memory sees a clock edge only in a cycle that reads or writes it
  logic memory_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(scan_en),
    .gated_clk(memory_clk)
  );

  fakeram7_64x256 u_ram (
    .clk(memory_clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule

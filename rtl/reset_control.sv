module reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ready_rst,
  output logic rst,
  output logic ring_rst
);

  // core reset
  synchronizer #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_core_sync (
    .clk(clk),
    .rst(1'b0),
    .data_in(!rst_n),
    .data_out(ready_rst)
  );

  // the ready flops see the reset one cycle ahead of the logic behind them
  always_ff @(posedge clk) begin
    rst <= ready_rst;
  end

  // ring reset
  synchronizer #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_ring_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .data_in(!ring_rst_n),
    .data_out(ring_rst)
  );

endmodule

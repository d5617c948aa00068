`timescale 1ps/1ps

module synchronizer #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // each input arrives after a wire delay of up to 900 ps, and a first stage
  // that samples within 60 ps of a change keeps its old value at random
  localparam int WINDOW = 60;

  int unsigned      wire_delay;
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] before_change;
  realtime          changed;
  logic [WIDTH-1:0] first_stage;

  initial begin
    wire_delay = $urandom_range(0, 900);
    changed = -1.0e9;
    #1;
    arrived = data_in;
  end

  always @(data_in) begin
    arrived <= #(wire_delay) data_in;
  end

  always @(arrived) begin
    changed = $realtime;
  end

  always @(posedge clk) begin
    before_change = first_stage;
    if (rst) begin
      first_stage <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      if ($realtime - changed < WINDOW && $urandom_range(0, 1) == 1) begin
        first_stage <= before_change;
      end else begin
        first_stage <= arrived;
      end
      data_out <= first_stage;
    end
  end

endmodule

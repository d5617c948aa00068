module revision #(
  parameter logic [7:0] BASE = 8'h21,
  parameter logic [7:0] METAL = 8'h00
) (
  output logic [15:0] value
);

  localparam logic [15:0] VALUE = {BASE, METAL};

  // Each bit has a tie cell of either kind beside it, and the flow keeps
  // both, so a change of metal alone can move the bit's net to the other.
  for (genvar i = 0; i < 16; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule

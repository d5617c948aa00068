module fp_multiply (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] product
);

  // operand fields
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        zero_a;
  logic        zero_b;
  logic        maximum_a;
  logic        maximum_b;
  logic        nan_a;
  logic        nan_b;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign significand_a = {1'b1, operand_a[22:0]};
  assign significand_b = {1'b1, operand_b[22:0]};
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign maximum_a = exponent_a == 8'd255;
  assign maximum_b = exponent_b == 8'd255;
  assign nan_a = maximum_a && operand_a[22:0] != 23'd0;
  assign nan_b = maximum_b && operand_b[22:0] != 23'd0;

  // stage 1: partial products and exponent sum
  logic [35:0]        partial_low;
  logic [35:0]        partial_high;
  logic signed [9:0]  exponent_sum;
  logic [35:0]        stage1_partial_low;
  logic [35:0]        stage1_partial_high;
  logic signed [9:0]  stage1_exponent;
  logic               stage1_sign;
  logic               stage1_nan;
  logic               stage1_infinite;
  logic               stage1_zero;

  assign partial_low = significand_a * significand_b[11:0];
  assign partial_high = significand_a * significand_b[23:12];
  assign exponent_sum = $signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b}) - 10'sd127;

  always_ff @(posedge clk) begin
    stage1_partial_low <= partial_low;
    stage1_partial_high <= partial_high;
    stage1_exponent <= exponent_sum;
    stage1_sign <= operand_a[31] ^ operand_b[31];
    stage1_nan <= nan_a || nan_b || (maximum_a && zero_b) || (maximum_b && zero_a);
    stage1_infinite <= maximum_a || maximum_b;
    stage1_zero <= zero_a || zero_b;
  end

  // stage 2: full product
  logic [47:0]        full_product;
  logic [25:0]        stage2_upper;
  logic               stage2_sticky;
  logic signed [9:0]  stage2_exponent;
  logic               stage2_sign;
  logic               stage2_nan;
  logic               stage2_infinite;
  logic               stage2_zero;

  assign full_product = {12'd0, stage1_partial_low} + {stage1_partial_high, 12'd0};

  always_ff @(posedge clk) begin
    stage2_upper <= full_product[47:22];
    stage2_sticky <= full_product[21:0] != 22'd0;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_nan <= stage1_nan;
    stage2_infinite <= stage1_infinite;
    stage2_zero <= stage1_zero;
  end

  // stage 3: normalize and round
  logic               carry_out;
  logic [23:0]        kept;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [9:0]  exponent_final;
  logic               underflow;
  logic               overflow;
  logic [31:0]        result;

  assign carry_out = stage2_upper[25];
  assign kept = carry_out ? stage2_upper[25:2] : stage2_upper[24:1];
  assign guard = carry_out ? stage2_upper[1] : stage2_upper[0];
  assign sticky = stage2_sticky || (carry_out && stage2_upper[0]);
  assign round_up = guard && (sticky || kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};
  assign exponent_final = stage2_exponent + $signed({9'd0, carry_out}) + $signed({9'd0, rounded[24]});
  assign underflow = exponent_final <= 10'sd0;
  assign overflow = exponent_final >= 10'sd255;

  always_comb begin
    if (stage2_nan)
      result = 32'h7fc0_0000;
    else if (stage2_infinite)
      result = {stage2_sign, 8'hff, 23'd0};
    else if (stage2_zero || underflow)
      result = {stage2_sign, 31'd0};
    else if (overflow)
      result = {stage2_sign, 8'hff, 23'd0};
    else
      result = {stage2_sign, exponent_final[7:0], rounded[22:0]};
  end

  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule

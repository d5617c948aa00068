module reciprocal (
  input  logic        clk,
  input  logic [31:0] divisor,
  output logic [31:0] quotient
);

  // seed table, entry i is 2^17 / (129 + 2i) rounded
  function automatic logic [639:0] seed_table();
    logic [639:0] table_bits;
    for (int i = 0; i < 64; i++) begin
      table_bits[10*i +: 10] = 10'((((1 << 18) / (129 + 2 * i)) + 1) >> 1);
    end
    return table_bits;
  endfunction

  localparam logic [639:0] SEED_TABLE = seed_table();

  // operand fields
  logic [7:0]  exponent;
  logic [23:0] significand;
  logic [5:0]  index;
  logic [9:0]  seed;

  assign exponent = divisor[30:23];
  assign significand = {1'b1, divisor[22:0]};
  assign index = divisor[22:17];
  assign seed = SEED_TABLE[10*index +: 10];

  // stage 1: seed lookup and first product
  logic [33:0]        seed_product;
  logic [28:0]        stage1_product;
  logic [9:0]         stage1_seed;
  logic [22:0]        stage1_fraction;
  logic signed [9:0]  stage1_exponent;
  logic               stage1_sign;
  logic               stage1_nan;
  logic               stage1_infinite;

  assign seed_product = significand * seed;

  always_ff @(posedge clk) begin
    stage1_product <= seed_product[33:5];
    stage1_seed <= seed;
    stage1_fraction <= divisor[22:0];
    stage1_exponent <= 10'sd253 - $signed({2'b00, exponent});
    stage1_sign <= divisor[31];
    stage1_nan <= exponent == 8'd255;
    stage1_infinite <= exponent == 8'd0;
  end

  // stage 2: first newton step
  logic [29:0]        error_first;
  logic [38:0]        scaled_first;
  logic [27:0]        stage2_estimate;
  logic [22:0]        stage2_fraction;
  logic signed [9:0]  stage2_exponent;
  logic               stage2_sign;
  logic               stage2_nan;
  logic               stage2_infinite;

  assign error_first = 30'h2000_0000 - {1'b0, stage1_product};
  assign scaled_first = stage1_seed * error_first[28:0];

  always_ff @(posedge clk) begin
    stage2_estimate <= scaled_first[37:10];
    stage2_fraction <= stage1_fraction;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_nan <= stage1_nan;
    stage2_infinite <= stage1_infinite;
  end

  // stage 3: second product, low 38 bits in two halves
  // After the first step 2^28 - p lies between 0 and 0x4494 for every fraction (checked over
  // all 2^23), so p is needed only modulo 2^15 and the product only up to bit 37.
  logic [37:0]        check_low;
  logic [23:0]        check_high;
  logic [37:0]        stage3_low;
  logic [23:0]        stage3_high;
  logic [27:0]        stage3_estimate;
  logic signed [9:0]  stage3_exponent;
  logic               stage3_sign;
  logic               stage3_nan;
  logic               stage3_infinite;

  assign check_low = {1'b1, stage2_fraction} * stage2_estimate[13:0];
  assign check_high = 24'({1'b1, stage2_fraction} * stage2_estimate[27:14]);

  always_ff @(posedge clk) begin
    stage3_low <= check_low;
    stage3_high <= check_high;
    stage3_estimate <= stage2_estimate;
    stage3_exponent <= stage2_exponent;
    stage3_sign <= stage2_sign;
    stage3_nan <= stage2_nan;
    stage3_infinite <= stage2_infinite;
  end

  // stage 4: second error term
  logic [37:0]        check;
  logic [14:0]        error_second;
  logic [14:0]        stage4_error;
  logic [27:0]        stage4_estimate;
  logic signed [9:0]  stage4_exponent;
  logic               stage4_sign;
  logic               stage4_nan;
  logic               stage4_infinite;

  assign check = stage3_low + {stage3_high, 14'd0};
  assign error_second = 15'd0 - check[37:23];

  always_ff @(posedge clk) begin
    stage4_error <= error_second;
    stage4_estimate <= stage3_estimate;
    stage4_exponent <= stage3_exponent;
    stage4_sign <= stage3_sign;
    stage4_nan <= stage3_nan;
    stage4_infinite <= stage3_infinite;
  end

  // stage 5: second newton step, y * (2^28 + error) >> 28 taken as y + (y * error >> 28)
  logic [42:0]        correction;
  logic [14:0]        stage5_correction;
  logic [27:0]        stage5_estimate;
  logic signed [9:0]  stage5_exponent;
  logic               stage5_sign;
  logic               stage5_nan;
  logic               stage5_infinite;

  assign correction = stage4_estimate * stage4_error;

  always_ff @(posedge clk) begin
    stage5_correction <= correction[42:28];
    stage5_estimate <= stage4_estimate;
    stage5_exponent <= stage4_exponent;
    stage5_sign <= stage4_sign;
    stage5_nan <= stage4_nan;
    stage5_infinite <= stage4_infinite;
  end

  // stage 6: final estimate and rounding bits
  logic [27:0]        estimate;
  logic [22:0]        fraction_selected;
  logic               guard;
  logic               sticky;
  logic [22:0]        stage6_fraction;
  logic               stage6_round_up;
  logic signed [9:0]  stage6_exponent;
  logic               stage6_sign;
  logic               stage6_nan;
  logic               stage6_infinite;

  assign estimate = stage5_estimate + {13'd0, stage5_correction};
  assign fraction_selected = estimate[26:4];
  assign guard = estimate[3];
  assign sticky = estimate[2:0] != 3'd0;

  always_ff @(posedge clk) begin
    stage6_fraction <= fraction_selected;
    stage6_round_up <= guard && (sticky || fraction_selected[0]);
    stage6_exponent <= stage5_exponent;
    stage6_sign <= stage5_sign;
    stage6_nan <= stage5_nan;
    stage6_infinite <= stage5_infinite;
  end

  // stage 7: round and pack
  logic [23:0]        rounded;
  logic signed [9:0]  exponent_final;
  logic [31:0]        result;

  assign rounded = {1'b0, stage6_fraction} + {23'd0, stage6_round_up};
  assign exponent_final = stage6_exponent + $signed({9'd0, rounded[23]});

  always_comb begin
    if (stage6_nan)
      result = 32'h7fc0_0000;
    else if (stage6_infinite)
      result = {stage6_sign, 8'hff, 23'd0};
    else if (exponent_final <= 10'sd0)
      result = {stage6_sign, 31'd0};
    else
      result = {stage6_sign, exponent_final[7:0], rounded[22:0]};
  end

  always_ff @(posedge clk) begin
    quotient <= result;
  end

endmodule

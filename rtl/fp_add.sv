module fp_add (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        subtract,
  output logic [31:0] sum
);

  // counts leading zeros of a 32-bit word in a tree of two-bit groups, 31 for zero
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0]      zero2;
    logic [15:0]      count2;
    logic [7:0]       zero4;
    logic [7:0][1:0]  count4;
    logic [3:0]       zero8;
    logic [3:0][2:0]  count8;
    logic [1:0]       zero16;
    logic [1:0][3:0]  count16;
    for (int i = 0; i < 16; i++) begin
      zero2[i] = !(value[2*i+1] || value[2*i]);
      count2[i] = !value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      zero4[i] = zero2[2*i+1] && zero2[2*i];
      count4[i] = zero2[2*i+1] ? {1'b1, count2[2*i]} : {1'b0, count2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      zero8[i] = zero4[2*i+1] && zero4[2*i];
      count8[i] = zero4[2*i+1] ? {1'b1, count4[2*i]} : {1'b0, count4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      zero16[i] = zero8[2*i+1] && zero8[2*i];
      count16[i] = zero8[2*i+1] ? {1'b1, count8[2*i]} : {1'b0, count8[2*i+1]};
    end
    return zero16[1] ? {1'b1, count16[0]} : {1'b0, count16[1]};
  endfunction

  // operand fields
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        maximum_a;
  logic        maximum_b;
  logic        nan_a;
  logic        nan_b;

  assign sign_a = operand_a[31];
  assign sign_b = operand_b[31] ^ subtract;
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign significand_a = exponent_a == 8'd0 ? 24'd0 : {1'b1, operand_a[22:0]};
  assign significand_b = exponent_b == 8'd0 ? 24'd0 : {1'b1, operand_b[22:0]};
  assign maximum_a = exponent_a == 8'd255;
  assign maximum_b = exponent_b == 8'd255;
  assign nan_a = maximum_a && operand_a[22:0] != 23'd0;
  assign nan_b = maximum_b && operand_b[22:0] != 23'd0;

  // stage 1: order by magnitude and align the smaller operand
  logic        a_larger;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  difference;
  logic [4:0]  shift;
  logic [23:0] small_significand;
  logic [49:0] shifted;
  logic [26:0] aligned;

  assign a_larger = operand_a[30:0] >= operand_b[30:0];
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign difference = a_larger ? difference_ab : difference_ba;
  assign shift = difference[7:5] != 3'd0 ? 5'd31 : difference[4:0];
  assign small_significand = a_larger ? significand_b : significand_a;
  assign shifted = {small_significand, 26'd0} >> shift;
  assign aligned = {shifted[49:24], shifted[23:0] != 24'd0};

  logic [23:0] stage1_large;
  logic [26:0] stage1_small;
  logic [7:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_subtract;
  logic        stage1_zero_sign;
  logic        stage1_nan;
  logic        stage1_infinite;
  logic        stage1_infinite_sign;

  always_ff @(posedge clk) begin
    stage1_large <= a_larger ? significand_a : significand_b;
    stage1_small <= aligned;
    stage1_exponent <= a_larger ? exponent_a : exponent_b;
    stage1_sign <= a_larger ? sign_a : sign_b;
    stage1_subtract <= sign_a ^ sign_b;
    stage1_zero_sign <= sign_a && sign_b;
    stage1_nan <= nan_a || nan_b || (maximum_a && maximum_b && (sign_a ^ sign_b));
    stage1_infinite <= maximum_a || maximum_b;
    stage1_infinite_sign <= maximum_a ? sign_a : sign_b;
  end

  // stage 2: add and count leading zeros
  logic [27:0] extended_large;
  logic [27:0] extended_small;
  logic [27:0] magnitude;
  logic [4:0]  normalize_shift;

  assign extended_large = {1'b0, stage1_large, 3'd0};
  assign extended_small = {1'b0, stage1_small};
  assign magnitude = stage1_subtract ? extended_large - extended_small : extended_large + extended_small;
  assign normalize_shift = leading_zeros({magnitude, 4'hf});

  logic [27:0] stage2_magnitude;
  logic [4:0]  stage2_shift;
  logic [7:0]  stage2_exponent;
  logic        stage2_sign;
  logic        stage2_zero_sign;
  logic        stage2_nan;
  logic        stage2_infinite;
  logic        stage2_infinite_sign;

  always_ff @(posedge clk) begin
    stage2_magnitude <= magnitude;
    stage2_shift <= normalize_shift;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_zero_sign <= stage1_zero_sign;
    stage2_nan <= stage1_nan;
    stage2_infinite <= stage1_infinite;
    stage2_infinite_sign <= stage1_infinite_sign;
  end

  // stage 3: normalize and round
  // a shift of 28 comes only from a zero magnitude because of the four padding ones
  logic [27:0]        normalized;
  logic [23:0]        kept;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [24:0]        rounded;
  logic               exact_zero;
  logic signed [9:0]  exponent_final;
  logic               underflow;
  logic               overflow;
  logic [31:0]        result;

  assign normalized = stage2_magnitude << stage2_shift;
  assign kept = normalized[27:4];
  assign guard = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;
  assign round_up = guard && (sticky || kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};
  assign exact_zero = stage2_shift == 5'd28;
  assign exponent_final = $signed({2'b00, stage2_exponent}) + 10'sd1 - $signed({5'd0, stage2_shift}) + $signed({9'd0, rounded[24]});
  assign underflow = exponent_final <= 10'sd0;
  assign overflow = exponent_final >= 10'sd255;

  always_comb begin
    if (stage2_nan)
      result = 32'h7fc0_0000;
    else if (stage2_infinite)
      result = {stage2_infinite_sign, 8'hff, 23'd0};
    else if (exact_zero)
      result = {stage2_zero_sign, 31'd0};
    else if (underflow)
      result = {stage2_sign, 31'd0};
    else if (overflow)
      result = {stage2_sign, 8'hff, 23'd0};
    else
      result = {stage2_sign, exponent_final[7:0], rounded[22:0]};
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
